# ----------------------------------------------------------------------------
# power_table.mk: sign-off power split by unit, cell class and Vt
# ----------------------------------------------------------------------------

POWER_BEFORE      ?=
POWER_BEFORE_LANE ?=

.PHONY: power-table test-power-table
power-table:
	mkdir -p build/reports
	python3 scripts/power_table.py $(LANE_SIGNOFF) \
	    $(if $(POWER_BEFORE_LANE),--compare $(POWER_BEFORE_LANE)) > build/reports/power_lane.txt
	python3 scripts/power_table.py $(TOP_SIGNOFF) --lane $(LANE_SIGNOFF) \
	    $(if $(POWER_BEFORE),--compare $(POWER_BEFORE) --compare-lane $(POWER_BEFORE_LANE)) > build/reports/power_top.txt
	@echo "power-table: build/reports/power_lane.txt build/reports/power_top.txt"

# ---- Refusal of bad inputs --------------------------------------------------
# A per-instance table cut in the middle of a line must stop the script.
test-power-table:
	rm -rf build/reports/power_bad && mkdir -p build/reports/power_bad
	cp -r $(LANE_SIGNOFF)/power $(LANE_SIGNOFF)/activity $(LANE_SIGNOFF)/layout $(LANE_SIGNOFF)/report.json build/reports/power_bad/
	head -c 300000 $(LANE_SIGNOFF)/power/instances.tsv > build/reports/power_bad/power/instances.tsv
	! python3 scripts/power_table.py build/reports/power_bad > build/reports/power_bad/out.txt 2>&1
	grep -q "cannot parse line" build/reports/power_bad/out.txt
	@echo "test-power-table: a cut instance table was refused"
