# Weidena-RRE build
include tools/tools.mk

BUILD := build
THREADS ?= 8

# The flow's make for one level
# The flow runs on 4 threads whatever THREADS says, since placement and routing results
# depend on the thread count, and a rebuild must give the same layout.
FLOW_THREADS := 4
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) $(2)

# Refresh a checksum only when the content of its inputs changed, so a stage that
# depends on it is redone only then
define checksum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all
all: gds

# Lane sources and settings
LANE := $(BUILD)/lane
LANE_RESULTS := $(LANE)/results/asap7/lane/base
LANE_RTL ?= rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(wildcard rtl/rre_*.sv)) $(wildcard rtl/lane*.sv)
LANE_FLOW = $(call flow,lane,VERILOG_FILES="$(abspath $(LANE_RTL))" $(1))
LANE_SETTINGS := flow/lane/config.mk flow/common/stages.mk tools/tools.mk

# Lane synthesis
$(LANE)/synth.sum: $(LANE_RTL) constraints/lane_func.sdc constraints/lane_budgets.tcl tools/synth.tcl $(LANE_SETTINGS) FORCE
	$(checksum)

$(LANE_RESULTS)/1_synth.odb: $(LANE)/synth.sum
	$(call LANE_FLOW,do-synthesis do-1_synth)
	mkdir -p $(LANE)/synth
	cp $(LANE_RESULTS)/1_2_yosys.v $(LANE)/synth/lane.v

$(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc: $(LANE_RESULTS)/1_synth.odb ;

.PHONY: lane-synth
lane-synth: $(LANE_RESULTS)/1_synth.odb

# Lane floorplan: outline, pins, memories, scan swap, taps and grid
LANE_FLOORPLAN := flow/lane/outline.tcl flow/lane/pins.tcl flow/lane/macros.tcl flow/lane/post_floorplan.tcl \
  flow/lane/pdn.tcl flow/lane/post_pdn.tcl flow/common/pins.tcl flow/common/scan_swap.tcl

$(LANE)/floorplan.sum: $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_2_yosys.sdc constraints/lane_func.sdc constraints/lane_budgets.tcl $(LANE_FLOORPLAN) $(LANE_SETTINGS) FORCE | $(LANE_RESULTS)/1_synth.odb
	$(checksum)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE)/floorplan.sum
	$(call LANE_FLOW,do-outline do-floorplan-own)

$(LANE_RESULTS)/2_floorplan.sdc: $(LANE_RESULTS)/2_floorplan.odb ;

.PHONY: lane-floorplan
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

# Lane placement and its timing
$(LANE)/place.sum: $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc flow/common/timing.tcl \
    flow/common/post_global_place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/port_buffers.tcl tools/post_resize.tcl \
    tools/pre_global_place.tcl $(LANE_SETTINGS) FORCE
	$(checksum)

$(LANE_RESULTS)/3_place.odb: $(LANE)/place.sum
	$(call LANE_FLOW,do-place-own)
	$(call LANE_FLOW,do-timing TIMING_STAGE=3_place)

.PHONY: lane-place
lane-place: $(LANE_RESULTS)/3_place.odb

# Lane clock tree, with its repair against the built tree
LANE_CTS := flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/hold_repair.tcl constraints/lane_func.sdc constraints/lane_budgets.tcl

$(LANE)/cts.sum: $(LANE_RESULTS)/3_place.odb $(LANE_CTS) $(LANE_SETTINGS) FORCE
	$(checksum)

$(LANE_RESULTS)/4_cts.odb: $(LANE)/cts.sum
	$(call LANE_FLOW,do-cts)

$(LANE_RESULTS)/4_cts.sdc: $(LANE_RESULTS)/4_cts.odb ;

.PHONY: lane-cts
lane-cts: $(LANE_RESULTS)/4_cts.odb

# Lane global route, detailed route and fill cells
$(LANE)/grt.sum: $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_CTS) tools/repair_options.tcl flow/common/hold_repair.tcl flow/common/recover.tcl $(LANE_SETTINGS) FORCE
	$(checksum)

$(LANE_RESULTS)/5_1_grt.odb: $(LANE)/grt.sum
	$(call LANE_FLOW,do-5_1_grt)

$(LANE_RESULTS)/5_1_grt.sdc: $(LANE_RESULTS)/5_1_grt.odb ;

$(LANE)/route.sum: $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_CTS) flow/common/hold_eco.tcl flow/common/hold_repair.tcl flow/common/stages.mk $(LANE_SETTINGS) FORCE
	$(checksum)

$(LANE_RESULTS)/5_route.odb: $(LANE)/route.sum
	$(call LANE_FLOW,do-5_2_route do-hold-eco do-5_3_fillcell do-5_route do-5_route.sdc)

.PHONY: lane-grt lane-route
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb

# Lane final database, netlist and GDS
$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(call LANE_FLOW,do-finish)

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(call LANE_FLOW,do-gds)

