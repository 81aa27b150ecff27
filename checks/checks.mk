CHECKS_WORK ?= $(CURDIR)/build/checks
TILE_SIGNOFF_OUT ?= build/vue_tile/signoff
TOP_SIGNOFF_OUT ?= build/vue_top/signoff
TILE_FLOW_RESULTS ?= build/vue_tile/results/asap7/vue_tile/base
TOP_FLOW_RESULTS ?= build/vue_top/results/asap7/vue_top/eco

.PHONY: check-flat check-cells check-ir-map check-estimated-views

# FLAT TIMING
# One sta session for each mode and corner, setup at SS and hold at FF. A % in a SPEF path stands for the corner.
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
FLAT_TILE_NETLIST ?= $(TILE_SIGNOFF_OUT)/layout/final.v
FLAT_TOP_SPEF ?= $(TOP_SIGNOFF_OUT)/parasitics/%.spef
FLAT_TILE_SPEF ?= $(TILE_SIGNOFF_OUT)/parasitics/%.spef
FLAT_OUT ?= $(CHECKS_WORK)/flat
FLAT_SESSIONS ?= func:SS func:FF shift:SS shift:FF

check-flat:
	@mkdir -p $(FLAT_OUT)
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	    mode=$${session%%:*}; corner=$${session##*:}; log=$(FLAT_OUT)/$${mode}_$${corner}.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TOP_SPEF=$(subst %,$$corner,$(FLAT_TOP_SPEF)) FLAT_TILE_SPEF=$(subst %,$$corner,$(FLAT_TILE_SPEF)) \
	        timeout 3600 sta -no_init -no_splash -threads 1 -exit checks/flat_timing.tcl > $$log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^FLAT (PASS|FAIL)' $$log | tail -1); \
	    echo "$${verdict:-FLAT FAIL $$mode $$corner: no verdict, exit $$status, see $$log}"; \
	    case "$$verdict" in "FLAT PASS"*) [ $$status -eq 0 ] || failed=1 ;; *) failed=1 ;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FLAT FAIL"; exit 1; fi; \
	echo "FLAT PASS"

# CELLS AND VT SHARE
CELLS_TILE_ODB ?= $(TILE_FLOW_RESULTS)/6_final.odb
CELLS_TOP_ODB ?= $(TOP_FLOW_RESULTS)/6_final.odb
CELLS_TILE_SYNTH ?= $(TILE_FLOW_RESULTS)/1_2_yosys.v
CELLS_TOP_SYNTH ?= $(TOP_FLOW_RESULTS)/1_2_yosys.v

check-cells:
	@mkdir -p $(CHECKS_WORK)
	CELLS_TILE_ODB=$(CELLS_TILE_ODB) CELLS_TOP_ODB=$(CELLS_TOP_ODB) \
	CELLS_TILE_SYNTH=$(CELLS_TILE_SYNTH) CELLS_TOP_SYNTH=$(CELLS_TOP_SYNTH) \
	    timeout 600 openroad -no_init -no_splash -threads 1 -exit checks/cells.tcl > $(CHECKS_WORK)/cells.log 2>&1; \
	    status=$$?; grep -v '^OpenROAD\|^Features\|license\|^\[INFO ORD' $(CHECKS_WORK)/cells.log; \
	    test $$status -eq 0 && tail -1 $(CHECKS_WORK)/cells.log | grep -q '^CELLS PASS'

# IR MAPS
# The solver's map needs the GUI, which runs here without a display. IR_ESTIMATE=1 lets the early estimates
# stand in for the sign-off power reports.
IR_ODB ?= $(TOP_FLOW_RESULTS)/6_final.odb
IR_SOURCES ?= flow/vue_top/power_sources.toml
IR_TILE_REPORT ?= $(TILE_SIGNOFF_OUT)/report.json
IR_TOP_POWER ?= $(TOP_SIGNOFF_OUT)/power/instances.tsv
IR_OUT ?= $(CHECKS_WORK)/ir_map
IR_ESTIMATE ?= 0
IR_THREADS ?= 2

check-ir-map:
	@mkdir -p $(IR_OUT)
	rm -f $(IR_OUT)/summary.txt $(IR_OUT)/*.png
	IR_ODB=$(IR_ODB) IR_SOURCES=$(IR_SOURCES) IR_TILE_REPORT=$(IR_TILE_REPORT) IR_TOP_POWER=$(IR_TOP_POWER) \
	IR_OUT=$(IR_OUT) IR_ESTIMATE=$(IR_ESTIMATE) QT_QPA_PLATFORM=offscreen \
	    timeout 3600 openroad -gui -no_init -threads $(IR_THREADS) -exit checks/ir_map.tcl > $(IR_OUT)/ir_map.log 2>&1; \
	    status=$$?; cat $(IR_OUT)/summary.txt; \
	    test $$status -eq 0 && tail -1 $(IR_OUT)/summary.txt | grep -q '^IR PASS'

# DRY-RUN VIEWS
# A netlist and placement-estimated parasitics from any placed database, for trying the flat check before the
# sign-off runs have written theirs. Figures from these views are estimates.
DRY_ODB ?=
DRY_NAME ?= $(basename $(notdir $(DRY_ODB)))

check-estimated-views:
	@test -n "$(DRY_ODB)" || { echo "give DRY_ODB"; exit 1; }
	mkdir -p $(CHECKS_WORK)/estimated
	ODB=$(DRY_ODB) NETLIST=$(CHECKS_WORK)/estimated/$(DRY_NAME).v SPEF=$(CHECKS_WORK)/estimated/$(DRY_NAME).spef \
	    openroad -no_init -no_splash -threads 1 -exit checks/estimated_views.tcl
