# ----------------------------------------------------------------------------
# top_backend.mk: top scan chains, clock trees, routing, GDS and timing
# ----------------------------------------------------------------------------

ifndef TOP_BACKEND_MK
TOP_BACKEND_MK := 1

TOP_VIEWS  := $(VIEWS)/$(LANE_NAME).lef $(VIEWS)/$(LANE_NAME)_ss.lib \
              $(VIEWS)/$(LANE_NAME)_ff.lib $(VIEWS)/$(LANE_NAME)_tt.lib
# The lane's register latency at each corner, written beside its views
TOP_CLOCKS := $(VIEWS)/$(LANE_NAME)_ss_clock.txt $(VIEWS)/$(LANE_NAME)_ff_clock.txt \
              $(VIEWS)/$(LANE_NAME)_tt_clock.txt
$(VIEWS)/$(LANE_NAME)_%_clock.txt: $(VIEWS)/$(LANE_NAME)_%.lib ;

TOP_BE_ENV := BUILD_DIR=$(TOP) LEVEL=top SDC_FUNC=constraints/tiac_top_func.sdc \
              LEVEL_DIR=$(TOP_FLOW) DESIGN=$(TOP_NAME) LANE_DESIGN=$(LANE_NAME) CAPTURE=$(CAPTURE) \
              EXTRA_LEFS="$(VIEWS)/$(LANE_NAME).lef" \
              EXTRA_LIB_SS="$(VIEWS)/$(LANE_NAME)_ss.lib" \
              EXTRA_LIB_FF="$(VIEWS)/$(LANE_NAME)_ff.lib" \
              EXTRA_LIB_TT="$(VIEWS)/$(LANE_NAME)_tt.lib"
TOP_SIGNOFF  ?= build/signoff/$(TOP_NAME)_full

.PHONY: top-stitch top-cts top-route top-eco top-final top-gds top-routed-picture top-backend \
        top-flat-timing top-clock-groups top-signoff
top-stitch:         $(TOP)/7_stitch.odb
top-cts:            $(TOP)/8_cts.odb
top-route:          $(TOP)/9_route.odb
top-eco:            $(TOP)/9_eco.odb
top-final:          $(TOP)/final.odb
top-gds:            $(TOP)/final.gds
top-routed-picture: $(PICTURES)top_routed.png
top-backend:        top-final top-gds top-flat-timing
	$(MAKE) top-hold-cells

# ---- Scan chains ------------------------------------------------------------
# From here on the top reads the routed lane's views, which must be built first.
$(TOP)/7_stitch.stamp: $(TOP)/6_spares.odb $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $< $(LANE)/scan_chains.rpt $(TOP_VIEWS) $(TOP)/synth.v flow/top/stitch.tcl flow/common/sync_stages.tcl \
	    $(TOP_SETTINGS) $(COMMON)
$(TOP)/7_stitch.odb: $(TOP)/7_stitch.stamp
	$(TOP_BE_ENV) STAGE_IN=6_spares.odb LANE_SCAN_CHAINS=$(LANE)/scan_chains.rpt \
	$(call PNR_LOG,flow/top/stitch.tcl,$(TOP)/7_stitch.log)

# ---- Clock trees and repair -------------------------------------------------
$(TOP)/8_cts.stamp: $(TOP)/7_stitch.odb $(TOP_VIEWS) $(TOP_CLOCKS) FORCE
	@$(STAMP) $@ -v '$(BACKEND_ENV) $(CTS_SETUP_ARGS)' $< $(TOP_VIEWS) $(TOP_CLOCKS) flow/top/cts.tcl flow/top/balance.tcl flow/top/band_taps.tcl flow/common/leaf_stitch.tcl $(TOP_SETTINGS) \
	    flow/common/sync_stages.tcl flow/common/vt_swap.tcl flow/common/timing_groups.tcl constraints/tiac_top_func.sdc $(COMMON)
$(TOP)/8_cts.odb: $(TOP)/8_cts.stamp
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) $(BACKEND_ENV) CTS_SETUP_ARGS="$(CTS_SETUP_ARGS)" STAGE_IN=7_stitch.odb \
	$(call PNR_LOG,flow/top/cts.tcl,$(TOP)/8_cts.log)

