# ----------------------------------------------------------------------------
# early_clocks.tcl: input register leaves and SRAM gate choice
# ----------------------------------------------------------------------------

proc timing_again {} {
    estimate_parasitics -placement
}

proc clock_late {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\w+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no clock arrival at $pin" }
    return $late
}

proc clock_late_ff {pin} { clock_late $pin ff }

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

set inputs [input_registers]
if {![dict size $inputs]} { error "no input registers found behind the raw, neighbour and control ports" }
set reference [budget_reference]
set reference_late [clock_late_ff $reference]
set input_before {}
foreach name [dict keys $inputs] { lappend input_before [clock_late_ff $name/CLK] }
set late [late_inputs $inputs $reference_late $input_leaf_slack]
set input_late_before [tcl::mathop::+ 0 {*}[lmap {leaf names} $late { llength $names }]]

# ---- Input branch -------------------------------------------------------------
# Where the level's settings give input_branch, the input registers and
# their followers move onto leaves of their own under a hub for each edge,
# and each hub is fed from the net behind the tree's first buffer through
# the chain of delay buffers that the settings' trials pick.
proc mean_of {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc owner {pin} { string map {\\ {}} [regsub {/[^/]+$} [get_full_name $pin] {}] }

# Hold deficit at both corners by the class of its endpoint: an input
# register from its port, a register after an input register, or any
# other, as counts of ends and sums in ps. Scan hops are left out, as the chains are ordered again by leaf
# after. The input ends count to the margin of the route stage's repair,
# which sees every minimum input delay input_reference_shift shorter.
proc hold_deficit_both {margin input_margin inputs} {
    set plain {}
    foreach name [dict keys $inputs] { dict set plain [string map {\\ {}} $name] 1 }
    set total {inputs 0.0 after 0.0 other 0.0}
    set ends {inputs 0 after 0 other 0}
    foreach corner {ss ff} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max [expr {max($margin, $input_margin)}]] {
            set end_pin [get_full_name [get_property $path_end endpoint]]
            if {[regexp {/S[IE]$} $end_pin]} continue
            set end [owner [get_property $path_end endpoint]]
            set start [owner [get_property $path_end startpoint]]
            set class other
            set least $margin
            if {[dict exists $plain $end]} {
                set class inputs
                set least $input_margin
            } elseif {[dict exists $plain $start]} {
                set class after
            }
            set slack [get_property $path_end slack]
            if {$slack >= $least} continue
            dict set total $class [expr {[dict get $total $class] + $least - $slack}]
            dict incr ends $class
        }
    }
    list $ends $total
}