$(LANE)/final/lane.gds: $(LANE_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $(LANE_RESULTS)/6_final.def $(LANE)/final/lane.def
	cp $(LANE_RESULTS)/6_final.v $(LANE)/final/lane.v
	$(call LANE_FLOW,do-extract EXTRACT_DEF=$(CURDIR)/$(LANE)/final/lane.def EXTRACT_SPEF=$(CURDIR)/$(LANE)/final/lane.spef)
	cp $< $@

$(LANE)/final/lane.def $(LANE)/final/lane.v $(LANE)/final/lane.spef: $(LANE)/final/lane.gds ;

.PHONY: lane-gds
lane-gds: $(LANE)/final/lane.gds

# Lane abstract: LEF and one timing view a corner from the routed lane, from constraints
# without the drivers, whose delay the views would otherwise count into every arc
LANE_VIEWS := $(LANE)/views

$(LANE_VIEWS)/lane_views.sdc: constraints/lane_func.sdc constraints/lane_budgets.tcl
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(LANE)/views.sum: $(LANE_RESULTS)/6_final.odb $(LANE_VIEWS)/lane_views.sdc flow/lane/views.tcl FORCE
	$(checksum)

$(LANE_VIEWS)/lane.lef: $(LANE)/views.sum
	$(call LANE_FLOW,do-views VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(LANE_VIEWS)/lane_views.sdc VIEWS_DIR=$(CURDIR)/$(LANE_VIEWS))

$(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_fast.lib $(LANE_VIEWS)/lane_typical.lib: $(LANE_VIEWS)/lane.lef ;

.PHONY: lane-views
lane-views: $(LANE_VIEWS)/lane.lef

# Engine sources and settings
# Engine sources: release 1.3's RTL and testbench with the patches in eco/ applied to a
# copy, which the engine's synthesis, testbench, unit tests and sign-off read
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ENGINE_DESIGN := $(ECO_SOURCES)/designs/engine_eco.json

ENGINE := $(BUILD)/engine
ENGINE_RESULTS := $(ENGINE)/results/asap7/engine/base
ENGINE_RTL ?= $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,rtl/rre_pkg.sv $(filter-out rtl/rre_pkg.sv,$(wildcard rtl/*.sv)))
ENGINE_FLOW = $(call flow,engine,VERILOG_FILES="$(abspath $(ENGINE_RTL))" LANE_VIEWS=$(CURDIR)/$(LANE_VIEWS) \
  LANE_GDS=$(CURDIR)/$(LANE)/final/lane.gds $(1))
ENGINE_SETTINGS := flow/engine/config.mk flow/common/stages.mk tools/tools.mk
ENGINE_FLOORPLAN := flow/engine/outline.tcl flow/engine/pins.tcl flow/engine/macros.tcl \
  flow/engine/post_floorplan.tcl flow/engine/pdn.tcl flow/common/pins.tcl flow/common/scan_swap.tcl

# Engine synthesis, with the lanes as cells of their abstract
$(ENGINE_RTL): $(ECO_SOURCES)/patched ;

$(ENGINE)/synth.sum: $(ENGINE_RTL) constraints/engine_func.sdc tools/synth.tcl $(ENGINE_SETTINGS) \
    $(LANE_VIEWS)/lane.lef $(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_fast.lib FORCE
	$(checksum)

$(ENGINE_RESULTS)/1_synth.odb: $(ENGINE)/synth.sum
	$(call ENGINE_FLOW,do-synthesis do-1_synth)
	mkdir -p $(ENGINE)/synth
	cp $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE)/synth/engine.v

$(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc: $(ENGINE_RESULTS)/1_synth.odb ;

.PHONY: engine-synth
engine-synth: $(ENGINE_RESULTS)/1_synth.odb

# Engine floorplan: outline, pins and pin-order file, lanes, scan swap, taps and grid
$(ENGINE)/floorplan.sum: $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_2_yosys.sdc constraints/engine_func.sdc $(ENGINE_FLOORPLAN) \
    $(ENGINE_SETTINGS) FORCE | $(ENGINE_RESULTS)/1_synth.odb
	$(checksum)

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE)/floorplan.sum
	$(call ENGINE_FLOW,do-outline do-floorplan-own)

$(ENGINE_RESULTS)/2_floorplan.sdc: $(ENGINE_RESULTS)/2_floorplan.odb ;

.PHONY: engine-floorplan
engine-floorplan: $(ENGINE_RESULTS)/2_floorplan.odb

# Engine placement and its timing
$(ENGINE)/place.sum: $(ENGINE_RESULTS)/2_floorplan.odb $(ENGINE_RESULTS)/2_floorplan.sdc flow/common/timing.tcl \
    flow/common/post_global_place.tcl flow/common/spares.tcl flow/common/scan_stitch.tcl flow/common/port_buffers.tcl tools/post_resize.tcl \
    tools/pre_global_place.tcl $(ENGINE_SETTINGS) FORCE
	$(checksum)

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE)/place.sum
	$(call ENGINE_FLOW,do-place-own)
	$(call ENGINE_FLOW,do-timing TIMING_STAGE=3_place)

.PHONY: engine-place
engine-place: $(ENGINE_RESULTS)/3_place.odb

# Engine clock tree, with its repair against the built tree
ENGINE_CTS := flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/hold_repair.tcl constraints/engine_func.sdc

$(ENGINE)/cts.sum: $(ENGINE_RESULTS)/3_place.odb $(ENGINE_CTS) $(ENGINE_SETTINGS) FORCE
	$(checksum)

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE)/cts.sum
	$(call ENGINE_FLOW,do-cts)

$(ENGINE_RESULTS)/4_cts.sdc: $(ENGINE_RESULTS)/4_cts.odb ;

.PHONY: engine-cts
engine-cts: $(ENGINE_RESULTS)/4_cts.odb

# Engine global route, detailed route and fill cells
$(ENGINE)/grt.sum: $(ENGINE_RESULTS)/4_cts.odb $(ENGINE_RESULTS)/4_cts.sdc $(ENGINE_CTS) tools/repair_options.tcl flow/common/hold_repair.tcl flow/common/recover.tcl $(ENGINE_SETTINGS) FORCE
	$(checksum)

$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE)/grt.sum
	$(call ENGINE_FLOW,do-5_1_grt)

$(ENGINE_RESULTS)/5_1_grt.sdc: $(ENGINE_RESULTS)/5_1_grt.odb ;

$(ENGINE)/route.sum: $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE_RESULTS)/5_1_grt.sdc $(ENGINE_CTS) flow/common/hold_eco.tcl flow/common/hold_repair.tcl flow/common/stages.mk $(ENGINE_SETTINGS) FORCE
	$(checksum)

$(ENGINE_RESULTS)/5_route.odb: $(ENGINE)/route.sum
	$(call ENGINE_FLOW,do-5_2_route do-hold-eco do-5_3_fillcell do-5_route do-5_route.sdc)

.PHONY: engine-grt engine-route
engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb
engine-route: $(ENGINE_RESULTS)/5_route.odb

# Engine final database, netlist and GDS with the lane's merged in
$(ENGINE)/final.sum: $(ENGINE_RESULTS)/5_route.odb flow/engine/pre_final_report.tcl FORCE
	$(checksum)

$(ENGINE_RESULTS)/6_final.odb: $(ENGINE)/final.sum
	$(call ENGINE_FLOW,do-finish)

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb $(LANE)/final/lane.gds
	$(call ENGINE_FLOW,do-gds)

$(ENGINE)/final/engine.gds: $(ENGINE_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $(ENGINE_RESULTS)/6_final.def $(ENGINE)/final/engine.def
	cp $(ENGINE_RESULTS)/6_final.v $(ENGINE)/final/engine.v
	$(call ENGINE_FLOW,do-extract EXTRACT_DEF=$(CURDIR)/$(ENGINE)/final/engine.def EXTRACT_SPEF=$(CURDIR)/$(ENGINE)/final/engine.spef)
	cp $< $@

$(ENGINE)/final/engine.def $(ENGINE)/final/engine.v $(ENGINE)/final/engine.spef: $(ENGINE)/final/engine.gds ;

# Engine abstract: LEF and one timing view a corner, made like the lane's, each corner
# with the lane's view of the same corner
ENGINE_VIEWS := $(ENGINE)/views
ENGINE_VIEW = $(call ENGINE_FLOW,do-script SCRIPT=$(CURDIR)/flow/engine/views.tcl VIEW_CORNER=$(1) VIEW_LIBS='$(2)' \
  VIEW_STAGE=6_final VIEW_SDC=$(CURDIR)/$(ENGINE_VIEWS)/engine_views.sdc VIEWS_DIR=$(CURDIR)/$(ENGINE_VIEWS)) \
  > $(ENGINE_VIEWS)/views_$(1).log 2>&1

$(ENGINE_VIEWS)/engine_views.sdc: constraints/engine_func.sdc
	@mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(ENGINE)/views.sum: $(ENGINE_RESULTS)/6_final.odb $(ENGINE_VIEWS)/engine_views.sdc flow/engine/views.tcl \
    $(LANE_VIEWS)/lane_slow.lib $(LANE_VIEWS)/lane_typical.lib $(LANE_VIEWS)/lane_fast.lib FORCE
	$(checksum)

# Write the LEF in the last session, so that it stands only when every corner has its view
$(ENGINE_VIEWS)/engine.lef: $(ENGINE)/views.sum
	rm -f $@
	$(call ENGINE_VIEW,fast,$$(FAST_LIB_FILES))
	$(call ENGINE_VIEW,typical,$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(LANE_VIEWS)/lane_typical.lib)
	$(call ENGINE_VIEW,slow,$$(SLOW_LIB_FILES))

$(ENGINE_VIEWS)/engine_slow.lib $(ENGINE_VIEWS)/engine_fast.lib $(ENGINE_VIEWS)/engine_typical.lib: $(ENGINE_VIEWS)/engine.lef ;

.PHONY: engine-views
engine-views: $(ENGINE_VIEWS)/engine.lef

# The intake path at the slow corner on the final engine, from the candidate head
# registers, with the change report's script and no list of taken cells
.PHONY: intake-path
intake-path: $(ENGINE)/final/engine.gds
	$(call ENGINE_FLOW,do-script SCRIPT=$(CURDIR)/flow/eco/report.tcl CORNERS=slow \
	  ECO_REPORT_DB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb ECO_REPORT_SPEF=$(CURDIR)/$(ENGINE)/final/engine.spef) \
	  > $(ENGINE)/intake_path.log 2>&1
	grep -A4 -E "^Design:|^Intake path" $(ENGINE)/intake_path.log

# Flat timing of the assembled engine, one corner and mode a session
FLAT_RUN = $(call LANE_FLOW,do-script SCRIPT=$(CURDIR)/scripts/flat_timing.tcl FLAT_CORNER=$(1) MODE=$(2) \
  FLAT_LIBS='$(3)' FLAT_ENGINE=$(CURDIR)/$(ENGINE)/final FLAT_LANE=$(CURDIR)/$(LANE)/final $(4)) \
  > $(ENGINE)/flat_$(1)_$(2)$(5).log 2>&1

.PHONY: flat-timing
# Every corner and mode is timed and reported before the target fails on any of them.
FLAT_LOGS := $(foreach corner,slow typical fast,$(foreach mode,func shift,$(ENGINE)/flat_$(corner)_$(mode).log))

flat-timing: $(ENGINE)/final/engine.gds $(LANE)/final/lane.gds
	status=0; \
	  $(foreach mode,func shift,$(call FLAT_RUN,slow,$(mode),$$(SLOW_LIB_FILES)) || status=1; ) \
	  $(foreach mode,func shift,$(call FLAT_RUN,typical,$(mode),$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)) || status=1; ) \
	  $(foreach mode,func shift,$(call FLAT_RUN,fast,$(mode),$$(FAST_LIB_FILES)) || status=1; ) \
	  grep -h -E "^Flat|^worst slack|^tns|^Lane pin-group|^FAIL" $(FLAT_LOGS); \
	  exit $$status

# Show the lane pin-group check failing on a returns minimum that no spine meets, and the
# slack check failing on setup and hold uncertainties larger than any slack
.PHONY: flat-timing-bad
flat-timing-bad:
	! $(call FLAT_RUN,fast,func,$$(FAST_LIB_FILES),FLAT_QUIET=1 FLAT_BUDGETS=$(CURDIR)/tests/cases/lane_budgets_tight.tcl,_bad)
	grep -E "^FAIL u_lane[0-3] returns in_min" $(ENGINE)/flat_fast_func_bad.log
	! $(call FLAT_RUN,slow,func,$$(SLOW_LIB_FILES),FLAT_QUIET=1 FLAT_EXTRA_SDC=$(CURDIR)/tests/cases/flat_uncertainty_bad.sdc,_slack_bad)
	grep -E "^FAIL flat (setup|hold) slack" $(ENGINE)/flat_slow_func_slack_bad.log
	grep -q "^FAIL flat setup slack" $(ENGINE)/flat_slow_func_slack_bad.log
	grep -q "^FAIL flat hold slack" $(ENGINE)/flat_slow_func_slack_bad.log

# Clock skew and insertion delay at the lane boundary, one corner a session, from the
# final files as they stand
BOUNDARY_RUN = $(call LANE_FLOW,do-script SCRIPT=$(CURDIR)/scripts/lane_boundary_clock.tcl FLAT_CORNER=$(1) \
  FLAT_LIBS='$(2)' FLAT_ENGINE=$(CURDIR)/$(ENGINE)/final FLAT_LANE=$(CURDIR)/$(LANE)/final \
  FLAT_VIEWS=$(CURDIR)/$(LANE_VIEWS) $(3)) > $(ENGINE)/lane_boundary_$(1)$(4).log 2>&1

.PHONY: lane-boundary lane-boundary-bad
lane-boundary:
	status=0; \
	  $(call BOUNDARY_RUN,slow,$$(SLOW_LIB_FILES)) || status=1; \
	  $(call BOUNDARY_RUN,typical,$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)) || status=1; \
	  $(call BOUNDARY_RUN,fast,$$(FAST_LIB_FILES)) || status=1; \
	  grep -h -E "^Lane boundary|^FAIL|^OPEN" $(foreach corner,slow typical fast,$(ENGINE)/lane_boundary_$(corner).log); \
	  exit $$status

# Show the check failing with lane 0's clock made late, at the corner that passes without it
lane-boundary-bad:
	! $(call BOUNDARY_RUN,typical,$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS),LANE_BOUNDARY_SDC=$(CURDIR)/tests/cases/lane_clock_late.sdc,_bad)
	grep -E "^FAIL u_lane0 skew" $(ENGINE)/lane_boundary_typical_bad.log

.PHONY: engine-gds
engine-gds: $(ENGINE)/final/engine.gds

# Hand-off to the parent: final databases, merged GDS, views, netlists, parasitics and
# constraints of both levels, the budget table, the engine's pin order and the spare maps
HANDOFF := $(BUILD)/handoff
CORNERS := slow typical fast
HANDOFF_LANE_VIEWS := $(HANDOFF)/lane.lef $(foreach corner,$(CORNERS),$(HANDOFF)/lane_$(corner).lib)
HANDOFF_ENGINE_VIEWS := $(HANDOFF)/engine.lef $(foreach corner,$(CORNERS),$(HANDOFF)/engine_$(corner).lib) \
  $(HANDOFF)/engine_pins.txt $(HANDOFF)/budgets.txt
HANDOFF_SPARES := $(HANDOFF)/lane_spares.txt $(HANDOFF)/engine_spares.txt
HANDOFF_ITEMS := $(HANDOFF_LANE_VIEWS) $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_SPARES) $(HANDOFF)/lane.odb $(HANDOFF)/engine.odb \
  $(HANDOFF)/engine.gds $(HANDOFF)/lane.v $(HANDOFF)/engine.v \
  $(foreach level,lane engine,$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).spef) \
    $(foreach mode,func shift,$(HANDOFF)/$(level)_$(mode).sdc))
PYTHON_EXE ?= python3

# Copy the final databases, netlists and the merged GDS
$(HANDOFF)/lane.odb: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/engine.odb: $(ENGINE_RESULTS)/6_final.odb
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/engine.gds: $(ENGINE)/final/engine.gds
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/lane.v: $(LANE)/final/lane.v
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/engine.v: $(ENGINE)/final/engine.v
	@mkdir -p $(dir $@)
	cp $< $@

# Copy each level's one extraction to every corner, since the kit has one rule set
$(HANDOFF)/lane_%.spef: $(LANE)/final/lane.spef
	@mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/engine_%.spef: $(ENGINE)/final/engine.spef
	@mkdir -p $(dir $@)
	cp $< $@

# Copy the views with a header line that names their generator, in place of the router's
$(HANDOFF)/lane.lef: $(LANE_VIEWS)/lane.lef
	@mkdir -p $(dir $@)
	{ echo "# Generated by make lane-views (flow/lane/views.tcl) from the routed lane"; sed '1{/generated-by:/d}' $<; } > $@

$(HANDOFF)/lane_%.lib: $(LANE_VIEWS)/lane_%.lib
	@mkdir -p $(dir $@)
	{ echo "/* Generated by make lane-views (flow/lane/views.tcl) from the routed lane */"; sed '1{/generated-by:/d}' $<; } > $@

$(HANDOFF)/engine.lef: $(ENGINE_VIEWS)/engine.lef
	@mkdir -p $(dir $@)
	{ echo "# Generated by make engine-views (flow/engine/views.tcl) from the routed engine"; sed '1{/generated-by:/d}' $<; } > $@

$(HANDOFF)/engine_%.lib: $(ENGINE_VIEWS)/engine_%.lib
	@mkdir -p $(dir $@)
	{ echo "/* Generated by make engine-views (flow/engine/views.tcl) from the routed engine */"; sed '1{/generated-by:/d}' $<; } > $@

# Sessions on each routed level, redone when their scripts or constraints change
$(LANE)/handoff.sum: scripts/handoff_corner.tcl scripts/handoff_sdc.tcl constraints/lane.sdc constraints/lane_budgets.tcl \
    constraints/lane_func.sdc constraints/lane_shift.sdc FORCE
	$(checksum)

$(ENGINE)/handoff.sum: scripts/handoff_corner.tcl scripts/handoff_sdc.tcl scripts/handoff_pins.tcl \
    constraints/engine.sdc constraints/engine_func.sdc constraints/engine_shift.sdc FORCE
	$(checksum)

# Mean clock arrival at each corner, one corner a session
HANDOFF_CORNER = $(call $(1)_FLOW,do-script SCRIPT=$(CURDIR)/scripts/handoff_corner.tcl HANDOFF_CORNER=$(3) \
  HANDOFF_LIBS='$(4)' HANDOFF_DB=$(CURDIR)/$($(1)_RESULTS)/6_final.odb HANDOFF_SPEF=$(CURDIR)/$(HANDOFF)/$(2)_$(3).spef \
  HANDOFF_ARRIVAL=$(CURDIR)/$(dir $@)arrival_$(3).txt) > $(dir $@)corner_$(3).log 2>&1

$(LANE)/handoff/arrival.txt: $(LANE)/handoff.sum $(LANE_RESULTS)/6_final.odb \
    $(foreach corner,$(CORNERS),$(HANDOFF)/lane_$(corner).spef)
	@mkdir -p $(dir $@)
	$(call HANDOFF_CORNER,LANE,lane,slow,$$(SLOW_LIB_FILES))
	$(call HANDOFF_CORNER,LANE,lane,typical,$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS))
	$(call HANDOFF_CORNER,LANE,lane,fast,$$(FAST_LIB_FILES))
	cat $(foreach corner,$(CORNERS),$(dir $@)arrival_$(corner).txt) > $@

$(ENGINE)/handoff/arrival.txt: $(ENGINE)/handoff.sum $(ENGINE_RESULTS)/6_final.odb \
    $(foreach corner,$(CORNERS),$(HANDOFF)/engine_$(corner).spef $(LANE_VIEWS)/lane_$(corner).lib)
	@mkdir -p $(dir $@)
	$(call HANDOFF_CORNER,ENGINE,engine,slow,$$(SLOW_LIB_FILES))
	$(call HANDOFF_CORNER,ENGINE,engine,typical,$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(LANE_VIEWS)/lane_typical.lib)
	$(call HANDOFF_CORNER,ENGINE,engine,fast,$$(FAST_LIB_FILES))
	cat $(foreach corner,$(CORNERS),$(dir $@)arrival_$(corner).txt) > $@

# Constraints of each mode as the timer holds them after the tree, all corners loaded
HANDOFF_SDC = $(call $(1)_FLOW,do-script SCRIPT=$(CURDIR)/scripts/handoff_sdc.tcl MODE=$(3) \
  HANDOFF_LIBS_slow='$$(SLOW_LIB_FILES)' HANDOFF_LIBS_typical='$(4)' HANDOFF_LIBS_fast='$$(FAST_LIB_FILES)' \
  HANDOFF_DB=$(CURDIR)/$($(1)_RESULTS)/6_final.odb \
  $(foreach corner,$(CORNERS),HANDOFF_SPEF_$(corner)=$(CURDIR)/$(HANDOFF)/$(2)_$(corner).spef) \
  HANDOFF_SDC=$(CURDIR)/$@) > $($(1))/handoff/sdc_$(3).log 2>&1

$(HANDOFF)/lane_%.sdc: $(LANE)/handoff.sum $(LANE_RESULTS)/6_final.odb $(foreach corner,$(CORNERS),$(HANDOFF)/lane_$(corner).spef)
	@mkdir -p $(LANE)/handoff
	$(call HANDOFF_SDC,LANE,lane,$*,$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS))

$(HANDOFF)/engine_%.sdc: $(ENGINE)/handoff.sum $(ENGINE_RESULTS)/6_final.odb \
    $(foreach corner,$(CORNERS),$(HANDOFF)/engine_$(corner).spef $(LANE_VIEWS)/lane_$(corner).lib)
	@mkdir -p $(ENGINE)/handoff
	$(call HANDOFF_SDC,ENGINE,engine,$*,$$(TC_NLDM_LIB_FILES) $(CURDIR)/$(LANE_VIEWS)/lane_typical.lib)

# Engine pins in the memory controller's order, from the final layout
$(HANDOFF)/engine_pins.txt: $(ENGINE)/handoff.sum $(ENGINE_RESULTS)/6_final.odb
	@mkdir -p $(ENGINE)/handoff
	$(call ENGINE_FLOW,do-script SCRIPT=$(CURDIR)/scripts/handoff_pins.tcl HANDOFF_DB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb \
	  HANDOFF_PINS=$(CURDIR)/$@) > $(ENGINE)/handoff/pins.log 2>&1

# Spare maps: the lane's in its own frame, the engine's own spares, then every lane's
$(HANDOFF)/lane_spares.txt: $(LANE_RESULTS)/6_final.odb scripts/handoff_spares.tcl
	@mkdir -p $(dir $@) $(LANE)/handoff
	$(call LANE_FLOW,do-script SCRIPT=$(CURDIR)/scripts/handoff_spares.tcl HANDOFF_DB=$(CURDIR)/$< \
	  HANDOFF_SPARES=$(CURDIR)/$@) > $(LANE)/handoff/spares.log 2>&1

$(HANDOFF)/engine_spares.txt: $(ENGINE_RESULTS)/6_final.odb $(HANDOFF)/lane_spares.txt scripts/handoff_spares.tcl
	@mkdir -p $(dir $@) $(ENGINE)/handoff
	$(call ENGINE_FLOW,do-script SCRIPT=$(CURDIR)/scripts/handoff_spares.tcl HANDOFF_DB=$(CURDIR)/$< \
	  HANDOFF_LANE_SPARES=$(CURDIR)/$(HANDOFF)/lane_spares.txt HANDOFF_SPARES=$(CURDIR)/$@) > $(ENGINE)/handoff/spares.log 2>&1

# Budget table of both levels
$(ENGINE)/handoff/budgets.sum: scripts/handoff_budgets.tcl constraints/lane_budgets.tcl FORCE
	$(checksum)

$(HANDOFF)/budgets.txt: $(ENGINE)/handoff/budgets.sum \
    $(HANDOFF)/lane_func.sdc $(HANDOFF)/engine_func.sdc $(HANDOFF)/lane.lef $(HANDOFF)/engine.lef \
    $(LANE)/handoff/arrival.txt $(ENGINE)/handoff/arrival.txt
	BUDGET_TABLE=$@ BUDGET_LANE_SDC=$(HANDOFF)/lane_func.sdc BUDGET_LANE_LEF=$(HANDOFF)/lane.lef \
	  BUDGET_LANE_ARRIVAL=$(LANE)/handoff/arrival.txt BUDGET_ENGINE_SDC=$(HANDOFF)/engine_func.sdc \
	  BUDGET_ENGINE_LEF=$(HANDOFF)/engine.lef BUDGET_ENGINE_ARRIVAL=$(ENGINE)/handoff/arrival.txt \
	  tclsh scripts/handoff_budgets.tcl

# Collect, write the manifest and check the hand-off
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --build $(BUILD) $(HANDOFF_ITEMS)

.PHONY: handoff handoff-bad handoff-update
handoff: gds $(HANDOFF_ITEMS)
	$(HANDOFF_MANIFEST)
	$(PYTHON_EXE) scripts/check_handoff.py $(HANDOFF)

# Show the check failing on a pin-order file with two pins swapped
handoff-bad: $(HANDOFF_ITEMS)
	$(HANDOFF_MANIFEST)
	$(PYTHON_EXE) scripts/check_handoff.py --pins tests/cases/handoff_pins_swapped.txt $(HANDOFF) \
	  > $(BUILD)/handoff_bad.log 2>&1; status=$$?; cat $(BUILD)/handoff_bad.log; test $$status -ne 0
	grep -q "^FAIL pin order" $(BUILD)/handoff_bad.log

# Copy the small hand-off files of this build into the repository
handoff-update: $(HANDOFF_LANE_VIEWS) $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_SPARES)
	cp $^ handoff/

# Both levels to GDS, then their sign-off runs, the lane first
.PHONY: gds signoff signoff-lane signoff-engine
gds: lane-gds lane-views engine-gds

# SIGNOFF_FLAGS adds options to both runs, such as --record or --release
SIGNOFF_FLAGS ?=

signoff: signoff-lane signoff-engine
	$(MAKE) flat-timing lane-boundary check-floorplan check-floorplan-final check-totals intake-path \
	  scan-shift hold-census four-state four-state-bad

signoff-lane: lane-gds $(HANDOFF_LANE_VIEWS) $(HANDOFF)/lane_spares.txt
	signoff run signoff/lane.toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS)

