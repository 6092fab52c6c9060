# ----------------------------------------------------------------------------
# early_clocks.tcl: input register leaves and SRAM gate choice
# ----------------------------------------------------------------------------

proc timing_again {} {
    estimate_parasitics -placement
}

proc clock_late_ff {pin} {
    with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
    if {![regexp {\(\w+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no clock arrival at $pin" }
    return $late
}

proc budget_reference {} {
    set budget [at_mean_arrival core_clk]
    set at [lsearch $budget -reference_pin]
    if {$at < 0} { error "the port budgets name no reference register" }
    get_full_name [lindex $budget $at+1]
}

# ---- Input registers ----------------------------------------------------------
# Registers whose data input is reached from a raw, neighbour or control
# port through buffers alone. The lane's minimum input delays count from the
# budget's reference register, so an input register clocked after it at FF
# needs that much more delay on its input.
proc input_registers {} {
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {![regexp {^(raw|nbr|ctl)_} [$bterm getName]]} continue
        set front [list [$bterm getNet]]
        while {[llength $front]} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] [$bterm getName]
                    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set front $next
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

# A leaf net's register loads that are input registers clocked after the
# reference by more than the slack allowed.
proc late_inputs {inputs reference_late allowed} {
    set block [ord::get_db_block]
    set late {}
    foreach name [dict keys $inputs] {
        set inst [$block findInst $name]
        set arrival [clock_late_ff $name/CLK]
        if {$arrival > $reference_late + $allowed} {
            dict lappend late [[[$inst findITerm CLK] getNet] getName] $name
        }
    }
    return $late
}

# Each group of late input registers on one leaf gets a leaf buffer of its
# own, fed from the net that feeds their leaf's driver, one level nearer the
# root, and placed at the group's centre.
set input_leaves {}
proc split_leaves {late level} {
    global input_leaf_cell input_leaves
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $input_leaf_cell]
    dict for {leaf names} $late {
        set driver [driver_of [$block findNet $leaf]]
        if {$driver eq "" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findInst $name] getLocation] ix iy
            incr x $ix
            incr y $iy
        }
        set count [llength $names]
        set tag [llength $input_leaves]
        set buffer [odb::dbInst_create $block $master clkbuf_input_$tag]
        set net [odb::dbNet_create $block clknet_input_$tag]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach name $names {
            set pin [[$block findInst $name] findITerm CLK]
            $pin disconnect
            $pin connect $net
        }
        $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
        $buffer setPlacementStatus PLACED
        lappend input_leaves [list clkbuf_input_$tag $leaf $level $count]
    }
}

set inputs [input_registers]
if {![dict size $inputs]} { error "no input registers found behind the raw, neighbour and control ports" }
set reference [budget_reference]
set reference_late [clock_late_ff $reference]
set input_before {}
foreach name [dict keys $inputs] { lappend input_before [clock_late_ff $name/CLK] }

# Two rounds: a group still late behind its own leaf gets a larger buffer.
# A level's settings may leave the leaves out.
set late [late_inputs $inputs $reference_late $input_leaf_slack]
set input_late_before [tcl::mathop::+ 0 {*}[lmap {leaf names} $late { llength $names }]]
set moved {}
if {![info exists input_leaves_built] || $input_leaves_built} {
    split_leaves $late 1
    detailed_placement
    timing_again
    set late [late_inputs $inputs $reference_late $input_leaf_slack]
    dict for {leaf names} $late {
        if {![string match clknet_input_* $leaf]} continue
        set buffer [driver_of [[ord::get_db_block] findNet $leaf]]
        replace_cell [$buffer getName] $input_leaf_larger
        lappend moved [$buffer getName]
    }
    if {[llength $moved]} {
        detailed_placement
        timing_again
    }
}
set input_after {}
foreach name [dict keys $inputs] { lappend input_after [clock_late_ff $name/CLK] }
set late [late_inputs $inputs $reference_late $input_leaf_slack]
set input_late_after [tcl::mathop::+ 0 {*}[lmap {leaf names} $late { llength $names }]]

proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ---- SRAM gates -----------------------------------------------------------------
# Each SRAM's gate takes the size, and the early net among sram_gate_nets
# (behind the tree's first buffer, or the clock port's own), that leave the
# least hold deficit at FF, at the SRAM's pins and over the rest of the
# level, with the setup slack of its pins at SS kept above the level's
# target. The gate stays beside the SRAM's clock pin: half-way to the tree's
# first buffer it gave every SRAM 10 to 20 ps less hold slack (run 058).

# Hold deficit of the level: the sum of what every endpoint lacks of the
# margin at FF, which is what hold repair will have to pad.
proc hold_deficit {margin} {
    set total 0.0
    foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set total [expr {$total + $margin - [get_property $path_end slack]}]
    }
    return $total
}

