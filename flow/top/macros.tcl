# ----------------------------------------------------------------------------
# macros.tcl: lane array placement, halos and tap cells
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_db $build/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set report [open $build/floorplan.rpt]
set floorplan [dict create {*}[read $report]]
close $report

# ---- Lane array -------------------------------------------------------------
# u_laneN by its number: row N / 4 from the south, column N % 4 from the west.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    if {![regexp {u_lane([0-9]+)$} [$inst getName] -> number]} { error "lane [$inst getName] has no number" }
    lappend lanes [list $number $inst]
}

set origin_x [expr {[$core xMin] / double($dbu) + [dict get $floorplan west_band_um]}]
set origin_y [expr {[$core yMin] / double($dbu) + [dict get $floorplan south_band_um]}]
foreach pair [lsort -integer -index 0 $lanes] {
    lassign $pair number inst
    set row    [expr {$number / $lane_columns}]
    set column [expr {$number % $lane_columns}]
    set x [expr {$origin_x + $column * [dict get $floorplan step_x_um]}]
    set y [expr {$origin_y + $row * [dict get $floorplan step_y_um]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $macro_orientation -exact
    $inst setPlacementStatus FIRM
}

# ---- Halos and taps ---------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
foreach pair $lanes {
    [lindex $pair 1] setHalo $halo $halo $halo $halo 0
}

tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/2_macros.odb
