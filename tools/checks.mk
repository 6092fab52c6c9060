# ----------------------------------------------------------------------------
# checks.mk: simulator command of the project's own checks
# ----------------------------------------------------------------------------
# The kit's cell models are read with their timing blocks off.

SIM4_CMD = $(PIN) poppy sim --threads $(THREADS) -nospecify -f {files} --top {top}
