# ----------------------------------------------------------------------------
# Makefile: synthesis, floorplan and placement of lane and top
# ----------------------------------------------------------------------------

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

# ---- Design -----------------------------------------------------------------
# VARIANT=deep builds the deep-capture derivative with the same rules. Its
# settings and floorplan scripts stand in flow/deep_lane and flow/deep_top;
# every other stage script is the engine's.
VARIANT ?=
ifeq ($(VARIANT),deep)
LANE_NAME := tiac_deep_lane
TOP_NAME  := tiac_deep_top
LANE_FLOW := flow/deep_lane
TOP_FLOW  := flow/deep_top
CAPTURE   := fakeram7_2048x39
PICTURES  := runs/deep_
else ifeq ($(VARIANT),)
LANE_NAME := tiac_lane
TOP_NAME  := tiac_top
LANE_FLOW := flow/lane
TOP_FLOW  := flow/top
CAPTURE   := fakeram7_128x64
PICTURES  := runs/
else
$(error VARIANT is empty or deep, not $(VARIANT))
endif

# A derivative's settings file reads the engine's first.
LANE_SETTINGS := $(sort flow/lane/settings.tcl $(LANE_FLOW)/settings.tcl)
TOP_SETTINGS  := $(sort flow/top/settings.tcl $(TOP_FLOW)/settings.tcl)

lane_script = $(if $(wildcard $(LANE_FLOW)/$(1)),$(LANE_FLOW)/$(1),flow/lane/$(1))
top_script  = $(if $(wildcard $(TOP_FLOW)/$(1)),$(TOP_FLOW)/$(1),flow/top/$(1))

BUILD := build/flow
LANE  := $(BUILD)/$(LANE_NAME)
TOP   := $(BUILD)/$(TOP_NAME)
STAMP := scripts/stamp.sh
KIT   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# A planted fault's report must hold lines matching $(1); they are shown
# as the refusals that the test expects, not as failures of the design.
refused = grep -q '$(1)' $(2) && sed -n '/$(1)/s/^\(FAIL\|Error:\)\{0,1\} */    refused as planted: /p' $(2)

.PHONY: FORCE
FORCE:

# Stamps made by pattern rules are kept, so they still compare next time.
.SECONDARY:

# ---- Sources ----------------------------------------------------------------
ifeq ($(VARIANT),deep)
LANE_RTL := rtl/tiac_deep_lane.sv rtl/tiac_deep_lane_capture.sv \
            $(filter-out rtl/tiac_lane_capture.sv,$(sort $(wildcard rtl/tiac_lane_*.sv))) \
            rtl/tiac_sram_2048x39.sv rtl/tiac_sram_32x46.sv rtl/tiac_clock_gate.sv
