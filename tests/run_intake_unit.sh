#!/usr/bin/env bash
# Intake unit testbench in Verilator: the lane of each read request
# Usage: tests/run_intake_unit.sh [bad]
# bad builds four copies of the intake, each of which never takes the lane at one place
# of the round robin (0 to 3 full lanes passed over), and passes only when the unit bench
# fails every one.
set -u
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/unit/intake}
picker="if (!lane_found \&\& lane_free\[round_robin + 2'(i)\]) begin"

# Build and run the unit bench on one copy of the intake; 0 when it passes
run_unit() {
  local folder=$1 intake=$2
  mkdir -p "$folder"
  echo "building the intake unit testbench in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module intake_lane_tb \
      --build-jobs 4 --threads 1 --Mdir "$folder/obj" -o intake_unit \
      rtl/rre_pkg.sv "$intake" tb/intake_lane_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "build failed: see $folder/build.log"
    return 2
  fi
  local log="$folder/run.log"
  "$folder/obj/intake_unit" +verilator+seed+1 > "$log" 2>&1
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
    if run_unit "$build/good" rtl/engine_intake.sv; then
      echo "intake unit: PASS"
      exit 0
    fi
    echo "intake unit: FAIL"
    exit 1
    ;;
  bad)
    caught=0
    for place in 0 1 2 3; do
      copy="$build/bad_$place/engine_intake.sv"
      mkdir -p "$(dirname "$copy")"
      sed "s/$picker/if (!lane_found \&\& lane_free[round_robin + 2'(i)] \&\& i != $place) begin/" \
        rtl/engine_intake.sv > "$copy"
      if cmp -s rtl/engine_intake.sv "$copy"; then
        echo "the lane picker was not found in rtl/engine_intake.sv, so the bad copy equals it"
        exit 1
      fi
      echo "bad copy $place: $(grep -m 1 'i != ' "$copy" | sed 's/^ *//')"
      run_unit "$build/bad_$place" "$copy"
      case $? in
        0) echo "intake unit, bad copy $place: the unit bench passed it" ;;
        1) caught=$((caught + 1)) ;;
        *) echo "intake unit, bad copy $place: could not be run"; exit 1 ;;
      esac
    done
    if [ "$caught" -eq 4 ]; then
      echo "intake unit, bad copies: PASS (the unit bench failed all 4)"
      exit 0
    fi
    echo "intake unit, bad copies: FAIL (the unit bench failed $caught of 4)"
    exit 1
    ;;
  *)
    echo "usage: tests/run_intake_unit.sh [bad]"
    exit 2
    ;;
esac
