HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = slow fast typical

# Modes of a level, in the order of its sign-off configuration
HANDOFF_MODES = $(shell awk '/^\[\[mode\]\]/ {mode = 1; next} /^\[/ {mode = 0} mode && $$1 == "name" {gsub(/"/, "", $$3); print $$3}' \
    $(CURDIR)/signoff/$(1).toml)

# The files of a level: GDS, LEF, netlist, Liberty and SPEF for each corner, SDC for each mode
HANDOFF_FILES = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) $(foreach mode,$(2),_$(mode).sdc))

# A written SDC must stand alone: nothing sourced and no path into an installed tool.
HANDOFF_SDC_CHECK = status=0; \
    for sdc in $(1); do \
        if grep -nE '\bsource\b|/opt/' $$sdc; then echo "handoff: $$sdc does not stand alone"; status=1; fi; \
    done; \
    exit $$status

# Every miss is listed before the target fails.
HANDOFF_CHECK = status=0; \
    for file in $(1); do \
        if [ ! -s $$file ]; then echo "handoff: missing or empty: $$file"; status=1; fi; \
    done; \
    if [ $$status -eq 0 ]; then echo "handoff: $(words $(1)) views in $(dir $(firstword $(1)))"; fi; \
    exit $$status

.PHONY: tile-handoff top-handoff

# TILE
HANDOFF_TILE = $(HANDOFF_DIR)/vue_tile
HANDOFF_TILE_MODES := $(call HANDOFF_MODES,vue_tile)
HANDOFF_TILE_SDCS = $(foreach mode,$(HANDOFF_TILE_MODES),$(HANDOFF_TILE)/vue_tile_$(mode).sdc)
HANDOFF_TILE_MAKE = WORK_HOME=$(HANDOFF_DIR)/work/vue_tile NUM_CORES=$(HANDOFF_THREADS)

tile-handoff: $(TILE_FINAL) $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.spef
	rm -rf $(HANDOFF_TILE)
	mkdir -p $(HANDOFF_TILE)
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF_TILE)/vue_tile.gds
	for corner in $(HANDOFF_CORNERS); do cp $(TILE_RESULTS)/6_final.spef $(HANDOFF_TILE)/vue_tile_$$corner.spef; done

	$(TILE_VIEW_RUN) $(HANDOFF_TILE_MAKE) VIEW_DIR=$(HANDOFF_TILE) VIEW_ODB=$(TILE_FINAL) VIEW_LEF=1 \
	    VIEW_CORNER=slow CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(TILE_VIEW_RUN) $(HANDOFF_TILE_MAKE) VIEW_DIR=$(HANDOFF_TILE) VIEW_ODB=$(TILE_FINAL) VIEW_LEF=0 \
	    VIEW_CORNER=fast CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(TILE_VIEW_RUN) $(HANDOFF_TILE_MAKE) VIEW_DIR=$(HANDOFF_TILE) VIEW_ODB=$(TILE_FINAL) VIEW_LEF=0 \
	    VIEW_CORNER=typical CORNERS=typical RUN_LOG_NAME_STEM=handoff_typical

	$(foreach mode,$(HANDOFF_TILE_MODES),\
	    $(TILE_MAKE) run $(HANDOFF_TILE_MAKE) RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl CORNERS="$(HANDOFF_CORNERS)" \
	        HANDOFF_ROOT=$(CURDIR) HANDOFF_ODB=$(TILE_FINAL) HANDOFF_SPEF=$(TILE_RESULTS)/6_final.spef \
	        HANDOFF_MODE_SDC=$(CURDIR)/constraints/vue_tile/$(mode).sdc HANDOFF_OUT_SDC=$(HANDOFF_TILE)/vue_tile_$(mode).sdc \
	        HANDOFF_NETLIST=$(if $(filter func,$(mode)),$(HANDOFF_TILE)/vue_tile.v) RUN_LOG_NAME_STEM=handoff_sdc_$(mode) &&) true
	@$(call HANDOFF_SDC_CHECK,$(HANDOFF_TILE_SDCS))

	@$(call HANDOFF_CHECK,$(call HANDOFF_FILES,vue_tile,$(HANDOFF_TILE_MODES)))

# TOP
# The results folder and the tile views that the top was built on can be given, to hand off a top from another
# build folder.
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_TOP_TILE_VIEWS ?= $(TOP_TILE_VIEWS)
HANDOFF_TOP = $(HANDOFF_DIR)/vue_top
HANDOFF_TOP_MODES := $(call HANDOFF_MODES,vue_top)
HANDOFF_TOP_SDCS = $(foreach mode,$(HANDOFF_TOP_MODES),$(HANDOFF_TOP)/vue_top_$(mode).sdc)
HANDOFF_TOP_ODB = $(HANDOFF_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_SPEF = $(HANDOFF_TOP_RESULTS)/6_final.spef
HANDOFF_TOP_TILE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_TILE_VIEWS)/vue_tile_$(corner).lib)

