# ----------------------------------------------------------------------------
# unit.mk: unit benches of tb/unit on the RTL
# ----------------------------------------------------------------------------

.PHONY: unit-benches test-unit-benches

# Every run of the lane control, lane datapath, loop, top and loop pass unit
# benches, the last with coefficient writes, profile loads and profile saves
# on both tops, and of the record bench on both lanes.
unit-benches:
	@$(CHECK_ENV) scripts/unit_benches.sh

# Each bench on the RTL with one fault planted in a copy of one file (a tap
# of the derivative, the old clamp, the loop's rounding, the ID register,
# the executor's hold of a coefficient write, of a commit and of a profile
# save, the old record complete term of each lane) must refuse it with its
# own message.
test-unit-benches:
	@$(CHECK_ENV) scripts/unit_benches.sh --bad
