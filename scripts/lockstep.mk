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

.PHONY: deep-lockstep test-deep-lockstep test-deep-lockstep-clamp-flag test-deep-lockstep-bank-b \
        test-deep-lockstep-complete test-deep-lockstep-bank-a-clock deep-lockstep-base

deep-lockstep:
	@$(DEEP_LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL)

# ---- Planted faults ------------------------------------------------------------
# Two faults in the correction path and three in the capture path. The
# record complete fault shows only in STATUS reads that the comparison leaves
# out, so the record model must refuse it. Bank A on the falling edge shows
# only in back-to-back capture reads.
test-deep-lockstep:              DEEP_LOCKSTEP_FAULT = deep_gain_slip
test-deep-lockstep:              DEEP_LOCKSTEP_PORT  = corr_data
test-deep-lockstep-clamp-flag:   DEEP_LOCKSTEP_FAULT = late_clamp_flag_8190
test-deep-lockstep-clamp-flag:   DEEP_LOCKSTEP_PORT  = rsp_data
test-deep-lockstep-bank-b:       DEEP_LOCKSTEP_FAULT = deep_bank_b_slip
test-deep-lockstep-bank-b:       DEEP_LOCKSTEP_PORT  = rsp_data
test-deep-lockstep-complete:     DEEP_LOCKSTEP_FAULT = deep_record_complete_2046
test-deep-lockstep-complete:     DEEP_LOCKSTEP_PORT  = rsp_data
test-deep-lockstep-bank-a-clock: DEEP_LOCKSTEP_FAULT = deep_bank_a_clock_inverted
test-deep-lockstep-bank-a-clock: DEEP_LOCKSTEP_PORT  = rsp_data

test-deep-lockstep test-deep-lockstep-clamp-flag test-deep-lockstep-bank-b test-deep-lockstep-complete \
test-deep-lockstep-bank-a-clock:
	@$(DEEP_LOCKSTEP_RUN) --rtl $(LOCKSTEP_RTL) --fault tests/faults/$(DEEP_LOCKSTEP_FAULT).patch \
	  --port $(DEEP_LOCKSTEP_PORT)

deep-lockstep-base:
	@echo $(DEEP_LOCKSTEP_BASE)
