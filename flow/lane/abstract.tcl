# ----------------------------------------------------------------------------
# abstract.tcl: lane LEF, or its timing view at one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own: with several corners loaded
# the fast view would take the slow clock-to-output.

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/common/platform.tcl

read_physical

# ---- LEF --------------------------------------------------------------------
if {$corner eq ""} {
    read_db $build/$::env(STAGE_IN)
    write_abstract_lef -bloat_occupied_layers $build/abstract/tiac_lane.lef
    exit
}

# ---- Timing view ------------------------------------------------------------
read_timing $corner
read_db $build/$::env(STAGE_IN)
set ::abstract_view 1
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement
write_timing_model -corner $corner -library_name tiac_lane_$corner $build/abstract/tiac_lane_$corner.lib
