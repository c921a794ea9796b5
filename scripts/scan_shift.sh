#!/usr/bin/env bash
# Scan shift simulation of the final netlists
# Usage: scripts/scan_shift.sh [lane|engine|all|bad]
# "bad" runs the lane with one scan input cut open and passes only if that run fails.
set -u
cd "$(dirname "$0")/.."

level=${1:-all}
build=${SCAN_BUILD:-build/scan_shift}
lane_netlist=${LANE_NETLIST:-build/lane/final/lane.v}
engine_netlist=${ENGINE_NETLIST:-build/engine/final/engine.v}
cells_home=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

passed=0
failed=0
pass() {
  echo "PASS $*"
  passed=$((passed + 1))
}
fail() {
  echo "FAIL $*"
  failed=$((failed + 1))
}
finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

case $level in
  lane|engine|all|bad) ;;
  *)
    echo "unknown level '$level' (lane, engine, all or bad)"
    exit 2
    ;;
esac

# Cut one scan input open in a copy of the lane: the SI pin of the 1,000th scan flop
if [ "$level" = bad ]; then
  if [ ! -r "$lane_netlist" ]; then
    fail "netlist $lane_netlist is missing"
    finish
  fi
  line=$(grep -n '\.SI(' "$lane_netlist" | sed -n 1000p | cut -d: -f1)
  if [ -z "$line" ]; then
    fail "$lane_netlist has fewer than 1,000 scan flops to cut"
    finish
  fi
  sed "${line}s/\.SI([^)]*)/.SI()/" "$lane_netlist" > "$build/lane_cut.v"
  echo "cut open: $(sed -n "${line}p" "$lane_netlist" | tr -d ' ') at line $line of $lane_netlist"
  SCAN_BUILD=$build/bad LANE_NETLIST=$build/lane_cut.v "$0" lane
  code=$?
  if [ "$code" -ne 0 ]; then
    pass "the run on the cut lane failed, as it must"
  else
    fail "the run on the cut lane passed"
  fi
  finish
fi

# Cells of the netlists, each Vt taken from the RVT model under its own name
# The clock gate and the scan flops come from the project's own models instead.
netlists=()
[ "$level" != engine ] && netlists+=("$lane_netlist")
[ "$level" != lane ] && netlists+=("$lane_netlist" "$engine_netlist")
for netlist in "${netlists[@]}"; do
  if [ ! -r "$netlist" ]; then
    fail "netlist $netlist is missing"
    finish
  fi
done
if [ ! -d "$cells_home" ]; then
  fail "cell models $cells_home are missing"
  finish
