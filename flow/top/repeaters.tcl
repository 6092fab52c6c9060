# ----------------------------------------------------------------------------
# repeaters.tcl: planned repeaters of the nets between bands and lanes
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Lanes and bands --------------------------------------------------------
set lane_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { lappend lane_boxes [$inst getBBox] }
}
if {[llength $lane_boxes] != $lane_rows * $lane_columns} { error "found [llength $lane_boxes] lanes" }

proc over_lane {x y} {
    foreach box $::lane_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return $box }
    }
    return ""
}

# ---- Band membership --------------------------------------------------------
# The repairs' buffers come without a group, and the legalizer pushes every
# cell out of a band that is not its member: in release 1.4.1 up to 127 um,
# into the channels, and in run 066 such moves put S1 to S2 paths 224 ps
# under their target. A cell without a group that stands in a band joins
# it. The flow calls this after each step that adds cells.
proc join_bands {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            lappend boxes [list [$area xMin] [$area yMin] [$area xMax] [$area yMax] [$block findGroup [$region getName]]]
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set cell [$inst getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "band membership: $joined cells joined their band"
}
join_bands

# ---- Placement buffers on lane nets -----------------------------------------
# Timing-driven placement keeps the buffers of its repair passes. On the nets
# into and out of the lanes they were up to BUFx16f, sized for slack that
# these paths do not need (release 1.4.1 placed 1,380 BUFx16f). They are
# taken out, and the plan and the repair below buffer these nets again.
proc placement_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] && [regexp {^(rebuffer|split)} [$inst getName]]}
}
set taken {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [placement_buffer $driver]} continue
    set buffers {}
    set lane [[$driver getMaster] isBlock]
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[placement_buffer $inst]} {
                lappend buffers [$inst getName]
                lappend front [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] isBlock]} {
                set lane 1
            }
        }
    }
    if {$lane} { lappend taken {*}$buffers }
}
if {[llength $taken]} { remove_buffers [get_cells $taken] }
puts "repeater plan: [llength $taken] placement buffers taken out of lane nets"

# ---- Stage length -----------------------------------------------------------
# A stage is a repeater and the wire that it drives. Its far-end slew is
# taken as the driver's slew for the whole load plus the wire's own rise,
# slope * (c L + Cin) + r c L^2, with the placement's per-um wire values.
set wire_r [expr {[rsz::wire_signal_resistance [sta::find_corner ss]] * 1e-6}]
set wire_c [expr {[rsz::wire_signal_capacitance [sta::find_corner ss]] * 1e9}]
proc stage_length {slope} {
    global wire_r wire_c repeater_input_cap repeater_slew
    set a [expr {$wire_r * $wire_c * 1e-3}]
    set b [expr {$slope * $wire_c}]
    set k [expr {$slope * $repeater_input_cap - $repeater_slew}]
    expr {(-$b + sqrt($b * $b - 4 * $a * $k)) / (2 * $a)}
}
set stage  [stage_length $repeater_slope]
set reach  [stage_length $weakest_driver_slope]
puts [format "repeater plan: r %.2f ohm/um, c %.4f fF/um, stage %.1f um, driver reach %.1f um" \
    $wire_r $wire_c $stage $reach]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# ---- Paths ------------------------------------------------------------------
# A net runs along x first, in the band or row channel that its start
# stands in, and then turns towards its end. A point that falls over a lane
# moves to the lane's nearer edge, into the channel or band.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc outside_lane {point step} {
    lassign $point x y
    set box [over_lane $x $y]
    if {$box eq ""} { return $point }
    if {$y - [$box yMin] < [$box yMax] - $y} {
        return [list $x [expr {[$box yMin] - $step}]]
    }
    list $x [expr {[$box yMax] + $step}]
}
proc along {start end distance} {
    lassign $start x0 y0
    lassign $end x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    if {$distance <= $dx} { return [list [expr {$x0 + $sx * $distance}] $y0] }
    list $x1 [expr {$y0 + $sy * ($distance - $dx)}]
}

# ---- Plan -------------------------------------------------------------------
# Each lane pin of a planned group whose net runs further than the weakest
# driver reaches gets a repeater at the start of every stage, the first
# beside its driver (or outside the lane, for a lane output).
set step [expr {round(1.0 * $dbu)}]
set reach_dbu [expr {$reach * $dbu}]
set planned {}
set index 0
foreach {group lanes pins direction} $repeater_groups {
    set nets 0
    set count 0
    set stage_dbu [expr {$stage * $dbu}]
    if {[info exists repeater_stage_limit] && [dict exists $repeater_stage_limit $group]} {
        set stage_dbu [expr {min($stage, [dict get $repeater_stage_limit $group]) * $dbu}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_master || ![string match $lanes [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![llength [lmap pattern $pins { if {![string match $pattern $pin]} continue; set pattern }]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set ends {}
            set source ""
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                if {[$other isOutputSignal]} { set source $other } else { lappend ends $other }
            }
            if {$direction eq "input"} {
                if {$source eq ""} continue
                set start [pin_point $source]
                set end [pin_point $iterm]
            } else {
                if {![llength $ends]} continue
                set start [outside_lane [pin_point $iterm] $step]
                set end [pin_point [lindex $ends 0]]
                foreach other $ends {
                    set point [pin_point $other]
                    if {abs([lindex $point 0] - [lindex $start 0]) + abs([lindex $point 1] - [lindex $start 1]) >
                        abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])} {
                        set end $point
                    }
                }
            }
            set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
            if {$length <= $reach_dbu} continue
            incr nets

            set stages [expr {int(ceil($length / $stage_dbu))}]
            set feed $net
            for {set number 0} {$number < $stages} {incr number} {
                set point [outside_lane [along $start $end [expr {$number * $stage_dbu}]] $step]
                set place [list [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
                set name plan_${group}_${index}_
                # insert_buffer takes the name as a prefix and puts the new
                # cell in front of the net's loads, so each repeater after the
                # first goes in behind the one before it, and is found as the
                # driver of the load side.
                if {$number == 0 && $direction eq "input"} {
                    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$inst getName]/$pin] \
                        -location $place -buffer_name $name -net_name $name
                    set feed [$iterm getNet]
                } else {
                    insert_buffer -buffer_cell $repeater_cell -net [$feed getName] \
                        -location $place -buffer_name $name -net_name $name
                }
                set buffer [net_driver $feed]
                if {$buffer eq "" || ![string match $name* [$buffer getName]]} { error "repeater $name was not found" }
                set master [$buffer getMaster]
                $buffer setLocation [expr {round([lindex $point 0] - [$master getWidth] / 2)}] \
                    [expr {round([lindex $point 1] - [$master getHeight] / 2)}]
                $buffer setPlacementStatus PLACED
                lappend planned [$buffer getName]
                incr index
                incr count
            }
        }
    }
    puts "repeater plan: $group, $nets nets, $count repeaters"
}
join_bands
