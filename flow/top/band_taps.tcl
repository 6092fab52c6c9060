# ----------------------------------------------------------------------------
# band_taps.tcl: main tree from the root to fixed band taps
# ----------------------------------------------------------------------------
# Sourced by cts.tcl where the level's settings give band_taps. The
# registers still on the root's net are split into the south band's and the
# west band's, and each band into parts of equal count. Each part gets a
# tap behind the band's hub, and a local tree of branch and leaf drivers
# below it, so that the main tree's latency is set by these cells and not
# by where the placement put the registers.

set tap_cell [$db findMaster $band_tap_cell]
set lane_bottom [um [[box_of u_lane0] yMin]]
set lane_west   [um [[box_of u_lane0] xMin]]

# ---- Sinks to taps ----------------------------------------------------------
# South of the lanes' bottom edge is the south band; all else the west band.
# The clock gates are taken apart: each stands beside a tap below.
set bands {south {} west {}}
set gates {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates [list $iterm $x $y]
        continue
    }
    dict lappend bands [expr {$y < $lane_bottom ? "south" : "west"}] [list $iterm $x $y]
}
set tap_sinks {}
dict for {band members} $bands {
    set parts [dict get $band_taps $band]
    if {[llength $members] < $parts} { error "the $band band holds [llength $members] clock pins" }
    set axis [expr {$band eq "south" ? 1 : 2}]
    set sorted [lsort -real -index $axis $members]
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $sorted] / $parts}]
        set last  [expr {($part + 1) * [llength $sorted] / $parts - 1}]
        dict set tap_sinks ${band}_$part [lrange $sorted $first $last]
    }
}

# ---- Hubs -------------------------------------------------------------------
# Each band has a hub where its route from the root meets it: the south hub
# in the channel east of lane column 1 just above the south band, the west
# hub on the row channel at the west band. The root feeds each hub through
# a repeater halfway, and each hub feeds each of its taps through a
# repeater halfway along the band, so that every tap sits behind the same
# cells.
set root_x [um [lindex [$root_inst getLocation] 0]]
set root_y [um [lindex [$root_inst getLocation] 1]]
set hub_places [dict create \
    south [list $root_x [expr {$lane_bottom + 2.0}]] \
    west  [list [expr {$lane_west - 6.0}] $row_channel]]
set hubs {}
dict for {band place} $hub_places {
    lassign $place hub_x hub_y
    set feed [branch_buffer band_clock_feed_$band [expr {($root_x + $hub_x) / 2}] [expr {($root_y + $hub_y) / 2}] \
        $root_net $tap_cell]
    dict set hubs $band [branch_buffer band_clock_hub_$band $hub_x $hub_y $feed $tap_cell]
    foreach inst [list band_clock_feed_$band band_clock_hub_$band] { join_fence [$block findInst $inst] }
}

# ---- Taps -------------------------------------------------------------------
# A tap stands at the register of its part nearest the part's centre.
set tap_nets {}
set tap_members {}
set tap_feeds {}
dict for {name members} $tap_sinks {
    set band [lindex [split $name _] 0]
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best {}
    foreach member $members {
        lassign $member iterm x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    lassign $best _ tap_x tap_y
    lassign [dict get $hub_places $band] hub_x hub_y
    set middle [list [expr {($hub_x + $tap_x) / 2}] [expr {($hub_y + $tap_y) / 2}]]
    set feed [branch_buffer band_clock_feed_$name {*}$middle [dict get $hubs $band] $tap_cell]
    set tap  [branch_buffer band_clock_tap_$name $tap_x $tap_y $feed $tap_cell]
    foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tap
    }
    lappend tap_nets $tap
    dict set tap_members $name [list band_clock_tap_$name/A [lmap member $members { [[lindex $member 0] getInst] getName }] $band]
    dict set tap_feeds $name [list $feed $tap_x $tap_y]
    set fences [lmap inst [list band_clock_feed_$name band_clock_tap_$name] { join_fence [$block findInst $inst] }]
    puts [format "band tap %s: %d clock pins, tap at %.1f %.1f, feed at %.1f %.1f, fences %s" \
        $name [llength $members] $tap_x $tap_y {*}$middle $fences]
}

