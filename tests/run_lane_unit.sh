#!/usr/bin/env bash
# Lane unit testbench in Verilator: finished records across short resets
# Usage: tests/run_lane_unit.sh [bad]
# bad builds two copies of the beat control, one whose popped-beat flag ignores the lane's
# reset and one whose flag resets to 1, and passes only when the unit bench fails both.
set -u
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/unit/lane}
lane_rtl=(rtl/rre_pkg.sv rtl/rre_clock_gate.sv rtl/rre_query_table.sv rtl/rre_metadata_ram.sv rtl/rre_fp32_add.sv
  rtl/lane_return_fifo.sv rtl/lane_beat_control.sv rtl/lane_byte_decode.sv rtl/lane_decode.sv rtl/lane_slice.sv
  rtl/lane_accumulate.sv rtl/lane_scale_multiply.sv rtl/lane_finish.sv rtl/lane.sv)

# Build and run the unit bench with one copy of the beat control; 0 when it passes
run_unit() {
  local folder=$1 control=$2
  local files=()
  for file in "${lane_rtl[@]}"; do
    if [ "$file" = rtl/lane_beat_control.sv ]; then
      files+=("$control")
    else
      files+=("$file")
    fi
  done
  mkdir -p "$folder"
  echo "building the lane unit testbench in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
      --build-jobs 4 --threads 1 --Mdir "$folder/obj" -o lane_unit \
      sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv "${files[@]}" tb/lane_tb.sv \
      > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "build failed: see $folder/build.log"
    return 2
  fi
  local log="$folder/run.log"
  "$folder/obj/lane_unit" +verilator+seed+1 > "$log" 2>&1
  local code=$?
  grep -v -E '^- |^$' "$log"
  local last
  last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q -E 'UNIT FAIL|%Error|%Fatal' "$log"; then
    return 0
  fi
  return 1
}

# Make one bad copy of the beat control with sed; the copy must differ from the RTL
bad_copy() {
  local name=$1 value=$2
  local copy="$build/bad_$name/lane_beat_control.sv"
  mkdir -p "$(dirname "$copy")"
  sed "s/beat_valid <= 1'b0;/beat_valid <= $value;/" rtl/lane_beat_control.sv > "$copy"
  if cmp -s rtl/lane_beat_control.sv "$copy"; then
    echo "the reset of beat_valid was not found in rtl/lane_beat_control.sv, so the copy equals it"
    return 1
  fi
  echo "bad copy $name: $(grep -m 1 "beat_valid <= $value" "$copy" | sed 's/^ *//') (in the reset branch)"
}

case "${1:-good}" in
  good)
    if run_unit "$build/good" rtl/lane_beat_control.sv; then
      echo "lane unit: PASS"
      exit 0
    fi
    echo "lane unit: FAIL"
    exit 1
    ;;
  bad)
    # reset: the flag follows pop through the reset, as mutant 102 of the lane's sign-off
    # draw; start: the flag resets to 1, as mutant 90 of the engine's
    bad_copy reset pop || exit 1
    bad_copy start "1'b1" || exit 1
    caught=0
    for name in reset start; do
      run_unit "$build/bad_$name" "$build/bad_$name/lane_beat_control.sv"
      case $? in
        0) echo "lane unit, bad copy $name: the unit bench passed it" ;;
        1) caught=$((caught + 1)) ;;
        *) echo "lane unit, bad copy $name: could not be run"; exit 1 ;;
      esac
    done
    if [ "$caught" -eq 2 ]; then
      echo "lane unit, bad copies: PASS (the unit bench failed both)"
      exit 0
    fi
    echo "lane unit, bad copies: FAIL (the unit bench failed $caught of 2)"
    exit 1
    ;;
  *)
    echo "usage: tests/run_lane_unit.sh [bad]"
    exit 2
    ;;
esac
