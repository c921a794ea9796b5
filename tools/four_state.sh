#!/usr/bin/env bash
# Four-state check of the engine's control outputs in Poppy
# Usage: tools/four_state.sh [REPLACEMENT.sv ...]
# A replacement file stands in for the RTL file of the module that it defines.
set -u
cd "$(dirname "$0")/.."

cache=${POPPY_CACHE:-build/verif/four_state}
mkdir -p "$cache"
list=$cache/files.f
log=$cache/four_state.log

# Take the bench's file list, with the four-state bench in place of the sign-off bench
grep -v '^tb/engine_tb.sv$' tests/engine_bench.f > "$list"
for file in "$@"; do
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file" | head -n 1)
  if [ -z "$module" ] || ! grep -q "^rtl/$module.sv$" "$list"; then
    echo "$file defines no module of the RTL"
    exit 1
  fi
  echo "replacing rtl/$module.sv with $file"
  sed -i "s#^rtl/$module.sv\$#$file#" "$list"
done
echo "tb/engine_x_tb.sv" >> "$list"

# Simulate from unknown register values
echo "simulating engine_x_tb in four states"
poppy sim -f "$list" --top engine_x_tb --timescale 1ns/1ps --threads 4 --build-threads 4 --cache "$cache" > "$log" 2>&1
code=$?
grep -E '^\[cycle|^ERROR' "$log" | head -n 20
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
  echo "four-state check passed ($log)"
  exit 0
fi
echo "four-state check FAILED (exit $code, ${last:-no verdict}; see $log)"
exit 1
