TOP_WORK := $(CURDIR)/build/vue_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/vue_top/base
TOP_CONFIG := $(CURDIR)/flow/vue_top/config.mk

# TILE VIEWS
# Once make top-tile-views has copied the tile's views, the top runs from that copy, so that a view written again by
# the tile flow restarts nothing until it is copied. Without a copy the top reads the tile flow's own views, and the
# estimated abstract stands in while there are none.
TOP_TILE_COPY = $(TOP_WORK)/tile_views
TOP_TILE_VIEWS ?= $(if $(wildcard $(TOP_TILE_COPY)/vue_tile.lef),$(TOP_TILE_COPY),$(CURDIR)/build/vue_tile/views)
TILE_ABSTRACT := $(wildcard $(TOP_TILE_VIEWS)/vue_tile.lef)
TOP_TILE_LEF := $(if $(TILE_ABSTRACT),$(TILE_ABSTRACT),$(TOP_WORK)/abstract/vue_tile.lef)
TOP_TILE_SLOW_LIB := $(wildcard $(TOP_TILE_VIEWS)/vue_tile_slow.lib)
TOP_TILE_FAST_LIB := $(wildcard $(TOP_TILE_VIEWS)/vue_tile_fast.lib)
TOP_TILE_TYPICAL_LIB := $(wildcard $(TOP_TILE_VIEWS)/vue_tile_typical.lib)
ifeq ($(TOP_TILE_VIEWS),$(TOP_TILE_COPY))
TOP_TILE_GDS := $(wildcard $(TOP_TILE_COPY)/vue_tile.gds)
else
TOP_TILE_GDS := $(wildcard $(CURDIR)/build/vue_tile/results/asap7/vue_tile/base/6_final.gds)
endif

# A netlist given as TOP_NETLIST is used as it is, and synthesis is skipped.
TOP_NETLIST ?=

# The platform sets its own list after the design's, so the list is given on the command line. DFFHQx4 has no scan
# twin, so flops are mapped to DFFHQNx1 as in the tile.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_THREADS ?= 6
# The earlier routed top kept its last 2 violations from iteration 10 to 64 (an hour and a half), so detailed routing
# stops after 20 iterations and what is left is listed.
TOP_DRT_ITERATIONS ?= 20
# POST_GLOBAL_ROUTE_TCL puts back the tile abstract that pre_global_route.tcl swaps for global routing, and
# PRE_FINAL_REPORT_TCL gives M8 and M9 a resistance for the final report. They are set here, not in config.mk, so that
# adding them restarted only the stages that read them.
# The global route's overflow fell from about 10,000 to 7 in 30 rounds on the trunk pass, so it gets 50.
TOP_GRT_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose
TOP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
    GLOBAL_ROUTE_ARGS="$(TOP_GRT_ARGS)" \
    POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/vue_top/post_global_route.tcl \
    PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/vue_top/pre_final_report.tcl NUM_CORES=$(TOP_THREADS) \
    DETAILED_ROUTE_END_ITERATION=$(TOP_DRT_ITERATIONS) DONT_USE_CELLS="$(TOP_DONT_USE)" TILE_LEF=$(TOP_TILE_LEF) TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) \
    TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) TILE_GDS=$(TOP_TILE_GDS) $(if $(TOP_NETLIST),SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)))

# Checksum of the files and text given, rewritten only when it changes. The stage stamps depend on these, so that a
# fresh checkout or a copy with new dates restarts nothing. Comment lines are left out.
TOP_CHECKSUM = mkdir -p $(dir $@); \
    { for file in $(1); do echo "$$(basename $$file) $$(grep -v '^[[:space:]]*\#' $$file | md5sum)"; done; \
      echo '$(2)'; } > $@.new; \
    if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-timing top-check
.PHONY: top-check-fault top-clock-check top-gds-check
.PHONY: top-ir-early top-picture top-picture-routed top-power-sources top-early top-signoff top-func-isolation top-func-isolation-fault

$(TOP_WORK)/abstract/vue_tile.lef: flow/vue_top/tile_abstract.tcl
	mkdir -p $(dir $@)
	tclsh $< $@

TOP_TILE_SOURCE_ODB = $(firstword $(wildcard $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/4_cts.odb))

top-tile-views:
	mkdir -p $(TOP_TILE_COPY)
	for file in $(TILE_VIEW_FILES); do \
	    cmp -s build/vue_tile/views/$$file $(TOP_TILE_COPY)/$$file || cp build/vue_tile/views/$$file $(TOP_TILE_COPY)/; \
	done
	if [ -f $(TILE_RESULTS)/6_final.gds ] && ! cmp -s $(TILE_RESULTS)/6_final.gds $(TOP_TILE_COPY)/vue_tile.gds; then \
	    cp $(TILE_RESULTS)/6_final.gds $(TOP_TILE_COPY)/vue_tile.gds; fi
	SCAN_ODB=$(TOP_TILE_SOURCE_ODB) SCAN_NETLIST=$(TOP_TILE_COPY)/vue_tile.v \
	    openroad -no_init -threads 1 -exit tests/scan/write_netlist.tcl

