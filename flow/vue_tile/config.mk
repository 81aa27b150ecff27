TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)

export DESIGN_NAME = vue_tile
export DESIGN_NICKNAME = vue_tile
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/pkg/vue_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/vue_tile/flow.sdc
export TILE_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1176
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# TIMING CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/scan_swap.tcl
export TAPCELL_TCL = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TILE_FLOW)/supply_connect.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE
export PRE_CTS_TCL = $(TILE_FLOW)/clock.tcl
export POST_CTS_TCL = $(TILE_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING, FINISH AND VIEWS
include $(TILE_FLOW)/route.mk

# RUN
export NUM_CORES = 6
export SKIP_REPORT_METRICS = 1
