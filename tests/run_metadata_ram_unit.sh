#!/usr/bin/env bash
# Metadata RAM unit testbench in Verilator: a read beside a write of the same entry
# Usage: tests/run_metadata_ram_unit.sh [bad]
# bad builds a copy whose write port is clocked on the falling edge, and passes only when
# the unit bench fails it.
set -u
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/unit/metadata_ram}

# Build and run the unit bench on one copy of the RAM wrapper; 0 when it passes
run_unit() {
  local folder=$1 ram=$2
  mkdir -p "$folder"
  echo "building the metadata RAM unit testbench in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module metadata_ram_tb \
      --build-jobs 4 --threads 1 --Mdir "$folder/obj" -o metadata_ram_unit \
      sim/fakeregfile_64x64.sv "$ram" tb/metadata_ram_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "build failed: see $folder/build.log"
    return 2
  fi
  local log="$folder/run.log"
  "$folder/obj/metadata_ram_unit" +verilator+seed+1 > "$log" 2>&1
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
    if run_unit "$build/good" rtl/rre_metadata_ram.sv; then
      echo "metadata RAM unit: PASS"
      exit 0
    fi
    echo "metadata RAM unit: FAIL"
    exit 1
    ;;
  bad)
    # Clock the write port on the falling edge, as sign-off's mutant 13 of the lane does
    copy="$build/bad_write_clock/rre_metadata_ram.sv"
    mkdir -p "$(dirname "$copy")"
    sed 's/\.wclk(clk)/.wclk(~clk)/' rtl/rre_metadata_ram.sv > "$copy"
    if cmp -s rtl/rre_metadata_ram.sv "$copy"; then
      echo "the write clock was not found in rtl/rre_metadata_ram.sv, so the bad copy equals it"
      exit 1
    fi
    echo "bad copy: $(grep -m 1 'wclk' "$copy" | sed 's/^ *//')"
    run_unit "$build/bad_write_clock" "$copy"
    case $? in
      0) echo "metadata RAM unit, bad copy: FAIL (the unit bench passed it)"; exit 1 ;;
      1) echo "metadata RAM unit, bad copy: PASS (the unit bench failed it)"; exit 0 ;;
      *) echo "metadata RAM unit, bad copy: could not be run"; exit 1 ;;
    esac
    ;;
  *)
    echo "usage: tests/run_metadata_ram_unit.sh [bad]"
    exit 2
    ;;
esac
