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
# The lane is placed eight times at the top.
hold-cells: lane-hold-cells top-hold-cells
	@awk '$$1 == "hold_delay_cells" { total[FILENAME] = $$2 } \
	      END { lane = total["$(LANE)/reports/hold_cells.txt"]; top = total["$(TOP)/reports/hold_cells.txt"]; \
	            if (lane == "" || top == "") { print "hold-cells: a total line is missing"; exit 1 } \
	            printf "hold_delay_cells_all_levels %d\n", 8 * lane + top }' \
	    $(LANE)/reports/hold_cells.txt $(TOP)/reports/hold_cells.txt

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
