# ----------------------------------------------------------------------------
# place.tcl: top placement, repeater plan and repair
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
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
source [level_file regions.tcl]
global_placement -timing_driven -density $place_density

# ---- Repeater plan ----------------------------------------------------------
source flow/top/repeaters.tcl
detailed_placement

# ---- Electrical repair ------------------------------------------------------
# scan_en and test_mode are under case analysis in this mode, and would keep
# every load unbuffered without -case_ports.
estimate_parasitics -placement
repair_design -case_ports
join_bands
detailed_placement

# ---- Timing repair ----------------------------------------------------------
# The setup repair can size every cell again for slack beyond its margin
# (508 um2 in run 066), so the tool settings confine it to failing paths.
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 {*}$::env(PLACE_SETUP_ARGS)
join_bands
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
connect_supplies

write_db  $build/6_place.odb
