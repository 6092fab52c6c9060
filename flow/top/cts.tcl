# ----------------------------------------------------------------------------
# cts.tcl: top clock trees, lane clock branch and timing repair
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/$::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
set_wire_values $signal_rc_layers
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set cells_before [llength [$block getInsts]]
source flow/top/balance.tcl


# ---- Port buffers -----------------------------------------------------------
# The kept gates are released while their nets are edited here.
keep_gates 0

# Every signal port gets a buffer of its own beside its pin, unless its net
# holds one buffer alone, and these are kept from the repairs. Without that,
# setup repair took out the repeaters that stood behind six cfg_in_data
# inputs, which then met logic directly.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set first [[lindex $iterms 0] getInst]
    if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
        lappend port_buffers [$first getName]
        continue
    }

    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[regsub -all {[][]} $name _]"]
    set inner  [odb::dbNet_create $block "[$net getName]_port"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
}
puts "port buffers: [llength $port_buffers]"

# The ADC port buffers join the S1 strip. Outside every fence the legalizer
# pushed them out of the band, up to 25 um into the channel over the pins,
# and the hold cells that the repair then put behind them stood there too.
set s1_group [$block findGroup band_south_s1]
if {$s1_group eq "NULL"} { error "no band_south_s1 group" }
set adc_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match adc_* [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        $s1_group addInst [$iterm getInst]
        incr adc_buffers
    }
}
if {$adc_buffers != 193} { error "$adc_buffers ADC port buffers, not 193" }

# ---- Reset pins in shift mode -----------------------------------------------
# In the shift mode the reset pins are timed as data, from a minimum delay
# of 0 at the mean clock arrival, into the synchronizers' first stages. The
# functional mode, in which the flow repairs, has no hold check there, and
# three such ends missed hold by up to 49 ps at SS. Six buffers behind each
# pin's own buffer hold the data back; in the functional mode the bound of
# one core cycle on these pins keeps over 300 ps in hand.
set reset_delays {}
foreach port {core_rst_n cfg_rst_n} {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} { error "$port does not end in a buffer of its own" }
    set buffer [[lindex $loads 0] getInst]
    set inner [[[$buffer findITerm Y] getNet] getName]
    lassign [$buffer getLocation] x y
    for {set index 0} {$index < 6} {incr index} {
        set place [list [um $x] [expr {[um $y] + 0.27 * ($index + 1)}]]
        insert_buffer -buffer_cell [$port_buffer getName] -net $inner -location $place \
            -buffer_name reset_delay_${port}_$index -net_name reset_delay_${port}_$index
        set delay [named *reset_delay_${port}_$index]
        put $delay {*}$place
        lappend reset_delays [$delay getName]
    }
}
detailed_placement
set_dont_touch [get_cells [concat $port_buffers $reset_delays]]
keep_gates 1

