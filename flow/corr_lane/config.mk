export DESIGN_NAME = corr_lane
LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist
include $(LANE_DIR)/../common.mk

# synthesis
LANE_VERILOG ?= $(PROJECT_ROOT)/rtl/corr_lane.sv $(wildcard $(PROJECT_ROOT)/rtl/lane_*.sv)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/anticosti_pkg.sv \
                       $(LANE_VERILOG) \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/sram_256x64.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/corr_lane.sdc
export LEVEL_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7299

# floorplan
# FOOTPRINT_TCL places the lane pins here, and must not pull in the platform's pad views
export LOAD_ADDITIONAL_FILES = 0
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(LANE_DIR)/pdn.tcl

# place
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_DIR)/place.tcl

# clock tree
# The lane's tree is built ahead of the stock builder, which is then given only the pin's net
# and skips it, since that net drives a single buffer.
export PRE_CTS_TCL = $(LANE_DIR)/clock_tree.tcl
export CTS_ARGS = -clk_nets core_clk
export POST_CTS_TCL = $(LANE_DIR)/clock.tcl

# route
export PRE_GLOBAL_ROUTE_TCL = $(LANE_DIR)/route.tcl

# finish
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
