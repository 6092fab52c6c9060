# ----------------------------------------------------------------------------
# lockstep.mk: lane lock-step benches against earlier releases
# ----------------------------------------------------------------------------

LOCKSTEP_BASE   := 52b6678
LOCKSTEP_RTL    ?= rtl
LOCKSTEP_SEEDS  ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 200000
LOCKSTEP_RUN     = $(CHECK_ENV) tests/lockstep/run_lockstep.sh --base $(LOCKSTEP_BASE) \
                   --seeds "$(LOCKSTEP_SEEDS)" --cycles $(LOCKSTEP_CYCLES)

.PHONY: lane-lockstep test-lane-lockstep test-lockstep-sum-c test-lockstep-clamp-flag lockstep-base

lane-lockstep:
	@$(LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL)

# ---- Planted faults ------------------------------------------------------------
# Each fault is planted in a copy of the lane and must be refused on its port
# in every seed.
test-lane-lockstep:       LOCKSTEP_FAULT = lane_gain_slip
test-lane-lockstep:       LOCKSTEP_PORT  = corr_data
test-lockstep-sum-c:      LOCKSTEP_FAULT = estimator_corr_low_bit3
test-lockstep-sum-c:      LOCKSTEP_PORT  = rsp_data
test-lockstep-clamp-flag: LOCKSTEP_FAULT = late_clamp_flag_8190
test-lockstep-clamp-flag: LOCKSTEP_PORT  = rsp_data

test-lane-lockstep test-lockstep-sum-c test-lockstep-clamp-flag:
	@$(LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL) --fault tests/faults/$(LOCKSTEP_FAULT).patch --port $(LOCKSTEP_PORT)

lockstep-base:
	@echo $(LOCKSTEP_BASE)

# ============================================================================
# Deep-capture lane against release 1.5's lane
# ============================================================================
DEEP_LOCKSTEP_BASE   := 8b8a7b2
DEEP_LOCKSTEP_MODELS ?= tb/models
DEEP_LOCKSTEP_SEEDS  ?= 1 2 3 4
DEEP_LOCKSTEP_CYCLES ?= 200000
DEEP_LOCKSTEP_RUN     = $(CHECK_ENV) tests/lockstep/run_lockstep.sh --lane tiac_deep_lane \
                        --base $(DEEP_LOCKSTEP_BASE) --models $(DEEP_LOCKSTEP_MODELS) \
                        --seeds "$(DEEP_LOCKSTEP_SEEDS)" --cycles $(DEEP_LOCKSTEP_CYCLES)

.PHONY: deep-lockstep deep-lockstep-base

deep-lockstep:
	@$(DEEP_LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL)

deep-lockstep-base:
	@echo $(DEEP_LOCKSTEP_BASE)
