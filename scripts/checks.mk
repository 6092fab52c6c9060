# ----------------------------------------------------------------------------
# checks.mk: four-state reset check and scan shift simulation
# ----------------------------------------------------------------------------

include tools/checks.mk

CHECK_ENV := SIM4_CMD='$(SIM4_CMD)'

# Level names of the scripts: lane and top, or the derivative's deep_lane
# and deep_top
LANE_LEVEL := $(LANE_NAME:tiac_%=%)
TOP_LEVEL  := $(TOP_NAME:tiac_%=%)

# ---- Four-state reset check -------------------------------------------------
.PHONY: xcheck xcheck-lane xcheck-top test-xcheck test-xcheck-final
xcheck: xcheck-lane xcheck-top

xcheck-lane:
	@$(CHECK_ENV) scripts/xcheck.sh $(LANE_LEVEL) rtl
	@$(CHECK_ENV) scripts/xcheck.sh $(LANE_LEVEL) synth
	@$(CHECK_ENV) scripts/xcheck.sh $(LANE_LEVEL) final

xcheck-top:
	@$(CHECK_ENV) scripts/xcheck.sh $(TOP_LEVEL) rtl
	@$(CHECK_ENV) scripts/xcheck.sh $(TOP_LEVEL) synth
	@$(CHECK_ENV) scripts/xcheck.sh $(TOP_LEVEL) final

# The check must refuse a run without reset and one with unknown valid data.
# CI builds no routed level, so the refusals on the routed netlists have a
# target of their own, run in make signoff.
test-xcheck:
	@$(CHECK_ENV) tests/xcheck/run_negative.sh $(LANE_LEVEL) $(TOP_LEVEL)

test-xcheck-final:
	@$(CHECK_ENV) tests/xcheck/run_negative.sh --final $(LANE_LEVEL) $(TOP_LEVEL)

# ---- Scan shift -------------------------------------------------------------
.PHONY: scan-shift scan-shift-lane scan-shift-top test-scan-shift
scan-shift: scan-shift-lane

scan-shift-lane:
	@$(CHECK_ENV) scripts/scan_shift.sh $(LANE_LEVEL)

scan-shift-top:
	@$(CHECK_ENV) scripts/scan_shift.sh $(TOP_LEVEL)

# A description with two wrong lengths and one wrong polarity must fail on
# exactly those three chains, one whose lengths add up to a flop more than
# the netlist holds must stop before the run, and a netlist with one scan
# input cut must fail on exactly that chain. None may leave a report of
# confirmed chains.
SCAN_BAD_LOG := build/ownchecks/scan_bad.log
SCAN_BAD_CONFIRMED = build/ownchecks/scan/$(LANE_LEVEL)_$(1)/chains_confirmed.txt

