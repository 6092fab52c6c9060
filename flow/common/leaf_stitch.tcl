# ----------------------------------------------------------------------------
# leaf_stitch.tcl: scan chains reordered by clock leaf
# ----------------------------------------------------------------------------

# A chain hop needs a lockup latch once the capturing leaf trails the
# launching one by more than the launching flop's FF clock-to-output less
# hold and margin: 15 ps behind an LVT scan flop, 11 ps behind an SLVT one,
# whose clock-to-output is 3.6 to 6 ps shorter.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockup_skew   {L 15.0 SL 11.0}
set leaf_level    $::env(LEVEL)
set leaf_dbu      [$block getDefUnits]
if {$leaf_level eq "top"} {
    set early_cells $s1_cells
} else {
    set early_cells {}
}
source flow/common/sync_stages.tcl

proc leaf_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND CLOCK}} { return $iterm }
    }
    error "[$inst getName] has no signal input"
}

# ---- Chains as stitched -----------------------------------------------------
# Each chain is traced back from its scan_out port through the output cell
# and any port buffer. Chains that pass through a lane are left alone.
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    set tail {}
    set head {}
    set load {}
    set passed 0
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_in\[$chain\]"} { return [list [lreverse $flops] $head $tail] }
            }
            error "chain $chain: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {$passed} { error "chain $chain: [$inst getName] is reached through a buffer inside the chain" }
            if {![llength $flops]} {
                if {$load eq ""} { error "chain $chain: scan_out\[$chain\] has no output cell" }
                set tail $load
            }
            lappend flops $inst
            set load [$inst findITerm SI]
            set head [$load getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            if {[llength $flops]} { set passed 1 }
            set load [single_input $inst]
        } else {
            return {}
        }
        set net [$load getNet]
    }
}

# ---- Leaf arrivals ----------------------------------------------------------
proc leaf_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at $pin" }
    expr {($early + $late) / 2}
}

set leaf_times {}
proc leaf_time {inst corner} {
    global leaf_times
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $leaf_times $leaf $corner]} {
        dict set leaf_times $leaf $corner [leaf_arrival [$inst getName]/CLK $corner]
    }
    dict get $leaf_times $leaf $corner
}

proc is_early {inst} {
    global early_cells
    expr {[llength $early_cells] && [string match $early_cells [$inst getName]]}
}

# ---- Order ------------------------------------------------------------------
# Flops of one leaf stay together in their order by location. Leaves follow
# each other by the mean place of their flops in the location order, so the
# chain still sweeps its band once. S1 leaves come first as one segment.
proc leaf_order {flops} {
    set groups {}
    set index 0
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        set early [is_early [lindex $members 0 1]]
        lappend ranked [list [expr {!$early}] $mean $members]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
        foreach member [lindex $group 2] { lappend order [lindex $member 1] }
    }
    return $order
}

# A synchronizer's first stage at either end changes place with the
# nearest flop of the same leaf that is not one.
proc clear_ends {order} {
    foreach end {0 end} step {1 -1} {
        set first [lindex $order $end]
        if {![sync_first [$first getName]]} continue
        set at [expr {$end eq "end" ? [llength $order] - 1 : 0}]
        set leaf [[$first findITerm CLK] getNet]
        set swap {}
        for {set index [expr {$at + $step}]} {$index >= 0 && $index < [llength $order]} {incr index $step} {
            set inst [lindex $order $index]
            if {[sync_first [$inst getName]]} continue
            if {$swap eq ""} { set swap $index }
            if {[[$inst findITerm CLK] getNet] eq $leaf} { set swap $index; break }
        }
        if {$swap eq ""} { error "no flop to take the place of [$first getName] at a chain end" }
        lset order $at [lindex $order $swap]
        lset order $swap $first
    }
    return $order
}

# A synchronizer's first stage that would close its leaf's run changes place
# with the nearest flop of its leaf before it, so that no lockup latch can
# follow it. A stage alone on its leaf, followed by a later leaf, moves in
# front of the flop whose leaf is clocked earliest against its own. Neither
# move takes the chain's first place, which the end swap has cleared.
proc leaf_lag {from to} {
    tcl::mathfunc::max {*}[lmap corner {ss ff} { expr {[leaf_time $to $corner] - [leaf_time $from $corner]} }]
}

