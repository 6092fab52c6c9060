# ----------------------------------------------------------------------------
# place.tcl: timing-driven placement and repair of one level
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/$::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
set_wire_values $signal_rc_layers
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---- Kept logic -------------------------------------------------------------
keep_gates 1

# ---- Global placement -------------------------------------------------------
if {[file exists [level_file regions.tcl]]} { source [level_file regions.tcl] }
global_placement -timing_driven -density $place_density

# ---- Electrical repair ------------------------------------------------------
# scan_en and test_mode are under case analysis in this mode, and would keep
# every load unbuffered without -case_ports.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# ---- Timing repair ----------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
connect_supplies

write_db  $build/6_place.odb