# The stock flow does not see its hooks, the tile abstract or the cell list change. A new synthesis setting or cell
# list synthesizes again, and a new hook or abstract clears the stages from the floorplan on. The synthesized database
# holds the abstract too, and is written again from the netlist.
TOP_SYNTH_SUM = $(TOP_WORK)/synth.sum

$(TOP_SYNTH_SUM): FORCE flow-dates
	$(call TOP_CHECKSUM,flow/vue_top/synth_canonicalize.tcl,$(TOP_DONT_USE))

$(TOP_WORK)/synth.stamp: $(TOP_SYNTH_SUM)
	$(TOP_ORFS) clean_synth
	touch $@

top-synth: $(TOP_TILE_LEF) $(TOP_WORK)/synth.stamp
	$(TOP_ORFS) synth

TOP_HOOKS = $(addprefix flow/vue_top/,pins.tcl macros.tcl bumps.tcl pdn.tcl post_pdn.tcl spine_place.tcl connect.tcl scan_swap.tcl \
    scan_stitch.tcl config.mk) flow/lib/scan.tcl constraints/vue_top/flow.sdc constraints/vue_top/func.sdc
TOP_HOOK_SUM = $(TOP_WORK)/hooks.sum
TOP_STAMP = $(TOP_WORK)/hooks.stamp

$(TOP_HOOK_SUM): FORCE
	$(call TOP_CHECKSUM,$(TOP_HOOKS) $(TOP_TILE_LEF))

$(TOP_STAMP): $(TOP_HOOK_SUM)
	$(TOP_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	touch $@

top-floorplan: $(TOP_TILE_LEF) $(TOP_WORK)/synth.stamp $(TOP_STAMP)
	$(TOP_ORFS) floorplan

top-place: $(TOP_TILE_LEF) $(TOP_WORK)/synth.stamp $(TOP_STAMP)
	$(TOP_ORFS) place

# CLOCK TREE, ROUTING AND GDS
# Global route is its own target, so that overflow can be judged before detailed routing starts.
TOP_CTS_HOOKS = $(addprefix flow/vue_top/,clock.tcl clock_trunk.tcl clock_report.tcl post_cts.tcl) $(TOP_TILE_SLOW_LIB) \
    $(TOP_TILE_FAST_LIB)
TOP_CTS_SUM = $(TOP_WORK)/cts_hooks.sum
TOP_CTS_STAMP = $(TOP_WORK)/cts_hooks.stamp

$(TOP_CTS_SUM): FORCE
	$(call TOP_CHECKSUM,$(TOP_CTS_HOOKS))

$(TOP_CTS_STAMP): $(TOP_CTS_SUM)
	$(TOP_ORFS) clean_cts clean_route clean_finish
	touch $@

top-cts: top-place $(TOP_CTS_STAMP)
	$(TOP_ORFS) cts

TOP_ROUTE_HOOKS = $(addprefix flow/vue_top/,pre_global_route.tcl post_global_route.tcl tile_grt_abstract.tcl clock_report.tcl)
TOP_ROUTE_SUM = $(TOP_WORK)/route_hooks.sum
TOP_ROUTE_STAMP = $(TOP_WORK)/route_hooks.stamp

$(TOP_ROUTE_SUM): FORCE
	$(call TOP_CHECKSUM,$(TOP_ROUTE_HOOKS))

$(TOP_ROUTE_STAMP): $(TOP_ROUTE_SUM)
	$(TOP_ORFS) clean_route clean_finish
	touch $@

top-grt: top-cts $(TOP_ROUTE_STAMP)
	$(TOP_ORFS) grt

top-route: top-grt
	$(TOP_ORFS) route

top-final: top-route
	$(TOP_ORFS) finish

# CLOCK BALANCE AND HOLD ECO
# flow/vue_top/eco.tcl runs four times on the routed top, into a flow variant of its own whose final database and GDS
# the sign-off reads. In split mode it gives far clock loads buffers of their own and routes them; in hold mode it
# balances the clock's pad stages and repairs hold on the extracted parasitics; in slew mode, on the hold mode's
# extraction, it trims the taps' pad stage sizes and splits each net left over the slew limit, and each clock pin's net
# left over the clock slew limit, at the middle of its routed path; in fast mode, with the fast corner alone loaded, it repairs hold against the port reference that the
# sign-off's FF session picks. A mode that finds nothing to mend writes the database again as it was.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/vue_top/eco
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vue_top/base
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_SETUP_MARGIN ?= 100
TOP_ECO_FAST_HOLD_MARGIN ?= 5
TOP_ECO_DRT_ITERATIONS ?= 20
TOP_SRAM_LEAD = 30
# The sign-off's clock pin slew limit at TT, in ps, which the ECO holds at every corner that it loads (slew_split.tcl).
TOP_ECO_CLOCK_SLEW = 60

# Each mode ends by touching a stamp of its own, so that a run stopped in one mode goes on from that mode. The modes
# follow the content of their scripts.
TOP_ECO_SCRIPTS = flow/vue_top/eco.tcl flow/vue_top/clock_rebalance.tcl flow/vue_top/clock_report.tcl \
    flow/vue_top/clock_split.tcl flow/vue_top/slew_split.tcl
TOP_ECO_SUM = $(TOP_WORK)/eco.sum

$(TOP_ECO_SUM): FORCE
	$(call TOP_CHECKSUM,$(TOP_ECO_SCRIPTS))

$(TOP_ECO_RESULTS)/split.done: $(TOP_RESULTS)/6_final.odb $(TOP_ECO_SUM)
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/eco.tcl ECO_MODE=split ECO_IN=6_final \
	    ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_ROUTER_REPORT=$(TOP_REPORTS)/5_route_drc.rpt \
	    ECO_OUT=$(TOP_ECO_RESULTS)/6_1_split ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	    ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) RUN_LOG_NAME_STEM=6_eco_split
	touch $@

