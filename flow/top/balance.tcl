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

# Mean clock arrival at the main tree's registers: every core_clk register
# but S1, which has a branch of its own at the pin. The lanes are balanced
# against it, since S2, the merge and the response registers sit on it.
proc sink_name {pin} {
    string map {\\ {}} [get_full_name [$pin instance]]
}
proc core_sinks {corner} {
    if {[info commands ::clock_arrival::sinks] eq ""} { error "the clock arrival helper is not loaded" }
    set found [::clock_arrival::sinks core_clk]
    if {![dict exists $found $corner]} { error "no core_clk register arrivals at $corner" }
    dict get $found $corner
}
proc register_mean {corner pattern {inside 1}} {
    set total 0.0
    set count 0
    dict for {pin time} [core_sinks $corner] {
        if {[string match $pattern [sink_name $pin]] != $inside} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {!$count} { error "no core_clk register matches $pattern at $corner" }
    expr {$total / $count}
}
proc main_tree_mean {corner} {
    global s1_cells
    register_mean $corner $s1_cells 0
}

# The lane's input budgets credit only the launching register's own
# clock-to-output and wire, never a lead of S2 over the lanes, so the
# lanes' registers must not be clocked after S2. In release 1.0 they were
# balanced to the middle of S2 and the merge register, which left them up
# to 20 ps after S2 at FF and put 742 hold cells at their input pins. They
# are now balanced 10 ps ahead of S2, since the tree's estimates put S2
# later against the lanes than extraction does. The merge register, which
# takes the lanes' outputs, stands 30 ps or more after S2, which only adds
# to the hold margin out of the lanes.
proc lane_target {corner} {
    expr {[register_mean $corner u_stream.raw_*] - 10.0}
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
        set top_mean  [lane_target $corner]
        set lane_mean [lane_registers $corner]
        set gap [expr {$lane_mean - $top_mean}]
        puts [format "balance %s, round %d at %s: target %.1f ps, lane registers %.1f ps" \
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
