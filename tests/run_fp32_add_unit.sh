#!/usr/bin/env bash
# FP32 adder unit testbench in Verilator: every sum against the model's
# Usage: tests/run_fp32_add_unit.sh [bad]
# bad builds two copies of the adder, one that flushes results of exponent 32 to zero and
# one that misplaces a cancelled sum's leading one, and passes only when the unit bench
# fails both.
set -u
cd "$(dirname "$0")/.."

build=${UNIT_BUILD:-build/unit/fp32_add}

# Build and run the unit bench on one copy of the adder; 0 when it passes
run_unit() {
  local folder=$1 adder=$2
  mkdir -p "$folder"
  echo "building the FP32 adder unit testbench in $folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module fp32_add_tb \
      --build-jobs 4 --threads 1 --Mdir "$folder/obj" -o fp32_add_unit \
      rtl/rre_pkg.sv "$adder" tb/fp32_add_tb.sv > "$folder/build.log" 2>&1; then
    grep -m 5 '%Error' "$folder/build.log"
    echo "build failed: see $folder/build.log"
    return 2
  fi
  local log="$folder/run.log"
  "$folder/obj/fp32_add_unit" +verilator+seed+1 > "$log" 2>&1
  local code=$?
  grep -v -E '^- |^$' "$log"
  local last
  last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q -E 'UNIT FAIL|%Error|%Fatal' "$log"; then
    return 0
  fi
  return 1
}

# Make one bad copy with sed; the copy must differ from the RTL
bad_copy() {
  local name=$1 expression=$2 shown=$3
  local copy="$build/bad_$name/rre_fp32_add.sv"
  mkdir -p "$(dirname "$copy")"
  sed "$expression" rtl/rre_fp32_add.sv > "$copy"
  if cmp -s rtl/rre_fp32_add.sv "$copy"; then
    echo "the line of bad copy $name was not found in rtl/rre_fp32_add.sv, so the copy equals it"
    return 1
  fi
  echo "bad copy $name: $(grep -m 1 "$shown" "$copy" | sed 's/^ *//')"
}

case "${1:-good}" in
  good)
    if run_unit "$build/good" rtl/rre_fp32_add.sv; then
      echo "FP32 adder unit: PASS"
      exit 0
    fi
    echo "FP32 adder unit: FAIL"
    exit 1
    ;;
  bad)
    # flush: bit 5 of the result exponent is lost to the zero test, as mutant 5 of the
    # first review draw; shift: bit 1 of the leading-zero count is inverted where the count
    # enters place 7, as mutant 5 of the third
    bad_copy flush "s/(result_exponent == 10'd0)/((result_exponent \& 10'h3DF) == 10'd0)/" "result_exponent & " || exit 1
    bad_copy shift "s/^\(    for (int i = 0; i <= 26; i++) begin\)$/\1\n      if (i == 7)\n        leading_zeros = leading_zeros ^ 5'd2;/" \
      "leading_zeros ^" || exit 1
    caught=0
    for name in flush shift; do
      run_unit "$build/bad_$name" "$build/bad_$name/rre_fp32_add.sv"
      case $? in
        0) echo "FP32 adder unit, bad copy $name: the unit bench passed it" ;;
        1) caught=$((caught + 1)) ;;
        *) echo "FP32 adder unit, bad copy $name: could not be run"; exit 1 ;;
      esac
    done
    if [ "$caught" -eq 2 ]; then
      echo "FP32 adder unit, bad copies: PASS (the unit bench failed both)"
      exit 0
    fi
    echo "FP32 adder unit, bad copies: FAIL (the unit bench failed $caught of 2)"
    exit 1
    ;;
  *)
    echo "usage: tests/run_fp32_add_unit.sh [bad]"
    exit 2
    ;;
esac