$(TOP_ECO_RESULTS)/hold.done: $(TOP_ECO_RESULTS)/split.done
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/eco.tcl ECO_MODE=hold ECO_IN=../eco/6_1_split \
	    ECO_SPEF=$(TOP_RESULTS)/eco_split.spef ECO_ROUTER_REPORT=$(TOP_REPORTS)/5_eco_split_drc.rpt \
	    ECO_OUT=$(TOP_ECO_RESULTS)/6_1_hold ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) SRAM_LEAD=$(TOP_SRAM_LEAD) \
	    ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	    ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) RUN_LOG_NAME_STEM=6_eco
	touch $@

$(TOP_ECO_RESULTS)/slew.done: $(TOP_ECO_RESULTS)/hold.done
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/eco.tcl ECO_MODE=slew ECO_IN=../eco/6_1_hold \
	    ECO_SPEF=$(TOP_RESULTS)/eco_hold.spef ECO_ROUTER_REPORT=$(TOP_REPORTS)/5_eco_hold_drc.rpt \
	    ECO_OUT=$(TOP_ECO_RESULTS)/6_1_slew ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) SRAM_LEAD=$(TOP_SRAM_LEAD) \
	    ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) \
	    ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) RUN_LOG_NAME_STEM=6_eco_slew
	touch $@

$(TOP_ECO_RESULTS)/fast.done: $(TOP_ECO_RESULTS)/slew.done
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/eco.tcl ECO_MODE=fast CORNERS=fast ECO_IN=../eco/6_1_slew \
	    ECO_SPEF=$(TOP_RESULTS)/eco_slew.spef ECO_ROUTER_REPORT=$(TOP_REPORTS)/5_eco_slew_drc.rpt \
	    ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill ECO_FAST_HOLD_MARGIN=$(TOP_ECO_FAST_HOLD_MARGIN) \
	    ECO_DRT_ITERATIONS=$(TOP_ECO_DRT_ITERATIONS) RUN_LOG_NAME_STEM=6_eco_fast
	touch $@

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/fast.done
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	test -s $(TOP_ECO_RESULTS)/6_final.gds

top-eco: top-final $(TOP_ECO_RESULTS)/6_final.odb

# GDS STREAM CHECK
# KLayout's DEF reader joins a wire's segment shorter than its half width, at a path's end with no extension, to the
# segment before it, and the joined path then ends without the extension that the database's wire has. On the next
# pass the hold ECO's route left 10 such 3 nm jogs at pins, the merge log warned of each, and the sign-off's LVS found 9
# wires of the database missing from the GDS. This check fails on any such warning in a variant's merge log.
TOP_GDS_VARIANT ?= eco

top-gds-check:
	@log=$(TOP_WORK)/logs/asap7/vue_top/$(TOP_GDS_VARIANT)/6_1_merge.log; \
	test -s $$log || { echo "GDS CHECK FAIL: no merge log $$log"; exit 1; }; \
	count=$$(grep -c 'Joining path' $$log); \
	if [ $$count -ne 0 ]; then \
	    echo "GDS CHECK FAIL: $$count joined paths in $$log:"; grep 'Joining path' $$log | head -10; exit 1; fi; \
	echo "GDS CHECK PASS: no joined path in $$log"

