# ----------------------------------------------------------------------------
# handoff.mk: hand-off folders of lane and top for chip integration
# ----------------------------------------------------------------------------
# Included after flow/top_backend.mk, whose LANE, TOP, VIEWS, TOP_BE_ENV,
# PNR_LOG, STAMP and COMMON it uses.

ifndef HANDOFF_MK
HANDOFF_MK := 1

HANDOFF      := build/handoff
HANDOFF_LANE := $(HANDOFF)/tiac_lane
HANDOFF_TOP  := $(HANDOFF)/tiac_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff

HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo -dirty)

.PHONY: handoff handoff-lane handoff-top
handoff:      handoff-lane handoff-top
handoff-lane: $(HANDOFF_LANE)/MANIFEST.txt
handoff-top:  $(HANDOFF_TOP)/MANIFEST.txt

# ---- Checks on the routed files ---------------------------------------------
# The hand-off never starts the layout flow: it takes the routed files as
# they stand and stops if one is missing, or if a GDS or view was not made
# from the database beside it (its stamp holds another hash, or it is older
# than its stamp because a run is still writing it).
handoff_need = for file in $(1); do test -f $$file || \
    { echo "handoff: $$file is missing, make $(2) builds it" >&2; exit 1; }; done

handoff_from = grep -qxF "$$(sha256sum < $(3) | cut -c1-64) $(3)" $(2) && test $(1) -nt $(2) || \
    { echo "handoff: $(1) was not made from the present $(3), make $(4) brings it up to date" >&2; exit 1; }

# ---- Manifest ---------------------------------------------------------------
handoff_manifest = { printf '%-24s %s\n' commit $(HANDOFF_COMMIT); \
    for file in $(notdir $(2)); do \
        printf '%-24s %12s  %s\n' $$file $$(stat -c %s $(1)/$$file) $$(sha256sum < $(1)/$$file | cut -c1-64); \
    done; } > $(1)/MANIFEST.txt.new && mv $(1)/MANIFEST.txt.new $(1)/MANIFEST.txt

# ============================================================================
# Lane
# ============================================================================
HANDOFF_LANE_LAYOUT := $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.v
HANDOFF_LANE_VIEWS  := $(VIEWS)/tiac_lane.lef \
                       $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/tiac_lane_$(corner).lib $(VIEWS)/tiac_lane_$(corner).spef)
HANDOFF_LANE_FROM   := $(HANDOFF_LANE_LAYOUT) $(LANE)/final.gds $(HANDOFF_LANE_VIEWS) \
                       constraints/tiac_lane_func.sdc constraints/tiac_lane_shift.sdc
HANDOFF_LANE_FILES  := $(addprefix $(HANDOFF_LANE)/,$(notdir $(HANDOFF_LANE_FROM)))

# ---- Copies -----------------------------------------------------------------
$(HANDOFF_WORK)/tiac_lane.stamp: FORCE
	@$(call handoff_need,$(HANDOFF_LANE_LAYOUT),lane-final)
	@$(call handoff_need,$(LANE)/final.gds,lane-gds)
	@$(call handoff_need,$(HANDOFF_LANE_VIEWS),lane-views)
	@$(call handoff_from,$(LANE)/final.gds,$(LANE)/final.gds.stamp,$(LANE)/final.def,lane-gds)
	@$(call handoff_from,$(VIEWS)/tiac_lane.lef,$(VIEWS)/lef.stamp,$(LANE)/final.odb,lane-views)
	@$(foreach corner,$(HANDOFF_CORNERS), \
	    $(call handoff_from,$(VIEWS)/tiac_lane_$(corner).lib,$(VIEWS)/$(corner).stamp,$(LANE)/final.odb,lane-views); \
	    $(call handoff_from,$(VIEWS)/tiac_lane_$(corner).spef,$(VIEWS)/$(corner).stamp,$(LANE)/final.odb,lane-views);)
	@$(STAMP) $@ $(HANDOFF_LANE_FROM)

$(HANDOFF_LANE_FILES) &: $(HANDOFF_WORK)/tiac_lane.stamp
	mkdir -p $(HANDOFF_LANE)
	cp $(HANDOFF_LANE_FROM) $(HANDOFF_LANE)/

# ---- Manifest ---------------------------------------------------------------
$(HANDOFF_WORK)/tiac_lane.manifest.stamp: $(HANDOFF_LANE_FILES) FORCE
	@$(STAMP) $@ -v 'commit $(HANDOFF_COMMIT)' $(HANDOFF_LANE_FILES)
