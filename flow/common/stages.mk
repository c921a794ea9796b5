# Own steps, run inside the flow's make with the level's settings
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Outline from the synthesized netlist
.PHONY: do-outline
do-outline:
	OUTLINE_FILE=$(WORK_HOME)/outline.mk $(OPENROAD_CMD) $(FLOW_DIR)/$(DESIGN_NAME)/outline.tcl 2>&1 | tee $(LOG_DIR)/2_0_outline.log

# Macro placement happens in the floorplan's own hook, so the macro step only copies
.PHONY: do-floorplan-own
do-floorplan-own:
	$(UNSET_AND_MAKE) do-2_1_floorplan
	cp $(RESULTS_DIR)/2_1_floorplan.odb $(RESULTS_DIR)/2_2_floorplan_macro.odb
	$(UNSET_AND_MAKE) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement through detailed placement
.PHONY: do-place-own
do-place-own:
	$(UNSET_AND_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing of a saved stage at both corners
.PHONY: do-timing
do-timing:
	TIMING_STAGE=$(TIMING_STAGE) $(OPENROAD_CMD) $(FLOW_DIR)/common/timing.tcl 2>&1 | tee $(REPORTS_DIR)/$(TIMING_STAGE)_timing.rpt

# DEF of a saved stage, for the early sign-off run
.PHONY: do-def
do-def:
	DEF_STAGE=$(DEF_STAGE) $(OPENROAD_CMD) $(FLOW_DIR)/common/write_def.tcl 2>&1 | tee $(LOG_DIR)/$(DEF_STAGE)_def.log

# Abstract views, one corner a session
.PHONY: do-views
do-views:
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIB_FILES)" $(OPENROAD_CMD) $(FLOW_DIR)/$(DESIGN_NAME)/views.tcl 2>&1 | tee $(LOG_DIR)/views_slow.log
	VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIB_FILES)" $(OPENROAD_CMD) $(FLOW_DIR)/$(DESIGN_NAME)/views.tcl 2>&1 | tee $(LOG_DIR)/views_fast.log
	VIEW_CORNER=typical VIEW_LIBS="$(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)" $(OPENROAD_CMD) $(FLOW_DIR)/$(DESIGN_NAME)/views.tcl 2>&1 | tee $(LOG_DIR)/views_typical.log

# A script of your own with the level's settings
.PHONY: do-script
do-script:
	$(OPENROAD_CMD) $(SCRIPT)

# Hold repair on the routed, extracted layout, between detailed route and fill
# The router's own extraction read hold up to 3 ps better than sign-off's, so the routed
# layout is extracted by OpenROAD as sign-off does, through a DEF. Each round times one
# corner in a session of its own, as sign-off does: with both corners loaded, the
# reference register of the port budgets was picked for both at once, and the repair read
# the lane's inputs 2.4 ps better at the slow corner than sign-off's timing (run L17).
# Each round also times the routed result of the round before, since new cells and wires
# move the registers' mean clock arrival. A round that adds no cell routes nothing.
define HOLD_ECO_ROUND
	DEF_STAGE=$(1) $(OPENROAD_CMD) $(FLOW_DIR)/common/write_def.tcl 2>&1 | tee $(LOG_DIR)/5_2_hold_eco_def_$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
	EXTRACT_DEF=$(RESULTS_DIR)/$(1).def EXTRACT_SPEF=$(RESULTS_DIR)/$(1).spef \
	  openroad -exit -no_init $(FLOW_DIR)/common/extract.tcl 2>&1 | tee $(LOG_DIR)/5_2_hold_eco_extract_$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
	CORNERS=$(2) HOLD_ECO_STAGE=$(1) $(OPENROAD_CMD) $(FLOW_DIR)/common/hold_eco.tcl 2>&1 | tee $(LOG_DIR)/5_2_hold_eco_$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
endef

.PHONY: do-hold-eco
do-hold-eco:
	mv $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route_base.odb
	$(call HOLD_ECO_ROUND,5_2_route_base,slow)
	mv $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route_slow.odb
	$(call HOLD_ECO_ROUND,5_2_route_slow,fast)
	mv $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_2_route_fast.odb
	$(call HOLD_ECO_ROUND,5_2_route_fast,slow)

# Parasitics of a routed DEF as sign-off extracts them
.PHONY: do-extract
do-extract:
	openroad -exit -no_init $(FLOW_DIR)/common/extract.tcl 2>&1 | tee $(LOG_DIR)/extract_$(notdir $(EXTRACT_SPEF)).log