# CLOCK TRUNK CHECK
# The tap means, the tile registers and the SRAM clocks against the register mean on the routed top, at SS and FF.
# The balanced top of the earlier pass, which has no trunk, must fail it.
TOP_CLOCK_VARIANT ?= eco
TOP_CLOCK_LOG = $(TOP_WORK)/logs/asap7/vue_top/$(TOP_CLOCK_VARIANT)/clock_check.log

top-clock-check:
	rm -f $(TOP_CLOCK_LOG)
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_CLOCK_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/clock_check.tcl \
	    CLOCK_ODB=6_final.odb CLOCK_SDC=6_final.sdc \
	    CLOCK_SPEF=$(TOP_WORK)/results/asap7/vue_top/$(TOP_CLOCK_VARIANT)/6_final.spef \
	    TAP_SPREAD=25 TILE_OFFSET=15 SRAM_LEAD=$(TOP_SRAM_LEAD) RUN_LOG_NAME_STEM=clock_check
	grep -q "^CLOCK CHECK PASS" $(TOP_CLOCK_LOG)

# Timing of any saved stage, at SS for setup and FF for hold: make top-timing TOP_TIMING_ODB=4_cts.odb
TOP_TIMING_ODB ?= 3_place.odb

top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/vue_top/report_timing.tcl TIMING_ODB=$(TOP_TIMING_ODB) \
	    RUN_LOG_NAME_STEM=timing_$(basename $(TOP_TIMING_ODB))

# SCAN INPUTS IN FUNCTION
# The two-cycle path from scan_in into the tiles rests on this check of the tile's netlist. The fault target must see it
# fail on two copies: every scan enable tied high, and one gate input fed from scan_in[0].
TOP_TILE_NETLIST ?= $(TOP_TILE_VIEWS)/vue_tile.v
TOP_ISOLATION_DIR = $(TOP_WORK)/func_isolation
TOP_ISOLATION = python3 tests/scan/func_isolation.py --top vue_tile --kit $(FLOW_HOME)/platforms/asap7/lib/NLDM

top-func-isolation: $(TOP_TILE_NETLIST)
	$(TOP_ISOLATION) $<

top-func-isolation-fault: $(TOP_TILE_NETLIST)
	mkdir -p $(TOP_ISOLATION_DIR)
	sed "s/\.SE([^)]*)/.SE(1'b1)/" $< > $(TOP_ISOLATION_DIR)/enable_high.v
	sed "0,/\.D([^)]*)/s//.D(scan_in[0])/" $< > $(TOP_ISOLATION_DIR)/data_from_scan_in.v
	for fault in enable_high data_from_scan_in; do \
	    if $(TOP_ISOLATION) $(TOP_ISOLATION_DIR)/$$fault.v; then \
	        echo "top-func-isolation passed the fault $$fault"; exit 1; fi; \
	done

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
	grep -E '^FAIL (macros g_tile|spine g_tile.2|spine positions|spine registers|bump|chain 3)' $(TOP_FAULT_DIR)/check.log
	test $$(grep -cE '^FAIL (macros g_tile|spine g_tile.2|spine positions|spine registers|bump|chain 3)' $(TOP_FAULT_DIR)/check.log) -ge 6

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

top-picture-routed: $(TOP_ECO_RESULTS)/6_final.odb
	PICTURE_ODB=$< PICTURE_PNG=$(TOP_WORK)/vue_top_routed.png PICTURE_DENSITY=0 PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_init -threads 1 flow/vue_top/picture.tcl

top-power-sources: flow/vue_top/bumps.tcl flow/vue_top/config.mk
	DIE_AREA="$$($(TOP_ORFS) --no-print-directory print-DIE_AREA | sed -n 's/^DIE_AREA: //p')" \
	CORE_AREA="$$($(TOP_ORFS) --no-print-directory print-CORE_AREA | sed -n 's/^CORE_AREA: //p')" \
	tclsh flow/vue_top/bumps.tcl flow/vue_top/power_sources.toml

TOP_SIGNOFF_VARS = -D tile_lef=$(TOP_TILE_LEF) $(if $(TOP_TILE_SLOW_LIB),-D tile_slow_lib=$(TOP_TILE_SLOW_LIB)) \
    $(if $(TOP_TILE_FAST_LIB),-D tile_fast_lib=$(TOP_TILE_FAST_LIB)) \
    $(if $(TOP_TILE_TYPICAL_LIB),-D tile_typical_lib=$(TOP_TILE_TYPICAL_LIB)) $(if $(TOP_TILE_GDS),-D tile_gds=$(TOP_TILE_GDS))

top-early:
	signoff run signoff/vue_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early $(TOP_SIGNOFF_VARS)

# The whole run needs the routed top and the tile's routed views.
top-signoff: top-eco
	signoff run signoff/vue_top.toml -j $(SIGNOFF_JOBS) --out $(TOP_WORK)/signoff $(TOP_SIGNOFF_VARS) $(SIGNOFF_FLAGS)
