#!/usr/bin/env bash
# Return FIFO unit testbench in Verilator: ready against the beats held and the grants in flight
# Usage: tests/run_return_fifo_unit.sh [bad]
# bad builds a copy whose grant history is not cleared by a reset, and passes only when
# the unit bench fails it.
set -u
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/unit/return_fifo}

# Build and run the unit bench on one copy of the FIFO; 0 when it passes
run_unit() {
  local folder=$1 fifo=$2
  mkdir -p "$folder"
  echo "building the return FIFO unit testbench in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module return_fifo_tb \
      --build-jobs 4 --threads 1 --Mdir "$folder/obj" -o return_fifo_unit \
      sim/ICGx1_ASAP7_75t_R.sv rtl/rre_clock_gate.sv "$fifo" tb/return_fifo_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "build failed: see $folder/build.log"
    return 2
  fi
  local log="$folder/run.log"
  "$folder/obj/return_fifo_unit" +verilator+seed+1 > "$log" 2>&1
  local code=$?
  grep -v -E '^- |^$' "$log"
  local last
  last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q -E 'UNIT FAIL|%Error|%Fatal' "$log"; then
    return 0
  fi
  return 1
}

case "${1:-good}" in
  good)
    if run_unit "$build/good" rtl/lane_return_fifo.sv; then
      echo "return FIFO unit: PASS"
      exit 0
    fi
    echo "return FIFO unit: FAIL"
    exit 1
    ;;
  bad)
    # Keep the grant history shifting through a reset, as mutant 91 of the fourth review
    # draw does
    copy="$build/bad_history/lane_return_fifo.sv"
    mkdir -p "$(dirname "$copy")"
    sed "s/grant_history <= 4'd0;/grant_history <= {grant_history[2:0], ready};/" rtl/lane_return_fifo.sv > "$copy"
    if cmp -s rtl/lane_return_fifo.sv "$copy"; then
      echo "the grant history reset was not found in rtl/lane_return_fifo.sv, so the bad copy equals it"
      exit 1
    fi
    echo "bad copy: $(grep -m 1 'grant_history <= {' "$copy" | sed 's/^ *//')"
    run_unit "$build/bad_history" "$copy"
    case $? in
      0) echo "return FIFO unit, bad copy: FAIL (the unit bench passed it)"; exit 1 ;;
      1) echo "return FIFO unit, bad copy: PASS (the unit bench failed it)"; exit 0 ;;
      *) echo "return FIFO unit, bad copy: could not be run"; exit 1 ;;
    esac
    ;;
  *)
    echo "usage: tests/run_return_fifo_unit.sh [bad]"
    exit 2
    ;;
esac
