#!/usr/bin/env bash
# Engine testbench runs in Verilator
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench/verilator}
period_ns=0.943
mkdir -p "$build"

# Take the runs from the design's description
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("designs/engine.json")); print("\n".join(a.split("=", 1)[1] for a in d["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "no runs listed in designs/engine.json"
  exit 1
fi

# Compare the file list with the design's description
listed=$(python3 -c 'import json; d = json.load(open("designs/engine.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
if [ "$listed" != "$(grep -v '^sim/' tests/engine_bench.f)" ]; then
  echo "tests/engine_bench.f differs from the files in designs/engine.json:"
  diff <(echo "$listed") <(grep -v '^sim/' tests/engine_bench.f)
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Build once for every run
echo "building the testbench in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module engine_tb \
    --build-jobs 4 --threads 1 --Mdir "$build/obj" -o engine_bench -f tests/engine_bench.f \
    > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed: see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each case; a run passes when its last line is BENCH PASS
passed=0
failed=0
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/engine_bench" "+test=$run" +verilator+seed+1 "+period_ns=$period_ns" > "$log" 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^- |^FIGURE |^SIGNOFF |^$' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-16s PASS %6.1f s %s\n' "$run" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E '^ERROR|%Error|%Fatal' "$log")
    printf '%-16s FAIL %6.1f s %s (%s)\n' "$run" "$seconds" "${reason:-$last}" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
