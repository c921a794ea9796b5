#!/usr/bin/env bash
# Equivalence of a placed netlist with the RTL
set -euo pipefail

# The checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$EQUIVALENCE_DIR")
rm -rf "$work"
mkdir -p "$work/inputs"
echo "Equivalence of $DESIGN_NAME at $EQUIVALENCE_STAGE in $work"

# Netlist of the stage and the synthesis stages as hints
NETLIST_STAGE=$EQUIVALENCE_STAGE NETLIST_FILE=$work/inputs/netlist.v \
  $OPENROAD_EXE -exit "$FLOW_DIR/common/write_netlist.tcl" > "$work/netlist.log" 2>&1
cp -r "$RESULTS_DIR/stages" "$work/inputs/stages"

# Scan outputs that the RTL ties low come off both sides, as internal wires in the netlist
removed=()
for port in ${EQUIVALENCE_REMOVE_PORTS:-}; do
  removed+=(--remove-port "$port")
  python3 - "$work/inputs/netlist.v" "$port" <<'PY'
import re, sys
path, port = sys.argv[1], sys.argv[2]
text = open(path).read()
head, body = text.split(");", 1)
head = re.sub(r"\s*,?\s*\b%s\b(?=\s*[,)]|\s*$)" % re.escape(port), "", head, count=1)
body = re.sub(r"^(\s*)output(\s+(\[[^]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, flags=re.M)
open(path, "w").write(head + ");" + body)
PY
  echo "Port $port taken off the netlist and the reference"
done

# Reference from the RTL, with the memories as boxes
libs=()
for lib in $LIB_FILES; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" "${removed[@]}" --findings "$work/inputs/reference.findings" \
  -o "$work/inputs/reference.v" $VERILOG_FILES > "$work/reference.log" 2>&1
echo "Reference findings:"
awk '{print $1}' "$work/inputs/reference.findings" | sort | uniq -c

# Job: scan held off, taps dropped, a wall-clock budget
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_NAME'"
  echo "verilog_design2_top: '$DESIGN_NAME'"
  echo "liberty_files: [$(printf "'%s', " $LIB_FILES | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$EQUIVALENCE_CLOCKS]"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: ['TAPCELL*']"
  echo "hints: ['inputs/stages']"
  echo "threads: $NUM_CORES"
  echo "budget_wall_s: $EQUIVALENCE_BUDGET"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only a pass ends with 0
cd "$work"
eqcheck --config job.yaml
