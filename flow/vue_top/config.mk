export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW = $(PROJECT_DIR)/flow/vue_top

export PLATFORM = asap7
export DESIGN_NAME = vue_top
export DESIGN_NICKNAME = vue_top
export NUM_CORES = 6

# SYNTHESIS
# The tile is a black box at this level. Its sources are read because slang elaborates them for the port list.
export VERILOG_FILES = $(wildcard $(PROJECT_DIR)/rtl/pkg/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/common/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/tile/*.sv) \
                       $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = vue_tile
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/vue_top/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
# The stock adder map gives ripple chains of half adders, and the 32-bit snapshot counts missed by 216 ps after
# placement. Without it ABC maps the adders for delay.
export ADDER_MAP_FILE =

# MACROS
# The tile abstract is the placed tile's own once it exists, and the estimate from tile_abstract.tcl until then.
export TILE_LEF ?= $(WORK_HOME)/abstract/vue_tile.lef
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIB)
# The fakeregfile has no layout, and the tile has none until it is routed.
export TILE_GDS ?=
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = $(if $(TILE_GDS),fake.*,(fake.*|vue_tile))

# TIMING CORNERS
# The SRAM has a typical view only, and serves both corners under the derate that the SDC gives it.
export TILE_SLOW_LIB ?=
export TILE_FAST_LIB ?=
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_FAST_LIB)

# FLOORPLAN
export DIE_AREA = 0 0 440 297
export CORE_AREA = 1.08 1.08 438.966 295.92
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# POWER GRID
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export PWR_NETS_VOLTAGES = VDD 0.7
export GND_NETS_VOLTAGES = VSS 0.0

# SCAN
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/connect.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(TOP_FLOW)/clock.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export MIN_CLK_ROUTING_LAYER = M5
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# clock_trunk.tcl builds the core clock's trunk. The tree builder builds only below its twelve taps, and the fabric
# clock's tree.
CORE_CLOCK_TAPS = $(foreach column,west_outer west_spine west_inner east_inner east_spine east_outer, \
    clk_tap_$(column)_north clk_tap_$(column)_south)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
    -clk_nets {$(strip $(CORE_CLOCK_TAPS)) fabric_clk}
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Repair on global-route parasitics reruns the router for every net it touches, and had done 17,000 of 37,000 nets
# after 20 minutes. The tree stage repairs slew and capacitance with margin instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
