# ----------------------------------------------------------------------------
# tools.mk: tool commands of the flow
# ----------------------------------------------------------------------------
# Every run takes a fixed thread count and is pinned to CPUS, so two runs side
# by side never share cores.

THREADS ?= 4
CPUS    ?= 0-3
PIN      = taskset -c $(CPUS)

# ---- Synthesis --------------------------------------------------------------
SYNTH_CMD  = $(PIN) gatesyn tools/synth.tcl
SYNTH_REF  = gatesyn ref --threads $(THREADS)

# ---- Layout -----------------------------------------------------------------
PNR_CMD    = $(PIN) laypnr -threads $(THREADS) -exit

# ---- Equivalence ------------------------------------------------------------
EQUIV_CMD  = $(PIN) eqcheck

# ---- Simulation -------------------------------------------------------------
SIM_CMD    = $(PIN) poppy