signoff-engine: engine-gds signoff-lane $(HANDOFF_ENGINE_VIEWS) $(HANDOFF)/engine_spares.txt $(ENGINE_DESIGN)
	signoff run signoff/engine.toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS)

# Early sign-off: constraints and taps of the placed layouts
EARLY_DEFS := $(LANE_RESULTS)/3_place.def $(ENGINE_RESULTS)/3_place.def

$(LANE_RESULTS)/3_place.def: $(LANE_RESULTS)/3_place.odb
	$(call LANE_FLOW,do-def DEF_STAGE=3_place)

$(ENGINE_RESULTS)/3_place.def: $(ENGINE_RESULTS)/3_place.odb
	$(call ENGINE_FLOW,do-def DEF_STAGE=3_place)

.PHONY: early early-lane early-engine
early: early-lane early-engine

early-lane: $(LANE_RESULTS)/3_place.def
	signoff run signoff/lane.toml -j $(THREADS) -D build=$(BUILD) --early $<

early-engine: $(ENGINE_RESULTS)/3_place.def $(ENGINE_DESIGN)
	signoff run signoff/engine.toml -j $(THREADS) -D build=$(BUILD) --early $<

# Equivalence of the lane's routed netlist with the RTL, scan outputs taken off
.PHONY: equiv-lane
equiv-lane: $(LANE_RESULTS)/6_final.odb
	$(call LANE_FLOW,do-equivalence EQUIVALENCE_STAGE=6_final EQUIVALENCE_CLOCKS="'clk'" EQUIVALENCE_BUDGET=900 \
	  EQUIVALENCE_REMOVE_PORTS=scan_out)

