# ----------------------------------------------------------------------------
# hold_cells.mk: hold and delay cells of the routed levels
# ----------------------------------------------------------------------------

.PHONY: lane-hold-cells top-hold-cells hold-cells test-hold-cells

# ---- Counts of each level ---------------------------------------------------
lane-hold-cells:
	mkdir -p $(LANE)/reports
	$(LANE_ENV) STAGE_IN=final.odb $(call PNR_LOG,scripts/hold_cells.tcl,$(LANE)/reports/hold_cells.log)
	@cat $(LANE)/reports/hold_cells.txt

top-hold-cells:
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) STAGE_IN=final.odb $(call PNR_LOG,scripts/hold_cells.tcl,$(TOP)/reports/hold_cells.log)
	@cat $(TOP)/reports/hold_cells.txt

# ---- Hold misses by class before repair -------------------------------------
# Endpoints under a hold margin at FF on a stage's database, by class, with
# their clock latencies and Vt (run records 058 and on). HOLD_STAGE names the
# database, 8_vt.odb (after the tree, before repair) by default.
HOLD_STAGE ?= 8_vt.odb
HOLD_PROBE_MARGIN ?= 10
.PHONY: lane-hold-paths top-hold-paths
lane-hold-paths:
	mkdir -p $(LANE)/reports
	$(LANE_ENV) STAGE_IN=$(HOLD_STAGE) HOLD_PROBE_MARGIN=$(HOLD_PROBE_MARGIN) \
	$(call PNR_LOG,scripts/hold_paths.tcl,$(LANE)/reports/hold_paths.log)
	@cat $(LANE)/reports/hold_paths_$(basename $(HOLD_STAGE)).txt

top-hold-paths:
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) STAGE_IN=$(HOLD_STAGE) HOLD_PROBE_MARGIN=$(HOLD_PROBE_MARGIN) \
	$(call PNR_LOG,scripts/hold_paths.tcl,$(TOP)/reports/hold_paths.log)
	@cat $(TOP)/reports/hold_paths_$(basename $(HOLD_STAGE)).txt

# ---- All levels -------------------------------------------------------------
# The lane is placed eight times at the top. Each design's limits: a lane's
# total and its raw_data class, and the top's total.
ENGINE_HOLD_LIMITS := lane=230 lane_raw=30 top=475
ifeq ($(VARIANT),deep)
HOLD_LIMITS := lane=576 lane_raw=576 top=658
else
HOLD_LIMITS := $(ENGINE_HOLD_LIMITS)
endif
HOLD_VERDICT = awk -v limits="$(HOLD_LIMITS)" \
	'BEGIN { n = split(limits, pairs, " "); for (i = 1; i <= n; i++) { split(pairs[i], kv, "="); limit[kv[1]] = kv[2] } } \
	 FNR == 1 { file++ } \
	 file == 1 && $$1 == "hold_delay_cells" { lane = $$2 } \
	 file == 1 && $$1 == "raw_data_inputs" { raw = $$2 } \
	 file == 2 && $$1 == "hold_delay_cells" { top = $$2 } \
	 END { if (lane !~ /^[0-9]+$$/ || raw !~ /^[0-9]+$$/ || top !~ /^[0-9]+$$/) { print "hold-cells: a count line is missing"; exit 1 } \
	       printf "hold_delay_cells_all_levels %d\n", 8 * lane + top; \
	       bad = 0; \
	       if (lane > limit["lane"]) { printf "hold-cells: lane %d over its limit %d\n", lane, limit["lane"]; bad = 1 } \
	       if (raw > limit["lane_raw"]) { printf "hold-cells: lane raw_data class %d over its limit %d\n", raw, limit["lane_raw"]; bad = 1 } \
	       if (top > limit["top"]) { printf "hold-cells: top %d over its limit %d\n", top, limit["top"]; bad = 1 } \
	       if (!bad) printf "hold-cells: lane %d (raw_data %d), top %d within %s\n", lane, raw, top, limits; \
	       exit bad }'

hold-cells: lane-hold-cells top-hold-cells
	@$(HOLD_VERDICT) $(LANE)/reports/hold_cells.txt $(TOP)/reports/hold_cells.txt

# The engine lane's count of release 1.6.1 (run 073), over its limits.
.PHONY: test-hold-limits
test-hold-limits: HOLD_LIMITS := $(ENGINE_HOLD_LIMITS)
test-hold-limits:
	@mkdir -p build/ownchecks
	@if $(HOLD_VERDICT) tests/hold/lane_run073.txt tests/hold/top_run073.txt > build/ownchecks/hold_limits_bad.log; then \
	    cat build/ownchecks/hold_limits_bad.log; echo "test-hold-limits: counts over the limits passed"; exit 1; fi
	@$(call refused,over its limit,build/ownchecks/hold_limits_bad.log)
	@echo "test-hold-limits: counts over the limits were refused"

# ---- Refusal of bad inputs --------------------------------------------------
# A small lane database with a delay cell left floating, and the lane's own
# database given as the top. Both must stop the count with their message.
HOLD_TEST := $(LANE)/reports/hold_cells_test

test-hold-cells:
	mkdir -p $(HOLD_TEST)
	BUILD_DIR=$(HOLD_TEST) STAGE_OUT=floating.odb \
	$(call PNR_LOG,tests/cases/hold_cells_floating.tcl,$(HOLD_TEST)/case.log)
	@if BUILD_DIR=$(HOLD_TEST) LEVEL=lane STAGE_IN=floating.odb \
	    $(PNR_CMD) scripts/hold_cells.tcl > $(HOLD_TEST)/floating.log 2>&1; then \
	    echo "test-hold-cells: the floating delay cell was counted"; exit 1; fi
	@grep "input of delay_floating is left floating" $(HOLD_TEST)/floating.log
	@if $(LANE_ENV) LEVEL=top STAGE_IN=final.odb \
	    $(PNR_CMD) scripts/hold_cells.tcl > $(HOLD_TEST)/level.log 2>&1; then \
	    echo "test-hold-cells: the lane database was counted as the top"; exit 1; fi
	@grep "holds $(LANE_NAME), not the top level" $(HOLD_TEST)/level.log
	@echo "test-hold-cells: both bad inputs were refused"
