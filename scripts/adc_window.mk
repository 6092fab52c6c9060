# ----------------------------------------------------------------------------
# adc_window.mk: ADC input window into S1, pin by pin
# ----------------------------------------------------------------------------

WINDOW_SCRIPT := scripts/adc_window.tcl

.PHONY: top-adc-window-tree top-adc-window-routed top-adc-window-signoff adc-window-build

# ---- This build -------------------------------------------------------------
# After the tree on placement wires, and on the routed layout with the
# flow's extraction at both corners or with sign-off's.
top-adc-window-tree:
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) DATABASE=$(TOP)/8_cts.odb WIRES=placement WINDOW_OUT=$(TOP)/reports/adc_window_tree.txt \
	$(call PNR_LOG,$(WINDOW_SCRIPT),$(TOP)/reports/adc_window_tree.log)

top-adc-window-routed:
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) DATABASE=$(TOP)/final.odb WIRES=spef SPEF_SS=$(TOP)/final.spef SPEF_FF=$(TOP)/final.spef \
	WINDOW_OUT=$(TOP)/reports/adc_window_routed.txt \
	$(call PNR_LOG,$(WINDOW_SCRIPT),$(TOP)/reports/adc_window_routed.log)

top-adc-window-signoff:
	mkdir -p $(TOP)/reports
	$(TOP_BE_ENV) DATABASE=$(TOP)/final.odb WIRES=spef SPEF_SS=$(TOP_SIGNOFF)/parasitics/SS.spef \
	SPEF_FF=$(TOP_SIGNOFF)/parasitics/FF.spef WINDOW_OUT=$(TOP)/reports/adc_window_signoff.txt \
	$(call PNR_LOG,$(WINDOW_SCRIPT),$(TOP)/reports/adc_window_signoff.log)

# ---- Another build ----------------------------------------------------------
# The routed top of another build folder (WINDOW_BUILD), with its own lane
# views and sign-off's extraction, timed with this checkout's constraints.
# Release 1.2's build at the new period gave the figures before run 045.
WINDOW_BUILD ?=
WINDOW_VIEWS  = $(WINDOW_BUILD)/flow/tiac_lane/views
WINDOW_SPEF   = $(WINDOW_BUILD)/signoff/tiac_top_full/parasitics

adc-window-build:
	@test -n "$(WINDOW_BUILD)" || { echo "adc-window-build: name the build folder in WINDOW_BUILD"; exit 1; }
	mkdir -p build/adc_window
	SDC_FUNC=constraints/tiac_top_func.sdc EXTRA_LEFS=$(WINDOW_VIEWS)/tiac_lane.lef \
	EXTRA_LIB_SS=$(WINDOW_VIEWS)/tiac_lane_ss.lib EXTRA_LIB_FF=$(WINDOW_VIEWS)/tiac_lane_ff.lib \
	DATABASE=$(WINDOW_BUILD)/flow/tiac_top/final.odb WIRES=spef \
	SPEF_SS=$(WINDOW_SPEF)/SS.spef SPEF_FF=$(WINDOW_SPEF)/FF.spef WINDOW_OUT=build/adc_window/window.txt \
	$(call PNR_LOG,$(WINDOW_SCRIPT),build/adc_window/window.log)