TOP_RTL  := $(filter-out rtl/tiac_top.sv rtl/tiac_lane.sv rtl/tiac_lane_capture.sv rtl/tiac_sram_128x64.sv, \
                         $(sort $(wildcard rtl/*.sv)))
else
LANE_RTL := rtl/tiac_lane.sv $(sort $(wildcard rtl/tiac_lane_*.sv)) \
            rtl/tiac_sram_128x64.sv rtl/tiac_sram_32x46.sv rtl/tiac_clock_gate.sv
TOP_RTL  := $(filter-out rtl/tiac_deep_% rtl/tiac_sram_2048x39.sv,$(sort $(wildcard rtl/*.sv)))
endif

COMMON   := flow/common/platform.tcl
PNR_LOG   = $(PNR_CMD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ============================================================================
# Lane
# ============================================================================
LANE_ENV := BUILD_DIR=$(LANE) LEVEL=lane SDC_FUNC=constraints/tiac_lane_func.sdc \
            LEVEL_DIR=$(LANE_FLOW) DESIGN=$(LANE_NAME) CAPTURE=$(CAPTURE)

.PHONY: lane-synth lane-floorplan lane-macros lane-pins lane-grid lane-scan \
        lane-place lane-spares lane-report lane-picture lane-abstract lane-early lane-equiv lane
lane-synth:     $(LANE)/synth.v
lane-floorplan: $(LANE)/1_floorplan.odb
lane-macros:    $(LANE)/2_macros.odb
lane-pins:      $(LANE)/3_pins.odb
lane-grid:      $(LANE)/4_grid.odb
lane-scan:      $(LANE)/5_scan.odb
lane-place:     $(LANE)/6_place.odb
lane-spares:    $(LANE)/6_spares.odb
lane-report:    $(LANE)/reports/func.txt $(LANE)/reports/shift.txt
lane-picture:   $(LANE)/placed.png
lane-abstract:  $(LANE)/abstract/$(LANE_NAME).lef $(LANE)/abstract/$(LANE_NAME)_ss.lib \
                $(LANE)/abstract/$(LANE_NAME)_ff.lib $(LANE)/abstract/$(LANE_NAME)_tt.lib
lane: lane-report lane-picture lane-abstract

# ---- Synthesis --------------------------------------------------------------
$(LANE)/synth.stamp: FORCE
	@$(STAMP) $@ $(LANE_RTL) constraints/tiac_lane_func.sdc tools/synth.tcl

$(LANE)/synth.v: $(LANE)/synth.stamp
	rm -rf $(LANE)/stages
	SYNTH_TOP=$(LANE_NAME) SYNTH_FILES="$(LANE_RTL)" SYNTH_SDC=constraints/tiac_lane_func.sdc \
	SYNTH_OUT=$(LANE) SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOX="" SYNTH_KEEP="" \
	SYNTH_EXTRA_LIBS="$(KIT)/$(CAPTURE).lib $(KIT)/fakeram_32x46.lib" \
	$(SYNTH_CMD) > $(LANE)/synth.log 2>&1 || { tail -20 $(LANE)/synth.log; exit 1; }

# ---- Layout stages ----------------------------------------------------------
$(LANE)/1_floorplan.stamp: $(LANE)/synth.v FORCE
	@$(STAMP) $@ $< $(call lane_script,floorplan.tcl) $(LANE_SETTINGS) $(COMMON)
$(LANE)/1_floorplan.odb: $(LANE)/1_floorplan.stamp
	$(LANE_ENV) $(call PNR_LOG,$(call lane_script,floorplan.tcl),$(LANE)/1_floorplan.log)

$(LANE)/2_macros.stamp: $(LANE)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(call lane_script,macros.tcl) $(LANE_SETTINGS) $(COMMON)
$(LANE)/2_macros.odb: $(LANE)/2_macros.stamp
	$(LANE_ENV) $(call PNR_LOG,$(call lane_script,macros.tcl),$(LANE)/2_macros.log)

$(LANE)/3_pins.stamp: $(LANE)/2_macros.odb FORCE
	@$(STAMP) $@ $< $(call lane_script,pins.tcl) $(LANE_SETTINGS) $(COMMON)
$(LANE)/3_pins.odb: $(LANE)/3_pins.stamp
	$(LANE_ENV) $(call PNR_LOG,$(call lane_script,pins.tcl),$(LANE)/3_pins.log)

$(LANE)/4_grid.stamp: $(LANE)/3_pins.odb FORCE
	@$(STAMP) $@ $< $(call lane_script,grid.tcl) $(LANE_SETTINGS) $(COMMON)
$(LANE)/4_grid.odb: $(LANE)/4_grid.stamp
	$(LANE_ENV) $(call PNR_LOG,$(call lane_script,grid.tcl),$(LANE)/4_grid.log)

$(LANE)/5_scan.stamp: $(LANE)/4_grid.odb FORCE
	@$(STAMP) $@ $< flow/common/scan.tcl $(COMMON)
$(LANE)/5_scan.odb: $(LANE)/5_scan.stamp
	$(LANE_ENV) STAGE_IN=4_grid.odb STAGE_OUT=5_scan.odb \
	$(call PNR_LOG,flow/common/scan.tcl,$(LANE)/5_scan.log)

$(LANE)/6_place.stamp: $(LANE)/5_scan.odb FORCE
	@$(STAMP) $@ $< flow/common/place.tcl $(LANE_SETTINGS) $(call lane_script,regions.tcl) constraints/tiac_lane_func.sdc $(COMMON)
$(LANE)/6_place.odb: $(LANE)/6_place.stamp
	$(LANE_ENV) STAGE_IN=5_scan.odb $(call PNR_LOG,flow/common/place.tcl,$(LANE)/6_place.log)

$(LANE)/6_spares.stamp: $(LANE)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/common/spares.tcl $(LANE_SETTINGS) $(COMMON)
$(LANE)/6_spares.odb: $(LANE)/6_spares.stamp
	$(LANE_ENV) STAGE_IN=6_place.odb $(call PNR_LOG,flow/common/spares.tcl,$(LANE)/6_spares.log)

$(LANE)/reports/%.stamp: $(LANE)/6_spares.odb FORCE
	@$(STAMP) $@ $< constraints/tiac_lane_$*.sdc flow/common/report.tcl $(LANE_SETTINGS) $(COMMON)
$(LANE)/reports/%.txt: $(LANE)/reports/%.stamp
	$(LANE_ENV) STAGE_IN=6_spares.odb MODE=$* SDC=constraints/tiac_lane_$*.sdc \
	$(call PNR_LOG,flow/common/report.tcl,$(LANE)/reports/$*.log)

$(LANE)/placed.png.stamp: $(LANE)/6_spares.odb FORCE
	@$(STAMP) $@ $(LANE)/placed.def flow/common/picture.tcl $(COMMON)
$(LANE)/placed.png: $(LANE)/placed.png.stamp
	DEF_IN=$(LANE)/placed.def PICTURE_OUT=$@ PICTURE_WIDTH=480 \
	CAPTURE=$(CAPTURE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(LANE)/picture.log 2>&1

# ---- Abstract ---------------------------------------------------------------
# One session for each corner, from the SDC without driving cells.
$(LANE)/abstract/%.stamp: $(LANE)/6_spares.odb FORCE
	@$(STAMP) $@ $< flow/lane/abstract.tcl flow/lane/abstract_lef.tcl $(LANE_SETTINGS) constraints/tiac_lane_func.sdc $(COMMON)

$(LANE)/abstract/$(LANE_NAME)_%.lib: $(LANE)/abstract/%.stamp
	$(LANE_ENV) STAGE_IN=6_spares.odb CORNER=$* \
	$(call PNR_LOG,flow/lane/abstract.tcl,$(LANE)/abstract/$*.log)

$(LANE)/abstract/$(LANE_NAME).lef: $(LANE)/abstract/lef.stamp
	$(LANE_ENV) STAGE_IN=6_spares.odb CORNER= \
	$(call PNR_LOG,flow/lane/abstract.tcl,$(LANE)/abstract/lef.log)


# ============================================================================
# Top
# ============================================================================
LANE_VIEWS := $(LANE)/abstract/$(LANE_NAME).lef $(LANE)/abstract/$(LANE_NAME)_ss.lib \
              $(LANE)/abstract/$(LANE_NAME)_ff.lib $(LANE)/abstract/$(LANE_NAME)_tt.lib
TOP_ENV := BUILD_DIR=$(TOP) LEVEL=top SDC_FUNC=constraints/tiac_top_func.sdc \
           LEVEL_DIR=$(TOP_FLOW) DESIGN=$(TOP_NAME) LANE_DESIGN=$(LANE_NAME) CAPTURE=$(CAPTURE) \
           EXTRA_LEFS="$(LANE)/abstract/$(LANE_NAME).lef" \
           EXTRA_LIB_SS="$(LANE)/abstract/$(LANE_NAME)_ss.lib" \
           EXTRA_LIB_FF="$(LANE)/abstract/$(LANE_NAME)_ff.lib" \
           EXTRA_LIB_TT="$(LANE)/abstract/$(LANE_NAME)_tt.lib"

.PHONY: top-synth top-floorplan top-macros top-pins top-grid top-scan \
        top-place top-spares top-report top-picture top
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/1_floorplan.odb
top-macros:    $(TOP)/2_macros.odb
top-pins:      $(TOP)/3_pins.odb
top-grid:      $(TOP)/4_grid.odb
top-scan:      $(TOP)/5_scan.odb
top-place:     $(TOP)/6_place.odb
top-spares:    $(TOP)/6_spares.odb
top-report:    $(TOP)/reports/func.txt $(TOP)/reports/shift.txt
top-picture:   $(TOP)/placed.png
top: top-report top-picture

# ---- Synthesis --------------------------------------------------------------
# The lane stays a box, timed by its abstract at the slow corner.
$(TOP)/synth.stamp: $(LANE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(LANE)/abstract/$(LANE_NAME)_ss.lib \
	    constraints/tiac_top_func.sdc tools/synth.tcl

$(TOP)/synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/stages
	SYNTH_TOP=$(TOP_NAME) SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/tiac_top_func.sdc \
	SYNTH_OUT=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_BLACKBOX="$(LANE_NAME)" SYNTH_KEEP="tiac_reset_sync" \
	SYNTH_EXTRA_LIBS="$(LANE)/abstract/$(LANE_NAME)_ss.lib" \
	$(SYNTH_CMD) > $(TOP)/synth.log 2>&1 || { tail -20 $(TOP)/synth.log; exit 1; }

# ---- Layout stages ----------------------------------------------------------
$(TOP)/1_floorplan.stamp: $(TOP)/synth.v FORCE
	@$(STAMP) $@ $< $(LANE_VIEWS) $(call top_script,floorplan.tcl) $(TOP_SETTINGS) scripts/outline_rules.tcl $(COMMON)
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.stamp
	$(TOP_ENV) $(call PNR_LOG,$(call top_script,floorplan.tcl),$(TOP)/1_floorplan.log)

$(TOP)/2_macros.stamp: $(TOP)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(call top_script,macros.tcl) $(TOP_SETTINGS) $(COMMON)
$(TOP)/2_macros.odb: $(TOP)/2_macros.stamp
	$(TOP_ENV) $(call PNR_LOG,$(call top_script,macros.tcl),$(TOP)/2_macros.log)

$(TOP)/3_pins.stamp: $(TOP)/2_macros.odb FORCE
	@$(STAMP) $@ $< $(call top_script,pins.tcl) $(TOP_SETTINGS) $(COMMON)
$(TOP)/3_pins.odb: $(TOP)/3_pins.stamp
	$(TOP_ENV) $(call PNR_LOG,$(call top_script,pins.tcl),$(TOP)/3_pins.log)

$(TOP)/4_grid.stamp: $(TOP)/3_pins.odb FORCE
	@$(STAMP) $@ $< $(call top_script,grid.tcl) $(TOP_SETTINGS) $(COMMON)
$(TOP)/4_grid.odb: $(TOP)/4_grid.stamp
	$(TOP_ENV) $(call PNR_LOG,$(call top_script,grid.tcl),$(TOP)/4_grid.log)

$(TOP)/5_scan.stamp: $(TOP)/4_grid.odb FORCE
	@$(STAMP) $@ $< flow/common/scan.tcl $(COMMON)
$(TOP)/5_scan.odb: $(TOP)/5_scan.stamp
	$(TOP_ENV) STAGE_IN=4_grid.odb STAGE_OUT=5_scan.odb \
	$(call PNR_LOG,flow/common/scan.tcl,$(TOP)/5_scan.log)

$(TOP)/6_place.stamp: $(TOP)/5_scan.odb FORCE
	@$(STAMP) $@ -v '$(PLACE_SETUP_ARGS)' $< flow/top/place.tcl flow/top/repeaters.tcl $(TOP_SETTINGS) \
	    $(call top_script,regions.tcl) constraints/tiac_top_func.sdc $(COMMON)
$(TOP)/6_place.odb: $(TOP)/6_place.stamp
	$(TOP_ENV) PLACE_SETUP_ARGS="$(PLACE_SETUP_ARGS)" STAGE_IN=5_scan.odb \
	$(call PNR_LOG,flow/top/place.tcl,$(TOP)/6_place.log)

$(TOP)/6_spares.stamp: $(TOP)/6_place.odb FORCE
	@$(STAMP) $@ $< flow/common/spares.tcl $(TOP_SETTINGS) $(COMMON)
$(TOP)/6_spares.odb: $(TOP)/6_spares.stamp
	$(TOP_ENV) STAGE_IN=6_place.odb $(call PNR_LOG,flow/common/spares.tcl,$(TOP)/6_spares.log)

$(TOP)/reports/%.stamp: $(TOP)/6_spares.odb FORCE
	@$(STAMP) $@ $< constraints/tiac_top_$*.sdc flow/common/report.tcl $(TOP_SETTINGS) $(COMMON)
$(TOP)/reports/%.txt: $(TOP)/reports/%.stamp
	$(TOP_ENV) STAGE_IN=6_spares.odb MODE=$* SDC=constraints/tiac_top_$*.sdc \
	$(call PNR_LOG,flow/common/report.tcl,$(TOP)/reports/$*.log)

$(TOP)/placed.png.stamp: $(TOP)/6_spares.odb FORCE
	@$(STAMP) $@ $(TOP)/placed.def $(LANE)/abstract/$(LANE_NAME).lef flow/common/picture.tcl $(COMMON)
$(TOP)/placed.png: $(TOP)/placed.png.stamp
	DEF_IN=$(TOP)/placed.def PICTURE_OUT=$@ PICTURE_WIDTH=1400 EXTRA_LEFS="$(LANE)/abstract/$(LANE_NAME).lef" \
	CAPTURE=$(CAPTURE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl > $(TOP)/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================
.PHONY: ci-flow check-floorplan test-check-floorplan slvt-share
ci-flow: lane-spares lane-report check-floorplan lane-equiv
	@tclsh scripts/slvt_share.tcl $(LANE)/placed.def
	@! grep -H "STA-[0-9]*\] .* not found\.\|STA-0471" $(LANE)/6_place.log $(LANE)/6_spares.log $(LANE)/reports/*.log
	@awk '$$1 ~ /^(unconstrained_endpoints|missing_.*_delays)$$/ && $$2 != 0 { print FILENAME ": " $$0; bad = 1 } \
	      $$1 == "placement_legal"         && $$2 != 1 { print FILENAME ": " $$0; bad = 1 } \
	      $$1 == "unconnected_supply_pins" && $$2 != 0 { print FILENAME ": " $$0; bad = 1 } \
	      $$1 ~ /^grid_.*_ok$$/            && $$2 != 1 { print FILENAME ": " $$0; bad = 1 } \
	      END { exit bad }' $(LANE)/reports/func.txt $(LANE)/reports/shift.txt
	@echo "ci-flow: lane placed, constrained, legal and supplied"

# SLVT share of the placed cells of each level, against its limit of 35%.
slvt-share: $(LANE)/6_spares.odb $(TOP)/6_spares.odb
	tclsh scripts/slvt_share.tcl $(LANE)/placed.def
	tclsh scripts/slvt_share.tcl $(TOP)/placed.def

# The same share of each level's final layout, which sign-off does not
# measure. Like the slew buffer read, it builds nothing.
.PHONY: slvt-final test-slvt-final
slvt-final:
	mkdir -p $(LANE)/reports $(TOP)/reports
	$(PIN) tclsh scripts/slvt_share.tcl $(LANE)/final.def > $(LANE)/reports/slvt_final.txt \
	    || { cat $(LANE)/reports/slvt_final.txt; exit 1; }
	$(PIN) tclsh scripts/slvt_share.tcl $(TOP)/final.def > $(TOP)/reports/slvt_final.txt \
	    || { cat $(TOP)/reports/slvt_final.txt; exit 1; }
	@head -1 $(LANE)/reports/slvt_final.txt $(TOP)/reports/slvt_final.txt

# The share must refuse a copy of the top's final DEF with just enough LVT
# cells renamed to SLVT to pass 35% by one cell, and count exactly those.
SLVT_FAULT := $(TOP)/reports/slvt_fault
test-slvt-final:
	mkdir -p $(SLVT_FAULT)
	$(PIN) tclsh tests/slvt/over_limit.tcl $(TOP)/final.def $(SLVT_FAULT)/final.def > $(SLVT_FAULT)/fault.txt
	@if $(PIN) tclsh scripts/slvt_share.tcl $(SLVT_FAULT)/final.def > $(SLVT_FAULT)/share.txt 2>&1; then \
	    cat $(SLVT_FAULT)/share.txt; echo "test-slvt-final: a share above 35% passed"; exit 1; fi
	@rm -f $(SLVT_FAULT)/final.def
	@cat $(SLVT_FAULT)/fault.txt
	@head -1 $(SLVT_FAULT)/share.txt
	@counts=$$(sed -n 's/^fault: .*, \([0-9]*\) of \([0-9]*\) cells .*/cells \2  LVT [0-9]*  SLVT \1 /p' $(SLVT_FAULT)/fault.txt); \
	test -n "$$counts" && grep -q "^$$counts" $(SLVT_FAULT)/share.txt || \
	    { echo "test-slvt-final: refused, but not on the planted cells"; exit 1; }
	@echo "test-slvt-final: the share one cell above 35% was refused"

check-floorplan: $(LANE)/6_spares.odb
	$(LANE_ENV) STAGE_IN=6_spares.odb SETTINGS=$(LANE_FLOW)/settings.tcl \
	$(call PNR_LOG,scripts/check_floorplan.tcl,$(LANE)/check_floorplan.log)
	@tail -3 $(LANE)/check_floorplan.log

.PHONY: top-check-floorplan
top-check-floorplan: $(TOP)/6_spares.odb
	$(TOP_ENV) STAGE_IN=6_spares.odb SETTINGS=$(TOP_FLOW)/settings.tcl \
	$(call PNR_LOG,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log)
	@tail -3 $(TOP)/check_floorplan.log

# The check must refuse a settings file with known faults: the
# derivative's puts the engine's utilization rule in place of its own.
BAD_SETTINGS := $(if $(VARIANT),tests/cases/deep_lane_settings_bad.tcl,tests/cases/lane_settings_bad.tcl)
BAD_RULES    := $(if $(VARIANT),4,3)
test-check-floorplan: $(LANE)/6_spares.odb
	@if $(LANE_ENV) STAGE_IN=6_spares.odb SETTINGS=$(BAD_SETTINGS) \
	    $(PNR_CMD) scripts/check_floorplan.tcl > $(LANE)/check_floorplan_bad.log 2>&1; then \
	    echo "test-check-floorplan: the faulty settings passed"; exit 1; fi
	@grep -q "$(BAD_RULES) rules broken" $(LANE)/check_floorplan_bad.log || \
	    { cat $(LANE)/check_floorplan_bad.log; echo "test-check-floorplan: refused, but not on $(BAD_RULES) rules"; exit 1; }
	@echo "test-check-floorplan: $(BAD_SETTINGS) breaks $(BAD_RULES) rules on purpose"
	@$(call refused,^FAIL,$(LANE)/check_floorplan_bad.log)
	@echo "test-check-floorplan: the faulty settings were refused"

# The derivative lane's clock pin stands inside it: the check must refuse
# the pin moved onto a supply strap.
.PHONY: test-clock-pin
test-clock-pin: $(LANE)/6_spares.odb
	$(LANE_ENV) STAGE_IN=6_spares.odb $(call PNR_LOG,tests/pins/clock_pin_on_strap.tcl,$(LANE)/clock_pin_bad.log)
	@if $(LANE_ENV) STAGE_IN=clock_pin_bad.odb SETTINGS=$(LANE_FLOW)/settings.tcl \
	    $(PNR_CMD) scripts/check_floorplan.tcl > $(LANE)/check_clock_pin_bad.log 2>&1; then \
	    echo "test-clock-pin: a clock pin on a strap passed"; exit 1; fi
	@$(call refused,^FAIL.*core_clk,$(LANE)/check_clock_pin_bad.log)
	@echo "test-clock-pin: the clock pin on a strap was refused"

# The stitch's rule must find the netlist's synchronizer first stages on the
# top after its scan stage, and its end check must refuse a chain that ends
# on one.
.PHONY: test-sync-ends
test-sync-ends: $(TOP)/5_scan.odb
	$(TOP_ENV) STAGE_IN=5_scan.odb $(call PNR_LOG,tests/scan/sync_ends.tcl,$(TOP)/sync_ends.log)
	@grep "^sync " $(TOP)/sync_ends.log

# ---- Early sign-off ---------------------------------------------------------
# Constraints and taps of the placed levels, before the clock tree.
.PHONY: lane-early top-early
lane-early: $(LANE)/6_spares.odb
	signoff run signoff/$(LANE_NAME).toml --early $(LANE)/placed.def --out $(LANE)/early
top-early: $(TOP)/6_spares.odb
	signoff run signoff/$(TOP_NAME).toml --early $(TOP)/placed.def --out $(TOP)/early

# ---- Equivalence ------------------------------------------------------------
# The last netlist of the flow against the RTL, with scan held off.
.PHONY: lane-equiv
lane-equiv: $(LANE)/equiv/verdict.txt
$(LANE)/equiv/verdict.stamp: $(LANE)/6_spares.odb FORCE
	@$(STAMP) $@ $(LANE)/placed.v $(LANE)/synth.v tools/equiv.sh $(LANE_RTL)
$(LANE)/equiv/verdict.txt: $(LANE)/equiv/verdict.stamp
	$(PIN) tools/equiv.sh $(LANE_NAME) $(LANE)/placed.v $(LANE)/stages $(LANE)/equiv $(THREADS) \
	    "$(if $(VARIANT),$(KIT)/$(CAPTURE).lib)" -- $(LANE_RTL) > $@.new
	mv $@.new $@
	@cat $@

# The top with the lanes as boxes, compared at their pins.
.PHONY: top-equiv
top-equiv: $(TOP)/equiv/verdict.txt
$(TOP)/equiv/verdict.stamp: $(TOP)/6_spares.odb FORCE
	@$(STAMP) $@ $(TOP)/placed.v $(TOP)/synth.v $(LANE)/abstract/$(LANE_NAME)_ss.lib tools/equiv.sh $(TOP_RTL)
$(TOP)/equiv/verdict.txt: $(TOP)/equiv/verdict.stamp
	$(PIN) tools/equiv.sh $(TOP_NAME) $(TOP)/placed.v $(TOP)/stages $(TOP)/equiv $(THREADS) \
	    "$(LANE)/abstract/$(LANE_NAME)_ss.lib" -- $(TOP_RTL) > $@.new
	mv $@.new $@
	@cat $@

# ---- Slew buffers -----------------------------------------------------------
# Each level's slew buffers in its final database, against its route logs.
# Like the other checks, the read builds nothing.
SLEW_READ    := scripts/slew_buffer_read.tcl
TOP_SLEW_ENV  = LEVEL=top CAPTURE=$(CAPTURE) EXTRA_LEFS=$(VIEWS)/$(LANE_NAME).lef \
                ROUTE_LOG=$(TOP)/9_route.log ECO_LOG=$(TOP)/9_eco.log

.PHONY: lane-slew-buffers top-slew-buffers test-slew-buffers
lane-slew-buffers:
	mkdir -p $(LANE)/reports
	LEVEL=lane CAPTURE=$(CAPTURE) ROUTE_LOG=$(LANE)/9_route.log REPAIR_LIST=$(LANE)/reports/route_repair_buffers.txt \
	DATABASE=$(LANE)/final.odb \
	READ_OUT=$(LANE)/reports/slew_buffers.txt $(call PNR_LOG,$(SLEW_READ),$(LANE)/reports/slew_buffers.log)
	@tail -1 $(LANE)/reports/slew_buffers.txt
top-slew-buffers:
	mkdir -p $(TOP)/reports
	$(TOP_SLEW_ENV) DATABASE=$(TOP)/final.odb READ_OUT=$(TOP)/reports/slew_buffers.txt \
	$(call PNR_LOG,$(SLEW_READ),$(TOP)/reports/slew_buffers.log)
	@tail -1 $(TOP)/reports/slew_buffers.txt

# The read must refuse the top with one slew buffer moved 60 um beyond the
# box of its nets, a route log that counts more slew buffers than the top
# holds, and a lane whose route log counts more design repair buffers than
# its route stage listed. CI builds no routed level, so the test runs in
# make signoff.
SLEW_FAULTS := $(TOP)/reports/slew_faults
test-slew-buffers:
	mkdir -p $(SLEW_FAULTS)
	$(TOP_SLEW_ENV) DATABASE=$(TOP)/final.odb MOVED_OUT=$(SLEW_FAULTS)/moved.odb \
	$(call PNR_LOG,tests/slew/move_buffer.tcl,$(SLEW_FAULTS)/move.log)
	@moved=$$(sed -n 's/^fault: \([^ ]*\) moved .*/\1/p' $(SLEW_FAULTS)/move.log); \
	if [ -z "$$moved" ]; then echo "test-slew-buffers: no buffer was moved"; exit 1; fi; \
	if $(TOP_SLEW_ENV) DATABASE=$(SLEW_FAULTS)/moved.odb READ_OUT=$(SLEW_FAULTS)/moved.txt \
	    $(PNR_CMD) $(SLEW_READ) > $(SLEW_FAULTS)/moved_read.log 2>&1; then \
	    echo "test-slew-buffers: the moved buffer passed"; exit 1; fi; \
	rm -f $(SLEW_FAULTS)/moved.odb; \
	$(call refused,slew buffer read: .*'"$$moved"' [0-9.]* um,$(SLEW_FAULTS)/moved_read.log)
	sed 's/^slew: \([0-9]*\) nets buffered/slew: 1\1 nets buffered/' $(TOP)/9_route.log > $(SLEW_FAULTS)/route.log
	@if $(TOP_SLEW_ENV) ROUTE_LOG=$(SLEW_FAULTS)/route.log DATABASE=$(TOP)/final.odb READ_OUT=$(SLEW_FAULTS)/count.txt \
	    $(PNR_CMD) $(SLEW_READ) > $(SLEW_FAULTS)/count_read.log 2>&1; then \
	    echo "test-slew-buffers: the wrong count passed"; exit 1; fi
	@$(call refused,slew buffer read: the database holds,$(SLEW_FAULTS)/count_read.log)
	sed 's/^\(\s*final\s*|\s*[-+0-9.]*%\s*|\s*[0-9]*\s*|\s*\)\([0-9]*\)/\11\2/' $(LANE)/9_route.log > $(SLEW_FAULTS)/lane_route.log
	@if LEVEL=lane CAPTURE=$(CAPTURE) ROUTE_LOG=$(SLEW_FAULTS)/lane_route.log \
	    REPAIR_LIST=$(LANE)/reports/route_repair_buffers.txt DATABASE=$(LANE)/final.odb \
	    READ_OUT=$(SLEW_FAULTS)/lane.txt $(PNR_CMD) $(SLEW_READ) > $(SLEW_FAULTS)/lane_read.log 2>&1; then \
	    echo "test-slew-buffers: the lane's design repair buffers passed"; exit 1; fi
	@$(call refused,slew buffer read: the route stage.s list holds [0-9]* buffers. its log 1[0-9]*,$(SLEW_FAULTS)/lane_read.log)
	@echo "test-slew-buffers: the moved buffer and both wrong counts were refused"

# ---- Engine layout read -----------------------------------------------------
# The engine's routed top and lane in a build folder (ENGINE_BUILD, this
# checkout's by default): the synchronizer stages on the chains and the
# test-mode slews. The folder is only read, and the target fails if any
# file in it changed meanwhile.
ENGINE_BUILD ?= build
ENGINE_FLOW   = $(ENGINE_BUILD)/flow
ENGINE_READ  := build/engine_read
ENGINE_VIEWS  = $(ENGINE_FLOW)/tiac_lane/views
ENGINE_TOP_ENV = LEVEL=top LEVEL_DIR=flow/top DESIGN=tiac_top LANE_DESIGN=tiac_lane CAPTURE=fakeram7_128x64 \
                 EXTRA_LEFS=$(ENGINE_VIEWS)/tiac_lane.lef EXTRA_LIB_SS=$(ENGINE_VIEWS)/tiac_lane_ss.lib \
                 EXTRA_LIB_FF=$(ENGINE_VIEWS)/tiac_lane_ff.lib SDC_FUNC=constraints/tiac_top_func.sdc \
                 SCAN_CHAINS=$(ENGINE_FLOW)/tiac_top/scan_chains.rpt

.PHONY: engine-layout-read
engine-layout-read:
	mkdir -p $(ENGINE_READ)
	touch $(ENGINE_READ)/start
	$(ENGINE_TOP_ENV) DATABASE=$(ENGINE_FLOW)/tiac_top/final.odb WIRES=$(ENGINE_FLOW)/tiac_top/final.spef \
	READ_OUT=$(ENGINE_READ)/top_final.txt \
	$(call PNR_LOG,scripts/engine_layout_read.tcl,$(ENGINE_READ)/top_final.log)
	LEVEL=lane LEVEL_DIR=flow/lane DESIGN=tiac_lane CAPTURE=fakeram7_128x64 \
	DATABASE=$(ENGINE_FLOW)/tiac_lane/final.odb SCAN_CHAINS=$(ENGINE_FLOW)/tiac_lane/scan_chains.rpt \
	READ_OUT=$(ENGINE_READ)/lane_final.txt \
	$(call PNR_LOG,scripts/engine_layout_read.tcl,$(ENGINE_READ)/lane_final.log)
	@changed=$$(find $(ENGINE_FLOW)/tiac_top $(ENGINE_FLOW)/tiac_lane -newer $(ENGINE_READ)/start | head -5); \
	if [ -n "$$changed" ]; then echo "engine-layout-read: files changed in $(ENGINE_FLOW): $$changed"; exit 1; fi
	@grep -h "first stages\|feed more\|test_mode slew" $(ENGINE_READ)/top_final.txt

# ============================================================================
# Own checks and landing checks
# ============================================================================
include flow/backend.mk
include flow/top_backend.mk
include flow/handoff.mk
include scripts/checks.mk
include scripts/unit.mk
include scripts/hold_cells.mk
include scripts/ir_map.mk
include scripts/adc_window.mk
include scripts/power_table.mk
include scripts/area_table.mk
include scripts/lockstep.mk
include scripts/outline.mk

# The reset check on what a landing builds: RTL and synthesized netlists.
.PHONY: xcheck-early ci
xcheck-early:
	@$(CHECK_ENV) scripts/xcheck.sh $(LANE_LEVEL) rtl
	@$(CHECK_ENV) scripts/xcheck.sh $(LANE_LEVEL) synth
	@$(CHECK_ENV) scripts/xcheck.sh $(TOP_LEVEL) rtl
	@$(CHECK_ENV) scripts/xcheck.sh $(TOP_LEVEL) synth

ci:
	scripts/ci.sh

# Every level from its sources to GDS, the sign-off of each and the
# project's own checks. The engine's levels and the derivative's build side
# by side, the derivative on its own cores, and the run fails if either
# part fails. It runs outside CI, and its failures are the next work.
.PHONY: signoff engine-signoff derivative-signoff
DERIVATIVE_THREADS ?= 4
DERIVATIVE_CPUS    ?= 8-11
signoff:
	@$(MAKE) engine-signoff & engine=$$!; \
	$(MAKE) VARIANT=deep derivative-signoff THREADS=$(DERIVATIVE_THREADS) CPUS=$(DERIVATIVE_CPUS) & derivative=$$!; \
	wait $$engine; engine_status=$$?; wait $$derivative; derivative_status=$$?; \
	echo "signoff: engine exit $$engine_status, derivative exit $$derivative_status"; \
	test $$engine_status -eq 0 && test $$derivative_status -eq 0

engine-signoff: lane-signoff top-signoff
	$(MAKE) check-floorplan top-check-floorplan lane-check-chains top-flat-timing
	$(MAKE) scan-shift scan-shift-top test-scan-shift xcheck test-xcheck-final s1-latch-check test-s1-latch-check unit-benches test-unit-benches
	$(MAKE) locator-probe test-locator-probe lane-lockstep test-lane-lockstep test-lockstep-sum-c test-lockstep-clamp-flag
	$(MAKE) deep-lockstep test-deep-lockstep test-deep-lockstep-clamp-flag test-deep-lockstep-bank-b test-deep-lockstep-complete
	$(MAKE) test-deep-lockstep-bank-a-clock test-deep-lane-bench-bank-a-clock
	$(MAKE) hold-cells test-hold-limits top-clock-groups bin-timing cell-count test-cell-count
	$(MAKE) slvt-final test-slvt-final
	$(MAKE) lane-slew-buffers top-slew-buffers test-slew-buffers
	$(MAKE) test-tree-gaps top-tree-gaps

derivative-signoff: lane-signoff top-signoff
	$(MAKE) VARIANT=deep check-floorplan top-check-floorplan test-check-floorplan test-clock-pin lane-check-chains
	$(MAKE) VARIANT=deep top-flat-timing test-flat-verdict
	$(MAKE) VARIANT=deep scan-shift scan-shift-top xcheck test-xcheck-final read-spacing test-read-spacing
	$(MAKE) capture-compare test-capture-compare
	$(MAKE) VARIANT=deep hold-cells top-clock-groups bin-timing cell-count
	$(MAKE) VARIANT=deep slvt-final test-slvt-final
	$(MAKE) VARIANT=deep lane-slew-buffers top-slew-buffers test-slew-buffers
	$(MAKE) VARIANT=deep test-tree-gaps top-tree-gaps