# ---- Clock gates ------------------------------------------------------------
# A gate hung on a tap's local tree clocked its registers about 200 ps after
# the tap's own, through the gate's ICGx1 and a tree of its own (build a of
# run 072). Each gate is fed beside the nearest tap instead, from the tap's
# feed, and sized as the taps are, so that the gate and its tree take the
# place of the tap and its local tree.
set gated_nets {}
foreach gate $gates {
    lassign $gate iterm x y
    set nearest {}
    dict for {name entry} $tap_feeds {
        lassign $entry feed tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $name $distance $feed] }
    }
    set inst [$iterm getInst]
    $iterm disconnect
    $iterm connect [lindex $nearest 2]
    $inst swapMaster [$db findMaster $band_gate_cell]
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [list [$inst getName] $gated]
    set members {}
    foreach load [$gated getITerms] {
        if {[$load isInputSignal]} { lappend members [[$load getInst] getName] }
    }
    dict set tap_members gate_[$inst getName] [list [$inst getName]/CLK $members [lindex [split [lindex $nearest 0] _] 0]]
    puts [format "clock gate %s: beside tap %s, %d clock pins" [$inst getName] [lindex $nearest 0] [llength $members]]
}
detailed_placement

# ---- Local trees ------------------------------------------------------------
# Below each tap and each gate: leaf drivers for runs of band_leaf_size
# registers along the longer side of their spread, and a branch driver for
# each run of band_branch_size leaves, each at the middle of what it drives.
# The tree builder gave one tap a level more than the others, 76 ps later
# at SS (build b of run 072).
proc centre_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc grow_local {name source} {
    global db band_leaf_size band_branch_size band_branch_cell band_leaf_cell
    set sinks {}
    foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set xs [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $sinks { lindex [[$iterm getInst] getLocation] 1 }]
    set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                     [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index 0 [lmap iterm $sinks {
        list [lindex [[$iterm getInst] getLocation] $along] $iterm
    }]] { lindex $entry 1 }]
    foreach iterm $sorted { $iterm disconnect }

    set leaves [expr {([llength $sorted] + $band_leaf_size - 1) / $band_leaf_size}]
    set branches [expr {($leaves + $band_branch_size - 1) / $band_branch_size}]
    for {set branch 0} {$branch < $branches} {incr branch} {
        set first [expr {$branch * $band_branch_size * $band_leaf_size}]
        set last  [expr {min(($branch + 1) * $band_branch_size * $band_leaf_size, [llength $sorted]) - 1}]
        set members [lrange $sorted $first $last]
        set drive [branch_buffer ${name}_branch$branch {*}[centre_of $members] $source [$db findMaster $band_branch_cell]]
        join_fence [[ord::get_db_block] findInst ${name}_branch$branch]
        for {set leaf 0} {$leaf * $band_leaf_size < [llength $members]} {incr leaf} {
            set group [lrange $members [expr {$leaf * $band_leaf_size}] [expr {($leaf + 1) * $band_leaf_size - 1}]]
            set leaf_name ${name}_branch${branch}_leaf$leaf
            set leaf_net [branch_buffer $leaf_name {*}[centre_of $group] $drive [$db findMaster $band_leaf_cell]]
            join_fence [[ord::get_db_block] findInst $leaf_name]
            foreach iterm $group { $iterm connect $leaf_net }
        }
    }
    puts [format "local tree %s: %d clock pins, %d branches, %d leaves" $name [llength $sorted] $branches $leaves]
}

foreach net $tap_nets {
    grow_local [regsub {_out$} [$net getName] {}] $net
}
foreach entry $gated_nets {
    lassign $entry gate net
    grow_local band_clock_gate_[regsub -all {[^A-Za-z0-9]} $gate _] $net
}
detailed_placement

# The tree builder builds cfg_clk's tree alone.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set fixed_branch [lmap inst [$block getInsts] {
    if {![string match band_clock_* [$inst getName]]} continue
    set inst
}]
foreach inst [concat $trunk $fixed_branch] { $inst setPlacementStatus FIRM }
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets [list [$cfg_net getName]]
foreach inst [concat $trunk $fixed_branch] { $inst setPlacementStatus PLACED }
