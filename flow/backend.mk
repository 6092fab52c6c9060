# ----------------------------------------------------------------------------
# backend.mk: lane scan chains, clock tree, routing, GDS and views
# ----------------------------------------------------------------------------

ifndef BACKEND_MK
BACKEND_MK := 1

include tools/backend.mk

# ---- Repair margins ---------------------------------------------------------
# In ps. The last hold repair of each level (the lane's on global routes, the
# top's on its own extraction) takes the amount by which its timing read an
# endpoint's hold slack at FF above sign-off's extraction (run 034). At the
# top that is the largest such amount, 8.5 ps, rounded up. The lane takes
# 8 ps, the largest amount among endpoints within 10 ps of the margin
# (6.6 ps), rounded up; its input ports get more (flow/lane/route.tcl). The
# clock-tree stages repair on placement estimates, and what they leave is
# repaired again by that last stage.
SETUP_MARGIN      := 10
HOLD_MARGIN       := 10
ROUTE_HOLD_MARGIN := 8
ECO_HOLD_MARGIN   := 9

BACKEND_ENV := CTS_ARGS="$(CTS_ARGS)" CTS_HOLD_ARGS="$(CTS_HOLD_ARGS)" ROUTE_HOLD_ARGS="$(ROUTE_HOLD_ARGS)" \
               ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" \
               SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) \
               ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
VIEWS       := $(LANE)/views
PYTHON_EXE  ?= python3
LANE_SIGNOFF ?= build/signoff/$(LANE_NAME)_full

.PHONY: lane-stitch lane-cts lane-route lane-final lane-gds lane-views \
        lane-routed-picture lane-signoff lane-backend lane-check-chains test-check-chains
lane-stitch:         $(LANE)/7_stitch.odb
lane-cts:            $(LANE)/8_cts.odb
lane-route:          $(LANE)/9_route.odb
lane-final:          $(LANE)/final.odb
lane-gds:            $(LANE)/final.gds
lane-views:          $(VIEWS)/$(LANE_NAME).lef $(VIEWS)/$(LANE_NAME)_ss.lib \
                     $(VIEWS)/$(LANE_NAME)_tt.lib $(VIEWS)/$(LANE_NAME)_ff.lib
lane-routed-picture: $(PICTURES)lane_routed.png
lane-backend:        lane-final lane-gds lane-views
	$(MAKE) lane-hold-cells

# ---- Scan chains ------------------------------------------------------------
$(LANE)/7_stitch.stamp: $(LANE)/6_spares.odb FORCE
	@$(STAMP) $@ $< flow/common/stitch.tcl $(LANE_SETTINGS) $(COMMON)
$(LANE)/7_stitch.odb: $(LANE)/7_stitch.stamp
	$(LANE_ENV) STAGE_IN=6_spares.odb $(call PNR_LOG,flow/common/stitch.tcl,$(LANE)/7_stitch.log)

# ---- Clock tree and repair --------------------------------------------------
$(LANE)/8_cts.stamp: $(LANE)/7_stitch.odb FORCE
	@$(STAMP) $@ -v '$(BACKEND_ENV) $(LANE_CTS_ARGS)' $< flow/lane/cts.tcl flow/lane/early_clocks.tcl flow/common/leaf_stitch.tcl $(LANE_SETTINGS) flow/common/vt_recover.tcl \
	    flow/common/sync_stages.tcl flow/common/vt_swap.tcl flow/common/timing_groups.tcl constraints/tiac_lane_func.sdc $(COMMON)
$(LANE)/8_cts.odb: $(LANE)/8_cts.stamp
	mkdir -p $(LANE)/reports
	$(LANE_ENV) $(BACKEND_ENV) CTS_ARGS="$(LANE_CTS_ARGS)" STAGE_IN=7_stitch.odb \
	$(call PNR_LOG,flow/lane/cts.tcl,$(LANE)/8_cts.log)

# ---- Routing ----------------------------------------------------------------
$(LANE)/9_route.stamp: $(LANE)/8_cts.odb FORCE
	@$(STAMP) $@ -v '$(BACKEND_ENV)' $< flow/lane/route.tcl $(LANE_SETTINGS) flow/common/vt_recover.tcl \
	    constraints/tiac_lane_func.sdc $(COMMON)
$(LANE)/9_route.odb: $(LANE)/9_route.stamp
	$(LANE_ENV) $(BACKEND_ENV) STAGE_IN=8_cts.odb \
	$(call PNR_LOG,flow/lane/route.tcl,$(LANE)/9_route.log)

