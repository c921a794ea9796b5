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
# twin and the scan cells themselves stay out of synthesis and repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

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
