# ----------------------------------------------------------------------------
# checks.mk: simulator command of the project's own checks
# ----------------------------------------------------------------------------
# Included by scripts/checks.mk. The checks fill {files} with a file list and
# {top} with the bench, and add plusargs after the command. The simulator
# runs in four states by default, exits 1 on $error, and reads the kit's cell
# models only with their timing blocks off.

SIM4_CMD = $(PIN) poppy sim --threads $(THREADS) -nospecify -f {files} --top {top}
