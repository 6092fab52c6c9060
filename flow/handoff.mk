# ----------------------------------------------------------------------------
# handoff.mk: hand-off folders of lane and top for chip integration
# ----------------------------------------------------------------------------

ifndef HANDOFF_MK
HANDOFF_MK := 1

# Each design gets its own pair of folders, named after its levels, and its
# own work folder, so the engine's and the derivative's stand side by side.
HANDOFF      := build/handoff
HANDOFF_LANE := $(HANDOFF)/$(LANE_NAME)
HANDOFF_TOP  := $(HANDOFF)/$(TOP_NAME)
HANDOFF_WORK := $(HANDOFF)/work$(if $(VARIANT),_$(VARIANT))
HANDOFF_MAKE := make$(if $(VARIANT), VARIANT=$(VARIANT))
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
CHECK_CORNERS   := ss ff

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)

.PHONY: handoff handoff-lane handoff-top test-handoff-sdc
handoff:      handoff-lane handoff-top
handoff-lane: $(HANDOFF_LANE)/MANIFEST.txt
handoff-top:  $(HANDOFF_TOP)/MANIFEST.txt

# ---- Checks on the routed files ---------------------------------------------
# The hand-off never starts the layout flow: it takes the routed files as
# they stand and stops if one is missing, or if a GDS or view was not made
# from the database beside it (its stamp holds another hash, or it is older
# than its stamp because a run is still writing it).
handoff_need = for file in $(1); do test -f $$file || \
    { echo "handoff: $$file is missing, $(HANDOFF_MAKE) $(2) builds it" >&2; exit 1; }; done

handoff_from = grep -qxF "$$(sha256sum < $(3) | cut -c1-64) $(3)" $(2) && test $(1) -nt $(2) || \
    { echo "handoff: $(1) was not made from the present $(3), $(HANDOFF_MAKE) $(4) brings it up to date" >&2; exit 1; }

# ---- Scan chains ------------------------------------------------------------
# The chain lengths come from the scan shift check, whose report holds the
# hash of every netlist that it shifted through. A report that is missing,
# names another netlist or is older than it stops the hand-off. Each level's
# report lies in the folder named after its design without the prefix
# (lane, deep_lane).
SCAN_CONFIRMED = build/ownchecks/scan/$(patsubst tiac_%,%,$(1))/chains_confirmed.txt

handoff_scan = $(call handoff_need,$(1),$(3)); \
    for netlist in $(2); do \
        awk -v hash=$$(sha256sum < $$netlist | cut -c1-64) -v path=$$netlist \
            '$$1 == "netlist" && $$2 == hash && $$3 == path { found = 1 } END { exit !found }' $(1) && \
        test $(1) -nt $$netlist || \
        { echo "handoff: $(1) was not confirmed on the present $$netlist, $(HANDOFF_MAKE) $(3) brings it up to date" >&2; exit 1; }; \
    done

# ---- Manifest ---------------------------------------------------------------
handoff_manifest = { printf '%-24s %s\n' commit $(HANDOFF_COMMIT); \
    for file in $(notdir $(2)); do \
        printf '%-24s %12s  %s\n' $$file $$(stat -c %s $(1)/$$file) $$(sha256sum < $(1)/$$file | cut -c1-64); \
    done; } > $(1)/MANIFEST.txt.new && mv $(1)/MANIFEST.txt.new $(1)/MANIFEST.txt

# ---- Constraints ------------------------------------------------------------
# The hand-off SDC is written from the routed netlist and its extraction
# with the project's SDC read, so its port budgets hold plain values with
# the register named by the mean arrival as reference pin. OpenROAD writes
# it, as sign-off times it (Tools of the Flow, section 4). Each is then timed
# in a clean OpenSTA session with only the files that the chip receives,
# and every port group must give the routed session's worst slacks.
HANDOFF_TIMER = $(PIN) openroad -no_splash -threads $(THREADS) -exit
CLEAN_TIMER   = $(PIN) sta -no_splash -exit
HANDOFF_SDC_SCRIPTS := flow/common/handoff_sdc.tcl flow/common/port_slack.tcl
CHECK_SCRIPTS       := scripts/check_handoff_sdc.tcl flow/common/port_slack.tcl