# ---- S1 clock pins ----------------------------------------------------------
# The converter launches the samples on the core_clk edge at the pin, and S1
# takes them. On the main tree, S1 stood about 400 ps after the pin at SS,
# which no delay on the ADC inputs could meet at both corners. S1 and the
# latches behind it come off the main tree and get a short branch of their
# own at the pin below.
set s1_regs {}
set s1_holds {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {[string match $s1_cells $name]} {
        lappend s1_regs $inst
    } elseif {[string match $s1_latches $name]} {
        lappend s1_holds $inst
    } else {
        continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { error "$name has no CLK pin" }
    $pin disconnect
}
puts "S1 registers: [llength $s1_regs], latches: [llength $s1_holds]"
if {[llength $s1_regs] != 193 || [llength $s1_holds] != 193} {
    error "expected 193 S1 registers and 193 latches"
}

# Each latch goes on the driver of the S1 register that feeds it, through
# buffers and inverters, so the two see the same clock edge. The hold of
# that hop rests on it.
proc feeding_register {latch} {
    set net [[$latch findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[[$driver getMaster] isSequential]} { return $driver }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    error "no S1 register found behind [$latch getName]"
}
set s1_pairs {}
foreach latch $s1_holds {
    set register [feeding_register $latch]
    if {![string match $s1_cells [$register getName]]} { error "[$latch getName] is fed by [$register getName]" }
    dict lappend s1_pairs [$register getName] $latch
}

# ---- Lane clock pins --------------------------------------------------------
# The lanes come off the register tree, which would otherwise balance the
# lanes' insertion inside one deep tree. They get a branch of their own below.
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set pin [$inst findITerm core_clk]
    set clock_net [$pin getNet]
    $pin disconnect
    dict set lanes [$inst getName] $inst
}
set lanes [dict create {*}[lsort -dictionary -stride 2 -index 0 $lanes]]

# ---- North band clock pins --------------------------------------------------
# The merge, DDC and neighbour registers come off the register tree too.
# Left to the tree builder, they were reached through a branch point in the
# west band and stood 50 ps after the other registers at SS. They get a
# branch of their own below.
set north_regs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set name [$inst getName]
    if {![llength [lmap pattern $north_cells { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { error "$name has no CLK pin" }
    $pin disconnect
    lappend north_regs $inst
}
puts "north band registers: [llength $north_regs]"
if {[llength $north_regs] < 900} { error "expected over 900 north band registers" }

# ---- Geometry ---------------------------------------------------------------
proc box_of {name} { [[ord::get_db_block] findInst $name] getBBox }

set west_edge [lmap column {0 1 2 3} { um [[box_of u_lane$column] xMin] }]
set row_channel [um [expr {([[box_of u_lane0] yMax] + [[box_of u_lane4] yMin]) / 2}]]
set pin_low  [um [[[[$block findInst u_lane0] findITerm core_clk] getBBox] yMin]]
set pin_high [um [[[[$block findInst u_lane4] findITerm core_clk] getBBox] yMin]]
set pin_middle [expr {($pin_low + $pin_high) / 2}]

# Column c is fed from the channel west of it: the west band for column 0,
# else the middle of the channel between columns c - 1 and c.
set channel_x [list [expr {[lindex $west_edge 0] - 3.0}]]
foreach column {1 2 3} {
    set east_of_previous [um [[box_of u_lane[expr {$column - 1}]] xMax]]
    lappend channel_x [expr {($east_of_previous + [lindex $west_edge $column]) / 2}]
}

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [expr {[um [$port_box yMax]] + 2.0}]
set centre_x [lindex $channel_x 2]
set centre_y $row_channel

# ---- Trunk to the die centre ------------------------------------------------
# core_clk enters at the middle of the south edge and is carried up the
# channel east of lane column 1 to a root at the die centre, from which the
# register trees and the lane branch start. The trunk is common to every
# path, so it costs no skew between them.
set trunk_cell BUFx24_ASAP7_75t_L
# Each buffer goes in right behind the port, so the root is put in first.
insert_buffer -buffer_cell $trunk_cell -net core_clk -location [list $centre_x $centre_y] \
    -buffer_name core_clk_root -net_name core_clk_root
insert_buffer -buffer_cell $trunk_cell -net core_clk -location [list $centre_x [expr {($port_y + $centre_y) / 2}]] \
    -buffer_name core_clk_feed -net_name core_clk_feed
insert_buffer -buffer_cell $trunk_cell -net core_clk -location [list $port_x $port_y] \
    -buffer_name core_clk_entry -net_name core_clk_entry

proc place_trunk {} {
    global centre_x centre_y port_x port_y
    put [named core_clk_root]  $centre_x $centre_y
    put [named core_clk_feed]  $centre_x [expr {($port_y + $centre_y) / 2}]
    put [named core_clk_entry] $port_x $port_y
}
place_trunk
detailed_placement

# ---- Branch buffers -----------------------------------------------------------
set branch_cell [$db findMaster $lane_branch_cell]

proc branch_buffer {name x y input {cell ""}} {
    global block branch_cell
    if {$cell eq ""} { set cell $branch_cell }
    set inst [odb::dbInst_create $block $cell $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {[microns $x] - [$cell getWidth] / 2}] [expr {[microns $y] - [$cell getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $output
}

# ---- Register trees ---------------------------------------------------------
# The trunk is held in place while the trees are built. Left free, the tree
# builder moved it to the registers' centre, and a root put back at the die
# centre afterwards left the north band 89 ps behind the south band at FF
# on global routes.
set trunk [lmap prefix {core_clk_root core_clk_feed core_clk_entry} { named $prefix }]
set root_inst [named core_clk_root]
set root_net [[$root_inst findITerm Y] getNet]
if {[info exists band_taps]} {
    source flow/top/band_taps.tcl
} else {
    foreach inst $trunk { $inst setPlacementStatus FIRM }
    clock_tree_synthesis {*}$::env(CTS_ARGS)
    foreach inst $trunk { $inst setPlacementStatus PLACED }
}

# A buffer that the tree builder put on the port's wire ahead of the trunk
# is taken out.
set entry [named core_clk_entry]
set port_net [[$block findBTerm core_clk] getNet]
set entry_input [[$entry findITerm A] getNet]
if {$entry_input ne $port_net} {
    set extra {}
    foreach iterm [$entry_input getITerms] {
        if {[$iterm isOutputSignal]} { set extra [$iterm getInst] }
    }
    if {$extra eq "" || [[[$extra findITerm A] getNet] getName] ne [$port_net getName]} {
        error "core_clk reaches the trunk through more than one cell"
    }
    [$entry findITerm A] disconnect
    puts "trunk: [$extra getName] taken out of the port's wire"
    odb::dbInst_destroy $extra
    odb::dbNet_destroy $entry_input
    [$entry findITerm A] connect $port_net
}
set root_inst [named core_clk_root]
set root_net [[$root_inst findITerm Y] getNet]
detailed_placement

# ---- Lane branch ------------------------------------------------------------
# An H from the root: a hub on the row channel midway between the arms, an
# arm midway between each pair of columns, and one driver a column in the
# channel west of it, halfway between its two lanes' clock pins.
set west_arm_x [expr {([lindex $channel_x 0] + [lindex $channel_x 1]) / 2}]
set east_arm_x [expr {([lindex $channel_x 2] + [lindex $channel_x 3]) / 2}]
# The branch starts from the root, or where the level's settings say so
# from the net that feeds the root (feed) or the trunk's feed (entry).
set lane_source $root_net
if {[info exists lane_branch_source] && $lane_branch_source ne "root"} {
    set lane_source [[$root_inst findITerm A] getNet]
    if {$lane_branch_source eq "entry"} { set lane_source [[[named core_clk_feed] findITerm A] getNet] }
}
set hub [branch_buffer lane_clock_hub [expr {($west_arm_x + $east_arm_x) / 2}] $row_channel $lane_source]
set arms [dict create \
    west [branch_buffer lane_clock_arm_west $west_arm_x $row_channel $hub] \
    east [branch_buffer lane_clock_arm_east $east_arm_x $row_channel $hub]]
set column_arm {0 west 1 west 2 east 3 east}

foreach column {0 1 2 3} {
    set drive [branch_buffer lane_clock_column$column [lindex $channel_x $column] $pin_middle \
        [dict get $arms [dict get $column_arm $column]]]
    foreach lane [list $column [expr {$column + 4}]] {
        set pin [[dict get $lanes u_lane$lane] findITerm core_clk]
        if {[info exists lane_leg_cell]} {
            # A lane clocked from inside gets a leg driver of its own in
            # the channel level with its pin.
            set pin_box [$pin getBBox]
            set leg [branch_buffer lane_clock_leg$lane [lindex $channel_x $column] \
                [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] $drive [$db findMaster $lane_leg_cell]]
            $pin connect $leg
            join_fence [$block findInst lane_clock_leg$lane]
            join_fence [$block findInst lane_clock_column$column]
        } else {
            $pin connect $drive
        }
    }
}
detailed_placement

# ---- S1 branch --------------------------------------------------------------
# A root beside the core_clk pin, taken from the port's wire ahead of the
# trunk; an arm on each side of it; and a driver for each run of up to 16
# S1 registers in x, with their latches, at their middle. The registers
# stand along the south edge beside their pins.
# The branch's buffers are SLVT. Each ADC input must be held past S1's
# clock at FF, and on an LVT branch its delay cells had to give about 72 ps
# there, more than two HB4 cells give (about 60 ps). The SLVT branch comes
# 5 ps earlier at FF (12 ps at SS), and its sharper edge takes about 9 ps
# off S1's own hold time, so two delay cells serve most inputs.
set s1_cell [$db findMaster BUFx12f_ASAP7_75t_SL]
set s1_root [branch_buffer s1_clock_root [expr {$port_x + 2.0}] $port_y [[$block findBTerm core_clk] getNet] $s1_cell]
set s1_sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}}} $s1_regs]
set s1_groups {}
for {set first 0} {$first < [llength $s1_sorted]} {incr first 16} {
    set group {}
    foreach inst [lrange $s1_sorted $first [expr {$first + 15}]] {
        lappend group $inst {*}[dict get $s1_pairs [$inst getName]]
    }
    lappend s1_groups $group
}
set s1_sides {west {} east {}}
set index 0
foreach group $s1_groups {
    set xs [lmap inst $group { um [lindex [$inst getLocation] 0] }]
    set ys [lmap inst $group { um [lindex [$inst getLocation] 1] }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    dict lappend s1_sides [expr {$x < $port_x ? "west" : "east"}] [list $index $x $y $group]
    incr index
}
dict for {side groups} $s1_sides {
    if {![llength $groups]} continue
    set xs [lmap group $groups { lindex $group 1 }]
    set ys [lmap group $groups { lindex $group 2 }]
    set arm_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set arm_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set arm [branch_buffer s1_clock_arm_$side $arm_x $arm_y $s1_root $s1_cell]
    foreach group $groups {
        lassign $group index x y members
        set drive [branch_buffer s1_clock_group$index $x $y $arm $s1_cell]
        foreach inst $members { [$inst findITerm CLK] connect $drive }
    }
}
puts "S1 branch: [llength $s1_groups] groups, west [llength [dict get $s1_sides west]], east [llength [dict get $s1_sides east]]"

# The S1 drivers join the south band's fence where they stand. Outside it
# the legalizer pushed them out of the band, ten into the channel rows over
# the core_clk pin that hang on one M5 strap pair, and the top's worst IR
# drop stood there.
set s1_drivers [lmap inst [$block getInsts] {
    if {![string match s1_clock_* [$inst getName]]} continue
    set inst
}]
set fenced 0
foreach inst $s1_drivers {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach region [$block getRegions] {
        if {![string match band_south* [$region getName]]} continue
        set inside 0
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set inside 1 }
        }
        if {!$inside} continue
        [$block findGroup [$region getName]] addInst $inst
        incr fenced
        break
    }
}
if {$fenced != [llength $s1_drivers]} { error "$fenced of [llength $s1_drivers] S1 drivers lie in the south band" }
detailed_placement

proc timing_again {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}
timing_again

# ---- Band taps --------------------------------------------------------------
# Each tap and gate is brought to the latest at SS on the tree's estimates,
# counting the level's bias of the tap or its band (tap_bias: how much later
# it stood in sign-off than at the tree stage). A whole delay step behind the
# latest takes a buffer in front of it, up to three rounds; what is left
# over the finer step is taken up by smaller sizes of the tap or gate.
if {[info exists band_taps]} {
    proc tap_times {} {
        global tap_members tap_bias
        set by_name {}
        dict for {sink time} [core_sinks ss] { dict set by_name [sink_name $sink] $time }
        set times {}
        dict for {name entry} $tap_members {
            lassign $entry pin members band
            set total 0.0
            set count 0
            foreach member $members {
                set member [string map {\\ {}} $member]
                if {![dict exists $by_name $member]} continue
                set total [expr {$total + [dict get $by_name $member]}]
                incr count
            }
            set bias [expr {[dict exists $tap_bias $name] ? [dict get $tap_bias $name] :
                            [dict exists $tap_bias $band] ? [dict get $tap_bias $band] : 0.0}]
            if {$count} { dict set times $name [expr {$total / $count + $bias}] }
        }
        return $times
    }

    set delay_cell [$db findMaster BUFx4_ASAP7_75t_L]
    for {set round 0} {$round < 3} {incr round} {
        set times [tap_times]
        set latest [tcl::mathfunc::max {*}[dict values $times]]
        puts "band taps, round $round: $times"
        set added 0
        dict for {name time} $times {
            if {$latest - $time < $tap_spread} continue
            set pin [lindex [dict get $tap_members $name] 0]
            set tap [$block findInst [file dirname $pin]]
            set input [[$tap findITerm [file tail $pin]] getNet]
            lassign [$tap getLocation] x y
            set place [list [um $x] [expr {[um $y] + 0.54}]]
            set even band_clock_even[regsub -all {[^A-Za-z0-9]} $name _]_$round
            insert_buffer -buffer_cell [$delay_cell getName] -load_pins [get_pins $pin] \
                -location $place -buffer_name $even -net_name $even
            # The new buffer is the load of the tap's old input net that
            # bears its name.
            foreach iterm [$input getITerms] {
                if {[string match $even* [[$iterm getInst] getName]]} { set even [$iterm getInst] }
            }
            put $even {*}$place
            join_fence $even
            incr added
        }
        if {!$added} break
        detailed_placement
        timing_again
    }

    set times [tap_times]
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    dict for {name time} $times {
        if {$latest - $time < $tap_fine_spread} continue
        set inst [$block findInst [file dirname [lindex [dict get $tap_members $name] 0]]]
        set sizes [expr {[string match ICG* [[$inst getMaster] getName]] ? $gate_trim_cells : $tap_trim_cells}]
        foreach cell $sizes {
            set kept [[$inst getMaster] getName]
            replace_cell [$inst getName] $cell
            detailed_placement
            timing_again
            set now [dict get [tap_times] $name]
            if {$now > $latest + 3.0} {
                replace_cell [$inst getName] $kept
                detailed_placement
                timing_again
                break
            }
            if {$latest - $now < $tap_fine_spread / 2} break
        }
        puts [format "band taps, trim %s: %s, %.1f ps before the latest" $name \
            [[$inst getMaster] getName] [expr {$latest - [dict get [tap_times] $name]}]]
    }
}

# ---- Lane columns -----------------------------------------------------------
# A column more than half a delay step ahead of the latest (the level's
# column_spread) gets a buffer in front of its driver, up to three rounds.
set delay_cell [$db findMaster BUFx4_ASAP7_75t_L]
set step 0
for {set round 0} {$round < 3} {incr round} {
    set times {}
    foreach column {0 1 2 3} {
        set time [expr {([arrival u_lane$column/core_clk ss] + [arrival u_lane[expr {$column + 4}]/core_clk ss]) / 2}]
        dict set times $column $time
    }
    set latest [tcl::mathfunc::max {*}[dict values $times]]
    puts "lane columns, round $round: $times"
    set added 0
    dict for {column time} $times {
        if {$latest - $time < $column_spread} continue
        set driver [$block findInst lane_clock_column$column]
        lassign [$driver getLocation] x y
        set place [list [um $x] [expr {[um $y] + 0.54}]]
        insert_buffer -buffer_cell [$delay_cell getName] -load_pins [get_pins lane_clock_column$column/A] \
            -location $place -buffer_name lane_clock_even${column}_$round -net_name lane_clock_even${column}_$round
        put [named lane_clock_even${column}_$round] {*}$place
        incr added
    }
    if {!$added} break
    detailed_placement
    timing_again
}

# ---- North branch -----------------------------------------------------------
# A hub at the middle of the north band, fed from the root; a driver for each
# half and each quarter of the band, at their middles; and a leaf driver for
# each run of up to 16 registers in x within a quarter, at their centre.
# Each level's wires are then equal on both sides, so the branch keeps its
# own skew small, and its delay ahead of the hub is set after the lanes'
# balance. The branch is built ahead of that balance because its hub loads
# the root's wire: built after it, it put S2 6.4 ps later against the lanes
# at SS than the balance had left them.
set north_xs [lmap inst $north_regs { um [lindex [$inst getLocation] 0] }]
set north_ys [lmap inst $north_regs { um [lindex [$inst getLocation] 1] }]
set north_west [tcl::mathfunc::min {*}$north_xs]
set north_east [tcl::mathfunc::max {*}$north_xs]
set north_y [expr {[tcl::mathop::+ {*}$north_ys] / [llength $north_ys]}]
set north_width [expr {$north_east - $north_west}]
proc north_x {share} {
    global north_west north_width
    expr {$north_west + $share * $north_width}
}

set north_hub [branch_buffer north_clock_hub [north_x 0.5] $north_y $root_net [$db findMaster BUFx24_ASAP7_75t_L]]
set north_arm_cell [$db findMaster BUFx16f_ASAP7_75t_L]
set north_quarters {}
foreach half {0 1} {
    set half_net [branch_buffer north_clock_half$half [north_x [expr {0.25 + 0.5 * $half}]] $north_y \
        $north_hub $north_arm_cell]
    foreach part {0 1} {
        set quarter [expr {2 * $half + $part}]
        lappend north_quarters [branch_buffer north_clock_quarter$quarter \
            [north_x [expr {0.125 + 0.25 * $quarter}]] $north_y $half_net $north_arm_cell]
    }
}

set north_leaf_cell [$db findMaster BUFx12f_ASAP7_75t_L]
set north_sorted [lsort -real -index 0 [lmap inst $north_regs x $north_xs { list $x $inst }]]
set north_leaves 0
foreach quarter {0 1 2 3} {
    set low  [north_x [expr {0.25 * $quarter}]]
    set high [north_x [expr {0.25 * ($quarter + 1)}]]
    set members {}
    foreach entry $north_sorted {
        lassign $entry x inst
        if {$x < $low || $x > $high || ($quarter < 3 && $x == $high)} continue
        lappend members $inst
    }
    for {set first 0} {$first < [llength $members]} {incr first 16} {
        set group [lrange $members $first [expr {$first + 15}]]
        set xs [lmap inst $group { um [lindex [$inst getLocation] 0] }]
        set ys [lmap inst $group { um [lindex [$inst getLocation] 1] }]
        set drive [branch_buffer north_clock_leaf$north_leaves \
            [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
            [lindex $north_quarters $quarter] $north_leaf_cell]
        foreach inst $group { [$inst findITerm CLK] connect $drive }
        incr north_leaves
    }
}
set north_connected 0
foreach inst $north_regs {
    if {[[$inst findITerm CLK] getNet] ne "NULL"} { incr north_connected }
}
if {$north_connected != [llength $north_regs]} {
    error "north branch reaches $north_connected of [llength $north_regs] registers"
}
puts "north branch: $north_leaves leaf drivers"

# The band is a fence, and the legalizer moved the drivers that stood
# outside its group up to 53 um, into the channels. They join it.
set north_group [$block findGroup band_north]
if {$north_group eq "NULL"} { error "no band_north group" }
foreach inst [$block getInsts] {
    if {[string match north_clock_* [$inst getName]]} { $north_group addInst $inst }
}
detailed_placement
timing_again

# ---- Balance ----------------------------------------------------------------
balance_branches ss 12.0 timing_again tree
set lane_hubs [trim_lanes ss timing_again]

# The lanes' registers set the north band's floor at FF, and the band's
# delay moves the DDC registers 1.4 to 2.4 times as far at SS as the band
# at FF. With release 1.4's lane, lanes at the target left no north delay
# inside the window, so the lanes then come earlier by the next hub.
set north_placed 0
foreach choice $lane_hubs {
    set_lane_hub [lindex $choice 0] timing_again
    if {![catch {balance_north timing_again} message]} {
        set north_placed 1
        break
    }
    puts "lanes' hub [lindex $choice 0]: $message"
    reset_north timing_again
}
if {!$north_placed} { error "no size of the lanes' hub leaves the north window in reach" }
puts [format "lanes' hub: %s, lane registers %.1f ps after the target at ss" \
    [[[$block findInst lane_clock_hub] getMaster] getName] [lane_gap ss]]

# ---- S1 behind the main tree ------------------------------------------------
# S1's hold latches keep its old value across S2's edge only while S2 stands
# less than half a period after S1, and the lockup latches between S1 and
# the main tree on the scan chain likewise. Where the level's settings give
# s1_gap_limit, delay buffers go in ahead of the S1 root until S2 stands
# within it at SS. Each costs the ADC inputs hold delay at FF.
if {[info exists s1_gap_limit]} {
    set s1_delay_cell BUFx4_ASAP7_75t_L
    for {set round 0} {$round < 8} {incr round} {
        set gap [expr {[register_mean ss u_stream.raw_*] - [register_mean ss $s1_cells]}]
        puts [format "S1 gap, round %d: S2 %.1f ps after S1 at ss (at most %.1f)" $round $gap $s1_gap_limit]
        if {$gap <= $s1_gap_limit} break
        set place [list [expr {$port_x + 2.0}] [expr {$port_y + 0.54 * ($round + 1)}]]
        insert_buffer -buffer_cell $s1_delay_cell -load_pins [get_pins s1_clock_root/A] -location $place \
            -buffer_name s1_clock_delay${round}_ -net_name s1_clock_delay${round}_
        put [named s1_clock_delay${round}_] {*}$place
        detailed_placement
        timing_again
    }
}

# ---- SLVT on failing paths --------------------------------------------------
source flow/common/vt_swap.tcl

# ---- Scan chains by clock leaf ----------------------------------------------
source flow/common/leaf_stitch.tcl

# ---- Tree report ------------------------------------------------------------
set figures [open $build/reports/cts.txt w]
proc figure {name value} {
    upvar figures figures
    puts $figures [format "%-30s %s" $name $value]
}
foreach corner {ss ff} {
    figure top_register_latency_${corner}_ps [format %.1f [mean_clock_arrival core_clk $corner]]
    figure main_register_latency_${corner}_ps [format %.1f [main_tree_mean $corner]]
    figure s1_latency_${corner}_ps [format %.1f [register_mean $corner $s1_cells]]
    figure s2_latency_${corner}_ps [format %.1f [register_mean $corner u_stream.raw_*]]
    figure merge_latency_${corner}_ps [format %.1f [register_mean $corner u_stream.merge_*]]
    figure north_latency_${corner}_ps [format %.1f [north_mean $corner]]
    figure ddc_latest_${corner}_ps [format %.1f [register_latest $corner u_stream.ddc_*]]
    figure port_register_mean_${corner}_ps [format %.1f [port_register_mean $corner]]
    figure lane_register_latency_${corner}_ps [format %.1f [lane_registers $corner]]
    set pins [lmap name [dict keys $lanes] { arrival $name/core_clk $corner }]
    figure lane_pin_arrival_${corner}_ps [format "%.1f-%.1f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
    figure lane_insertion_${corner}_ps [format %.1f [lane_insertion $corner]]
    figure cfg_register_latency_${corner}_ps [format %.1f [mean_clock_arrival cfg_clk $corner]]
}
report_clock_latency > $build/reports/cts_latency.rpt
report_clock_latency -include_internal_latency >> $build/reports/cts_latency.rpt
report_clock_skew -setup -digits 1 > $build/reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/cts_skew.rpt

# ---- Shift paths ------------------------------------------------------------
# scan_en is freed for repair, so the shift paths get hold repair here too.
unset_case_analysis [get_ports scan_en]

# ---- Repair -----------------------------------------------------------------
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
foreach corner {ss ff} {
    figure tree_setup_slack_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    figure tree_hold_slack_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
}

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(CTS_SETUP_ARGS)
allow_delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(CTS_HOLD_ARGS)
place_lockups

# A lockup latch stands at its launching flop and can drive a long wire to
# the next flop: one read 377 ps of slew at SS in sign-off.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose
connect_supplies

# ---- Report -----------------------------------------------------------------
estimate_parasitics -placement
foreach corner {ss ff} {
    figure setup_slack_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    figure hold_slack_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
}
set hold_cells 0
set tree_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name]} { incr hold_cells }
    if {[regexp {^(clkbuf|clkload|lane_clock|north_clock|register_clock|core_clk_|band_clock)} $name]} { incr tree_cells }
}
figure cells_added [expr {[llength [$block getInsts]] - $cells_before}]
figure hold_cells $hold_cells
figure tree_cells $tree_cells
close $figures
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $build/reports/cts_ss_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $build/reports/cts_ff_hold_paths.rpt
puts [read [set handle [open $build/reports/cts.txt]]]
close $handle

write_db $build/8_cts.odb
