# ----------------------------------------------------------------------------
# area_table.mk: cell area by unit, class, stage and net group
# ----------------------------------------------------------------------------
# Included after tools/tools.mk, whose PIN and PNR_CMD it uses. It reads a
# finished build and writes into build/reports only. BUILD_FROM may name an
# earlier run's build folder, which is read and never written.

BUILD_FROM ?= build
AREA_WORK  := build/reports/area

.PHONY: area-table test-area-table
area-table:
	mkdir -p $(AREA_WORK)
	$(PIN) python3 scripts/area_table.py $(BUILD_FROM) --work $(AREA_WORK) \
	    --timing-command "$(PNR_CMD)" > $(AREA_WORK)/area_table.part
	mv $(AREA_WORK)/area_table.part build/reports/area_table.txt
	@echo "area-table: build/reports/area_table.txt"

# ---- Refusal of bad inputs --------------------------------------------------
# The lane folder is linked entry by entry, so that the cut netlist is a file
# of its own. A sign-off area 1 um2 off the layout's and a lane netlist cut
# in the middle must each stop the table with their message.
AREA_BAD := build/reports/area_bad
AREA_SRC  = $(abspath $(BUILD_FROM))

test-area-table:
	rm -rf $(AREA_BAD)
	mkdir -p $(AREA_BAD)/flow/tiac_lane $(AREA_BAD)/signoff/tiac_lane_full
	ln -s $(AREA_SRC)/flow/tiac_top $(AREA_BAD)/flow/tiac_top
	ln -s $(AREA_SRC)/signoff/tiac_top_full $(AREA_BAD)/signoff/tiac_top_full
	for entry in $(AREA_SRC)/flow/tiac_lane/*; do \
	    [ "$${entry##*/}" = final.v ] || ln -s $$entry $(AREA_BAD)/flow/tiac_lane/; done
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    report['figures']['cell_area_um2'] += 1.0; json.dump(report, open(sys.argv[2], 'w'))" \
	    $(AREA_SRC)/signoff/tiac_lane_full/report.json $(AREA_BAD)/signoff/tiac_lane_full/report.json
	ln -s $(AREA_SRC)/flow/tiac_lane/final.v $(AREA_BAD)/flow/tiac_lane/final.v
	! $(PIN) python3 scripts/area_table.py $(AREA_BAD) --work $(AREA_BAD)/work \
	    --timing-command "$(PNR_CMD)" > $(AREA_BAD)/area.txt 2>&1
	grep -q "differs from sign-off's cell_area_um2" $(AREA_BAD)/area.txt
	rm $(AREA_BAD)/flow/tiac_lane/final.v $(AREA_BAD)/signoff/tiac_lane_full/report.json
	ln -s $(AREA_SRC)/signoff/tiac_lane_full/report.json $(AREA_BAD)/signoff/tiac_lane_full/report.json
	head -c 2000000 $(AREA_SRC)/flow/tiac_lane/final.v > $(AREA_BAD)/flow/tiac_lane/final.v
	! $(PIN) python3 scripts/area_table.py $(AREA_BAD) --work $(AREA_BAD)/work \
	    --timing-command "$(PNR_CMD)" > $(AREA_BAD)/netlist.txt 2>&1
	grep -q "unexpected end of file" $(AREA_BAD)/netlist.txt
	rm -rf $(AREA_BAD)
	@echo "test-area-table: a sign-off area off the layout's and a cut netlist were refused"