# Design of a level, lane or top
level_design = $(if $(filter top,$(1)),$(TOP_NAME),$(LANE_NAME))

# $(1) level, $(2) mode, $(3) project SDC, $(4) SPEF with %s for the corner
handoff_sdc = NETLIST=$(HANDOFF)/$(call level_design,$(1))/final.v SPEF_PATTERN=$(4) SDC=$(3) \
    SDC_OUT=$(HANDOFF)/$(call level_design,$(1))/$(call level_design,$(1))_$(2).sdc \
    FIGURES_OUT=$(HANDOFF_WORK)/$(call level_design,$(1))_$(2)_routed.txt \
    $(HANDOFF_TIMER) flow/common/handoff_sdc.tcl > $(HANDOFF_WORK)/$(call level_design,$(1))_$(2)_sdc.log 2>&1 || \
    { tail -20 $(HANDOFF_WORK)/$(call level_design,$(1))_$(2)_sdc.log; \
      rm -f $(HANDOFF)/$(call level_design,$(1))/$(call level_design,$(1))_$(2).sdc; exit 1; }

# $(1) level, $(2) mode, $(3) corner, $(4) SDC, $(5) report. A warning
# about a line of the SDC or the SPEF fails the check too.
handoff_check = LEVEL=$(1) DESIGN=$(call level_design,$(1)) CAPTURE=$(CAPTURE) CORNER=$(3) \
    NETLIST=$(HANDOFF)/$(call level_design,$(1))/final.v \
    SPEF=$(HANDOFF)/$(call level_design,$(1))/$(call level_design,$(1))_$(3).spef \
    EXTRA_LIBS="$(if $(filter top,$(1)),$(HANDOFF_LANE)/$(LANE_NAME)_$(3).lib)" \
    SDC=$(strip $(4)) ROUTED=$(HANDOFF_WORK)/$(call level_design,$(1))_$(2)_routed.txt REPORT=$(5) \
    $(CLEAN_TIMER) scripts/check_handoff_sdc.tcl > $(5).log 2>&1 && \
    ! grep -H "\.sdc line\|\.spef line" $(5).log

# Mode and corner of a check report, check_DESIGN_MODE_CORNER.txt, from
# the stem MODE_CORNER
check_mode   = $(firstword $(subst _, ,$(1)))
check_corner = $(lastword $(subst _, ,$(1)))

# ============================================================================
# Lane
# ============================================================================
HANDOFF_LANE_LAYOUT := $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v
HANDOFF_LANE_VIEWS  := $(VIEWS)/$(LANE_NAME).lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/$(LANE_NAME)_$(corner).lib $(VIEWS)/$(LANE_NAME)_$(corner).spef)
HANDOFF_LANE_FROM   := $(HANDOFF_LANE_LAYOUT) $(LANE)/final.gds $(HANDOFF_LANE_VIEWS)
HANDOFF_LANE_COPIES := $(addprefix $(HANDOFF_LANE)/,$(notdir $(HANDOFF_LANE_FROM)))
HANDOFF_LANE_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LANE)/$(LANE_NAME)_$(mode).sdc)
HANDOFF_LANE_FILES  := $(HANDOFF_LANE_COPIES) $(HANDOFF_LANE_SDCS)
HANDOFF_LANE_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS), \
                           $(HANDOFF_WORK)/check_$(LANE_NAME)_$(mode)_$(corner).txt))
HANDOFF_LANE_SCAN   := $(HANDOFF_LANE)/$(LANE_NAME)_scan_chains.txt
HANDOFF_LANE_LISTED := $(HANDOFF_LANE_FILES) $(HANDOFF_LANE_SCAN)

