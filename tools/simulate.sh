#!/usr/bin/env bash
# Engine testbench runs in Poppy
# Usage: tools/simulate.sh [RUN...]   (default: every run in designs/engine.json)
set -u
cd "$(dirname "$0")/.."

cache=${POPPY_CACHE:-build/verif/poppy}
logs=$cache/logs
period_ns=0.943
mkdir -p "$logs"

# Take the runs from the arguments or from the design's description
if [ "$#" -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; d = json.load(open("designs/engine.json")); print("\n".join(a.split("=", 1)[1] for a in d["bench"]["plusargs"]))')
fi
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs to simulate"
  exit 1
fi

# Run each case; a run passes when its last line is BENCH PASS
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$logs/$run.log"
  start=$(date +%s.%N)
  poppy sim -f tests/engine_bench.f --top engine_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
    --cache "$cache" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE |^$' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-14s PASS %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E '^ERROR|[Ee]rror' "$log")
    printf '%-14s FAIL %6.1f s %s (%s)\n' "$run" "$seconds" "${reason:-$last}" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
