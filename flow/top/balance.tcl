# ----------------------------------------------------------------------------
# balance.tcl: lane clock branch against the top's register trees
# ----------------------------------------------------------------------------
# Sourced by the clock tree and routing stages, which set lanes (name to
# instance), root_inst and root_net, and give the command that times the
# design again after a change.

# ---- Places -----------------------------------------------------------------
proc microns {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# insert_buffer places the cells where it sees fit, so each is moved to its
# place afterwards.
proc named {prefix} {
    lindex [lmap inst [[ord::get_db_block] getInsts] {
        if {![string match $prefix* [$inst getName]]} continue
        set inst
    }] 0
}
proc put {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {[microns $x] - [$master getWidth] / 2}] [expr {[microns $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# ---- Measures ---------------------------------------------------------------
# The lane publishes its insertion in its timing view (min and max clock
# tree path); the middle of the two, at the slew at its pin, is its
# registers' mean latency.
proc table_value {text index} {
    regexp {values\("([^"]*)"\)} [string range $text $index end] -> values
    return [split $values ,]
}

proc lane_insertion {corner slew} {
    set handle [open $::env(EXTRA_LIB_[string toupper $corner])]
    set text [read $handle]
    close $handle
    regexp {index_1\("([^"]*)"\)} $text -> slews
    set slews [split $slews ,]
    set sides {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text]
        if {$at < 0} { error "no $kind in the lane's $corner view" }
        set values [table_value $text $at]
        set value [lindex $values end]
        for {set index 1} {$index < [llength $slews]} {incr index} {
            set low [lindex $slews [expr {$index - 1}]]
            set high [lindex $slews $index]
            if {$slew <= $high} {
                set share [expr {($slew - $low) / ($high - $low)}]
                set value [expr {[lindex $values [expr {$index - 1}]] * (1 - $share) + [lindex $values $index] * $share}]
                break
            }
        }
        lappend sides $value
    }
    expr {([lindex $sides 0] + [lindex $sides 1]) / 2}
}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no core_clk arrival at $pin" }
    expr {($early + $late) / 2}
}

proc pin_slew {pin corner} {
    get_property [get_pins $pin] slew_max_rise
}

proc lane_registers {corner} {
    global lanes
    set total 0.0
    dict for {name inst} $lanes {
        set pin $name/core_clk
        set total [expr {$total + [arrival $pin $corner] + [lane_insertion $corner [pin_slew $pin $corner]]}]
    }
    expr {$total / [dict size $lanes]}
}

# ---- Balance ----------------------------------------------------------------
# The lanes' registers and the top's own are brought to one target at the
# given corner: the earlier side gets a buffer at the head of its branch from
# the root, until the gap is under threshold or would change sign.
proc balance_branches {corner threshold retime tag} {
    global root_inst root_net
    set balance_cell BUFx16f_ASAP7_75t_L
    set root_x [um [lindex [$root_inst getLocation] 0]]
    set root_y [um [lindex [$root_inst getLocation] 1]]
    set last_gap {}
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set top_mean  [mean_clock_arrival core_clk $corner]
        set lane_mean [lane_registers $corner]
        set gap [expr {$lane_mean - $top_mean}]
        puts [format "balance %s, round %d at %s: top registers %.1f ps, lane registers %.1f ps" \
            $tag $round $corner $top_mean $lane_mean]
        if {abs($gap) < $threshold} break
        if {[llength $last_gap] && $gap * $last_gap < 0} break
        set last_gap $gap
        set place [list [expr {$root_x + 1.0 + $round}] [expr {$root_y + 0.54}]]
        set name clock_delay_${tag}$round
        if {$gap > 0} {
            set loads {}
            foreach iterm [$root_net getITerms] {
                if {[$iterm isInputSignal] && ![string match lane_clock* [[$iterm getInst] getName]]} {
                    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                }
            }
            set name register_$name
        } else {
            set loads lane_clock_hub/A
            set name lane_$name
        }
        insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $loads] -location $place \
            -buffer_name $name -net_name $name
        put [named $name] {*}$place
        incr added
        detailed_placement
        {*}$retime
    }
    return $added
}
