TOP_WORK := $(CURDIR)/build/vue_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/vue_top/base
TOP_CONFIG := $(CURDIR)/flow/vue_top/config.mk

# The placed tile's abstract replaces the estimate as soon as the tile flow has written it.
TILE_ABSTRACT := $(wildcard $(CURDIR)/build/vue_tile/results/asap7/vue_tile/base/vue_tile.lef)
TOP_TILE_LEF := $(if $(TILE_ABSTRACT),$(TILE_ABSTRACT),$(TOP_WORK)/abstract/vue_tile.lef)

# A netlist given as TOP_NETLIST is used as it is, and synthesis is skipped.
TOP_NETLIST ?=

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
    NUM_CORES=4 TILE_LEF=$(TOP_TILE_LEF) $(if $(TOP_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)))

.PHONY: top-synth top-floorplan top-place top-ir-early top-picture top-power-sources top-early

$(TOP_WORK)/abstract/vue_tile.lef: flow/vue_top/tile_abstract.tcl
	mkdir -p $(dir $@)
	tclsh $< $@

top-synth: $(TOP_TILE_LEF)
	$(TOP_ORFS) synth

top-floorplan: $(TOP_TILE_LEF)
	$(TOP_ORFS) floorplan

top-place: $(TOP_TILE_LEF)
	$(TOP_ORFS) place

# The solver's map needs the GUI, which runs here without a display. Give TOP_IR_ODB to run on a later stage.
TOP_IR_ODB ?= $(TOP_RESULTS)/2_floorplan.odb

top-ir-early: $(TOP_IR_ODB)
	mkdir -p $(TOP_WORK)/ir_early/$(basename $(notdir $<))
	IR_ODB=$< IR_DIR=$(TOP_WORK)/ir_early/$(basename $(notdir $<)) QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -threads 4 -log $(TOP_WORK)/ir_early/$(basename $(notdir $<))/ir_early.log \
	    flow/vue_top/ir_early.tcl

top-picture: $(TOP_RESULTS)/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(TOP_WORK)/vue_top_placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -threads 4 flow/vue_top/picture.tcl

top-power-sources: flow/vue_top/bumps.tcl flow/vue_top/config.mk
	DIE_AREA="$$($(TOP_ORFS) --no-print-directory print-DIE_AREA | sed -n 's/^DIE_AREA: //p')" \
	CORE_AREA="$$($(TOP_ORFS) --no-print-directory print-CORE_AREA | sed -n 's/^CORE_AREA: //p')" \
	tclsh flow/vue_top/bumps.tcl flow/vue_top/power_sources.toml

top-early:
	signoff run signoff/vue_top.toml -j 4 --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early