# ---- Routing ----------------------------------------------------------------
$(TOP)/9_route.stamp: $(TOP)/8_cts.odb FORCE
	@$(STAMP) $@ -v '$(BACKEND_ENV)' $< flow/top/route.tcl flow/top/balance.tcl $(TOP_SETTINGS) \
	    constraints/tiac_top_func.sdc $(COMMON)
$(TOP)/9_route.odb: $(TOP)/9_route.stamp
	$(TOP_BE_ENV) $(BACKEND_ENV) STAGE_IN=8_cts.odb \
	$(call PNR_LOG,flow/top/route.tcl,$(TOP)/9_route.log)

# ---- Slew repair on extracted wires -----------------------------------------
$(TOP)/9_eco.stamp: $(TOP)/9_route.odb FORCE
	@$(STAMP) $@ -v '$(BACKEND_ENV)' $< flow/top/slew_eco.tcl flow/top/balance.tcl $(TOP_SETTINGS) \
	    constraints/tiac_top_func.sdc $(COMMON)
$(TOP)/9_eco.odb: $(TOP)/9_eco.stamp
	$(TOP_BE_ENV) $(BACKEND_ENV) STAGE_IN=9_route.odb $(call PNR_LOG,flow/top/slew_eco.tcl,$(TOP)/9_eco.log)

# ---- Fill, checks and final views of the layout -----------------------------
$(TOP)/final.stamp: $(TOP)/9_eco.odb $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_VIEWS) flow/top/finish.tcl $(TOP_SETTINGS) constraints/tiac_top_func.sdc $(COMMON)
$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_BE_ENV) STAGE_IN=9_eco.odb $(call PNR_LOG,flow/top/finish.tcl,$(TOP)/final.log)

# ---- GDS --------------------------------------------------------------------
# The lanes' own GDS takes the place of their LEF view.
$(TOP)/final.gds.stamp: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(TOP)/final.def $(LANE)/final.gds $(VIEWS)/$(LANE_NAME).lef flow/common/gds_top.py
$(TOP)/final.gds: $(TOP)/final.gds.stamp
	CAPTURE=$(CAPTURE) LANE_DESIGN=$(LANE_NAME) $(PYTHON_EXE) flow/common/gds_top.py $(TOP)/final.def $(TOP_NAME) $@ $(LANE)/final.gds $(VIEWS)/$(LANE_NAME).lef \
	    > $(TOP)/gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	@tail -4 $(TOP)/gds.log

# ---- Flat timing ------------------------------------------------------------
# Both routed netlists, the lane's eight times, with each level's extracted
# wires, one corner a session.
$(TOP)/reports/flat.stamp: $(TOP)/final.odb FORCE
	@$(STAMP) $@ $(TOP)/final.v $(TOP)/final.spef $(LANE)/final.v $(VIEWS)/$(LANE_NAME)_ss.spef \
	    $(VIEWS)/$(LANE_NAME)_ff.spef flow/top/flat_timing.tcl constraints/tiac_top_func.sdc $(COMMON)
$(TOP)/reports/flat.txt: $(TOP)/reports/flat.stamp
	for corner in ss ff; do \
	    BUILD_DIR=$(TOP) LANE_DIR=$(LANE) SDC_FUNC=constraints/tiac_top_func.sdc CORNER=$$corner \
	    LEVEL=top DESIGN=$(TOP_NAME) LANE_DESIGN=$(LANE_NAME) \
	    $(call PNR_LOG,flow/top/flat_timing.tcl,$(TOP)/reports/flat_$$corner.log); done
	cat $(TOP)/reports/flat_ss.txt $(TOP)/reports/flat_ff.txt > $@
	@cat $@

# Every slack of both corners must be read and none negative.
FLAT_VERDICT = awk '$$1 ~ /_(ss|ff)_ps$$/ { corner[substr($$1, length($$1) - 4, 2)]++; \
	    if ($$2 !~ /^-?[0-9]+(\.[0-9]+)?$$/) { print "flat timing: unread figure: " $$0; bad = 1 } \
	    else if ($$2 < 0) { print "flat timing: negative slack: " $$0; bad = 1 } } \
	    END { if (corner["ss"] < 10 || corner["ff"] < 10) { print "flat timing: figures of a corner missing"; bad = 1 } \
	          exit bad }'
