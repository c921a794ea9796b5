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

# The patched copy of release 1.4's change, which its sign-off configuration reads
step eco-sources make eco-sources build/eco/src/designs/engine_eco.json

# Function checks of both levels and of release 1.4's engine beside the flow
signoff run signoff/engine_eco.toml --only lock,design,bench -j 2 --out build/signoff/engine_eco.ci > build/ci.signoff-engine_eco.log 2>&1 &
engine_eco_job=$!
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

# Release 1.4's patched copy: its generated test inputs, and the register file's unit test
# with its bad copies
step eco-cases make eco-check-cases
step eco-status-unit make eco-status-unit
step eco-status-unit-bad make eco-status-unit-bad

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

# Both levels to GDS and release 1.4's change on the engine, then the checks on the
# placed designs and on the change's layout, and the mapping step on a case without a
# free NOR3
step flow make lane-gds lane-views engine-gds
step eco-flow make eco-route build/eco/engine/results/asap7/engine/base/6_final.odb
step floorplan make check-floorplan
step floorplan-bad-input make check-floorplan-bad
step floorplan-eco make check-floorplan-eco
step floorplan-eco-bad-input make check-floorplan-eco-bad
step eco-map-bad make eco-map-bad
step equivalence make equiv-lane
step early make early

# Collect the function checks
for job in engine lane engine_eco; do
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
