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

# Clock tree options of the router: a clock slew aim under the specification's 60 ps at
# the typical corner, and skew held well inside the port registers' window
export CTS_ARGS = -max_slew 60 -max_skew 30

# Extraction for the lane's timing views: the router's own option that hands the wires to
# the timer, without which the views were written from unrouted nets, 130 ps fast
export EXTRACT_ARGS = -for_timing

# Last hold repair: ends that miss are aimed 2 ps past 0, and ends that meet hold are left
# alone
export HOLD_ECO_ARGS = -hold_beyond 2