fi
cells=$build/cells.v
wanted=$(cat "${netlists[@]}" | grep -oE '^ *[A-Za-z0-9]+_ASAP7_75t_(R|L|SL) ' | tr -d ' ' | sort -u | grep -v -E '^(ICGx1_ASAP7_75t_R|SDFHx[0-9]+_ASAP7_75t_[A-Z]+)$')
awk -v wanted="$(echo $wanted)" '
  BEGIN {
    count = split(wanted, names, " ")
    for (i = 1; i <= count; i++) {
      base = names[i]
      sub(/_ASAP7_75t_[A-Z]+$/, "", base)
      variants[base] = variants[base] " " names[i]
    }
  }
  /^primitive / {
    name = $2
    sub(/\(.*/, "", name)
    in_primitive = 1
    keep_primitive = !(name in primitive_seen)
    primitive_seen[name] = 1
  }
  in_primitive {
    if (keep_primitive) primitives = primitives $0 "\n"
    if ($0 ~ /^endprimitive/) in_primitive = 0
    next
  }
  /^module / {
    name = $2
    sub(/\(.*/, "", name)
    base = name
    sub(/_ASAP7_75t_R$/, "", base)
    if (base in variants && !(base in done)) {
      in_module = 1
      body = ""
    }
  }
  in_module {
    body = body $0 "\n"
    if ($0 ~ /^endmodule/) {
      in_module = 0
      done[base] = 1
      split(variants[base], names, " ")
      for (i in names) {
        text = body
        gsub(base "_ASAP7_75t_R", names[i], text)
        printf "%s", text
      }
    }
  }
  END { printf "%s", primitives }
' "$cells_home"/asap7sc7p5t_*_RVT_*.v > "$cells"
missing=$(comm -23 <(echo "$wanted" | tr ' ' '\n' | sort -u) <(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$cells" | sort -u))
if [ -n "$missing" ]; then
  fail "no cell model for: $(echo $missing)"
  finish
fi
echo "cell models: $(echo "$wanted" | wc -w) cells from $cells_home, written to $cells"

# Count the scan flops of a netlist
scan_flops() {
  grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_(R|L|SL) ' "$1"
}

# Build and run one level; its chain lines go to $build/$1.chains
run_level() {
  local name=$1
  local top_netlist=$2
  local obj=$build/$name
  local log=$build/$name.log
  local defines=()
  local files=(sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_64x256.sv sim/fakeregfile_64x64.sv "$cells" "$lane_netlist")
  if [ "$name" = engine ]; then
    defines=(+define+SCAN_ENGINE)
    files+=("$engine_netlist")
  fi
  files+=(tb/scan_shift_tb.sv)

  echo "$name: building from ${top_netlist}"
  local start=$SECONDS
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique --top-module scan_shift_tb "${defines[@]}" \
      --build-jobs 4 --threads 1 --Mdir "$obj" -o scan_shift "${files[@]}" > "$obj.build.log" 2>&1; then
    grep -m 5 '%Error' "$obj.build.log"
    fail "$name: build failed, see $obj.build.log"
    return
  fi
  echo "$name: built in $((SECONDS - start)) s, shifting"
  start=$SECONDS
  "$obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
  local code=$?
  grep -E '^(shifting|cycle) ' "$log" | sed "s/^/$name: /"
  echo "$name: simulated in $((SECONDS - start)) s"
  grep '^CHAIN ' "$log" > "$build/$name.chains"
  local verdict
  verdict=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$code" -ne 0 ] || [ -z "$verdict" ]; then
    fail "$name: the simulation ended without a verdict (exit $code), see $log"
    return
  fi

  # One check for each chain, with a note where polarity and length disagree
  while read -r _ chain result rest; do
    if [ "$result" = PASS ]; then
      read -r _ length _ polarity <<< "$rest"
      local odd=$((length % 2))
      local note=""
      if { [ "$odd" -eq 1 ] && [ "$polarity" != inverted ]; } || { [ "$odd" -eq 0 ] && [ "$polarity" != true ]; }; then
        note=" (an inverter besides the flops' QN)"
      fi
      pass "$name chain $chain: length $length, polarity $polarity$note"
    else
      fail "$name chain $chain: $rest"
    fi
  done < "$build/$name.chains"
}

# Sum of chain lengths over a range of chains
chain_sum() {
  awk -v first="$2" -v last="$3" '$3 == "PASS" && $2 >= first && $2 <= last { sum += $5 } END { print sum + 0 }' "$1"
}

# Lane: every scan flop on one of its eight chains
if [ "$level" != engine ]; then
  run_level lane "$lane_netlist"
  flops=$(scan_flops "$lane_netlist")
  total=$(chain_sum "$build/lane.chains" 0 7)
  if [ "$total" -eq "$flops" ]; then
    pass "lane: the chains hold all $flops scan flops"
  else
    fail "lane: the chains hold $total of $flops scan flops"
  fi
fi

# Engine: every flop of the spine and of the four lanes on one of the 44 chains, since
# the lanes' chains start with spine flops
if [ "$level" != lane ]; then
  run_level engine "$engine_netlist"
  spine_flops=$(scan_flops "$engine_netlist")
  lane_flops=$(scan_flops "$lane_netlist")
  flops=$((spine_flops + 4 * lane_flops))
  total=$(chain_sum "$build/engine.chains" 0 43)
  if [ "$total" -eq "$flops" ]; then
    pass "engine: the chains hold all $flops scan flops ($spine_flops in the spine, $lane_flops in each lane)"
  else
    fail "engine: the chains hold $total of $flops scan flops ($spine_flops in the spine, $lane_flops in each lane)"
  fi
fi

finish
