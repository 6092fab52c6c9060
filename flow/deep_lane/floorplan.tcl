# ----------------------------------------------------------------------------
# floorplan.tcl: derivative lane outline from the synthesized netlist
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]
source scripts/outline_rules.tcl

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

proc master_size {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [master_size $master] width height
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        continue
    }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { lassign [master_size $twin] width height }
    }
    set cell_area [expr {$cell_area + $width * $height}]
}

# ---- Outline ----------------------------------------------------------------
# The outline was frozen at RTL freeze. A later synthesis must fill it within
# half a point of the settings' floorplan density, or the stage stops.
set width  [expr {[lindex $frozen_die 0] - 2 * $core_margin}]
set height [expr {[lindex $frozen_die 1] - 2 * $core_margin}]
set capture [master_size [$db findMaster $capture_master]]
set bank    [master_size [$db findMaster $bank_master]]
set least_height [round_up [expr {[lindex $capture 1] + 2 * [round_up $macro_halo $outline_row]}] $outline_row]
if {$height < $least_height - 1e-6} { error "core height $height um is under the capture macros' $least_height um" }

foreach {size step name} [list $width $outline_site sites $height $outline_row rows] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error [format "frozen core %.3f x %.3f um is not a whole number of %s" $width $height $name]
    }
}
set fill [deep_lane_density $cell_area $capture $bank $macro_halo $width $height]
set density [dict get $fill logic_density]
if {abs($density - $floorplan_density) > 0.005} {
    error [format "the cells fill %.2f%% of the frozen logic region, not %.2f%%" [expr {100 * $density}] [expr {100 * $floorplan_density}]]
}

set die_width  [expr {$width  + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, logic %.2f%%, core %.2f%%" \
    $cell_area $macro_area $width $height $die_width $die_height [expr {100 * $density}] [expr {100 * [dict get $fill utilization]}]]

set report [open $build/floorplan.rpt w]
puts $report [format "cell_area_um2   %.2f" $cell_area]
puts $report [format "macro_area_um2  %.2f" $macro_area]
puts $report [format "core_width_um   %.3f" $width]
puts $report [format "core_height_um  %.3f" $height]
puts $report [format "die_width_um    %.3f" $die_width]
puts $report [format "die_height_um   %.3f" $die_height]
puts $report [format "logic_width_um  %.3f" [dict get $fill logic_width]]
puts $report [format "logic_density   %.4f" $density]
puts $report [format "utilization     %.4f" [dict get $fill utilization]]
close $report

write_db $build/1_floorplan.odb