# ---- Fill, checks and final views of the layout -----------------------------
$(LANE)/final.stamp: $(LANE)/9_route.odb FORCE
	@$(STAMP) $@ $< flow/lane/finish.tcl $(LANE_SETTINGS) constraints/tiac_lane_func.sdc $(COMMON)
$(LANE)/final.odb: $(LANE)/final.stamp
	$(LANE_ENV) STAGE_IN=9_route.odb $(call PNR_LOG,flow/lane/finish.tcl,$(LANE)/final.log)

# ---- Scan chains of the routed netlist -------------------------------------
LANE_CHAINS := 8
lane-check-chains: $(LANE)/final.odb
	$(PYTHON_EXE) flow/common/check_chains.py $(LANE)/final.v $(LANE_CHAINS) $(LANE)/scan_order.txt \
	    > $(LANE)/reports/chains.txt \
	    || { cat $(LANE)/reports/chains.txt; exit 1; }
	@cat $(LANE)/reports/chains.txt

# The trace must refuse a netlist whose first scan flop is fed from another
# chain's input, and a lockup latch clocked from another leaf than the flop
# before it.
test-check-chains: $(LANE)/final.odb
	sed '0,/\.SI([^)]*)/s//.SI(scan_in[5])/' $(LANE)/final.v > $(LANE)/reports/chains_bad.v
	@if $(PYTHON_EXE) flow/common/check_chains.py $(LANE)/reports/chains_bad.v $(LANE_CHAINS) \
	    > $(LANE)/reports/chains_bad.txt; then echo "test-check-chains: the broken chain passed"; exit 1; fi
	@$(call refused,^FAIL,$(LANE)/reports/chains_bad.txt)
	@echo "test-check-chains: the broken chain was refused"
	$(PYTHON_EXE) flow/common/check_chains.py tests/cases/chains_lockup.v 1 > $(LANE)/reports/chains_lockup.txt \
	    || { cat $(LANE)/reports/chains_lockup.txt; echo "test-check-chains: a correct lockup latch was refused"; exit 1; }
	sed 's/scan_lockup_0 (.CLK(leaf_a)/scan_lockup_0 (.CLK(leaf_b)/' tests/cases/chains_lockup.v > $(LANE)/reports/chains_lockup_bad.v
	@if $(PYTHON_EXE) flow/common/check_chains.py $(LANE)/reports/chains_lockup_bad.v 1 \
	    > $(LANE)/reports/chains_lockup_bad.txt; then echo "test-check-chains: a latch on the wrong leaf passed"; exit 1; fi
	@$(call refused,^FAIL.*lockup latch,$(LANE)/reports/chains_lockup_bad.txt)
	@echo "test-check-chains: the latch on the wrong leaf was refused"

# ---- GDS --------------------------------------------------------------------
$(LANE)/final.gds.stamp: $(LANE)/final.odb FORCE
	@$(STAMP) $@ $(LANE)/final.def flow/common/gds.py
$(LANE)/final.gds: $(LANE)/final.gds.stamp
	CAPTURE=$(CAPTURE) $(PYTHON_EXE) flow/common/gds.py $(LANE)/final.def $(LANE_NAME) $@ > $(LANE)/gds.log 2>&1 \
	    || { tail -20 $(LANE)/gds.log; exit 1; }
	@tail -4 $(LANE)/gds.log

# ---- Hand-off views ---------------------------------------------------------
# One session for each corner, from the SDC without driving cells.
$(VIEWS)/%.stamp: $(LANE)/final.odb FORCE
	@$(STAMP) $@ $< flow/lane/views.tcl flow/lane/abstract_lef.tcl $(LANE_SETTINGS) constraints/tiac_lane_func.sdc $(COMMON)
$(VIEWS)/$(LANE_NAME)_%.lib: $(VIEWS)/%.stamp
	$(LANE_ENV) STAGE_IN=final.odb CORNER=$* $(call PNR_LOG,flow/lane/views.tcl,$(VIEWS)/$*.log)
$(VIEWS)/$(LANE_NAME).lef: $(VIEWS)/lef.stamp
	$(LANE_ENV) STAGE_IN=final.odb CORNER= $(call PNR_LOG,flow/lane/views.tcl,$(VIEWS)/lef.log)

# ---- Picture ----------------------------------------------------------------
$(PICTURES)lane_routed.png: $(LANE)/final.odb
	DEF_IN=$(LANE)/final.def PICTURE_OUT=$@ PICTURE_WIDTH=480 \
	CAPTURE=$(CAPTURE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(LANE)/routed_picture.log 2>&1

# ---- Sign-off ---------------------------------------------------------------
lane-signoff: lane-synth lane-final lane-gds
	signoff run signoff/$(LANE_NAME).toml --out $(LANE_SIGNOFF)

endif
