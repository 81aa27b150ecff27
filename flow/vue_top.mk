TOP_WORK := $(CURDIR)/build/vue_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/vue_top/base
TOP_CONFIG := $(CURDIR)/flow/vue_top/config.mk

# The tile's own views replace the estimated abstract as soon as the tile flow has written them.
TOP_TILE_VIEWS := $(CURDIR)/build/vue_tile/views
TILE_ABSTRACT := $(wildcard $(TOP_TILE_VIEWS)/vue_tile.lef)
TOP_TILE_LEF := $(if $(TILE_ABSTRACT),$(TILE_ABSTRACT),$(TOP_WORK)/abstract/vue_tile.lef)
TOP_TILE_SLOW_LIB := $(wildcard $(TOP_TILE_VIEWS)/vue_tile_slow.lib)
TOP_TILE_FAST_LIB := $(wildcard $(TOP_TILE_VIEWS)/vue_tile_fast.lib)
TOP_TILE_GDS := $(wildcard $(CURDIR)/build/vue_tile/results/asap7/vue_tile/base/6_final.gds)

# A netlist given as TOP_NETLIST is used as it is, and synthesis is skipped.
TOP_NETLIST ?=

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
    NUM_CORES=4 TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
    TILE_GDS=$(TOP_TILE_GDS) $(if $(TOP_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-timing top-check top-check-fault top-ir-early top-picture top-power-sources top-early top-signoff

$(TOP_WORK)/abstract/vue_tile.lef: flow/vue_top/tile_abstract.tcl
	mkdir -p $(dir $@)
	tclsh $< $@

top-synth: $(TOP_TILE_LEF)
	$(TOP_ORFS) synth

# The stock flow does not see its hooks or the tile abstract change, so a newer one clears the stages from the floorplan on.
# The synthesized database holds the abstract too, and is written again from the netlist.
TOP_HOOKS = $(addprefix $(CURDIR)/flow/vue_top/,synth_canonicalize.tcl pins.tcl macros.tcl bumps.tcl pdn.tcl \
    post_pdn.tcl connect.tcl config.mk)
TOP_STAMP = $(TOP_WORK)/hooks.stamp

$(TOP_STAMP): $(TOP_HOOKS) $(TOP_TILE_LEF)
	$(TOP_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	mkdir -p $(dir $@)
	touch $@

top-floorplan: $(TOP_TILE_LEF) $(TOP_STAMP)
	$(TOP_ORFS) floorplan

top-place: $(TOP_TILE_LEF) $(TOP_STAMP)
	$(TOP_ORFS) place

# CLOCK TREE, ROUTING AND GDS
# Global route is its own target, so that overflow can be judged before detailed routing starts.
TOP_CTS_HOOKS = $(addprefix $(CURDIR)/flow/vue_top/,clock.tcl post_cts.tcl)
TOP_CTS_STAMP = $(TOP_WORK)/cts_hooks.stamp

$(TOP_CTS_STAMP): $(TOP_CTS_HOOKS)
	$(TOP_ORFS) clean_cts clean_route clean_finish
	mkdir -p $(dir $@)
	touch $@

top-cts: top-place $(TOP_CTS_STAMP)
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# Timing of any saved stage, at SS for setup and FF for hold: make top-timing TOP_TIMING_ODB=4_cts.odb
TOP_TIMING_ODB ?= 3_place.odb

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/report_timing.tcl TIMING_ODB=$(TOP_TIMING_ODB) \
	    RUN_LOG_NAME_STEM=timing_$(basename $(TOP_TIMING_ODB))

# FLOORPLAN TARGETS
# Both scripts always run, so that one report shows every miss.
TOP_CHECK = status=0; \
    for script in flow/lib/check_floorplan.tcl flow/vue_top/check_extra.tcl; do \
        TARGETS=$(CURDIR)/flow/vue_top/targets.tcl ODB=$(1) openroad -no_init -threads 1 -exit $(CURDIR)/$$script || status=1; \
    done; \
    exit $$status

top-check: top-place
	$(call TOP_CHECK,$(TOP_RESULTS)/3_place.odb)

# The check must fail on a copy of the placed top with known faults, and name each of them.
TOP_FAULT_DIR = $(TOP_WORK)/check_fault

top-check-fault: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_FAULT_DIR)
	ODB=$< OUT=$(TOP_FAULT_DIR)/faults.odb openroad -no_init -threads 1 -exit flow/vue_top/check_fault.tcl
	if ( $(call TOP_CHECK,$(TOP_FAULT_DIR)/faults.odb) ) > $(TOP_FAULT_DIR)/check.log 2>&1; then \
	    echo "top-check passed a floorplan with faults"; exit 1; fi
	grep -E '^FAIL (macros g_tile|spine g_tile.2|bump)' $(TOP_FAULT_DIR)/check.log
	test $$(grep -cE '^FAIL (macros g_tile|spine g_tile.2|bump)' $(TOP_FAULT_DIR)/check.log) -ge 3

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
	signoff run signoff/vue_top.toml -j 4 --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early \
	    -D tile_lef=$(TOP_TILE_LEF)

# The whole run needs the routed top and the tile's routed views.
top-signoff: top-final
	signoff run signoff/vue_top.toml -j 4 --out $(TOP_WORK)/signoff -D tile_lef=$(TOP_TILE_LEF)
