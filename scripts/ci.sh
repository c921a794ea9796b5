#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

export THREADS=${THREADS:-8}
export TMPDIR=/tmp
mkdir -p build

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "CI: $name"
  if "$@" > "build/ci.$name.log" 2>&1; then
    echo "CI: $name passed"
    passed=$((passed + 1))
  else
    echo "CI: $name FAILED, last lines:"
    tail -30 "build/ci.$name.log"
    failed=$((failed + 1))
  fi
}

# The patched copy of the engine's sources, which its synthesis and sign-off read
step eco-sources make eco-sources build/eco/src/designs/engine_eco.json

# Function checks of both levels beside the flow
signoff run signoff/engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/engine.ci > build/ci.signoff-engine.log 2>&1 &
engine_job=$!
signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/lane.ci > build/ci.signoff-lane.log 2>&1 &
lane_job=$!

# Generated test inputs match their generator, and the testbench passes on the RTL
step cases make check-cases
step bench make bench

# The unit tests of the register file and of the intake, with their bad inputs
step status-unit make status-unit
step status-unit-bad make status-unit-bad
step intake-unit make intake-unit
step intake-unit-bad make intake-unit-bad

# The unit tests of the lane's adder, return FIFO, metadata RAM and beat control, with their bad copies
step fp32-add-unit make fp32-add-unit
step fp32-add-unit-bad make fp32-add-unit-bad
step return-fifo-unit make return-fifo-unit
step return-fifo-unit-bad make return-fifo-unit-bad
step metadata-ram-unit make metadata-ram-unit
step metadata-ram-unit-bad make metadata-ram-unit-bad
step lane-unit make lane-unit
step lane-unit-bad make lane-unit-bad

# The four-state check of the engine, and its failure on a return FIFO without its reset
step four-state make four-state
step four-state-bad make four-state-bad

# Both levels to GDS, then the checks on the placed designs
step flow make lane-gds lane-views engine-gds
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad
step equivalence make equiv-lane
step early make early

# Collect the function checks
for job in engine lane; do
  pid_var=${job}_job
  echo "CI: signoff-$job"
  if wait "${!pid_var}" && tail -1 "build/ci.signoff-$job.log" | grep -q "SIGNOFF PARTIAL"; then
    echo "CI: signoff-$job passed"
    passed=$((passed + 1))
  else
    echo "CI: signoff-$job FAILED"
    cat "build/ci.signoff-$job.log"
    failed=$((failed + 1))
  fi
  grep -E "^(PASS|FAIL|ERROR) |figures:" "build/ci.signoff-$job.log" || true
done

echo "$passed passed, $failed failed"
test "$failed" -eq 0
