# ----------------------------------------------------------------------------
# ir_map.mk: drop maps of the top from sign-off's IR results
# ----------------------------------------------------------------------------

IR_RUN    ?= $(TOP_SIGNOFF)/ir
IR_TITLE  ?= latest run
IR_WINDOW ?= 70 40

.PHONY: top-ir-map
top-ir-map:
	mkdir -p $(TOP)/reports
	$(PYTHON_EXE) scripts/ir_map.py $(TOP)/reports/ir_map.png $(TOP)/final.def $(VIEWS)/tiac_lane.lef \
	    "$(IR_TITLE)" $(IR_RUN)
	$(PYTHON_EXE) scripts/ir_map.py $(TOP)/reports/ir_zoom.png $(TOP)/final.def $(VIEWS)/tiac_lane.lef \
	    "$(IR_TITLE)" $(IR_RUN) --clock-window $(IR_WINDOW) --scale 8
