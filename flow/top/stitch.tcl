# ----------------------------------------------------------------------------
# stitch.tcl: top's own scan chains by clock and location
# ----------------------------------------------------------------------------
# Chains 0 to 7 already run through the lanes in the netlist. The top's own
# flops form chain 8 (core_clk) and chain 9 (cfg_clk), so no chain changes
# clock. The kit's scan flop has only QN: a chain of odd length ends in an
# inverter in place of its output buffer.

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]
source flow/common/sync_stages.tcl

read_physical
read_db $build/$::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

# ---- Flops by clock ---------------------------------------------------------
# Each clock port's net is followed through buffers, inverters and clock
# gates to the flops' clock pins.
proc clocked_flops {port} {
    set flops {}
    set front [list [port_net $port]]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops $inst }
                } elseif {[regexp {^(BUF|CLKBUF|HB|INV|ICG)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
            }
        }
        set front $next
    }
    return $flops
}

set domains [dict create 8 [clocked_flops core_clk] 9 [clocked_flops cfg_clk]]

set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr total }
}
set found [expr {[llength [dict get $domains 8]] + [llength [dict get $domains 9]]}]
if {$found != $total} { error "$found of $total scan flops traced to core_clk or cfg_clk" }
check_sync_count [concat {*}[dict values $domains]] $build/synth.v $design $sync_first_stages

# ---- Order ------------------------------------------------------------------
# Strips of strip_height run alternately east and west, from the south edge
# up, starting at the west end beside the scan ports.
set strip_height [expr {round(5.4 * $dbu)}]

proc snake {flops} {
    global strip_height
    set strips {}
    foreach inst $flops {
        lassign [center $inst] x y
        dict lappend strips [expr {$y / $strip_height}] [list $inst $x]
    }
    set order {}
    set east 1
    foreach strip [lsort -integer [dict keys $strips]] {
        set members [lsort -integer -index 1 [dict get $strips $strip]]
        if {!$east} { set members [lreverse $members] }
        foreach member $members { lappend order [lindex $member 0] }
        set east [expr {!$east}]
    }
    return $order
}

# A synchronizer's first stage must not end a chain: a flop at either end
# that is one changes place with the nearest flop that is not.
proc clear_end {order which} {
    if {$which eq "last"} { set order [lreverse $order] }
    if {[sync_first [[lindex $order 0] getName]]} {
        for {set index 1} {$index < [llength $order]} {incr index} {
            if {![sync_first [[lindex $order $index] getName]]} break
        }
        set swap [lindex $order $index]
        lset order $index [lindex $order 0]
        lset order 0 $swap
    }
    if {$which eq "last"} { set order [lreverse $order] }
    return $order
}

set order {}
dict for {chain flops} $domains {
    set members [clear_end [clear_end [snake $flops] first] last]
    check_chain_ends $chain $members
    dict set order $chain $members
}

# ---- Output cells -----------------------------------------------------------
proc output_driver {chain} {
    set net [port_net "scan_out\[$chain\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "scan_out\[$chain\] has no driver"
}

set inverter [$db findMaster INVx2_ASAP7_75t_L]
set ties {}
set figures {}

# ---- Stitch -----------------------------------------------------------------
dict for {chain members} $order {
    set previous [port_net "scan_in\[$chain\]"]
    set last_point [pin_center [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
    set length 0
    foreach inst $members {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous

        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$inst getName]_scan_out"]
            [$inst findITerm QN] connect $output
        }
        set previous $output

        set point [center $inst]
        incr length [distance $point $last_point]
        set last_point $point
    }

    set driver [output_driver $chain]
    set driver_input [lindex [lmap iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }] 0]
    set tie [$driver_input getNet]
    if {$tie ne "NULL"} { dict set ties [$tie getName] $tie }
    $driver_input disconnect
    $driver_input connect $previous
    set polarity buffer
    if {[llength $members] % 2} {
        $driver swapMaster $inverter
        set polarity inverter
    }
    dict set figures $chain [list [llength $members] [expr {$length / double($dbu)}] $polarity \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}

# ---- Tie cells --------------------------------------------------------------
dict for {name net} $ties {
    set loads 0
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { lappend cells [$iterm getInst] }
    }
    if {$loads} continue
    foreach cell $cells {
        if {[string match TIE* [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
    }
    odb::dbNet_destroy $net
}

# ---- Loops left -------------------------------------------------------------
set looped 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr looped }
}
if {$looped} { error "$looped scan inputs still loop back to their own flop" }

# ---- Lane chains ------------------------------------------------------------
# Chain k passes lane chain k of u_lane0 to u_lane7 in turn, so its length
# is eight times the lane's. Each lane chain passes its data uninverted and
# eight lanes hold an even count of flops, so the chain's polarity is that
# of the top's own cell at scan_out[k]. Wire is the top's share, pin to pin.
set lane_record {}
set handle [open $::env(LANE_SCAN_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
    if {![llength $line]} continue
    lassign $line chain flops wire polarity first last
    dict set lane_record $chain [list $flops $polarity $first $last]
}
close $handle

set lanes [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    $inst getName
}]]
if {[llength $lanes] != $lane_rows * $lane_columns} { error "found [llength $lanes] lanes" }

for {set chain 0} {$chain < 8} {incr chain} {
    if {![dict exists $lane_record $chain]} { error "lane chain $chain is not in $::env(LANE_SCAN_CHAINS)" }
    lassign [dict get $lane_record $chain] flops lane_polarity first last
    set polarity buffer
    if {[string match INV* [[[output_driver $chain] getMaster] getName]]} { set polarity inverter }
    set point [pin_center [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]]
    set length 0
    foreach name $lanes {
        set inst [$block findInst $name]
        incr length [distance $point [pin_center [$inst findITerm "scan_in\[$chain\]"]]]
        set point [pin_center [$inst findITerm "scan_out\[$chain\]"]]
    }
    incr length [distance $point [pin_center [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]]]
    dict set figures $chain [list [expr {[llength $lanes] * $flops}] [expr {$length / double($dbu)}] $polarity \
        "[lindex $lanes 0]/$first" "[lindex $lanes end]/$last"]
}

# ---- Record -----------------------------------------------------------------
set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %-7s %-10s %-10s %-40s %s" chain flops wire_um output first last]
foreach chain [lsort -integer [dict keys $figures]] {
    lassign [dict get $figures $chain] flops wire polarity first last
    puts $report [format "%-6d %-7d %-10.1f %-10s %-40s %s" $chain $flops $wire $polarity $first $last]
}
close $report
puts [read [set handle [open $build/scan_chains.rpt]]]
close $handle

# ---- Scan enable ------------------------------------------------------------
# The enable reaches every scan flop and lane through a buffer tree that the
# placement repair built; its deepest net is reported here.
set enable_net [port_net scan_en]
set widest 0
set front [list $enable_net]
set buffers 0
while {[llength $front]} {
    set next {}
    foreach net $front {
        set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
        set widest [expr {max($widest, $loads)}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            incr buffers
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set front $next
}
puts "scan_en: $buffers buffers, widest net $widest loads"

# ---- Legalize ---------------------------------------------------------------
detailed_placement
check_placement -verbose
connect_supplies

write_db $build/7_stitch.odb
