# ----------------------------------------------------------------------------
# base.mk: base layers of the metal-only change, built from their commit
# ----------------------------------------------------------------------------
# Included after the Makefile. From release 1.2 the lane is changed in metal
# and vias only, on the layout of the base commit below. The base is taken
# from git into a tree of its own under the build folder and built there
# with that commit's flow, RTL and tests, since this tree's RTL and vectors
# already hold the change.

ifndef BASE_MK
BASE_MK := 1

BASE_COMMIT := 3fb6b17
BASE_TREE   := build/base
BASE_LANE   := $(BASE_TREE)/build/flow/tiac_lane
BASE_TOP    := $(BASE_TREE)/build/flow/tiac_top

.PHONY: base base-tree base-checks

# ---- Tree -------------------------------------------------------------------
# Taken out again only when the commit changes.
base-tree:
	@if [ "$$(cat $(BASE_TREE)/commit.txt 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	    rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE)/build && \
	    git archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) && \
	    echo $(BASE_COMMIT) > $(BASE_TREE)/commit.txt && \
	    echo "base: commit $(BASE_COMMIT) in $(BASE_TREE)"; fi

# ---- Layout -----------------------------------------------------------------
# The base's own make decides what is out of date inside its tree. Its
# routed lane and top, their views and GDS, and the chain descriptions are
# what the change starts from.
base: base-tree
	$(MAKE) -C $(BASE_TREE) lane-backend lane-check-chains top-final top-gds THREADS=$(THREADS) CPUS=$(CPUS)

$(BASE_LANE)/final.odb $(BASE_LANE)/final.spef $(BASE_LANE)/scan_chains.rpt \
$(BASE_LANE)/scan_lockups.rpt $(BASE_TOP)/final.odb $(BASE_TOP)/scan_chains.rpt \
$(BASE_TOP)/8_cts.odb $(BASE_TOP)/synth.v: base ;

# ---- Floorplan checks of the base -------------------------------------------
base-checks: base
	$(MAKE) -C $(BASE_TREE) check-floorplan top-check-floorplan THREADS=$(THREADS) CPUS=$(CPUS)

endif
