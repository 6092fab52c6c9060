# ----------------------------------------------------------------------------
# outline_rules.tcl: lane and top outlines from cell areas
# ----------------------------------------------------------------------------

# ---- Grids ------------------------------------------------------------------
# Placement site and row, the M3/M4 track pair that the lanes' pins sit on,
# the 10.8 um grid that puts the lanes' M6 straps in line with the top's,
# and the north band's step of eight rows.
set outline_site       0.054
set outline_row        0.270
set outline_track_pair 0.108
set outline_strap_grid 10.8
set outline_north_step 2.16

proc round_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc round_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

# ---- Lane -------------------------------------------------------------------
# The core is as tall as the capture column in whole rows, and as wide as
# the cells need at the target utilization in whole sites.
proc lane_outline {cell_area macro_area column_height utilization margin} {
    global outline_site outline_row
    set core_height [round_up $column_height $outline_row]
    set core_width  [round_up [expr {($cell_area + $macro_area) / ($utilization * $core_height)}] $outline_site]
    dict create \
        core_width  $core_width \
        core_height $core_height \
        die_width   [expr {$core_width + 2 * $margin}] \
        die_height  [expr {$core_height + 2 * $margin}] \
        utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
}

# ---- Derivative lane ----------------------------------------------------------
# Two capture macros as tall as the core, one at each edge, each with a halo
# on its inner side; between them the logic region holds the cells at the
# logic density and the coefficient bank with its halo. The logic density
# is cells over the core less the macros and their halos.
proc deep_lane_outline {cell_area capture bank halo density margin} {
    global outline_site outline_row
    lassign $capture capture_width capture_height
    lassign $bank bank_width bank_height
    set core_height [round_up [expr {$capture_height + 2 * [round_up $halo $outline_row]}] $outline_row]
    set bank_area   [expr {($bank_width + 2 * $halo) * ($bank_height + 2 * $halo)}]
    set logic_width [expr {($cell_area / $density + $bank_area) / $core_height}]
    set core_width  [round_up [expr {2 * ($capture_width + $halo) + $logic_width}] $outline_site]
    set derived [dict create \
        core_width  $core_width \
        core_height $core_height \
        die_width   [expr {$core_width + 2 * $margin}] \
        die_height  [expr {$core_height + 2 * $margin}]]
    dict merge $derived [deep_lane_density $cell_area $capture $bank $halo $core_width $core_height]
}

# Logic density and whole-core utilization of a derivative core.
proc deep_lane_density {cell_area capture bank halo core_width core_height} {
    lassign $capture capture_width capture_height
    lassign $bank bank_width bank_height
    set blocked [expr {2 * ($capture_width + $halo) * $core_height + ($bank_width + 2 * $halo) * ($bank_height + 2 * $halo)}]
    set macros  [expr {2 * $capture_width * $capture_height + $bank_width * $bank_height}]
    dict create \
        logic_width   [expr {$core_width - 2 * ($capture_width + $halo)}] \
        logic_density [expr {$cell_area / ($core_width * $core_height - $blocked)}] \
        utilization   [expr {($cell_area + $macros) / ($core_width * $core_height)}]
}

# Area of the union of boxes {x0 y0 x1 y1} clipped to a core box.
proc union_area {boxes core} {
    lassign $core cx0 cy0 cx1 cy1
    set clipped {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]; set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]; set y1 [expr {min($y1, $cy1)}]
        if {$x1 > $x0 && $y1 > $y0} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set xs [lsort -real -unique [concat {*}[lmap box $clipped { list [lindex $box 0] [lindex $box 2] }]]]
    set area 0.0
    foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
        set spans [lsort -real -index 0 [lmap box $clipped {
            lassign $box x0 y0 x1 y1
            if {$x0 > $xa || $x1 < $xb} continue
            list $y0 $y1
        }]]
        set covered 0.0
        set top -1e9
        foreach span $spans {
            lassign $span y0 y1
            if {$y1 <= $top} continue
            set covered [expr {$covered + $y1 - max($y0, $top)}]
            set top $y1
        }
        set area [expr {$area + ($xb - $xa) * $covered}]
    }
    return $area
}

# ---- Top --------------------------------------------------------------------
# The lanes stand in rows and columns with a channel between them, the
# bands around them take their cells at the band utilization, and an
# east margin of at least one channel closes the array. The east margin
# takes what a lane off the site grid leaves of the last site.
proc top_outline {lane_width lane_height areas rows columns channel band_utilization least_band widest_channel margin} {
    global outline_site outline_row outline_track_pair outline_strap_grid outline_north_step
    set step_x [round_up [expr {$lane_width + $channel}] $outline_track_pair]
    set step_y [expr {round(($lane_height + $channel) / $outline_strap_grid) * $outline_strap_grid}]
    set channel_x [expr {$step_x - $lane_width}]
    set channel_y [expr {$step_y - $lane_height}]
    if {$channel_x > $widest_channel + 1e-6 || $channel_y > $widest_channel + 1e-6} {
        error [format "lane channels %.3f and %.3f um, over %.1f um" $channel_x $channel_y $widest_channel]
    }

    set array_width  [expr {($columns - 1) * $step_x + $lane_width}]
    set array_height [expr {($rows - 1) * $step_y + $lane_height}]
    set band_south [expr {max($least_band, [dict get $areas south] / $band_utilization / $array_width)}]
    set band_north [expr {max($least_band, [dict get $areas north] / $band_utilization / $array_width)}]

    # The south band ends on the strap grid, counted from the die origin.
    set south [expr {[round_up [expr {$margin + $band_south}] $outline_strap_grid] - $margin}]
    set north [round_up $band_north $outline_north_step]
    set height [round_up [expr {$south + $array_height + $north}] $outline_row]

    set band_west [expr {max($least_band, [dict get $areas west] / $band_utilization / $height)}]
    set west [round_up $band_west $outline_track_pair]
    set width [round_up [expr {$west + $array_width + [round_up $channel $outline_track_pair]}] $outline_site]
    set east [expr {$width - $west - $array_width}]

    dict create \
        step_x       $step_x \
        step_y       $step_y \
        channel_x    $channel_x \
        channel_y    $channel_y \
        array_width  $array_width \
        array_height $array_height \
        south        $south \
        north        $north \
        west         $west \
        east         $east \
        core_width   $width \
        core_height  $height \
        die_width    [expr {$width + 2 * $margin}] \
        die_height   [expr {$height + 2 * $margin}]
}