# Hold repair cells by endpoint class and placed cells of both final levels, one corner
# a session
CENSUS_RUN = $(call $(1)_FLOW,do-script SCRIPT=$(CURDIR)/scripts/hold_census.tcl CENSUS_CORNER=$(3) CENSUS_LIBS='$(4)' \
  CENSUS_DB=$(CURDIR)/$($(1)_RESULTS)/6_final.odb CENSUS_SPEF=$(CURDIR)/$($(1))/final/$(2).spef) \
  > $($(1))/hold_census_$(3).log 2>&1

.PHONY: hold-census
hold-census: $(LANE)/final/lane.gds $(ENGINE)/final/engine.gds
	$(call CENSUS_RUN,LANE,lane,slow,$$(SLOW_LIB_FILES))
	$(call CENSUS_RUN,LANE,lane,fast,$$(FAST_LIB_FILES))
	$(call CENSUS_RUN,ENGINE,engine,slow,$$(SLOW_LIB_FILES))
	$(call CENSUS_RUN,ENGINE,engine,fast,$$(FAST_LIB_FILES))
	grep -h -E "^Hold census|^Placed cells|^Hold cells|^Reference:" $(foreach level,$(LANE) $(ENGINE),$(foreach corner,slow fast,$(level)/hold_census_$(corner).log))

