#!/usr/bin/env bash
# Register file unit testbench in Verilator: STATUS set and clear, a request held over a
# core reset, and the event counters
set -u
cd "$(dirname "$0")/.."

mode=${1:-good}
build=${UNIT_BUILD:-build/unit/status}
registers=rtl/engine_registers.sv

case "$mode" in
  good)
    build="$build/good"
    mkdir -p "$build"
    ;;
  bad)
    # Make a copy of the register file in which a clear wins over a set in the same cycle
    build="$build/bad"
    mkdir -p "$build"
    registers="$build/engine_registers.sv"
    sed 's/(status & ~request_write_data\[11:0\]) | status_set/(status | status_set) \& ~request_write_data[11:0]/' \
      rtl/engine_registers.sv > "$registers"
    if cmp -s rtl/engine_registers.sv "$registers"; then
      echo "the STATUS update was not found in rtl/engine_registers.sv, so the bad copy equals it"
      exit 1
    fi
    echo "bad copy: $(grep -m 1 'status <= (status |' "$registers" | sed 's/^ *//')"
    ;;
  bad-count)
    # Make a copy of the register file whose query count loses bit 9 of each sum, so that
    # COUNT_QUERIES falls back to 0 from 511
    build="$build/bad_count"
    mkdir -p "$build"
    registers="$build/engine_registers.sv"
    sed "s/count_queries <= count_queries + 32'(query_handed_off);/count_queries <= (count_queries + 32'(query_handed_off)) \& ~32'h0000_0200;/" \
      rtl/engine_registers.sv > "$registers"
    if cmp -s rtl/engine_registers.sv "$registers"; then
      echo "the query count was not found in rtl/engine_registers.sv, so the bad copy equals it"
      exit 1
    fi
    echo "bad copy: $(grep -m 1 'count_queries <= (count_queries' "$registers" | sed 's/^ *//')"
    ;;
  bad-arm)
    # Make a copy of the register file that marks a request performed while it is not
    # armed, so that a request held over a core reset is acknowledged
    build="$build/bad_arm"
    mkdir -p "$build"
    registers="$build/engine_registers.sv"
    sed 's/performed <= request_sync \& (performed | armed);/performed <= request_sync \& (~performed | armed);/' \
      rtl/engine_registers.sv > "$registers"
    if cmp -s rtl/engine_registers.sv "$registers"; then
      echo "the performed flag was not found in rtl/engine_registers.sv, so the bad copy equals it"
      exit 1
    fi
    echo "bad copy: $(grep -m 1 'performed <= request_sync' "$registers" | sed 's/^ *//')"
    ;;
  *)
    echo "usage: tests/run_status_unit.sh [bad | bad-count | bad-arm]"
    exit 2
    ;;
esac

# Build the unit alone
echo "building the status register unit testbench in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module status_register_tb \
    --build-jobs 4 --threads 1 --Mdir "$build/obj" -o status_unit \
    rtl/rre_pkg.sv rtl/rre_sync.sv "$registers" tb/status_register_tb.sv > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed: see $build/build.log"
  exit 1
fi

# Run it; it passes when its last line is UNIT PASS and no assertion failed
log="$build/run.log"
"$build/obj/status_unit" +verilator+seed+1 > "$log" 2>&1
code=$?
cat "$log"
last=$(grep -v -E '^- |^$' "$log" | tail -n 1)
if [ "$code" -eq 0 ] && [ "$last" = "UNIT PASS" ] && ! grep -q -E 'UNIT FAIL|%Error|%Fatal' "$log"; then
  passed=1
else
  passed=0
fi

if [ "$mode" = good ]; then
  if [ "$passed" -eq 1 ]; then
    echo "status register unit: PASS"
    exit 0
  fi
  echo "status register unit: FAIL (see $log)"
  exit 1
fi
if [ "$passed" -eq 1 ]; then
  echo "status register unit, $mode copy: FAIL (the unit bench passed it)"
  exit 1
fi
echo "status register unit, $mode copy: PASS (the unit bench failed it)"
exit 0
