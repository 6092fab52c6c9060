# ----------------------------------------------------------------------------
# floorplan.tcl: lane outline from the scan-swapped netlist
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing ss
read_verilog $build/synth.v
link_design $design

# ---- Area -------------------------------------------------------------------
# Every flop is counted at the size of its scan twin (DFFHQNxN to SDFHxN),
# since the swap comes after the outline is fixed.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { set master $twin }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# ---- Outline ----------------------------------------------------------------
# The capture column sets the least core height: four banks and five halos,
# each halo rounded up to whole rows.
set row_height 0.270
set capture [$db findMaster $capture_master]
set bank_height [expr {[$capture getHeight] / double($dbu)}]
set halo_rows [expr {ceil($macro_halo / $row_height - 1e-6) * $row_height}]
set column_height [expr {4 * $bank_height + 5 * $halo_rows}]

# The outline was frozen at RTL freeze (specification, section 12.1). A
# later synthesis must fit it within half a point of the planned
# utilization, or the stage stops.
set width  [expr {[lindex $frozen_die 0] - 2 * $core_margin}]
set height [expr {[lindex $frozen_die 1] - 2 * $core_margin}]
if {$height < $column_height} { error "core height $height um is under the capture column's $column_height um" }

# The rows take whole sites and the core whole rows. A frozen die off that
# grid would leave the rows short of the core's east edge, under the
# capture column, and the utilization below would be of a core not built.
set site_width 0.054
foreach {size step name} [list $width $site_width sites $height $row_height rows] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error [format "frozen core %.3f x %.3f um is not a whole number of %s" $width $height $name]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {abs($utilization - $target_utilization) > 0.005} {
    error [format "the cells take %.2f%% of the frozen core, not %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

set die_width  [expr {$width  + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $macro_area $width $height $die_width $die_height]

set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2   %.2f" $cell_area]
puts $report [format "macro_area_um2  %.2f" $macro_area]
puts $report [format "core_width_um   %.3f" $width]
puts $report [format "core_height_um  %.3f" $height]
puts $report [format "die_width_um    %.3f" $die_width]
puts $report [format "die_height_um   %.3f" $die_height]
puts $report [format "utilization     %.4f" $utilization]
close $report

write_db $build/1_floorplan.odb