# Floorplan, scan and spare targets of both levels, placed and final
# The kit's slow Liberty of the spare cells prices the loads of their tie cells.
CHECK_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib)
CHECK_FLOORPLAN = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_CONFIG=$(3) CHECK_LIBS='$(CHECK_LIBS)' \
  $(OPENROAD_EXE) -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-lane check-floorplan-engine check-floorplan-bad
check-floorplan: check-floorplan-lane check-floorplan-engine

# The lane's run lists its chains, which the engine's chains pass through
check-floorplan-lane: $(LANE_RESULTS)/3_place.odb
	CHECK_CHAINS_OUT=$(LANE)/chains.txt $(call CHECK_FLOORPLAN,lane,$<,flow/lane/config.mk)

check-floorplan-engine: $(ENGINE_RESULTS)/3_place.odb check-floorplan-lane
	CHECK_BLOCK_CHAINS=$(LANE)/chains.txt $(call CHECK_FLOORPLAN,engine,$<,flow/engine/config.mk)

.PHONY: check-floorplan-final check-floorplan-final-lane check-floorplan-final-engine
check-floorplan-final: check-floorplan-final-lane check-floorplan-final-engine

check-floorplan-final-lane: $(LANE_RESULTS)/6_final.odb
	CHECK_CHAINS_OUT=$(LANE)/chains_final.txt $(call CHECK_FLOORPLAN,lane,$<,flow/lane/config.mk)

