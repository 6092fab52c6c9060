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
# The obstructions are opened for the top as abstract_lef.tcl describes.
if {$corner eq ""} {
    read_db $build/$::env(STAGE_IN)
    set lef $build/abstract/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    source flow/lane/abstract_lef.tcl
    source [level_file settings.tcl]
    open_abstract $lef [expr {[info exists clock_pin_margin] ? $clock_pin_margin : 0}]
    exit
}

# ---- Timing view ------------------------------------------------------------
read_timing $corner
read_db $build/$::env(STAGE_IN)
set ::abstract_view 1
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
