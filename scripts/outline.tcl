# ----------------------------------------------------------------------------
# outline.tcl: derived outline of a level against its frozen one
# ----------------------------------------------------------------------------

set level   $::env(LEVEL)
set build   $::env(BUILD_DIR)
set netlist $::env(NETLIST)
source flow/common/platform.tcl
source [level_file settings.tcl]
source scripts/outline_rules.tcl

read_physical
read_timing ss
read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Areas ------------------------------------------------------------------
# As the floorplan stages count them: every flop at the size of its scan
# twin, since the swap comes after the outline is fixed.
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc scan_size {master} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set twin [$::db findMaster SDFHx${size}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} { return $twin }
    }
    return $master
}

set derived {}
if {$level eq "lane"} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [master_area $master]}]
        } else {
            set cell_area [expr {$cell_area + [master_area [scan_size $master]]}]
        }
    }

    set capture [$db findMaster $capture_master]
    if {[info exists logic_density]} {
        # ---- Derivative -----------------------------------------------------
        # The logic density comes from the engine lane's macro floorplan.
        set handle [open $::env(LOGIC_DENSITY)]
        set measured [dict get [regsub -all -line {^#.*$} [read $handle] {}] logic_density]
        close $handle
        set size {}
        foreach master [list $capture [$db findMaster $bank_master]] {
            lappend size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
        }
        set derived [deep_lane_outline $cell_area {*}$size $macro_halo $measured $core_margin]
        set frozen [deep_lane_density $cell_area {*}$size $macro_halo \
                        [expr {[lindex $frozen_die 0] - 2 * $core_margin}] [expr {[lindex $frozen_die 1] - 2 * $core_margin}]]
        dict set derived measured_density $measured
        dict set derived frozen_density   [dict get $frozen logic_density]
        dict set derived frozen_utilization [dict get $frozen utilization]
    } else {
        # ---- Capture column -------------------------------------------------
        # Four banks and five halos, each halo in whole rows.
        set bank_height [expr {[$capture getHeight] / double($dbu)}]
        set column_height [expr {4 * $bank_height + 5 * [round_up $macro_halo $outline_row]}]
        set derived [lane_outline $cell_area $macro_area $column_height $target_utilization $core_margin]
        dict set derived column $column_height
        set frozen_core [expr {([lindex $frozen_die 0] - 2 * $core_margin) * ([lindex $frozen_die 1] - 2 * $core_margin)}]
        dict set derived frozen_utilization [expr {($cell_area + $macro_area) / $frozen_core}]
    }
    dict set derived cell_area   $cell_area
    dict set derived macro_area  $macro_area
} else {
    # ---- Bands --------------------------------------------------------------
    set areas {south 0.0 north 0.0 west 0.0}
    set lane_size {}
    set lanes 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $lane_master} {
            set lane_size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
            incr lanes
            continue
        }
        set band west
        foreach {name patterns} [list south $south_cells north $north_cells] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { set band $name }
            }
        }
        dict set areas $band [expr {[dict get $areas $band] + [master_area [scan_size $master]]}]
    }
    if {$lanes != $lane_rows * $lane_columns} { error "expected [expr {$lane_rows * $lane_columns}] lanes, found $lanes" }

    # The lane's size comes from a lane outline report where one is given,
    # so the top can be derived before the lane is built again.
    set lane_source "abstract"
    if {[info exists ::env(LANE_OUTLINE)] && $::env(LANE_OUTLINE) ne ""} {
        set handle [open $::env(LANE_OUTLINE)]
        set lane_report [dict create {*}[regsub -all -line {^#.*$} [read $handle] {}]]
        close $handle
        set lane_size [list [dict get $lane_report die_width_um] [dict get $lane_report die_height_um]]
        set lane_source $::env(LANE_OUTLINE)
    }
    lassign $lane_size lane_width lane_height

    set derived [top_outline $lane_width $lane_height $areas $lane_rows $lane_columns $lane_channel \
                     $band_utilization $least_band 12.0 $core_margin]
    dict set derived lane_width  $lane_width
    dict set derived lane_height $lane_height
    foreach name {south north west} {
        dict set derived ${name}_area [dict get $areas $name]
    }
}

# ---- Report -----------------------------------------------------------------
lassign $frozen_die frozen_width frozen_height
set die_width  [dict get $derived die_width]
set die_height [dict get $derived die_height]

set report [open $build/outline.rpt w]
puts $report "# $design outline derived from $netlist"
if {$level eq "lane"} {
    puts $report [format "cell_area_um2        %.2f" [dict get $derived cell_area]]
    puts $report [format "macro_area_um2       %.2f" [dict get $derived macro_area]]
    if {[dict exists $derived column]} {
        puts $report [format "column_height_um     %.3f" [dict get $derived column]]
    } else {
        puts $report [format "measured_density     %.4f" [dict get $derived measured_density]]
        puts $report [format "logic_width_um       %.3f" [dict get $derived logic_width]]
        puts $report [format "logic_density        %.4f" [dict get $derived logic_density]]
        puts $report [format "frozen_density       %.4f" [dict get $derived frozen_density]]
    }
    puts $report [format "utilization          %.4f" [dict get $derived utilization]]
    puts $report [format "frozen_utilization   %.4f" [dict get $derived frozen_utilization]]
} else {
    puts $report "# lane size from $lane_source"
    puts $report [format "lane_width_um        %.3f" $lane_width]
    puts $report [format "lane_height_um       %.3f" $lane_height]
    foreach name {south north west} {
        puts $report [format "%-20s %.2f" ${name}_area_um2 [dict get $derived ${name}_area]]
    }
    foreach key {step_x step_y channel_x channel_y south north west east} {
        puts $report [format "%-20s %.3f" ${key}_um [dict get $derived $key]]
    }
}
puts $report [format "core_width_um        %.3f" [dict get $derived core_width]]
puts $report [format "core_height_um       %.3f" [dict get $derived core_height]]
puts $report [format "die_width_um         %.3f" $die_width]
puts $report [format "die_height_um        %.3f" $die_height]
puts $report [format "die_area_um2         %.1f" [expr {$die_width * $die_height}]]
puts $report [format "frozen_width_um      %.3f" $frozen_width]
puts $report [format "frozen_height_um     %.3f" $frozen_height]
puts $report [format "frozen_area_um2      %.1f" [expr {$frozen_width * $frozen_height}]]
close $report

puts [format "outline: %s derived %.3f x %.3f um (%.1f um2), frozen %.3f x %.3f um (%.1f um2)" \
    $design $die_width $die_height [expr {$die_width * $die_height}] \
    $frozen_width $frozen_height [expr {$frozen_width * $frozen_height}]]