check-floorplan-final-engine: $(ENGINE_RESULTS)/6_final.odb check-floorplan-final-lane
	CHECK_BLOCK_CHAINS=$(LANE)/chains_final.txt $(call CHECK_FLOORPLAN,engine,$<,flow/engine/config.mk)

# Show the check failing on settings that break the lane's routing layers, and on spares
check-floorplan-bad: $(LANE_RESULTS)/3_place.odb check-floorplan-spares-bad
	! $(call CHECK_FLOORPLAN,lane,$<,tests/cases/floorplan_bad_lane.mk)

# Show the spare checks failing on a copy of the placed lane with one spare input left
# open and one group moved into a memory's halo: the items that fail on the copy and not
# on the lane itself, numbers and details aside, must be exactly those two
SPARES_BAD := $(BUILD)/check_spares
FAIL_ITEMS = grep '^FAIL' $(1) | sed -e 's/ (.*//' -e 's/[0-9][0-9.,%]*//g' | sort

.PHONY: check-floorplan-spares-bad
check-floorplan-spares-bad: $(LANE_RESULTS)/3_place.odb
	@mkdir -p $(SPARES_BAD)
	SPARES_BAD_DB=$< SPARES_BAD_OUT=$(SPARES_BAD)/lane_bad.odb $(OPENROAD_EXE) -exit tests/cases/spares_bad_lane.tcl
	$(call CHECK_FLOORPLAN,lane,$<,flow/lane/config.mk) > $(SPARES_BAD)/lane_good.log 2>&1 || true
	! $(call CHECK_FLOORPLAN,lane,$(SPARES_BAD)/lane_bad.odb,flow/lane/config.mk) > $(SPARES_BAD)/lane_bad.log 2>&1
	$(call FAIL_ITEMS,$(SPARES_BAD)/lane_good.log) > $(SPARES_BAD)/lane_good.items
	$(call FAIL_ITEMS,$(SPARES_BAD)/lane_bad.log) | comm -13 $(SPARES_BAD)/lane_good.items - > $(SPARES_BAD)/lane_bad.items
	grep -E "^FAIL|^[0-9]+ passed" $(SPARES_BAD)/lane_bad.log
	test "$$(wc -l < $(SPARES_BAD)/lane_bad.items)" -eq 2
	grep -q "^FAIL spare logic inputs on their group" $(SPARES_BAD)/lane_bad.items
	grep -q "^FAIL spares clear of macro halos" $(SPARES_BAD)/lane_bad.items

