# ----------------------------------------------------------------------------
# outline.mk: lane and top outlines derived from synthesized netlists
# ----------------------------------------------------------------------------
# Included after the Makefile, whose LANE, TOP, LANE_ENV, TOP_ENV and PNR_LOG
# it uses. It derives and prints, and changes no frozen outline.

OUTLINE_LANE_NETLIST ?= $(LANE)/synth.v
OUTLINE_TOP_NETLIST  ?= $(TOP)/synth.v
OUTLINE_LANE_LEF     ?= $(LANE)/abstract/$(LANE_NAME).lef
OUTLINE_LANE_SIZE    ?= $(LANE)/outline.rpt

.PHONY: lane-outline top-outline test-outline

ifeq ($(VARIANT),deep)
# The derivative takes the engine lane's logic density, measured on the
# engine's macro floorplan.
ENGINE_LANE := $(BUILD)/tiac_lane
$(ENGINE_LANE)/logic_density.rpt: FORCE
	$(MAKE) VARIANT= lane-macros
	BUILD_DIR=$(ENGINE_LANE) LEVEL=lane $(call PNR_LOG,scripts/logic_density.tcl,$(ENGINE_LANE)/logic_density.log)

lane-outline: $(OUTLINE_LANE_NETLIST) $(ENGINE_LANE)/logic_density.rpt
	$(LANE_ENV) NETLIST=$(OUTLINE_LANE_NETLIST) LOGIC_DENSITY=$(ENGINE_LANE)/logic_density.rpt \
	$(call PNR_LOG,scripts/outline.tcl,$(LANE)/outline.log)
	@cat $(ENGINE_LANE)/logic_density.rpt $(LANE)/outline.rpt
else
lane-outline: $(OUTLINE_LANE_NETLIST)
	$(LANE_ENV) NETLIST=$(OUTLINE_LANE_NETLIST) $(call PNR_LOG,scripts/outline.tcl,$(LANE)/outline.log)
	@cat $(LANE)/outline.rpt
endif

# The top takes the lane's derived size, not that of its abstract. With
# OUTLINE_LANE_SIZE empty it takes the size of the abstract as built.
top-outline: $(OUTLINE_TOP_NETLIST) $(if $(OUTLINE_LANE_SIZE),lane-outline)
	BUILD_DIR=$(TOP) LEVEL=top LEVEL_DIR=$(TOP_FLOW) DESIGN=$(TOP_NAME) EXTRA_LEFS=$(OUTLINE_LANE_LEF) NETLIST=$(OUTLINE_TOP_NETLIST) \
	LANE_OUTLINE=$(OUTLINE_LANE_SIZE) \
	$(call PNR_LOG,scripts/outline.tcl,$(TOP)/outline.log)
	@cat $(TOP)/outline.rpt

# The rules must give the outlines of the specification from its figures,
# and the test must fail when a figure is wrong.
test-outline:
	tclsh tests/outline/rules.tcl
	@if tclsh tests/outline/rules.tcl --fault > build/outline_fault.log 2>&1; then \
	    echo "test-outline: the wrong figure passed"; exit 1; fi
	@grep "^FAIL" build/outline_fault.log
	@echo "test-outline: the wrong figure was refused"
