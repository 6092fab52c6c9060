# ----------------------------------------------------------------------------
# lane_settings_bad.tcl: lane settings with deliberate faults
# ----------------------------------------------------------------------------
# The lane settings with a wrong utilization, chain count and pin side,
# which check_floorplan.tcl must refuse. All else, the outline included,
# is taken from the lane settings.

source flow/lane/settings.tcl

set target_utilization 0.60
set scan_chains        6
set pin_sides [lmap side $pin_sides {
    if {[lindex $side 0] eq "raw_*"} { lreplace $side 1 1 top } else { set side }
}]