# Layout pictures of the final levels, cells coloured by unit
.PHONY: pictures
pictures: $(LANE)/final/lane.def $(ENGINE)/final/engine.def
	python3 scripts/unit_picture.py lane $(LANE)/final/lane.def --out runs/lane_units.png
	python3 scripts/unit_picture.py engine $(ENGINE)/final/engine.def --lane-def $(LANE)/final/lane.def \
	  --lane-lef $(LANE_VIEWS)/lane.lef --out runs/engine_units.png

# Spare groups of the final levels, boxed and numbered on the dimmed layout
.PHONY: pictures-spares
pictures-spares: $(LANE)/final/lane.def $(ENGINE)/final/engine.def
	python3 scripts/unit_picture.py lane $(LANE)/final/lane.def --spares --out runs/lane_spares.png
	python3 scripts/unit_picture.py engine $(ENGINE)/final/engine.def --spares --lane-def $(LANE)/final/lane.def \
	  --lane-lef $(LANE_VIEWS)/lane.lef --out runs/engine_spares.png

# Generated test inputs equal what their generator writes now, in the checkout and in the
# patched copy
.PHONY: check-cases
check-cases: $(ECO_SOURCES)/patched
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"
	rm -rf $(ECO)/cases && cp -r $(ECO_SOURCES) $(ECO)/cases
	cd $(ECO)/cases && python3 model/make_cases.py
	diff -r $(ECO_SOURCES)/tests/cases $(ECO)/cases/tests/cases

# Testbench runs of the patched copy in the simulator, outside the sign-off command
.PHONY: bench
bench: $(ECO_SOURCES)/patched
	cd $(ECO_SOURCES) && BENCH_BUILD=$(CURDIR)/$(BUILD)/bench tests/run_bench.sh

# SLVT share of each level and the IR-drop sum of both, after both sign-off runs
.PHONY: check-totals check-totals-bad
check-totals:
	python3 scripts/check_totals.py --engine-netlist $(ENGINE)/final/engine.v --engine-report $(BUILD)/signoff/engine/report.json

# Show the check failing on a netlist with too many SLVT cells
check-totals-bad:
	! python3 scripts/check_totals.py --lane-netlist tests/cases/totals_slvt_heavy.v

# Shift a pattern through every scan chain of both final netlists
.PHONY: scan-shift scan-shift-bad
scan-shift: $(LANE)/final/lane.v $(ENGINE)/final/engine.v
	ENGINE_NETLIST=$(ENGINE)/final/engine.v scripts/scan_shift.sh all

# Show the shift check failing on a lane netlist with one scan connection cut
scan-shift-bad: $(LANE)/final/lane.v
	scripts/scan_shift.sh bad

# Census of power, thresholds, clock tree and repair cells of both final levels, after
# both sign-off runs (runs/census_1_0.rst); CENSUS_RUNS names the sign-off and layout runs
CENSUS := $(BUILD)/census
CENSUS_RUNS ?= --lane-run S-L13 --engine-run S-E12 --engine-layout E33
CENSUS_STAGES := 1_synth 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_2_route_base 6_final
CENSUS_SESSION = $(call $(1)_FLOW,do-script SCRIPT=$(CURDIR)/scripts/$(2) $(3)) > $(CENSUS)/$(4).log 2>&1