test-scan-shift:
	@mkdir -p build/ownchecks
	@if $(CHECK_ENV) scripts/scan_shift.sh $(LANE_LEVEL) --bad > $(SCAN_BAD_LOG) 2>&1; then \
	    cat $(SCAN_BAD_LOG); echo "test-scan-shift: the faulty description passed"; exit 1; fi
	@echo "test-scan-shift: planted fault, a description with two wrong lengths and one wrong polarity, which must be refused:"
	@sed 's/^/    /' $(SCAN_BAD_LOG)
	@test "$$(grep -c '^  SCAN FAIL chain [012] ' $(SCAN_BAD_LOG))" -eq 3 || \
	    { echo "test-scan-shift: chains 0, 1 and 2 were not all refused"; exit 1; }
	@test "$$(grep -c '^  SCAN PASS chain [3-7] ' $(SCAN_BAD_LOG))" -eq 5 || \
	    { echo "test-scan-shift: a correctly described chain failed"; exit 1; }
	@test ! -e $(call SCAN_BAD_CONFIRMED,bad) || \
	    { echo "test-scan-shift: the faulty description left confirmed chains"; exit 1; }
	@if $(CHECK_ENV) scripts/scan_shift.sh $(LANE_LEVEL) --bad-count > $(SCAN_BAD_LOG) 2>&1; then \
	    cat $(SCAN_BAD_LOG); echo "test-scan-shift: the description one flop long passed"; exit 1; fi
	@echo "test-scan-shift: planted fault, a description one flop longer than the netlist, which must be refused:"
	@sed 's/^/    /' $(SCAN_BAD_LOG)
	@grep -q '^scan_shift $(LANE_LEVEL)_bad_count: FAIL, chains hold [0-9]* flops, the netlist [0-9]*$$' $(SCAN_BAD_LOG) || \
	    { echo "test-scan-shift: the flop count did not refuse the description one flop long"; exit 1; }
	@test ! -e $(call SCAN_BAD_CONFIRMED,bad_count) || \
	    { echo "test-scan-shift: the description one flop long left confirmed chains"; exit 1; }
	@if $(CHECK_ENV) scripts/scan_shift.sh $(LANE_LEVEL) --bad-netlist > $(SCAN_BAD_LOG) 2>&1; then \
	    cat $(SCAN_BAD_LOG); echo "test-scan-shift: the broken netlist passed"; exit 1; fi
	@echo "test-scan-shift: planted fault, a netlist with one scan input of chain 4 cut, which must be refused:"
	@sed 's/^/    /' $(SCAN_BAD_LOG)
	@test "$$(grep -c '^  SCAN FAIL chain 4 ' $(SCAN_BAD_LOG))" -eq 1 || \
	    { echo "test-scan-shift: the broken chain 4 was not refused"; exit 1; }
	@test "$$(grep -c '^  SCAN PASS chain [0-35-7] ' $(SCAN_BAD_LOG))" -eq 7 || \
	    { echo "test-scan-shift: an intact chain failed"; exit 1; }
	@test ! -e $(call SCAN_BAD_CONFIRMED,bad_netlist) || \
	    { echo "test-scan-shift: the broken netlist left confirmed chains"; exit 1; }
	@echo "test-scan-shift: the three faulty inputs were refused on exactly their faults"

# ---- S1 latch check ---------------------------------------------------------
# The released top bench on the RTL, with a check that each S1 hold latch
# output changes only while S1's clock is low. With one latch clock inverted
# the check must refuse the run.
.PHONY: s1-latch-check test-s1-latch-check
s1-latch-check:
	@$(CHECK_ENV) tests/latch/run_s1_latch_check.sh

test-s1-latch-check:
	@$(CHECK_ENV) tests/latch/run_s1_latch_check.sh --bad

# ---- Record locator probe ----------------------------------------------------
# Top capture runs whose records start on a repeating word 0, with a count of
# the cycles that word 0 alone matches. The locator cut back to word 0 must
# be refused.
.PHONY: locator-probe test-locator-probe
locator-probe:
	@$(CHECK_ENV) tests/locator/run_locator_probe.sh

test-locator-probe:
	@$(CHECK_ENV) tests/locator/run_locator_probe.sh --bad

# ---- Planted faults in the level benches ------------------------------------
# Every run of a level's design file on a copy of its RTL with one patch of
# tests/faults; the runs named must refuse it. Bank A's clock inverted in
# the derivative lane is refused by the lane bench. The top bench misses it
# in lane 2, since the top never sends a lane two reads in consecutive
# cycles, and the target fails with that miss; it runs outside make signoff.
BENCH_FAULT_RUN = $(CHECK_ENV) tests/faults/run_bench_fault.sh

.PHONY: test-deep-lane-bench-bank-a-clock test-deep-top-bench-bank-a-clock
test-deep-lane-bench-bank-a-clock:
	@$(BENCH_FAULT_RUN) --design tiac_deep_lane --fault tests/faults/deep_bank_a_clock_inverted.patch \
	  --expect "test=capture test=correct test=bank"

test-deep-top-bench-bank-a-clock:
	@$(BENCH_FAULT_RUN) --design tiac_deep_top --fault tests/faults/deep_top_lane2_bank_a_clock_inverted.patch \
	  --expect "test=capture,seed=3 test=capture,seed=10" --probe tests/faults/tiac_bank_read_gap_probe.sv

