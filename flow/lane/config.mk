# Lane partition settings
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT_DIR)/tools/tools.mk
include $(PROJECT_DIR)/flow/common/stages.mk

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export PLATFORM = asap7

# Sources and constraints
LANE_RTL = $(PROJECT_DIR)/rtl/rre_pkg.sv \
           $(filter-out %/rre_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/rre_*.sv)) \
           $(wildcard $(PROJECT_DIR)/rtl/lane*.sv)
export VERILOG_FILES ?= $(LANE_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/lane_func.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MEMORY_LIBS)

# Synthesis at the slow corner, three thresholds
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
# The platform sets its own list after this file, so override it. Flops without a scan
# twin and the scan cells themselves stay out of synthesis and repair.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*

# Timing corners, with the memories' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS)

# Floorplan
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/lane/post_floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export SCAN_ENABLE_PORT = scan_en

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/lane/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