# ---- Copies -----------------------------------------------------------------
$(HANDOFF_WORK)/$(LANE_NAME).stamp: FORCE
	@$(call handoff_need,$(HANDOFF_LANE_LAYOUT),lane-final)
	@$(call handoff_need,$(LANE)/final.gds,lane-gds)
	@$(call handoff_need,$(HANDOFF_LANE_VIEWS),lane-views)
	@$(call handoff_from,$(LANE)/final.gds,$(LANE)/final.gds.stamp,$(LANE)/final.def,lane-gds)
	@$(call handoff_from,$(VIEWS)/$(LANE_NAME).lef,$(VIEWS)/lef.stamp,$(LANE)/final.odb,lane-views)
	@$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_from,$(VIEWS)/$(LANE_NAME)_$(corner).lib,$(VIEWS)/$(corner).stamp,$(LANE)/final.odb,lane-views); \
	    $(call handoff_from,$(VIEWS)/$(LANE_NAME)_$(corner).spef,$(VIEWS)/$(corner).stamp,$(LANE)/final.odb,lane-views);)
	@$(STAMP) $@ $(HANDOFF_LANE_FROM)

$(HANDOFF_LANE_COPIES) &: $(HANDOFF_WORK)/$(LANE_NAME).stamp
	mkdir -p $(HANDOFF_LANE)
	cp $(HANDOFF_LANE_FROM) $(HANDOFF_LANE)/

# ---- Constraints ------------------------------------------------------------
HANDOFF_LANE_SDC_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(LANE_NAME)_$(mode).sdc.stamp)
$(HANDOFF_LANE_SDC_STAMPS): $(HANDOFF_WORK)/$(LANE_NAME)_%.sdc.stamp: $(HANDOFF_LANE_COPIES) FORCE
	@$(STAMP) $@ $(HANDOFF_LANE)/final.v $(VIEWS)/$(LANE_NAME).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE)/$(LANE_NAME)_$(corner).spef) \
	    constraints/tiac_lane_$*.sdc $(HANDOFF_SDC_SCRIPTS) $(COMMON)
$(HANDOFF_LANE_SDCS): $(HANDOFF_LANE)/$(LANE_NAME)_%.sdc: $(HANDOFF_WORK)/$(LANE_NAME)_%.sdc.stamp
	@$(LANE_ENV) $(call handoff_sdc,lane,$*,constraints/tiac_lane_$*.sdc,$(HANDOFF_LANE)/$(LANE_NAME)_%s.spef)
	@echo "handoff: wrote $@"

$(HANDOFF_LANE_CHECKS): $(HANDOFF_WORK)/check_$(LANE_NAME)_%.txt: $(HANDOFF_LANE_FILES) $(CHECK_SCRIPTS)
	@$(call handoff_check,lane,$(call check_mode,$*),$(call check_corner,$*), \
	    $(HANDOFF_LANE)/$(LANE_NAME)_$(call check_mode,$*).sdc,$@.new) || \
	    { grep -h "^FAIL\|^handoff-sdc\|rror" $@.new $@.new.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# ---- Scan chains ------------------------------------------------------------
$(HANDOFF_WORK)/$(LANE_NAME)_scan.stamp: FORCE
	@$(call handoff_scan,$(call SCAN_CONFIRMED,$(LANE_NAME)),$(LANE)/final.v,scan-shift-lane)
	@$(STAMP) $@ $(call SCAN_CONFIRMED,$(LANE_NAME))
$(HANDOFF_LANE_SCAN): $(HANDOFF_WORK)/$(LANE_NAME)_scan.stamp
	mkdir -p $(HANDOFF_LANE)
	cp $(call SCAN_CONFIRMED,$(LANE_NAME)) $@

# ---- Manifest ---------------------------------------------------------------
$(HANDOFF_WORK)/$(LANE_NAME).manifest.stamp: $(HANDOFF_LANE_LISTED) $(HANDOFF_LANE_CHECKS) FORCE
	@$(STAMP) $@ -v 'commit $(HANDOFF_COMMIT)' $(HANDOFF_LANE_LISTED)
$(HANDOFF_LANE)/MANIFEST.txt: $(HANDOFF_WORK)/$(LANE_NAME).manifest.stamp
	@$(call handoff_manifest,$(HANDOFF_LANE),$(HANDOFF_LANE_LISTED))
	@cat $@

# ============================================================================
# Top
# ============================================================================
# The top's LEF, Liberty and SPEF are written here from its routed database,
# with the lane read as a macro through its own views. The Liberty times the
# whole engine, lanes included.
HANDOFF_TOP_LAYOUT := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
HANDOFF_TOP_FROM   := $(HANDOFF_TOP_LAYOUT) $(TOP)/final.gds
HANDOFF_TOP_COPIES := $(addprefix $(HANDOFF_TOP)/,$(notdir $(HANDOFF_TOP_FROM)))
HANDOFF_TOP_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP_NAME)_$(corner).spef)
HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/$(TOP_NAME).lef $(HANDOFF_TOP_SPEFS) \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/$(TOP_NAME)_$(corner).lib)
HANDOFF_TOP_SDCS   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/$(TOP_NAME)_$(mode).sdc)
HANDOFF_TOP_FILES  := $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_SDCS)
HANDOFF_TOP_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CHECK_CORNERS), \
                          $(HANDOFF_WORK)/check_$(TOP_NAME)_$(mode)_$(corner).txt))
