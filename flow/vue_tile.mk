TILE_WORK ?= $(CURDIR)/build/vue_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/vue_tile/base
TILE_PLACED = $(TILE_RESULTS)/3_place.odb
# The kit bars every *xp* cell. The same cells are barred here by their leading letters, so that only the HB1xp67 to
# HB4xp67 delay cells are free. Hold repair after the tree then placed 995 of them where it had placed 2,270 BUFx2.
TILE_DONT_USE = A*xp*_ASAP7* F*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
  *x1p*_ASAP7* SDF* ICG* DFFHQx4*
# The tile's routed database in the table was routed at 6 threads; make signoff pins 12, which gave the same DEF.
TILE_THREADS ?= 6
TILE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/vue_tile/config.mk WORK_HOME=$(TILE_WORK) \
  DONT_USE_CELLS="$(TILE_DONT_USE)" NUM_CORES=$(TILE_THREADS)

.PHONY: tile-synth tile-floorplan tile-place tile-place-repair tile-cts tile-timing tile-cts-timing tile-check tile-early tile-image
.PHONY: tile-grt tile-route tile-final tile-abstract tile-views tile-signoff tile-route-image tile-clock-slew tile-clock-check

tile-synth: flow-dates
	$(TILE_MAKE) synth

# The stock flow does not see its hooks change, so a script of a stage whose content changes clears that stage and those
# after it. Each stamp depends on a checksum of its scripts (TOP_CHECKSUM, comment lines left out), which is rewritten
# only when the content changes, so that a fresh checkout with new dates restarts nothing.
TILE_LIB = $(CURDIR)/flow/lib
TILE_HOOKS = $(CURDIR)/flow/vue_tile
TILE_STAGE_SCRIPTS.floorplan = $(TILE_LIB)/floorplan.tcl $(TILE_LIB)/scan.tcl $(TILE_HOOKS)/config.mk \
  $(addprefix $(TILE_HOOKS)/,setup.tcl floorplan.tcl pins.tcl tapcell.tcl pdn.tcl scan_swap.tcl)
TILE_STAGE_SCRIPTS.place = $(TILE_HOOKS)/scan_stitch.tcl $(TILE_HOOKS)/supply_connect.tcl
TILE_STAGE_SCRIPTS.cts = $(TILE_HOOKS)/clock.tcl $(TILE_HOOKS)/post_cts.tcl $(TILE_LIB)/scan_restitch.tcl
TILE_STAGE_SCRIPTS.route = $(TILE_HOOKS)/route.mk $(TILE_HOOKS)/global_route.tcl

$(TILE_WORK)/floorplan.sum: FORCE
	$(call TOP_CHECKSUM,$(TILE_STAGE_SCRIPTS.floorplan))

$(TILE_WORK)/floorplan.stamp: $(TILE_WORK)/floorplan.sum
	$(TILE_MAKE) clean_floorplan clean_place clean_cts clean_route clean_finish
	mkdir -p $(dir $@)
	touch $@

$(TILE_WORK)/place.sum: FORCE
	$(call TOP_CHECKSUM,$(TILE_STAGE_SCRIPTS.place))

$(TILE_WORK)/place.stamp: $(TILE_WORK)/place.sum
	$(TILE_MAKE) clean_place clean_cts clean_route clean_finish
	touch $@

$(TILE_WORK)/cts.sum: FORCE
	$(call TOP_CHECKSUM,$(TILE_STAGE_SCRIPTS.cts))

$(TILE_WORK)/cts.stamp: $(TILE_WORK)/cts.sum
	$(TILE_MAKE) clean_cts clean_route clean_finish
	touch $@

$(TILE_WORK)/route.sum: FORCE
	$(call TOP_CHECKSUM,$(TILE_STAGE_SCRIPTS.route))

$(TILE_WORK)/route.stamp: $(TILE_WORK)/route.sum
	$(TILE_MAKE) clean_route clean_finish
	touch $@

tile-floorplan: tile-synth $(TILE_WORK)/floorplan.stamp
	$(TILE_MAKE) floorplan

tile-place: tile-floorplan $(TILE_WORK)/place.stamp
	$(TILE_MAKE) place

tile-place-repair: tile-place
	$(TILE_MAKE) place_repair_timing

tile-cts: tile-place $(TILE_WORK)/cts.stamp
	$(TILE_MAKE) cts

tile-timing: tile-place
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/vue_tile/report_timing.tcl TIMING_ODB=$(notdir $(TILE_PLACED)) \
	  RUN_LOG_NAME_STEM=3_timing

tile-cts-timing: tile-cts
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/vue_tile/report_timing.tcl TIMING_ODB=4_cts.odb RUN_LOG_NAME_STEM=4_timing

# ROUTING AND GDS
# Global route is its own target, so that overflow and timing can be judged before detailed routing starts.
tile-grt: tile-cts $(TILE_WORK)/route.stamp
	$(TILE_MAKE) grt

tile-route: tile-grt
	$(TILE_MAKE) route

tile-final: tile-route
	$(TILE_MAKE) finish