proc clear_hops {order} {
    for {set index 0} {$index < [llength $order] - 1} {incr index} {
        set inst [lindex $order $index]
        if {![sync_first [$inst getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        set next [lindex $order $index+1]
        if {[[$next findITerm CLK] getNet] eq $leaf} continue
        set moved 0
        for {set other [expr {$index - 1}]} {$other >= 1} {incr other -1} {
            set candidate [lindex $order $other]
            if {[[$candidate findITerm CLK] getNet] ne $leaf} break
            if {[sync_first [$candidate getName]]} continue
            lset order $index $candidate
            lset order $other $inst
            set moved 1
            break
        }
        if {$moved || [leaf_lag $inst $next] <= 0.0} continue
        set best {}
        set best_lag {}
        for {set other 1} {$other < [llength $order]} {incr other} {
            set candidate [lindex $order $other]
            if {$other == $index || $other == $index + 1 || [sync_first [$candidate getName]] || [is_early $candidate]} continue
            set lag [leaf_lag $inst $candidate]
            if {$best eq "" || $lag < $best_lag} {
                set best $other
                set best_lag $lag
            }
        }
        if {$best eq "" || $best_lag >= [leaf_lag $inst $next]} continue
        set order [lreplace $order $index $index]
        if {$best > $index} { incr best -1 }
        set order [linsert $order $best $inst]
        puts [format "leaf stitch: [$inst getName] moved in front of [[lindex $order $best+1] getName], %.1f ps later" $best_lag]
    }
    return $order
}

# ---- Stitch -----------------------------------------------------------------
# A hop may need a lockup latch where a chain passes from S1 to the main
# tree, or where the capturing leaf's clock arrives more than lockup_skew
# after the launching leaf's at either corner. Which Vt the launching flop
# ends with is known only after repair, so the hops that could need one are
# kept here, their nets are kept from hold repair, and place_lockups puts
# the latches in after it.
set lockups {}
set lockup_hops {}
set leaf_figures {}
proc stitch_chain {chain flops head tail} {
    global block lockup_skew lockup_hops leaf_dbu leaf_level
    set least_skew [tcl::mathfunc::min {*}[dict values $lockup_skew]]
    set previous $head
    set last {}
    set wire 0
    set leaves 0
    if {$leaf_level eq "top"} {
        set last_point [leaf_center [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
    } else {
        set last_point {}
    }
    foreach inst $flops {
        if {$last ne "" && [[$inst findITerm CLK] getNet] ne [[$last findITerm CLK] getNet]} {
            incr leaves
            set skew [tcl::mathfunc::max {*}[lmap corner {ss ff} {
                expr {[leaf_time $inst $corner] - [leaf_time $last $corner]}
            }]]
            if {$skew > $least_skew || ([is_early $last] && ![is_early $inst])} {
                lappend lockup_hops [list $chain [$last getName] [$inst getName] $skew]
            }
        }
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set point [leaf_center $inst]
        if {[llength $last_point]} {
            incr wire [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
        }
        set last_point $point
        set last $inst
    }

    # The output cell is a port buffer that the top keeps from repair.
    set output_cell [$tail getInst]
    set kept [$output_cell isDoNotTouch]
    $output_cell setDoNotTouch 0
    $tail disconnect
    $tail connect $previous
    $output_cell setDoNotTouch $kept
    list [expr {$wire / double($leaf_dbu)}] [expr {$leaves + 1}]
}

# ---- Re-stitch --------------------------------------------------------------
set restitched {}
set chain_flops {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set traced [trace_chain $chain]
    if {![llength $traced]} continue
    lassign $traced flops head tail
    if {$head eq "" || $tail eq ""} { error "chain $chain: no ends found" }
    set before 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        if {[[[lindex $flops $index] findITerm CLK] getNet] ne [[[lindex $flops $index-1] findITerm CLK] getNet]} { incr before }
    }
    set order [clear_hops [clear_ends [leaf_order $flops]]]
    check_chain_ends $chain $order
    lappend chain_flops {*}$order
    lassign [stitch_chain $chain $order $head $tail] wire leaves
    set polarity buffer
    if {[string match INV* [[[$tail getInst] getMaster] getName]]} { set polarity inverter }
    dict set restitched $chain [list [llength $order] $wire $polarity [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "leaf stitch: chain %d, %d flops on %d leaves, leaf changes %d before, %d after" \
        $chain [llength $order] $leaves $before [expr {$leaves - 1}]]
}
if {![dict size $restitched]} { error "no chain of flops found to re-stitch" }
if {$leaf_level eq "top"} { check_sync_count $chain_flops $build/synth.v $design $sync_first_stages }
puts "leaf stitch: [llength $lockup_hops] hops may need a lockup latch"

# ---- Records ----------------------------------------------------------------
# The chain description keeps the stitch step's format; lines of chains that
# pass through lanes are taken over unchanged.
set handle [open $build/scan_chains.rpt]
set header [gets $handle]
set kept {}
while {[gets $handle line] >= 0} {
    if {![llength $line]} continue
    dict set kept [lindex $line 0] $line
}
close $handle

set report [open $build/scan_chains.rpt w]
puts $report $header
foreach chain [lsort -integer [concat [dict keys $restitched] [dict keys [dict remove $kept {*}[dict keys $restitched]]]]] {
    if {[dict exists $restitched $chain]} {
        lassign [dict get $restitched $chain] flops wire polarity first last
        puts $report [format "%-6d %-7d %-10.1f %-10s %-40s %s" $chain $flops $wire $polarity $first $last]
    } else {
        puts $report [dict get $kept $chain]
    }
}
close $report

detailed_placement
connect_supplies
estimate_parasitics -placement

# ---- Hops kept from hold repair ----------------------------------------------
# Hold repair would pad a hop that a latch is to mend. A hop's net also
# feeds the launching flop's logic, which keeps its slack for repair on the
# nets further on.
foreach hop $lockup_hops {
    lassign $hop chain after before
    [[[$block findInst $before] findITerm SI] getNet] setDoNotTouch 1
}

# ---- Lockup latches ------------------------------------------------------------
# Called once hold repair is done. A latch is clocked from the launching
# flop's leaf and opens on the falling edge, so the bit reaches the next flop
# half a cycle after its launch, whatever the skew.
proc place_lockups {} {
    global block build lockup_master lockup_skew lockup_hops lockups
    foreach hop $lockup_hops {
        lassign $hop chain after before skew
        set last [$block findInst $after]
        set inst [$block findInst $before]
        set input [$inst findITerm SI]
        set net [$input getNet]
        $net setDoNotTouch 0
        if {![regexp {_(L|SL)$} [[$last getMaster] getName] -> flavour]} {
            error "lockup: [$last getName] is neither LVT nor SLVT"
        }
        if {$skew <= [dict get $lockup_skew $flavour] && !([is_early $last] && ![is_early $inst])} continue
        set name scan_lockup_[llength $lockups]
        set latch [odb::dbInst_create $block $lockup_master $name]
        $input disconnect
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        set output [odb::dbNet_create $block ${name}_out]
        [$latch findITerm Q] connect $output
        $input connect $output
        lassign [$last getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend lockups [list $name $chain $after $before $skew $flavour]
    }
    puts "lockup latches: [llength $lockups] of [llength $lockup_hops] hops"

    set report [open $build/scan_lockups.rpt w]
    puts $report [format "%-18s %-6s %-9s %-7s %-50s %s" latch chain skew_ps launch after before]
    foreach entry $lockups {
        lassign $entry name chain after before skew flavour
        puts $report [format "%-18s %-6d %-9.1f %-7s %-50s %s" $name $chain $skew $flavour $after $before]
    }
    foreach hop $lockup_hops {
        lassign $hop chain after before skew
        if {[lsearch -exact -index 2 $lockups $after] >= 0} continue
        set flavour [regsub {.*_} [[[$block findInst $after] getMaster] getName] {}]
        puts $report [format "%-18s %-6d %-9.1f %-7s %-50s %s" none $chain $skew $flavour $after $before]
    }
    close $report
    detailed_placement
    connect_supplies
}