set input_leaves {}
set input_hubs {}
set branch_trials {}
set branch_choice {}
if {[info exists input_branch]} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Members: input registers and their followers
    set members {}
    dict for {name port} $inputs {
        regexp {^(raw|nbr|ctl)_} $port -> kind
        dict set members $name $kind
    }
    foreach inst [$block getInsts] {
        foreach pattern $input_branch_followers {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { dict set members [$inst getName] after }
        }
    }

    # The net behind the tree's first buffer
    set root_net [[[$block findInst [lindex [dict keys $inputs] 0]] findITerm CLK] getNet]
    while {1} {
        set driver [driver_of $root_net]
        if {$driver eq ""} { error "input branch: no tree above [$root_net getName]" }
        set above [[$driver findITerm A] getNet]
        if {[driver_of $above] eq ""} break
        set root_net $above
    }

    # A hub for each set of kinds, and below it one leaf for each run of
    # registers along the edge, at the run's centre
    foreach kinds $input_branch {
        set hub_tag [llength $input_hubs]
        set hub [odb::dbInst_create $block [$db findMaster $input_hub_cell] clkbuf_input_hub$hub_tag]
        set hub_net [odb::dbNet_create $block clknet_input_hub$hub_tag]
        $hub_net setSigType CLOCK
        [$hub findITerm Y] connect $hub_net
        set hub_x 0
        set hub_y 0
        set hub_leaves 0
        foreach kind $kinds {
            set row {}
            dict for {name member_kind} $members {
                if {$member_kind ne $kind} continue
                lassign [[$block findInst $name] getLocation] x y
                lappend row [list $x $name]
            }
            set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]
            for {set at 0} {$at < [llength $row]} {incr at $input_leaf_size} {
                set names [lrange $row $at [expr {$at + $input_leaf_size - 1}]]
                set tag [llength $input_leaves]
                set leaf [odb::dbInst_create $block [$db findMaster $input_branch_leaf] clkbuf_input_$tag]
                set net [odb::dbNet_create $block clknet_input_$tag]
                $net setSigType CLOCK
                [$leaf findITerm A] connect $hub_net
                [$leaf findITerm Y] connect $net
                set x 0
                set y 0
                foreach name $names {
                    set pin [[$block findInst $name] findITerm CLK]
                    $pin disconnect
                    $pin connect $net
                    lassign [[$block findInst $name] getLocation] ix iy
                    incr x $ix
                    incr y $iy
                }
                set x [expr {$x / [llength $names]}]
                set y [expr {$y / [llength $names]}]
                $leaf setLocation $x $y
                $leaf setPlacementStatus PLACED
                incr hub_x $x
                incr hub_y $y
                incr hub_leaves
                lappend input_leaves [list clkbuf_input_$tag [llength $names] $hub_tag]
            }
        }
        if {!$hub_leaves} { error "input branch: no register of kinds $kinds" }
        $hub setLocation [expr {$hub_x / $hub_leaves}] [expr {$hub_y / $hub_leaves}]
        $hub setPlacementStatus PLACED
        lappend input_hubs [list clkbuf_input_hub$hub_tag $kinds $hub_leaves]
    }

    # Delay chains between the tree's root net and each hub
    proc set_chains {chain} {
        global input_hubs root_net
        set block [ord::get_db_block]
        foreach entry $input_hubs {
            set hub [$block findInst [lindex $entry 0]]
            foreach inst [$block getInsts] {
                if {![string match [$hub getName]_* [$inst getName]]} continue
                set out [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $out
            }
            set input [$hub findITerm A]
            if {[$input getNet] ne "NULL"} { $input disconnect }
            set source $root_net
            set step 0
            foreach cell $chain {
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] [$hub getName]_$step]
                set net [odb::dbNet_create $block [regsub clkbuf [$hub getName] clknet]_$step]
                $net setSigType CLOCK
                [$inst findITerm A] connect $source
                [$inst findITerm Y] connect $net
                lassign [$hub getLocation] x y
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set source $net
                incr step
            }
            $input connect $source
        }
        detailed_placement
        read_sdc $::env(SDC_FUNC)
        set_propagated_clock [all_clocks]
        timing_again
    }

    foreach chain $input_branch_chains {
        set_chains $chain
        lassign [hold_deficit_both $sram_hold_margin [expr {$::env(ROUTE_HOLD_MARGIN) + $input_reference_shift}] $inputs] \
            ends deficit
        lappend branch_trials [list $chain [tcl::mathop::+ {*}[dict values $ends]] [tcl::mathop::+ {*}[dict values $deficit]] \
                                   [mean_of [lmap name [dict keys $inputs] { clock_late_ff $name/CLK }]] \
                                   [mean_of [lmap name [dict keys $inputs] { clock_late $name/CLK ss }]] $ends]
    }
    set ranked [lsort -integer -index 1 [lsort -real -index 2 $branch_trials]]
    set clear [lsearch -all -inline -exact -index {5 1} $ranked 0]
    set branch_choice [lindex [expr {[llength $clear] ? $clear : $ranked}] 0]
    set_chains [lindex $branch_choice 0]
}
set input_after {}
foreach name [dict keys $inputs] { lappend input_after [clock_late_ff $name/CLK] }
set late [late_inputs $inputs $reference_late $input_leaf_slack]
set input_late_after [tcl::mathop::+ 0 {*}[lmap {leaf names} $late { llength $names }]]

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
foreach entry $input_hubs {
    lassign $entry buffer kinds count
    puts $report [format "  %-22s %3d leaves of %s" $buffer $count $kinds]
}
foreach trial $branch_trials {
    lassign $trial chain ends deficit mean mean_ss classes
    puts $report [format "  chain %-40s %4d ends under margin (%s), %6.0f ps, input mean at FF %.1f ps, at SS %.1f ps" \
        "{$chain}" $ends $classes $deficit $mean $mean_ss]
}
if {[llength $branch_choice]} { puts $report "input branch chain {[lindex $branch_choice 0]}" }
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
