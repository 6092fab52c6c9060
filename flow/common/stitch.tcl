# ----------------------------------------------------------------------------
# stitch.tcl: scan chains by location after placement
# ----------------------------------------------------------------------------
# The kit's scan flop has only QN, so every stage inverts. Chains are cut to
# even lengths where the flop count allows, and a chain of odd length ends in
# an inverter in place of its output buffer, so every chain passes its data
# from scan_in to scan_out without inversion.

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_db $build/$::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "port $name has no net" }
    return $net
}

# ---- Scan flops -------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
}
set count [llength $flops]
if {$count < $scan_chains} { error "$count scan flops for $scan_chains chains" }

# ---- Lengths ----------------------------------------------------------------
# Pairs of flops are shared out first; an odd flop left over goes to the
# last chain.
set pairs [expr {$count / 2}]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {2 * ($pairs / $scan_chains + ($chain < $pairs % $scan_chains ? 1 : 0))}]
    if {$chain == $scan_chains - 1} { incr length [expr {$count % 2}] }
    lappend lengths $length
}

# ---- Order ------------------------------------------------------------------
# The flops are cut into bands by height, one band a chain, in the order of
# the scan inputs along the west edge. Each band runs east along its lower
# half and back west along its upper half, so both ends lie near the ports.
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend ports [list $chain [[$pin getBBox] yMin]]
}
set chain_of_band [lmap entry [lsort -integer -index 1 $ports] { lindex $entry 0 }]

set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set start 0
set order {}
for {set band 0} {$band < $scan_chains} {incr band} {
    set chain  [lindex $chain_of_band $band]
    set length [lindex $lengths $chain]
    set members [lrange $by_height $start [expr {$start + $length - 1}]]
    incr start $length

    set half [expr {$length / 2}]
    set east [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    dict set order $chain [lmap entry [concat $east $west] { lindex $entry 0 }]
}

# ---- Synchronizers ----------------------------------------------------------
# A chain must not end on the first stage of a synchronizer.
foreach chain [dict keys $order] {
    set last [[lindex [dict get $order $chain] end] getName]
    if {[regexp -nocase {sync} $last]} { error "chain $chain ends on $last, a synchronizer stage" }
}

# ---- Output cells -----------------------------------------------------------
# Each scan_out port is driven by a buffer from a tie cell after synthesis.
# The buffer stays as the port's driver; the tie cell goes once it has no
# load left.
proc output_driver {chain} {
    set net [port_net "scan_out\[$chain\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "scan_out\[$chain\] has no driver"
}

set inverter [$db findMaster INVx2_ASAP7_75t_L]
set ties {}
set wire_length {}
set dbu [$block getDefUnits]

# ---- Stitch -----------------------------------------------------------------
dict for {chain members} $order {
    set previous [port_net "scan_in\[$chain\]"]
    set last_point {}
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
        if {[llength $last_point]} {
            incr length [expr {abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
        }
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
    dict set wire_length $chain [list [expr {$length / double($dbu)}] $polarity [[lindex $members 0] getName] [[lindex $members end] getName]]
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
# Every scan input must now lie on a chain, none on its own flop's output.
set looped 0
foreach entry $flops {
    set inst [lindex $entry 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} { incr looped }
}
if {$looped} { error "$looped scan inputs still loop back to their own flop" }

# ---- Record -----------------------------------------------------------------
set report [open $build/scan_chains.rpt w]
puts $report [format "%-6s %-7s %-10s %-10s %-40s %s" chain flops wire_um output first last]
dict for {chain figures} $wire_length {
    lassign $figures wire polarity first last
    puts $report [format "%-6d %-7d %-10.1f %-10s %-40s %s" $chain [lindex $lengths $chain] $wire $polarity $first $last]
}
close $report
puts [read [set handle [open $build/scan_chains.rpt]]]
close $handle

# ---- Legalize ---------------------------------------------------------------
detailed_placement
check_placement -verbose
connect_supplies

write_db $build/7_stitch.odb
