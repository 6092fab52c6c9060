# ----------------------------------------------------------------------------
# floorplan.tcl: top outline from the lane array and its bands
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing ss
read_verilog $build/synth.v
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

# ---- Own cells by band ------------------------------------------------------
# Flops are counted at the size of their scan twin.
set area {south 0.0 north 0.0 west 0.0}
set lanes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} { incr lanes; continue }
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { set master $twin }
    }
    set band west
    foreach {name patterns} [list south $south_cells north $north_cells] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { set band $name }
        }
    }
    dict set area $band [expr {[dict get $area $band] + [master_area $master]}]
}
if {$lanes != $lane_rows * $lane_columns} { error "expected [expr {$lane_rows * $lane_columns}] lanes, found $lanes" }

# ---- Outline ----------------------------------------------------------------
# Lanes sit on the M3 track grid of their pins in x (0.108 um), and in y on
# a 10.8 um grid from the die origin: that is the M4 track grid of their
# pins, and puts their M6 supply straps in line with the top's own, which
# cross them. Row channels are therefore a whole number of 10.8 um steps.
source scripts/outline_rules.tcl
set lane [$db findMaster $lane_master]
set lane_width  [expr {[$lane getWidth]  / double($dbu)}]
set lane_height [expr {[$lane getHeight] / double($dbu)}]
set derived [top_outline $lane_width $lane_height $area $lane_rows $lane_columns $lane_channel \
                 $band_utilization $least_band 12.0 $core_margin]
if {[dict get $derived channel_y] < 6.0} { error "row channel under 6 um" }

set step_x       [dict get $derived step_x]
set step_y       [dict get $derived step_y]
set array_width  [dict get $derived array_width]
set array_height [dict get $derived array_height]
set south        [dict get $derived south]
set east         [dict get $derived east]

# The outline was frozen at RTL freeze, so the west band takes the width
# and the north band the height that the frozen die leaves, as long as the
# west band's cells fit it within the densest band allowed and the north
# band keeps at least its derived size.
set west [round_down [expr {[lindex $frozen_die 0] - 2 * $core_margin - $array_width - $east}] $outline_track_pair]
set height [expr {[lindex $frozen_die 1] - 2 * $core_margin}]
if {abs($height / $outline_row - round($height / $outline_row)) > 1e-6} {
    error [format "frozen core height %.3f um is not a whole number of rows" $height]
}
set north [expr {$height - $south - $array_height}]
set west_utilization [expr {[dict get $area west] / ($west * $height)}]
if {$west_utilization > $densest_band} {
    error [format "west band %.3f um at %.1f%% utilization, over %.0f%%" $west [expr {100 * $west_utilization}] [expr {100 * $densest_band}]]
}
if {$north < [dict get $derived north] - 1e-6} {
    error [format "north band %.3f um is under its derived %.3f um" $north [dict get $derived north]]
}
set width [expr {$west + $array_width + $east}]
if {abs($width + 2 * $core_margin - [lindex $frozen_die 0]) > 1e-6 || abs($width / $outline_site - round($width / $outline_site)) > 1e-6} {
    error [format "west band %.3f um, lanes %.3f um and east margin %.3f um do not fill the frozen die with whole sites" $west $array_width $east]
}

set die_width  [expr {$width  + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: bands south %.1f, north %.1f, west %.1f um; die %.2f x %.2f um" \
    $south $north $west $die_width $die_height]

set report [open $build/floorplan.rpt w]
foreach name {south north west} {
    puts $report [format "%-15s %.2f" ${name}_area_um2 [dict get $area $name]]
}
puts $report [format "south_band_um   %.3f" $south]
puts $report [format "north_band_um   %.3f" $north]
puts $report [format "west_band_um    %.3f" $west]
puts $report [format "west_band_pct   %.1f" [expr {100 * $west_utilization}]]
puts $report [format "step_x_um       %.3f" $step_x]
puts $report [format "step_y_um       %.3f" $step_y]
puts $report [format "die_width_um    %.3f" $die_width]
puts $report [format "die_height_um   %.3f" $die_height]
close $report

write_db $build/1_floorplan.odb