.PHONY: top-flat-timing test-flat-verdict
top-flat-timing: $(TOP)/reports/flat.txt
	@$(FLAT_VERDICT) $<
	@echo "top-flat-timing: no negative slack at SS and FF"
test-flat-verdict:
	@mkdir -p $(TOP)/reports
	@if $(FLAT_VERDICT) tests/flat/negative_hold.txt > $(TOP)/reports/flat_bad.log; then \
	    cat $(TOP)/reports/flat_bad.log; echo "test-flat-verdict: a negative slack passed"; exit 1; fi
	@$(call refused,^flat timing: negative slack,$(TOP)/reports/flat_bad.log)
	@echo "test-flat-verdict: the negative slack was refused"

# ---- Clock budget -----------------------------------------------------------
# The flat session of each corner again, with the clock arrival means of the
# lanes' registers and of the top's own groups.
.PHONY: top-clock-budget
top-clock-budget: $(TOP)/reports/flat.txt
	for corner in ss ff; do \
	    BUILD_DIR=$(TOP) LANE_DIR=$(LANE) SDC_FUNC=constraints/tiac_top_func.sdc CORNER=$$corner \
	    LEVEL=top LEVEL_DIR=$(TOP_FLOW) DESIGN=$(TOP_NAME) LANE_DESIGN=$(LANE_NAME) \
	    EXTRA_LIB_SS="$(VIEWS)/$(LANE_NAME)_ss.lib" EXTRA_LIB_FF="$(VIEWS)/$(LANE_NAME)_ff.lib" \
	    $(call PNR_LOG,scripts/clock_budget.tcl,$(TOP)/reports/clock_budget_$$corner.log); done

