#!/usr/bin/env bash
# Four-state check of the engine's control outputs in Poppy
# Usage: tools/four_state.sh [REPLACEMENT.sv ...]
# A replacement file stands in for the listed RTL or bench file of the same name, such as a
# patched copy's rtl/engine.sv or tb/bench_pkg.sv.
set -u
cd "$(dirname "$0")/.."

cache=${FOUR_STATE_CACHE:-build/verif/four_state}
mkdir -p "$cache"
list=$cache/files.f
log=$cache/four_state.log

# Take the bench's file list, with the four-state bench in place of the sign-off bench
grep -v '^tb/engine_tb.sv$' tests/engine_bench.f > "$list"
for file in "$@"; do
  name=$(basename "$file")
  listed=$(grep -E "^(rtl|tb)/$name\$" "$list")
  if [ ! -f "$file" ] || [ -z "$listed" ]; then
    echo "$file stands for no listed RTL or bench file"
    exit 1
  fi
  echo "replacing $listed with $file"
  sed -i "s#^$listed\$#$file#" "$list"
done
echo "tb/engine_x_tb.sv" >> "$list"

# Simulate from unknown register values
echo "simulating engine_x_tb in four states"
poppy sim -f "$list" --top engine_x_tb --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$cache" > "$log" 2>&1
code=$?
grep -E '^\[cycle|^ERROR' "$log" | head -n 20
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
# The bench's verdict counts unknown control outputs; any other error it prints fails too
errors=$(grep -c '^ERROR' "$log")
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ]; then
  echo "four-state check passed ($log)"
  exit 0
fi
echo "four-state check FAILED (exit $code, ${last:-no verdict}, $errors error lines; see $log)"
exit 1