HANDOFF_TOP_SCAN   := $(HANDOFF_TOP)/$(TOP_NAME)_scan_chains.txt
HANDOFF_TOP_LISTED := $(HANDOFF_TOP_FILES) $(HANDOFF_TOP_SCAN)

handoff_top_need = $(call handoff_need,$(HANDOFF_TOP_LAYOUT),top-final); \
    $(call handoff_need,$(TOP_VIEWS),lane-views)

# ---- Copies -----------------------------------------------------------------
$(HANDOFF_WORK)/$(TOP_NAME).stamp: FORCE
	@$(handoff_top_need)
	@$(call handoff_need,$(TOP)/final.gds,top-gds)
	@$(call handoff_from,$(TOP)/final.gds,$(TOP)/final.gds.stamp,$(TOP)/final.def,top-gds)
	@$(STAMP) $@ $(HANDOFF_TOP_FROM)

$(HANDOFF_TOP_COPIES) &: $(HANDOFF_WORK)/$(TOP_NAME).stamp
	mkdir -p $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_FROM) $(HANDOFF_TOP)/

# ---- LEF --------------------------------------------------------------------
$(HANDOFF_WORK)/$(TOP_NAME).lef.stamp: FORCE
	@$(handoff_top_need)
	@$(STAMP) $@ $(TOP)/final.odb $(VIEWS)/$(LANE_NAME).lef flow/top/views.tcl $(COMMON)
$(HANDOFF_TOP)/$(TOP_NAME).lef: $(HANDOFF_WORK)/$(TOP_NAME).lef.stamp
	$(TOP_BE_ENV) STAGE_IN=final.odb VIEWS_DIR=$(HANDOFF_TOP) CORNER= \
	$(call PNR_LOG,flow/top/views.tcl,$(HANDOFF_WORK)/$(TOP_NAME)_lef.log)

# ---- Parasitics and timing views --------------------------------------------
# One session for each corner, from the SDC without driving cells. The
# stamps are named in full: found only through the pattern, an unchanged
# stamp still had both files written again on every call.
HANDOFF_TOP_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(TOP_NAME)_$(corner).stamp)
$(HANDOFF_TOP_STAMPS): $(HANDOFF_WORK)/$(TOP_NAME)_%.stamp: FORCE
	@$(handoff_top_need)
	@$(STAMP) $@ $(TOP)/final.odb $(VIEWS)/$(LANE_NAME).lef $(VIEWS)/$(LANE_NAME)_$*.lib \
	    flow/top/views.tcl constraints/tiac_top_func.sdc $(COMMON)
