TILE_WORK ?= $(CURDIR)/build/vue_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/vue_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_place.odb
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/vue_tile/config.mk WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS="$(TILE_DONT_USE)" NUM_CORES=6

.PHONY: tile-synth tile-floorplan tile-place tile-place-repair tile-cts tile-timing tile-cts-timing tile-check tile-early tile-image

tile-synth:
	$(TILE_MAKE) synth

# The stock flow does not see its hooks change, so a newer tile script clears the stages from the floorplan on.
TILE_SCRIPTS = $(wildcard $(CURDIR)/flow/lib/*.tcl $(CURDIR)/flow/vue_tile/*.tcl $(CURDIR)/flow/vue_tile/config.mk)
TILE_STAMP = $(TILE_WORK)/scripts.stamp

$(TILE_STAMP): $(TILE_SCRIPTS)
	$(TILE_MAKE) clean_floorplan clean_place clean_cts
	mkdir -p $(dir $@)
	touch $@

tile-floorplan: tile-synth $(TILE_STAMP)
	$(TILE_MAKE) floorplan

tile-place: tile-floorplan
	$(TILE_MAKE) place

tile-place-repair: tile-place
	$(TILE_MAKE) place_repair_timing

tile-cts: tile-place
	$(TILE_MAKE) cts

tile-timing: tile-place
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/vue_tile/report_timing.tcl TIMING_ODB=$(notdir $(TILE_PLACED)) \
	  RUN_LOG_NAME_STEM=3_timing

tile-cts-timing: tile-cts
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/vue_tile/report_timing.tcl TIMING_ODB=4_cts.odb RUN_LOG_NAME_STEM=4_timing

tile-check: tile-place
	TARGETS=$(CURDIR)/flow/vue_tile/targets.tcl ODB=$(TILE_PLACED) \
	  openroad -no_init -threads 1 -exit $(CURDIR)/flow/lib/check_floorplan.tcl

tile-early: tile-place
	signoff run signoff/vue_tile.toml --early $(TILE_PLACED) --out $(TILE_WORK)/early

# Flops are coloured by unit (lane input, lane queues, grant, bank lanes 0 to 3), since only they keep RTL names.
comma := ,
space := $(subst ,, )
TILE_UNITS = u_lane_input.* g_queue* u_grant.* g_bank??0??.* g_bank??1??.* g_bank??2??.* g_bank??3??.*
TILE_COLOURS = 60c060 e0a000 c02080 3060ff 00b0b0 a040ff ff6030

tile-image: tile-place
	ODB=$(TILE_PLACED) BOXES=$(TILE_WORK)/vue_tile_placed.boxes UNITS="$(TILE_UNITS)" \
	  openroad -no_init -threads 1 -exit $(CURDIR)/flow/lib/picture_boxes.tcl
	klayout -zz -r $(CURDIR)/flow/lib/layout_image.py -rd boxes=$(TILE_WORK)/vue_tile_placed.boxes \
	  -rd "groups=$(subst $(space),$(comma),$(join $(addsuffix =,$(TILE_UNITS)),$(TILE_COLOURS)))" \
	  -rd out=$(TILE_WORK)/vue_tile_placed.png -rd pixels=600
