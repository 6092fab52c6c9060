# ----------------------------------------------------------------------------
# macros.tcl: lane SRAM placement, halos and tap cells
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

proc on_grid {value step origin} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# ---- Capture column ---------------------------------------------------------
# Flush with the east edge of the core, in R0 so the pins face west, bank 0
# at the south end, with a halo below, between and above the banks.
set captures [macros_of $capture_master]
if {[llength $captures] != 4} { error "expected 4 capture banks, found [llength $captures]" }

set capture_width  [expr {[[[lindex $captures 0] getMaster] getWidth]  / double($dbu)}]
set capture_height [expr {[[[lindex $captures 0] getMaster] getHeight] / double($dbu)}]
set column_x [on_grid [expr {$core_ux - $capture_width}] 0.054 $core_lx]

set y [expr {$core_ly + $macro_halo}]
foreach inst $captures {
    set y_row [expr {$core_ly + ceil(($y - $core_ly) / 0.27 - 1e-6) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $column_x $y_row] \
        -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y_row + $capture_height + $macro_halo}]
}
if {$y > $core_uy + 1e-6} { error "capture column of [format %.2f $y] um overruns the core top $core_uy um" }

# ---- Coefficient bank -------------------------------------------------------
# Near the north edge and west of the column, pins facing west, with a channel
# in front of the capture banks' pins so they stay reachable.
set banks [macros_of $bank_master]
if {[llength $banks] != 1} { error "expected 1 coefficient bank, found [llength $banks]" }
set bank [lindex $banks 0]
set bank_width  [expr {[[$bank getMaster] getWidth]  / double($dbu)}]
set bank_height [expr {[[$bank getMaster] getHeight] / double($dbu)}]
set bank_x [on_grid [expr {$column_x - $bank_channel - $bank_width}] 0.054 $core_lx]
set bank_y [on_grid [expr {$core_uy - $macro_halo - $bank_height}] 0.27 $core_ly]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] \
    -orientation $macro_orientation -exact
$bank setPlacementStatus FIRM

# ---- Halos and taps ---------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $captures $banks] {
    $inst setHalo $halo $halo $halo $halo 0
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_macros.odb
