# Engine top-level settings
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/stages.mk

export DESIGN_NAME = engine
export DESIGN_NICKNAME = engine
export PLATFORM = asap7

# Sources and constraints
ENGINE_RTL = $(PROJECT_DIR)/rtl/rre_pkg.sv \
             $(filter-out %/rre_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES ?= $(ENGINE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/engine_func.sdc

# Lane abstract
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/lane_slow.lib

# Synthesis at the slow corner, three thresholds
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# The platform sets its own list after this file, so override it. Flops without a scan
# twin stay out of synthesis and repair, and the scan cells out of synthesis alone, so
# that repair can size the scan flops once they are swapped in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*

# Timing corners, each with the lane view of its own corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/lane_fast.lib

# Floorplan
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/engine/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/engine/post_floorplan.tcl
# Rows stop 2.16 um above and below each lane, which leaves no row in the 4.32 um
# channel between the lower and upper lane of a side
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export SCAN_ENABLE_PORT = scan_en

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/engine/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Scan chains of the spine, stitched by location after global placement. Each of the
# lanes' 32 chains on scan_in[31:0] and scan_out[31:0] starts with 190 spine flops near
# the lane's pins: with 482 flops a lane chain, that leaves about 670 a chain on the
# spine's own 11 core-clock chains too, against 1,227 without.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/post_global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/tools/post_resize.tcl

# Spare cell groups, inserted after global placement ahead of the stitch
# Groups stand about 25 um apart where the logic is, and a cell more than 22 um from every
# group in either axis gets a group near it, so that legalization and repair keep every
# logic cell within 25 um of one. A grid cell with fewer logic cells than the least count
# takes no group of its own.
export SPARE_PITCH = 25
export SPARE_REACH = 22
export SPARE_LEAST_CELLS = 200
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
# Near the intake, threshold table and register file, the groups hold at least the
# buffers and inverters that release 1.2's change took when made as an ECO
export SPARE_INTAKE_BUFFERS = 34
export SPARE_INTAKE_INVERTERS = 21
export SCAN_CHAINS = clk 32 42 hclk 43 43
export SCAN_FEEDS = clk 0 31 190
export SCAN_BAND = 10.8
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Port buffers kept through timing-driven placement (tools/pre_global_place.tcl)
export KEEP_PORT_BUFFERS = 1

# Buffers on the test ports, which repair leaves alone under case analysis
export CASE_PORT_BUFFERS = test_mode scan_en
export CASE_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Clock tree, balanced to the lanes' own insertion delay from their timing views
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export CTS_DETACHED_MASTERS =
export CTS_DETACHED_PINS =
export CTS_BLOCK_MASTERS = lane
export CTS_BLOCK_CLOCK_PIN = clk
export CTS_BLOCK_CLOCK_STAGES = 1
export CTS_BLOCK_CLOCK_BUFFER = BUFx4_ASAP7_75t_R

# Repair margins
# Hold repairs on estimated wires aim just under 0, which pads no end that meets hold.
# Placement, the tree and global routes repair on estimates, and a last hold repair on the
# routed layout (flow/common/hold_eco.tcl), timed on wires extracted the way sign-off
# extracts them, raises every end under 3 ps to 3 ps and leaves the rest alone. The 3 ps
# cover the port budgets' reference register: each timer picks the register nearest the
# mean clock arrival, and the router's pick and sign-off's differed by 2.4 ps of early
# arrival on the lane, whose table-load inputs then missed hold by 2.1 ps in sign-off
# while the router read +0.5 ps (run L19). With a 5 ps margin on estimates and no last
# repair, the routed engine read 6.8 ps worse on extracted wires than in the flow (run
# E20), and a 10 ps margin then padded 3,700 scan paths that met hold (run E21).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = -0.01
export HOLD_ECO_MARGIN = 3

# Setup repair stops short of its last step, which prices near misses higher and moves
# the clock tree to reach them
export SKIP_LAST_GASP = 1

# Delay cells, barred from synthesis and setup repair, for hold repair only
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Recovery of idle repair cells on global routes (flow/common/recover.tcl), after setup
# repair and before hold repair. On E23's settings it took 1,150 of the engine's 4,538
# slew and setup buffers out again (run E29).
export RECOVER_REPAIR_CELLS = 1

# Global route repair, with the router's own options
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/repair_options.tcl

# Routing, fill and stream, with the lane's GDS merged in
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
export GDS_ALLOW_EMPTY = fake.*
LANE_GDS ?= $(PROJECT_DIR)/build/lane/final/lane.gds
export ADDITIONAL_GDS = $(LANE_GDS)

# Drop analysis of the flow's own final report, which needs M8 and M9 resistance
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/engine/pre_final_report.tcl