# The top's configuration has no typical corner, so its list is given here, SRAM and tile included. The stock flow
# runs from its own folder, so every path is absolute.
HANDOFF_TOP_RUN = $(TOP_ORFS) run WORK_HOME=$(HANDOFF_DIR)/work/vue_top NUM_CORES=$(HANDOFF_THREADS) \
    TILE_SLOW_LIB=$(HANDOFF_TOP_TILE_VIEWS)/vue_tile_slow.lib TILE_FAST_LIB=$(HANDOFF_TOP_TILE_VIEWS)/vue_tile_fast.lib \
    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(SRAM_LIB) $(HANDOFF_TOP_TILE_VIEWS)/vue_tile_typical.lib' \
    HANDOFF_ROOT=$(CURDIR) HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_SPEF)

top-handoff: $(HANDOFF_TOP_ODB) $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_TILE_LIBS)
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/vue_top.gds
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP)/vue_top_$$corner.spef; done

	$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_top_views.tcl CORNERS=$(corner) \
	        HANDOFF_CORNER=$(corner) HANDOFF_LEF=$(if $(filter slow,$(corner)),1,0) HANDOFF_VIEW_DIR=$(HANDOFF_TOP) \
	        HANDOFF_MODE_SDC=$(CURDIR)/constraints/vue_top/func.sdc RUN_LOG_NAME_STEM=handoff_$(corner) &&) true

	$(foreach mode,$(HANDOFF_TOP_MODES),\
	    $(HANDOFF_TOP_RUN) RUN_SCRIPT=$(CURDIR)/flow/lib/handoff_sdc.tcl CORNERS="$(HANDOFF_CORNERS)" \
	        HANDOFF_MODE_SDC=$(CURDIR)/constraints/vue_top/$(mode).sdc HANDOFF_OUT_SDC=$(HANDOFF_TOP)/vue_top_$(mode).sdc \
	        HANDOFF_NETLIST=$(if $(filter func,$(mode)),$(HANDOFF_TOP)/vue_top.v) RUN_LOG_NAME_STEM=handoff_sdc_$(mode) &&) true
	@$(call HANDOFF_SDC_CHECK,$(HANDOFF_TOP_SDCS))

	@$(call HANDOFF_CHECK,$(call HANDOFF_FILES,vue_top,$(HANDOFF_TOP_MODES)))

# READ-BACK
# Each level's hand-off views read back into OpenSTA without the flow (tests/handoff/readback.tcl), one session for
# each mode at SS and FF: the worst setup and hold slack, to set against the level's sign-off run. It fails only when
# a session cannot read the views or a slack.
READBACK_SESSIONS ?= func:slow func:fast shift:slow shift:fast
READBACK_OUT ?= $(HANDOFF_DIR)/readback

.PHONY: handoff-readback
handoff-readback:
	@mkdir -p $(READBACK_OUT)
	@failed=0; \
	for level in vue_tile vue_top; do for session in $(READBACK_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session##*:}; log=$(READBACK_OUT)/$${level}_$${mode}_$${corner}.log; \
	    READBACK_LEVEL=$$level READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_VIEWS=$(HANDOFF_DIR) \
	        READBACK_WORK=$(READBACK_OUT)/liberty \
	        timeout 1800 sta -no_init -no_splash -threads 1 -exit tests/handoff/readback.tcl > $$log 2>&1; \
	    status=$$?; line=$$(grep -E '^READBACK ' $$log | tail -1); \
	    echo "$${line:-READBACK FAIL $$level $$mode $$corner: no result, exit $$status, see $$log}"; \
	    case "$$line" in "READBACK FAIL"*|"") failed=1 ;; *) [ $$status -eq 0 ] || failed=1 ;; esac; \
	done; done; \
	exit $$failed

# ABSTRACT AGAINST LAYOUT
# Each level's hand-off LEF against its hand-off GDS (tests/handoff/lef_gds.py): size, every pin on the GDS's pin shapes
# with its label and on drawn metal, no pin of the GDS left out, and every drawn metal under the abstract's
# obstructions. The netlist names the ports that connect to nothing, whose pins have no metal.
HANDOFF_LYT = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: handoff-lef-gds
handoff-lef-gds:
	@failed=0; \
	for level in vue_tile vue_top; do \
	    folder=$(HANDOFF_DIR)/$$level; \
	    timeout 1800 $(PYTHON_EXE) tests/handoff/lef_gds.py $$level $$folder/$$level.lef $$folder/$$level.gds \
	        $(HANDOFF_LYT) $$folder/$$level.v || failed=1; \
	done; \
	exit $$failed