# ---- Clock arrival by register group ----------------------------------------
# At the tree stage on placed wires, on the routed layout with the flow's
# extraction and, once sign-off has run, with sign-off's, one corner a
# session. A missing sign-off extraction is reported as not run.
top-clock-groups: $(TOP)/8_cts.odb $(TOP)/final.odb
	for corner in ss ff; do \
	    $(TOP_BE_ENV) CORNER=$$corner WIRES=placement DATABASE=$(TOP)/8_cts.odb \
	    GROUPS_OUT=$(TOP)/reports/clock_groups_tree_$$corner.txt \
	    $(call PNR_LOG,scripts/clock_groups.tcl,$(TOP)/reports/clock_groups_tree_$$corner.log); \
	    $(TOP_BE_ENV) CORNER=$$corner WIRES=$(TOP)/final.spef DATABASE=$(TOP)/final.odb \
	    GROUPS_OUT=$(TOP)/reports/clock_groups_routed_$$corner.txt \
	    $(call PNR_LOG,scripts/clock_groups.tcl,$(TOP)/reports/clock_groups_routed_$$corner.log); \
	    spef=$(TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	    if [ -f $$spef ]; then \
	        $(TOP_BE_ENV) CORNER=$$corner WIRES=$$spef DATABASE=$(TOP)/final.odb \
	        GROUPS_OUT=$(TOP)/reports/clock_groups_signoff_$$corner.txt \
	        $(call PNR_LOG,scripts/clock_groups.tcl,$(TOP)/reports/clock_groups_signoff_$$corner.log); \
	    else echo "top-clock-groups: not run with sign-off's extraction at $$corner, no $$spef"; fi; \
	done

# ---- Tree-to-sign-off gaps ---------------------------------------------------
# The quantities that the tree stage aims at, on its database with placement
# estimates and on the routed top with sign-off's extraction, one corner a
# session, against the gaps that the level's settings assume
# (tree_gap_bounds). Like the checks, it builds nothing: BUILD and
# TOP_SIGNOFF name another build's folders, GAPS_OUT where its figures go.
GAPS_OUT  ?= $(TOP)/reports
GAPS_TEST := $(TOP)/reports/tree_gaps_test
.PHONY: top-tree-gaps test-tree-gaps
top-tree-gaps:
	mkdir -p $(GAPS_OUT)
	for corner in ss ff; do \
	    $(TOP_BE_ENV) CORNER=$$corner WIRES=placement DATABASE=$(TOP)/8_cts.odb \
	    GAPS_OUT=$(GAPS_OUT)/tree_gaps_tree_$$corner.txt \
	    $(call PNR_LOG,scripts/tree_gaps.tcl,$(GAPS_OUT)/tree_gaps_tree_$$corner.log); \
	    $(TOP_BE_ENV) CORNER=$$corner WIRES=$(TOP_SIGNOFF)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    DATABASE=$(TOP)/final.odb GAPS_OUT=$(GAPS_OUT)/tree_gaps_signoff_$$corner.txt \
	    $(call PNR_LOG,scripts/tree_gaps.tcl,$(GAPS_OUT)/tree_gaps_signoff_$$corner.log); \
	done
	SETTINGS=$(TOP_FLOW)/settings.tcl GAPS_DIR=$(GAPS_OUT) GAPS_REPORT=$(GAPS_OUT)/tree_gaps.txt \
	    tclsh scripts/tree_gaps_verdict.tcl

# Run 073's figures against the settings with the lanes' most gap given
# in ns, which the verdict must refuse. The bound as committed must pass
# on the same figures, whatever the other rows give.
test-tree-gaps:
	mkdir -p $(GAPS_TEST)
	-SETTINGS=$(TOP_FLOW)/settings.tcl GAPS_DIR=tests/gaps/$(TOP_NAME) GAPS_REPORT=$(GAPS_TEST)/good.txt \
	    tclsh scripts/tree_gaps_verdict.tcl > $(GAPS_TEST)/good.log 2>&1
	@grep "^PASS  lanes_after_s2_ss" $(GAPS_TEST)/good.txt
	@if LEVEL_SETTINGS=$(TOP_FLOW)/settings.tcl SETTINGS=tests/cases/tree_gaps_bad.tcl GAPS_DIR=tests/gaps/$(TOP_NAME) \
	    GAPS_REPORT=$(GAPS_TEST)/bad.txt tclsh scripts/tree_gaps_verdict.tcl > $(GAPS_TEST)/bad.log 2>&1; then \
	    echo "test-tree-gaps: the wrong bound passed"; exit 1; fi
	@$(call refused,^FAIL  lanes_after_s2_ss,$(GAPS_TEST)/bad.txt)
	@echo "test-tree-gaps: the wrong bound was refused"

# ---- Repeaters by net group ---------------------------------------------------
# At placement on estimated wires and on the routed layout with the flow's
# extraction. Like the checks, it builds nothing.
.PHONY: top-repeater-groups
top-repeater-groups:
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) DATABASE=$(TOP)/6_place.odb CLOCKS=ideal WIRES=placement \
	GROUPS_OUT=$(TOP)/reports/repeaters_place.txt \
	$(call PNR_LOG,scripts/repeater_groups.tcl,$(TOP)/reports/repeaters_place.log)
	$(TOP_BE_ENV) DATABASE=$(TOP)/final.odb CLOCKS=propagated WIRES=$(TOP)/final.spef \
	GROUPS_OUT=$(TOP)/reports/repeaters_routed.txt \
	$(call PNR_LOG,scripts/repeater_groups.tcl,$(TOP)/reports/repeaters_routed.log)

# ---- Picture ----------------------------------------------------------------
$(PICTURES)top_routed.png: $(TOP)/final.odb
	DEF_IN=$(TOP)/final.def PICTURE_OUT=$@ PICTURE_WIDTH=900 EXTRA_LEFS="$(VIEWS)/$(LANE_NAME).lef" \
	CAPTURE=$(CAPTURE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/routed_picture.log 2>&1

# ---- Spare cell map ---------------------------------------------------------
# Both levels' spare clusters.
.PHONY: spare-map
spare-map: runs/spare_map.png
runs/spare_map.png: $(LANE)/final.odb $(TOP)/final.odb
	$(PYTHON_EXE) scripts/spare_map.py $@ $(LANE)/final.def $(TOP)/final.def $(VIEWS)/$(LANE_NAME).lef

# ---- Sign-off ---------------------------------------------------------------
# The configuration names the routed lane's views by default.
top-signoff: top-final top-gds lane-views
	signoff run signoff/$(TOP_NAME).toml --out $(TOP_SIGNOFF)

endif