$(HANDOFF_TOP)/$(TOP_NAME)_%.lib $(HANDOFF_TOP)/$(TOP_NAME)_%.spef: $(HANDOFF_WORK)/$(TOP_NAME)_%.stamp
	$(TOP_BE_ENV) STAGE_IN=final.odb VIEWS_DIR=$(HANDOFF_TOP) CORNER=$* \
	$(call PNR_LOG,flow/top/views.tcl,$(HANDOFF_WORK)/$(TOP_NAME)_$*.log)

# ---- Constraints ------------------------------------------------------------
# Timed against the top's hand-off SPEF and the lane's routed views.
HANDOFF_TOP_SDC_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(TOP_NAME)_$(mode).sdc.stamp)
$(HANDOFF_TOP_SDC_STAMPS): $(HANDOFF_WORK)/$(TOP_NAME)_%.sdc.stamp: $(HANDOFF_TOP_COPIES) $(HANDOFF_TOP_SPEFS) FORCE
	@$(handoff_top_need)
	@$(STAMP) $@ $(HANDOFF_TOP)/final.v $(HANDOFF_TOP_SPEFS) $(TOP_VIEWS) \
	    constraints/tiac_top_$*.sdc $(HANDOFF_SDC_SCRIPTS) $(COMMON)
$(HANDOFF_TOP_SDCS): $(HANDOFF_TOP)/$(TOP_NAME)_%.sdc: $(HANDOFF_WORK)/$(TOP_NAME)_%.sdc.stamp
	@$(TOP_BE_ENV) $(call handoff_sdc,top,$*,constraints/tiac_top_$*.sdc,$(HANDOFF_TOP)/$(TOP_NAME)_%s.spef)
	@echo "handoff: wrote $@"

$(HANDOFF_TOP_CHECKS): $(HANDOFF_WORK)/check_$(TOP_NAME)_%.txt: $(HANDOFF_TOP_FILES) $(HANDOFF_LANE_COPIES) $(CHECK_SCRIPTS)
	@$(call handoff_check,top,$(call check_mode,$*),$(call check_corner,$*), \
	    $(HANDOFF_TOP)/$(TOP_NAME)_$(call check_mode,$*).sdc,$@.new) || \
	    { grep -h "^FAIL\|^handoff-sdc\|rror" $@.new $@.new.log; exit 1; }
	@mv $@.new $@
	@tail -1 $@

# ---- Scan chains ------------------------------------------------------------
# The top's chains run through the lanes, so its report is checked against
# the lane's netlist too.
$(HANDOFF_WORK)/$(TOP_NAME)_scan.stamp: FORCE
	@$(call handoff_scan,$(call SCAN_CONFIRMED,$(TOP_NAME)),$(LANE)/final.v $(TOP)/final.v,scan-shift-top)
	@$(STAMP) $@ $(call SCAN_CONFIRMED,$(TOP_NAME))
$(HANDOFF_TOP_SCAN): $(HANDOFF_WORK)/$(TOP_NAME)_scan.stamp
	mkdir -p $(HANDOFF_TOP)
	cp $(call SCAN_CONFIRMED,$(TOP_NAME)) $@

# ---- Manifest ---------------------------------------------------------------
$(HANDOFF_WORK)/$(TOP_NAME).manifest.stamp: $(HANDOFF_TOP_LISTED) $(HANDOFF_TOP_CHECKS) FORCE
	@$(STAMP) $@ -v 'commit $(HANDOFF_COMMIT)' $(HANDOFF_TOP_LISTED)
$(HANDOFF_TOP)/MANIFEST.txt: $(HANDOFF_WORK)/$(TOP_NAME).manifest.stamp
	@$(call handoff_manifest,$(HANDOFF_TOP),$(HANDOFF_TOP_LISTED))
	@cat $@

# ---- Timing model against netlist ------------------------------------------
# Port slacks of the top's timing model and of its netlist at SS and FF,
# under the functional hand-off SDC counted from the clock pins. Lists
# every group, every port where the model is more than 1 ps tighter, and
# the paths from the registers of each FIFO exception to an output.
.PHONY: handoff-model-ports
handoff-model-ports: $(HANDOFF_WORK)/model_ports.txt

