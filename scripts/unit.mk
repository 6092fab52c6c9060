# ----------------------------------------------------------------------------
# unit.mk: unit benches of tb/unit on the RTL
# ----------------------------------------------------------------------------

.PHONY: unit-benches test-unit-benches

# Every run of the lane control, lane datapath, loop and top unit benches.
unit-benches:
	@$(CHECK_ENV) scripts/unit_benches.sh

# Each bench on the RTL with one fault planted in a copy of one file (a tap
# of the derivative, the old clamp, the loop's rounding, the ID register)
# must refuse it with its own message.
test-unit-benches:
	@$(CHECK_ENV) scripts/unit_benches.sh --bad
