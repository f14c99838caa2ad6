export DESIGN_NAME = anticosti
TOP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
include $(TOP_DIR)/../common.mk

# lane views from the lane's own run
LANE_VIEWS ?= $(PROJECT_ROOT)/build/flow_lane/views
export ADDITIONAL_LEFS += $(LANE_VIEWS)/corr_lane.lef
export ADDITIONAL_SLOW_LIBS += $(LANE_VIEWS)/corr_lane_slow.lib
export ADDITIONAL_TYP_LIBS += $(LANE_VIEWS)/corr_lane_typ.lib
export ADDITIONAL_FAST_LIBS += $(LANE_VIEWS)/corr_lane_fast.lib

# pad ring: the kit's I/O cells and their Liberty, the platform's bond pad, and not the
# platform's own copies of the I/O views, which would be read twice
export LOAD_ADDITIONAL_FILES = 0
IO_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
export ADDITIONAL_LEFS += $(IO_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_GDS += $(IO_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_SLOW_LIBS += $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export ADDITIONAL_TYP_LIBS += $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
export ADDITIONAL_FAST_LIBS += $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# synthesis: everything flat but the lanes, which are black boxes behind their Liberty
# The lane's own sources stay out, since slang would hand its local parameters to the black box.
DESIGN_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/anticosti.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/corr_lane.sv rtl/lane_%.sv,$(DESIGN_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/anticosti.sdc
export LEVEL_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7299
# Yosys's FSM extraction ran for an hour on the estimator's round-robin pointer, which has 24
# request inputs, so state registers keep their encoding and their names.
export SYNTH_ARGS = -nofsm
# The estimator's product sum and scale can be mapped on their own, which met the path at
# placement with 0.25 ns to spare, but it also leaves ABC about 5,300 fewer buffers in the rest
# of the top and the starting utilization at 50.9%, outside its window. It stays off until the
# utilization count is settled.
ESTIMATOR_ARITHMETIC ?= 0
ifeq ($(ESTIMATOR_ARITHMETIC),1)
export SYNTH_CANONICALIZE_TCL = $(TOP_DIR)/arithmetic.tcl
endif

# wire and via RC of every stage, with the kit's cut resistances
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/layer_rc.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/setup.tcl
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# place
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_DIR)/pad_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_chains.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place.tcl
# Cells that the placer pulls towards pads in the blocked core margin may have to travel to the
# spine's end to find a row, further than the default 500 sites.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 600}

# clock tree
# Repeaters every 100 um put eight or more levels under each clock gate of the estimator, whose
# registers spread over a millimetre of the spine.
export CTS_BUF_DISTANCE = 200
export PRE_CTS_TCL = $(TOP_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock.tcl
# the lane's insertion from its clock pin to its registers at the slow corner, sign-off's
# clock_latency_ns of lane 8 (the lane's own clock tree)
export LANE_CLOCK_LATENCY ?= 1.11

# route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route.tcl
# Global routing is the chip's own script (global_route.tcl), which routes with leave to stay
# congested and then repairs design and timing on the routed wires, with the pad wires in the
# blocked core margin kept from repeaters (DPL-0036 in top 13).

export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/detail_route.tcl

# finish
# the lane with its own fill, which the chip's fill cannot reach
LANE_FILLED_GDS ?= $(PROJECT_ROOT)/build/flow_lane/results/ihp-sg13g2/corr_lane/eco/6_final_filled.gds
export ADDITIONAL_GDS += $(LANE_FILLED_GDS)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
