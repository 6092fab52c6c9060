# ----------------------------------------------------------------------------
# backend.mk: layout tool options of the back-end steps
# ----------------------------------------------------------------------------
# The flow scripts take these through the environment and pass them on
# unread, so that the scripts themselves keep to OpenROAD's commands.

# ---- Placement repair -------------------------------------------------------
# laypnr's setup repair sizes every cell again, paths that met included,
# unless -few_cells confines it to failing paths. On the top's placement
# with the lane nets buffered anew it resized 6,430 cells, 5,427 of them
# up, for 508 um2, where the worst path already had +28 ps against a 10 ps
# margin (run 066).
PLACE_SETUP_ARGS ?= -few_cells
CTS_SETUP_ARGS   ?= -few_cells

# ---- Clock tree -------------------------------------------------------------
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# Buffers only, so every leaf net keeps the polarity of its root. Both
# lanes build to 10 ps: the derivative's input registers at both ends of
# its tall logic region stood up to 25 ps after the budgets' reference at
# FF at 20 ps, and its tree stage's hold cells fell from 209 to 92 at 10 ps
# (run 072); the engine lane's registers spread 4.6 ps at SS at 10 ps (run
# 074). The engine's top keeps its tree at 20 ps. The derivative's top
# builds only cfg_clk's tree with the tree builder.
#
# On release 1.7.1's placement of the engine's top the builder filled its
# leaf clusters to about 38 registers where it had taken about 20 in every
# earlier build (CTS-0016), and the main tree came out with 101 ps of skew
# and 20 ps later at SS, which left the north band no place in its window.
# -sink_clustering_size 20 holds the leaves at the size that the tree's
# budgets were measured on.
LANE_CTS_MAX_SKEW = 10
TOP_CTS_MAX_SKEW  = $(if $(filter deep,$(VARIANT)),10,20)
TOP_CTS_CLUSTERS  = $(if $(filter deep,$(VARIANT)),,-sink_clustering_size 20)
LANE_CTS_ARGS = -max_skew $(LANE_CTS_MAX_SKEW) -no_inverters
CTS_ARGS      = $(strip -max_skew $(TOP_CTS_MAX_SKEW) -no_inverters $(TOP_CTS_CLUSTERS))

# ---- Hold repair ------------------------------------------------------------
# Beyond the ends that miss its margin, laypnr's hold repair by default also
# keeps slack in hand at ends that meet it: on release 1.4's lane it found 19
# ends under the 8 ps margin on global routes and put in 324 cells (run 058).
# -hold_missed_only pads the ends that miss the margin and no others. Each
# stage takes its own list, so a stage can keep the default. The top's tree
# stage takes the tree stages' list. In release 1.4's top, 29 of the tree
# stage's 693 cells and 16 of the hold repair's 17 on extracted wires stood
# at ends that met its margin.
CTS_HOLD_ARGS   ?= -hold_missed_only
ROUTE_HOLD_ARGS ?= -hold_missed_only
ECO_HOLD_ARGS   ?= -hold_missed_only