.PHONY: census
census: $(LANE)/final/lane.gds $(ENGINE)/final/engine.gds
	@mkdir -p $(CENSUS)
	$(foreach level,LANE ENGINE,$(foreach stage,$(CENSUS_STAGES),$(call CENSUS_SESSION,$(level),vt_census.tcl,VT_DB=$(CURDIR)/$($(level)_RESULTS)/$(stage).odb VT_OUT=$(CURDIR)/$(CENSUS)/vt_$(level)_$(stage).tsv,vt_$(level)_$(stage)) && )) true
	$(foreach stage,4_1_cts 5_1_grt,$(call CENSUS_SESSION,LANE,vt_census.tcl,VT_TIMED=1 VT_DB=$(CURDIR)/$(LANE_RESULTS)/$(stage).odb VT_OUT=$(CURDIR)/$(CENSUS)/vt_timed_$(stage).tsv,vt_timed_$(stage)) && ) true
	$(call CENSUS_SESSION,LANE,clock_census.tcl,CLOCK_RUN=lane CLOCK_DB=$(CURDIR)/$(LANE_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(LANE)/final/lane.spef,clock_lane)
	$(call CENSUS_SESSION,ENGINE,clock_census.tcl,CLOCK_RUN=engine CLOCK_DB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(ENGINE)/final/engine.spef,clock_engine)
	$(call CENSUS_SESSION,LANE,repair_census.tcl,REPAIR_MODE=census REPAIR_OUT=$(CURDIR)/$(CENSUS)/repair_lane REPAIR_LIBS='$$(SLOW_LIB_FILES)' \
	  REPAIR_DB=$(CURDIR)/$(LANE_RESULTS)/6_final.odb REPAIR_SPEF=$(CURDIR)/$(LANE)/final/lane.spef \
	  REPAIR_SYNTH=$(CURDIR)/$(LANE_RESULTS)/1_2_yosys.v REPAIR_HOLD_LOG=$(CURDIR)/$(LANE)/hold_census_slow.log,repair_lane)
	$(call CENSUS_SESSION,ENGINE,repair_census.tcl,REPAIR_MODE=census REPAIR_OUT=$(CURDIR)/$(CENSUS)/repair_engine REPAIR_LIBS='$$(SLOW_LIB_FILES)' \
	  REPAIR_DB=$(CURDIR)/$(ENGINE_RESULTS)/6_final.odb REPAIR_SPEF=$(CURDIR)/$(ENGINE)/final/engine.spef \
	  REPAIR_SYNTH=$(CURDIR)/$(ENGINE_RESULTS)/1_2_yosys.v REPAIR_HOLD_LOG=$(CURDIR)/$(ENGINE)/hold_census_slow.log,repair_engine)
	python3 scripts/power_census.py --build $(BUILD) $(CENSUS_RUNS) > $(CENSUS)/power.log
	grep -h "^Cells" $(CENSUS)/vt_*.log

# Unit tests of the register file and of the intake, each with its bad copies
UNIT := $(BUILD)/unit

.PHONY: status-unit status-unit-bad intake-unit intake-unit-bad
status-unit: $(ECO_SOURCES)/patched
	cd $(ECO_SOURCES) && UNIT_BUILD=$(CURDIR)/$(UNIT)/status tests/run_status_unit.sh

# Show the unit test failing on five bad register files: a clear that wins over a set, a
# query count that loses bit 9 of its sum, a request taken before it was seen low, a
# query-held bit that a core reset leaves set, and one whose clear wins over its set
status-unit-bad: $(ECO_SOURCES)/patched
	cd $(ECO_SOURCES) && for mode in bad bad-count bad-arm bad-held bad-held-clear; do \
	  UNIT_BUILD=$(CURDIR)/$(UNIT)/status_bad tests/run_status_unit.sh $$mode || exit 1; done

# The lane of every read against the round robin over the lanes with a free slot, and
# its failure on four copies that each never take one place of it
intake-unit: $(ECO_SOURCES)/patched
	cd $(ECO_SOURCES) && UNIT_BUILD=$(CURDIR)/$(UNIT)/intake tests/run_intake_unit.sh

intake-unit-bad: $(ECO_SOURCES)/patched
	cd $(ECO_SOURCES) && UNIT_BUILD=$(CURDIR)/$(UNIT)/intake_bad tests/run_intake_unit.sh bad

# Unit tests of the lane's adder, return FIFO, metadata RAM and beat control, each with its
# bad copies
.PHONY: fp32-add-unit fp32-add-unit-bad return-fifo-unit return-fifo-unit-bad
.PHONY: metadata-ram-unit metadata-ram-unit-bad lane-unit lane-unit-bad

# Every sum of the FP32 adder against the model's, and its failure on two bad copies:
# results of exponent 32 flushed to zero, and the leading one of a cancelled sum misplaced
fp32-add-unit:
	UNIT_BUILD=$(UNIT)/fp32_add tests/run_fp32_add_unit.sh

fp32-add-unit-bad:
	UNIT_BUILD=$(UNIT)/fp32_add_bad tests/run_fp32_add_unit.sh bad

# The return FIFO's ready against the beats held and the grants since the last reset, and
# its failure on a copy whose grant history a reset leaves shifting
return-fifo-unit:
	UNIT_BUILD=$(UNIT)/return_fifo tests/run_return_fifo_unit.sh

return-fifo-unit-bad:
	UNIT_BUILD=$(UNIT)/return_fifo_bad tests/run_return_fifo_unit.sh bad

# A metadata read beside a write of the same entry returns the old word, and the check's
# failure on a copy whose write port is clocked on the falling edge
metadata-ram-unit:
	UNIT_BUILD=$(UNIT)/metadata_ram tests/run_metadata_ram_unit.sh

metadata-ram-unit-bad:
	UNIT_BUILD=$(UNIT)/metadata_ram_bad tests/run_metadata_ram_unit.sh bad

# The lane's finished records across resets of one to five cycles, and its failure on two
# bad beat controls: a popped-beat flag that ignores the reset, and one that resets to 1
lane-unit:
	UNIT_BUILD=$(UNIT)/lane tests/run_lane_unit.sh

lane-unit-bad:
	UNIT_BUILD=$(UNIT)/lane_bad tests/run_lane_unit.sh bad

# Four-state check of the engine, and its failure on a return FIFO whose grant history
# has no reset, which must leave a control output unknown
FOUR_STATE_BAD := build/verif/four_state_bad
FOUR_STATE_SOURCES = $(filter-out %/lane_return_fifo.sv,$(ENGINE_RTL)) $(ECO_SOURCES)/tb/bench_pkg.sv

.PHONY: four-state four-state-bad
four-state: $(ECO_SOURCES)/patched
	tools/four_state.sh $(FOUR_STATE_SOURCES) $(ECO_SOURCES)/rtl/lane_return_fifo.sv

four-state-bad: $(ECO_SOURCES)/patched
	mkdir -p $(FOUR_STATE_BAD)/input
	cp tests/cases/four_state_return_fifo.sv $(FOUR_STATE_BAD)/input/lane_return_fifo.sv
	@if FOUR_STATE_CACHE=$(FOUR_STATE_BAD) tools/four_state.sh $(FOUR_STATE_SOURCES) $(FOUR_STATE_BAD)/input/lane_return_fifo.sv; then \
	  echo "four-state-bad: FAIL (the check passed a return FIFO without its reset)"; exit 1; fi
	@if grep -q "unknown control output" $(FOUR_STATE_BAD)/four_state.log; then \
	  echo "four-state-bad: PASS (the check failed on an unknown control output)"; \
	else echo "four-state-bad: FAIL (the check failed, but not on an unknown control output)"; exit 1; fi

# Patched copy of the sources
$(ECO)/sources.sum: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/* tests/*.sh tests/*.f sim/*.sv) designs/engine.json FORCE
	$(checksum)

$(ECO_SOURCES)/patched: $(ECO)/sources.sum
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb model sim tests designs $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched

# Design description of the engine for its sign-off, pointing at the patched copy
$(ENGINE_DESIGN): $(ECO_SOURCES)/patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SOURCES)/designs/engine.json $(ECO_SOURCES) $@