proc sram_pin_slacks {name} {
    set hold {}
    set setup {}
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm getNet] eq "NULL"} continue
        set pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack]} { lappend hold $slack }
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} { lappend setup $slack }
    }
    list [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]
}

set sram_choices {}
dict for {name entry} $sram_clocks {
    lassign $entry gate
    set feed [[$gate findITerm CLK] getNet]
    set feed_driver [driver_of $feed]
    set port_net [[$feed_driver findITerm A] getNet]
    set best {}
    set tried {}
    foreach cell $sram_gate_choices {
        foreach spot $sram_gate_nets {
            set net [dict get [list tree $feed port $port_net] $spot]
            $gate swapMaster [[ord::get_db] findMaster $cell]
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect $net
            detailed_placement
            timing_again
            lassign [sram_pin_slacks $name] hold setup
            set deficit [hold_deficit $sram_hold_margin]
            lappend tried [list $cell $spot $hold $setup $deficit]
            if {$setup < $vt_swap_target} continue
            if {$best eq "" || $deficit < [lindex $best 5]} { set best [list $cell $spot $hold $setup $net $deficit] }
        }
    }
    if {$best eq ""} { error "$name: no gate size or net keeps the setup target at its pins" }
    lassign $best cell spot hold setup net deficit
    $gate swapMaster [[ord::get_db] findMaster $cell]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    dict set sram_choices $name [list [$gate getName] $cell $spot $hold $setup $deficit $tried]
}
detailed_placement
timing_again

# ---- Report -------------------------------------------------------------------
set report [open $build/reports/early_clocks.txt w]
puts $report "reference register $reference, clock at FF (late) [format %.1f $reference_late] ps"
puts $report [format "%-28s %d" input_registers [dict size $inputs]]
puts $report [format "%-28s %.1f" input_mean_before_ps [mean_of $input_before]]
puts $report [format "%-28s %.1f" input_mean_after_ps [mean_of $input_after]]
puts $report [format "%-28s %.1f" input_latest_before_ps [tcl::mathfunc::max {*}$input_before]]
puts $report [format "%-28s %.1f" input_latest_after_ps [tcl::mathfunc::max {*}$input_after]]
puts $report [format "%-28s %d" input_late_before $input_late_before]
puts $report [format "%-28s %d" input_late_after $input_late_after]
puts $report [format "%-28s %d" input_leaves [llength $input_leaves]]
puts $report [format "%-28s %d" input_leaves_enlarged [llength $moved]]
foreach entry $input_leaves {
    lassign $entry buffer leaf level count
    puts $report [format "  %-22s %3d registers, from leaf %s" $buffer $count $leaf]
}
dict for {name entry} $sram_choices {
    lassign $entry gate cell spot hold setup deficit tried
    puts $report [format "sram %s: %s %s on the %s net, hold %.1f ps, setup %.1f ps, level's hold deficit %.0f ps" \
        $name $gate $cell $spot $hold $setup $deficit]
    foreach trial $tried {
        puts $report [format "  tried %-24s %-5s hold %6.1f  setup %6.1f  deficit %8.0f" {*}$trial]
    }
}
close $report
puts [read [set handle [open $build/reports/early_clocks.txt]]]
close $handle
