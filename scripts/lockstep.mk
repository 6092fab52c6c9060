# ----------------------------------------------------------------------------
# lockstep.mk: lane lock-step bench against release 1.4.1
# ----------------------------------------------------------------------------

LOCKSTEP_BASE   := 52b6678
LOCKSTEP_RTL    ?= rtl
LOCKSTEP_SEEDS  ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_RUN     = $(CHECK_ENV) tests/lockstep/run_lockstep.sh --base $(LOCKSTEP_BASE) \
                   --seeds "$(LOCKSTEP_SEEDS)" --cycles $(LOCKSTEP_CYCLES)

.PHONY: lane-lockstep test-lane-lockstep lockstep-base

lane-lockstep:
	@$(LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL)

# The gain one cycle late in a copy of the lane must be refused on corr_data.
test-lane-lockstep:
	@$(LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL) --fault tests/faults/lane_gain_slip.patch

lockstep-base:
	@echo $(LOCKSTEP_BASE)
