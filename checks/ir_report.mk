IR_REPORT_TILE_SIGNOFF ?= $(TILE_SIGNOFF_OUT)
IR_REPORT_TOP_SIGNOFF ?= $(TOP_SIGNOFF_OUT)
IR_REPORT_TOP_ODB ?= $(TOP_FLOW_RESULTS)/6_final.odb
IR_REPORT_OUT ?= $(CHECKS_WORK)/ir_report
IR_REPORT_SCALE ?= 1.25
IR_REPORT_TOTAL_PCT ?= 3.0
IR_REPORT_THREADS ?= 2

.PHONY: ir-report FORCE

IR_REPORT_TOP_POWER = $(IR_REPORT_TOP_SIGNOFF)/power/instances.tsv
IR_REPORT_TILE_JSON = $(IR_REPORT_TILE_SIGNOFF)/report.json
IR_REPORT_MAP = $(IR_REPORT_OUT)/top

# INPUTS
# A solve of the top takes about seven minutes, so the map is made again only when this list changes or the
# database or power report is newer. The list holds the paths and the tile power, so a top given through the
# variables is never judged on another top's map.
$(IR_REPORT_MAP)/inputs.txt: FORCE
	@for file in $(IR_REPORT_TOP_ODB) $(IR_REPORT_TOP_POWER) $(IR_REPORT_TILE_JSON) \
	    $(IR_REPORT_TILE_SIGNOFF)/ir/VDD.voltage.csv $(IR_REPORT_TILE_SIGNOFF)/ir/VSS.voltage.csv; do \
	    test -r $$file || { echo "IR REPORT FAIL: cannot read $$file"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@tile_mw=$$(grep -o '"power_mw": *[-0-9.eE+]*' $(IR_REPORT_TILE_JSON) | head -1); \
	test -n "$$tile_mw" || { echo "IR REPORT FAIL: no tile power in $(IR_REPORT_TILE_JSON)"; exit 1; }; \
	printf '%s\n' "odb $(abspath $(IR_REPORT_TOP_ODB))" "power $(abspath $(IR_REPORT_TOP_POWER))" \
	    "tile $$tile_mw" "scale $(IR_REPORT_SCALE)" > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# TOP MAP
# The map's own verdict covers the top's share alone, so a miss there goes on to the report, which judges it. A map
# that ended without both rails is removed, so the next run solves again.
$(IR_REPORT_MAP)/summary.txt: $(IR_REPORT_MAP)/inputs.txt $(IR_REPORT_TOP_ODB) $(IR_REPORT_TOP_POWER)
	-$(MAKE) --no-print-directory check-ir-map IR_ODB=$(IR_REPORT_TOP_ODB) IR_TOP_POWER=$(IR_REPORT_TOP_POWER) \
	    IR_TILE_REPORT=$(IR_REPORT_TILE_JSON) IR_OUT=$(IR_REPORT_MAP) IR_SCALE=$(IR_REPORT_SCALE) \
	    IR_THREADS=$(IR_REPORT_THREADS)
	@test $$(grep -c ' worst drop ' $@ 2>/dev/null) -eq 2 || \
	    { rm -f $@; echo "IR REPORT FAIL: the top map ended without both rails (see $(IR_REPORT_MAP)/ir_map.log)"; exit 1; }
	@touch $@

# BOTH LEVELS
ir-report: $(IR_REPORT_MAP)/summary.txt
	python3 checks/ir_report.py --tile-signoff $(IR_REPORT_TILE_SIGNOFF) --top-map $(IR_REPORT_MAP) \
	    --scale $(IR_REPORT_SCALE) --total-pct $(IR_REPORT_TOTAL_PCT) --out $(IR_REPORT_OUT)