$(HANDOFF_WORK)/model_ports.txt: $(HANDOFF_TOP_FILES) $(HANDOFF_LANE_COPIES) scripts/model_ports.tcl \
                                 flow/common/port_slack.tcl
	for corner in $(CHECK_CORNERS); do for view in model netlist; do \
	    VIEW=$$view CORNER=$$corner OUT=$(HANDOFF_WORK) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_LANE=$(HANDOFF_LANE) \
	    DESIGN=$(TOP_NAME) LANE_DESIGN=$(LANE_NAME) CAPTURE=$(CAPTURE) \
	    $(CLEAN_TIMER) scripts/model_ports.tcl > $(HANDOFF_WORK)/model_ports_$${view}_$$corner.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/model_ports_$${view}_$$corner.log; exit 1; }; done; done
	for corner in $(CHECK_CORNERS); do \
	    awk 'NR == FNR { netlist[$$1 " " $$2 " " $$3] = $$4; next } \
	         !(($$1 " " $$2 " " $$3) in netlist) { print "no netlist figure: " $$0; bad = 1; next } \
	         { figure = netlist[$$1 " " $$2 " " $$3]; tighter = ($$4 != "none" && figure != "none" && $$4 < figure - 1) } \
	         $$1 !~ /^port:/ || tighter || ($$4 == "none") != (figure == "none") \
	             { printf "%-26s %-3s %-6s model %9s  netlist %9s%s\n", $$1, $$2, $$3, $$4, figure, tighter ? "  tighter" : "" } \
	         END { exit bad }' \
	        $(HANDOFF_WORK)/model_ports_netlist_$$corner.txt $(HANDOFF_WORK)/model_ports_model_$$corner.txt || exit 1; \
	    grep "^fifo:" $(HANDOFF_WORK)/model_ports_netlist_$$corner.txt || exit 1; \
	done > $@.new
	mv $@.new $@
	@cat $@

# ============================================================================
# Test of the check
# ============================================================================
# The check must refuse the lane's functional SDC with one input delay
# raised by tests/cases/handoff_sdc_bad.sed, on the group of that port.
HANDOFF_BAD := $(HANDOFF_WORK)/bad

test-handoff-sdc: $(HANDOFF_LANE_FILES)
	@mkdir -p $(HANDOFF_BAD)
	sed -f tests/cases/handoff_sdc_bad.sed $(HANDOFF_LANE)/$(LANE_NAME)_func.sdc > $(HANDOFF_BAD)/$(LANE_NAME)_func.sdc
	@test "$$(diff $(HANDOFF_LANE)/$(LANE_NAME)_func.sdc $(HANDOFF_BAD)/$(LANE_NAME)_func.sdc | grep -c '^>')" -eq 1 || \
	    { echo "test-handoff-sdc: the case does not change exactly one line"; exit 1; }
	@diff $(HANDOFF_LANE)/$(LANE_NAME)_func.sdc $(HANDOFF_BAD)/$(LANE_NAME)_func.sdc || true
	@if $(call handoff_check,lane,func,ss,$(HANDOFF_BAD)/$(LANE_NAME)_func.sdc,$(HANDOFF_BAD)/check.txt); then \
	    echo "test-handoff-sdc: the changed SDC passed"; exit 1; fi
	@grep -q "^FAIL raw_in  *ss  setup" $(HANDOFF_BAD)/check.txt || \
	    { cat $(HANDOFF_BAD)/check.txt; echo "test-handoff-sdc: the raw_in group was not refused"; exit 1; }
	@! grep "^FAIL" $(HANDOFF_BAD)/check.txt | grep -v "^FAIL raw_in " || \
	    { echo "test-handoff-sdc: a group that the case leaves alone was refused"; exit 1; }
	@$(call refused,^FAIL raw_in ,$(HANDOFF_BAD)/check.txt)
	@echo "test-handoff-sdc: the changed SDC was refused"

endif
