# Tool commands

# Placement and routing
export OPENROAD_EXE := $(shell command -v laypnr)

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))synth.tcl

# Equivalence
EQUIVALENCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equivalence.sh

# Run synthesis inside the flow's make, which exports the level's settings
.PHONY: do-synthesis
do-synthesis:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/stages
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) 2>&1 | tee $(LOG_DIR)/1_1_synthesis.log; test $${PIPESTATUS[0]} -eq 0
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc

# Prove a saved stage's netlist equal to the RTL
.PHONY: do-equivalence
do-equivalence:
	FLOW_DIR=$(FLOW_DIR) EQUIVALENCE_DIR=$(WORK_HOME)/equivalence $(EQUIVALENCE)

# Clock tree options of the router, by level: a clock slew aim under the specification's
# 60 ps at the typical corner and skew held inside the port registers' window. The lane's
# tree takes the three strongest clock buffers alone. At -max_skew 30 with every buffer
# allowed, the builder gave the lane a trunk of single BUFx8 stages, 282 ps deep at the
# slow corner (run L14). With these settings it came out at 218.6 ps (run L19), while
# BUFx16f and BUFx24 alone cost it 460 more hold cells for 2 ps (run L18). The engine
# keeps the builder's own choice: with the lane's settings its table-load stage registers,
# behind their clock gates, left the lane pin-group budget by 0.2 ps (run E27).
CTS_ARGS_lane = -max_slew 60 -max_skew 35 -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
CTS_ARGS_engine = -max_slew 60 -max_skew 30
export CTS_ARGS = $(CTS_ARGS_$(DESIGN_NAME))

# Extraction for the lane's timing views: the router's own option that hands the wires to
# the timer, without which the views were written from unrouted nets, 130 ps fast
export EXTRACT_ARGS = -for_timing

# Setup repair changes only the cells of failing paths, each change timed. Without
# -few_cells it sized every cell together before detailed routing, and at the lane's
# global route that swapped 7,350 cells to another threshold voltage for 65 failing ends
# (run L14).
export SETUP_REPAIR_ARGS = -few_cells

# Settings before global placement
export PRE_GLOBAL_PLACE_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/pre_global_place.tcl

# Slew repair of the last hold repair session: the nets of test ports under case analysis
# are repaired too
export ECO_DESIGN_ARGS = -case_ports

# Last hold repair: ends under the margin are raised to it, and the router pads no end that
# meets it
export HOLD_ECO_ARGS = -hold_missed_only