# ---- Capture read spacing at the top ------------------------------------------
# A proof on the top's request path (executor, loop and control bus) that no
# lane gets capture reads in two consecutive cycles, the only case in which a
# capture bank clocked on the falling edge shows at a lane's ports. An
# executor that issues again in its wait state must be refused.
.PHONY: read-spacing test-read-spacing
read-spacing:
	@PROOF_PIN='$(PIN)' tests/spacing/run_read_spacing.sh

test-read-spacing:
	@PROOF_PIN='$(PIN)' tests/spacing/run_read_spacing.sh --bad

# The capture unit beside a copy with bank A on the inverted clock, under
# random captures, resets and reads at least two cycles apart, must give
# the same outputs; with reads back to back it must not.
.PHONY: capture-compare test-capture-compare
capture-compare:
	@$(CHECK_ENV) tests/spacing/run_capture_compare.sh

test-capture-compare:
	@$(CHECK_ENV) tests/spacing/run_capture_compare.sh --bad

# A trace of one bank clocked as designed and one on the inverted clock, for
# a single read and two back to back; a probe, not a check.
TRACE_DIR := build/ownchecks/bank_clock_trace

.PHONY: bank-clock-trace
bank-clock-trace:
	@mkdir -p $(TRACE_DIR)
	@scripts/kit_cells.sh build/ownchecks/cells > $(TRACE_DIR)/cells.log 2>&1 || { cat $(TRACE_DIR)/cells.log; exit 1; }
	@{ cat build/ownchecks/cells/cells.f; echo tb/models/fakeram7_2048x39.sv; echo rtl/tiac_sram_2048x39.sv; \
	   echo rtl/tiac_clock_gate.sv; echo tests/spacing/tiac_bank_clock_trace_tb.sv; } > $(TRACE_DIR)/files.f
	@$(subst {top},tiac_bank_clock_trace_tb,$(subst {files},$(TRACE_DIR)/files.f,$(SIM4_CMD))) > $(TRACE_DIR)/trace.log 2>&1 \
	  || { cat $(TRACE_DIR)/trace.log; exit 1; }
	@grep '^TRACE' $(TRACE_DIR)/trace.log

# ---- 1.0 GHz bin ------------------------------------------------------------
# The final layouts of both levels timed with core_clk at 1.0 ns at SS and
# FF, as a record of the bin, not a sign-off.
.PHONY: bin-timing
bin-timing: $(LANE)/final.odb $(TOP)/final.odb
	$(LANE_ENV) BIN_PERIOD=1000 BIN_OUT=$(LANE)/reports/bin_1000.txt \
	$(call PNR_LOG,scripts/bin_timing.tcl,$(LANE)/reports/bin_1000.log)
	$(TOP_BE_ENV) BIN_PERIOD=1000 BIN_OUT=$(TOP)/reports/bin_1000.txt \
	$(call PNR_LOG,scripts/bin_timing.tcl,$(TOP)/reports/bin_1000.log)
	@cat $(LANE)/reports/bin_1000.txt $(TOP)/reports/bin_1000.txt

# ---- Cells of all levels ----------------------------------------------------
# Eight lanes and the top's own cells, buffers and delay cells aside. The
# test gives the count a lane DEF whose declared component count is one
# short, which it must refuse.
.PHONY: cell-count test-cell-count
cell-count: $(LANE)/final.odb $(TOP)/final.odb
	tclsh scripts/cell_count.tcl $(LANE)/final.def $(TOP)/final.def 8 > $(TOP)/reports/cell_count.txt
	@cat $(TOP)/reports/cell_count.txt

test-cell-count: $(LANE)/final.odb $(TOP)/final.odb
	sed 's/^COMPONENTS \([0-9]*\) ;/echo "COMPONENTS $$((\1 - 1)) ;"/e' $(LANE)/final.def > $(LANE)/reports/cell_count_bad.def
	@if tclsh scripts/cell_count.tcl $(LANE)/reports/cell_count_bad.def $(TOP)/final.def 8 2> $(LANE)/reports/cell_count_bad.txt; then \
	    echo "test-cell-count: a short component count passed"; exit 1; fi
	@grep "declares" $(LANE)/reports/cell_count_bad.txt
	@echo "test-cell-count: the short component count was refused"
