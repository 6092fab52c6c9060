# ----------------------------------------------------------------------------
# logic_density.tcl: cells over the core less macros and halos
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]
source scripts/outline_rules.tcl

read_physical
read_db $build/2_macros.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

# ---- Cells ------------------------------------------------------------------
# Flops at the size of their scan twins, as the floorplan stage counts them.
set cell_area 0.0
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
                            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { set master $twin }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ---- Density ----------------------------------------------------------------
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set blocked [union_area $boxes $core_box]
set density [expr {$cell_area / ($core_area - $blocked)}]

set report [open $build/logic_density.rpt w]
puts $report "# $design logic density on its macro floorplan"
puts $report [format "cell_area_um2        %.2f" $cell_area]
puts $report [format "core_area_um2        %.2f" $core_area]
puts $report [format "blocked_area_um2     %.2f" $blocked]
puts $report [format "logic_density        %.4f" $density]
close $report
puts [format "logic density: %s %.2f um2 of cells over %.2f um2 of core less %.2f um2 of macros and halos, %.2f%%" \
    $design $cell_area $core_area $blocked [expr {100 * $density}]]
