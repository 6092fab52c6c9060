# ----------------------------------------------------------------------------
# deep_lane_settings_bad.tcl: derivative lane settings with deliberate faults
# ----------------------------------------------------------------------------
# The derivative's settings with the engine's utilization rule in place of
# its logic density, a wrong chain count and a pin side, which
# check_floorplan.tcl must refuse. All else is the derivative's.

source flow/deep_lane/settings.tcl

set target_utilization 0.54
set logic_density      0.54
set scan_chains        6
set pin_sides [lmap side $pin_sides {
    if {[lindex $side 0] eq "raw_*"} { lreplace $side 1 1 top } else { set side }
}]