$(HANDOFF_LANE)/MANIFEST.txt: $(HANDOFF_WORK)/tiac_lane.manifest.stamp
	@$(call handoff_manifest,$(HANDOFF_LANE),$(HANDOFF_LANE_FILES))
	@cat $@

# ============================================================================
# Top
# ============================================================================
# The top's LEF, Liberty and SPEF are written here from its routed database,
# with the lane read as a macro through its own views. The Liberty times the
# whole engine, lanes included.
HANDOFF_TOP_LAYOUT := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
HANDOFF_TOP_FROM   := $(HANDOFF_TOP_LAYOUT) $(TOP)/final.gds \
                      constraints/tiac_top_func.sdc constraints/tiac_top_shift.sdc
HANDOFF_TOP_VIEWS  := $(HANDOFF_TOP)/tiac_top.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/tiac_top_$(corner).lib $(HANDOFF_TOP)/tiac_top_$(corner).spef)
HANDOFF_TOP_FILES  := $(addprefix $(HANDOFF_TOP)/,$(notdir $(HANDOFF_TOP_FROM))) $(HANDOFF_TOP_VIEWS)

handoff_top_need = $(call handoff_need,$(HANDOFF_TOP_LAYOUT),top-final); \
    $(call handoff_need,$(TOP_VIEWS),lane-views)

# ---- Copies -----------------------------------------------------------------
$(HANDOFF_WORK)/tiac_top.stamp: FORCE
	@$(handoff_top_need)
	@$(call handoff_need,$(TOP)/final.gds,top-gds)
	@$(call handoff_from,$(TOP)/final.gds,$(TOP)/final.gds.stamp,$(TOP)/final.def,top-gds)
	@$(STAMP) $@ $(HANDOFF_TOP_FROM)

$(addprefix $(HANDOFF_TOP)/,$(notdir $(HANDOFF_TOP_FROM))) &: $(HANDOFF_WORK)/tiac_top.stamp
	mkdir -p $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_FROM) $(HANDOFF_TOP)/

# ---- LEF --------------------------------------------------------------------
$(HANDOFF_WORK)/tiac_top.lef.stamp: FORCE
	@$(handoff_top_need)
	@$(STAMP) $@ $(TOP)/final.odb $(VIEWS)/tiac_lane.lef flow/top/views.tcl $(COMMON)
$(HANDOFF_TOP)/tiac_top.lef: $(HANDOFF_WORK)/tiac_top.lef.stamp
	$(TOP_BE_ENV) STAGE_IN=final.odb VIEWS_DIR=$(HANDOFF_TOP) CORNER= \
	$(call PNR_LOG,flow/top/views.tcl,$(HANDOFF_WORK)/tiac_top_lef.log)

# ---- Parasitics and timing views --------------------------------------------
# One session for each corner, from the SDC without driving cells. The
# stamps are named in full: found only through the pattern, an unchanged
# stamp still had both files written again on every call.
HANDOFF_TOP_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/tiac_top_$(corner).stamp)
$(HANDOFF_TOP_STAMPS): $(HANDOFF_WORK)/tiac_top_%.stamp: FORCE
	@$(handoff_top_need)
	@$(STAMP) $@ $(TOP)/final.odb $(VIEWS)/tiac_lane.lef $(VIEWS)/tiac_lane_$*.lib \
	    flow/top/views.tcl constraints/tiac_top_func.sdc $(COMMON)
$(HANDOFF_TOP)/tiac_top_%.lib $(HANDOFF_TOP)/tiac_top_%.spef: $(HANDOFF_WORK)/tiac_top_%.stamp
	$(TOP_BE_ENV) STAGE_IN=final.odb VIEWS_DIR=$(HANDOFF_TOP) CORNER=$* \
	$(call PNR_LOG,flow/top/views.tcl,$(HANDOFF_WORK)/tiac_top_$*.log)

# ---- Manifest ---------------------------------------------------------------
$(HANDOFF_WORK)/tiac_top.manifest.stamp: $(HANDOFF_TOP_FILES) FORCE
	@$(STAMP) $@ -v 'commit $(HANDOFF_COMMIT)' $(HANDOFF_TOP_FILES)
$(HANDOFF_TOP)/MANIFEST.txt: $(HANDOFF_WORK)/tiac_top.manifest.stamp
	@$(call handoff_manifest,$(HANDOFF_TOP),$(HANDOFF_TOP_FILES))
	@cat $@

endif