# VIEWS FOR THE TOP
# Each Liberty view is written in a session of its own, with only that corner loaded. tile-views writes them into a
# folder of its own and replaces a view only where its content changed: the stock flow of the top judges the views by
# their dates, and a view written again with the same content restarted the top from synthesis.
TILE_VIEWS ?= $(TILE_WORK)/views
TILE_VIEWS_NEW = $(TILE_WORK)/views.new
TILE_VIEW_RUN = $(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/vue_tile/views.tcl \
  VIEW_SDC=$(CURDIR)/constraints/vue_tile/views.sdc
TILE_FINAL = $(TILE_RESULTS)/6_final.odb

# An abstract of the placed tile lets the top start before the tile is routed.
tile-abstract: tile-place
	$(TILE_VIEW_RUN) VIEW_DIR=$(TILE_VIEWS) VIEW_ODB=$(TILE_PLACED) VIEW_LEF=1 VIEW_CORNER= CORNERS=slow RUN_LOG_NAME_STEM=views_placed
	test -s $(TILE_VIEWS)/vue_tile.lef

TILE_VIEW_FILES = vue_tile.lef vue_tile_slow.lib vue_tile_fast.lib vue_tile_typical.lib
tile-views: tile-final
	rm -rf $(TILE_VIEWS_NEW)
	$(TILE_VIEW_RUN) VIEW_DIR=$(TILE_VIEWS_NEW) VIEW_ODB=$(TILE_FINAL) VIEW_LEF=1 VIEW_CORNER=slow CORNERS=slow \
	  RUN_LOG_NAME_STEM=views_slow
	$(TILE_VIEW_RUN) VIEW_DIR=$(TILE_VIEWS_NEW) VIEW_ODB=$(TILE_FINAL) VIEW_LEF=0 VIEW_CORNER=fast CORNERS=fast \
	  RUN_LOG_NAME_STEM=views_fast
	$(TILE_VIEW_RUN) VIEW_DIR=$(TILE_VIEWS_NEW) VIEW_ODB=$(TILE_FINAL) VIEW_LEF=0 VIEW_CORNER=typical CORNERS=typical \
	  RUN_LOG_NAME_STEM=views_typical
	mkdir -p $(TILE_VIEWS)
	for file in $(TILE_VIEW_FILES); do \
	    test -s $(TILE_VIEWS_NEW)/$$file || { echo "tile-views: $$file was not written"; exit 1; }; \
	    if cmp -s $(TILE_VIEWS_NEW)/$$file $(TILE_VIEWS)/$$file; then echo "tile-views: $$file unchanged"; \
	    else mv $(TILE_VIEWS_NEW)/$$file $(TILE_VIEWS)/$$file; echo "tile-views: $$file written"; fi; \
	done
	rm -rf $(TILE_VIEWS_NEW)

# SIGN-OFF
# SIGNOFF_FLAGS may add --record, as make signoff does, or --release.
SIGNOFF_FLAGS ?=
tile-signoff: tile-final tile-clock-check
	signoff run signoff/vue_tile.toml -j $(SIGNOFF_JOBS) --out $(TILE_WORK)/signoff $(SIGNOFF_FLAGS)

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

tile-route-image: tile-final
	ODB=$(TILE_FINAL) BOXES=$(TILE_WORK)/vue_tile_routed.boxes UNITS="$(TILE_UNITS)" \
	  openroad -no_init -threads 1 -exit $(CURDIR)/flow/lib/picture_boxes.tcl
	klayout -zz -r $(CURDIR)/flow/lib/layout_image.py -rd boxes=$(TILE_WORK)/vue_tile_routed.boxes \
	  -rd "groups=$(subst $(space),$(comma),$(join $(addsuffix =,$(TILE_UNITS)),$(TILE_COLOURS)))" \
	  -rd out=$(CURDIR)/runs/vue_tile_layout.png -rd pixels=400

# CLOCK SLEW
# Slew at every pin of the clock tree, held to the kit's 60 ps at each corner, since the flow limits clock slew.
# The run target hides the tool's exit status, so the verdict line is read back from the log.
TILE_CLOCK_ODB ?= 4_cts.odb
TILE_CLOCK_CORNER ?= slow
TILE_CLOCK_SDC ?= $(TILE_RESULTS)/4_cts.sdc

tile-clock-slew:
	$(TILE_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/vue_tile/report_clock_slew.tcl TIMING_ODB=$(TILE_RESULTS)/$(TILE_CLOCK_ODB) \
	  TIMING_SDC=$(TILE_CLOCK_SDC) CORNERS=$(TILE_CLOCK_CORNER) CLOCK_SLEW_LIMIT=60 \
	  RUN_LOG_NAME_STEM=clock_slew_$(basename $(TILE_CLOCK_ODB))_$(TILE_CLOCK_CORNER)_$(basename $(notdir $(TILE_CLOCK_SDC)))
	grep -q "^clock slew pass" \
	  $(TILE_WORK)/logs/asap7/vue_tile/base/clock_slew_$(basename $(TILE_CLOCK_ODB))_$(TILE_CLOCK_CORNER)_$(basename $(notdir $(TILE_CLOCK_SDC))).log

tile-clock-check: tile-final
	$(foreach corner,slow fast typical,$(foreach mode,func shift,\
	  $(MAKE) -f $(CURDIR)/flow/vue_tile.mk tile-clock-slew TILE_CLOCK_ODB=6_final.odb TILE_CLOCK_CORNER=$(corner) \
	    TILE_CLOCK_SDC=$(CURDIR)/constraints/vue_tile/$(mode).sdc &&)) true
