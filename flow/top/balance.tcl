# ----------------------------------------------------------------------------
# balance.tcl: lane clock branch against the top's register trees
# ----------------------------------------------------------------------------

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
# The buffer that insert_buffer put on a net drives it, and the net's old
# driver feeds the buffer through a new net. It is found on the net and not
# by name, since the tool's counter follows the name: a lookup by prefix took
# slew_buffer1 with its counter 12454 for slew_buffer11 (run 071).
proc inserted {net_name prefix} {
    set drivers {}
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    set buffer [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![string match $prefix* [$buffer getName]]} {
        error "net $net_name is not driven by the buffer put on it"
    }
    return $buffer
}

proc put {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {[microns $x] - [$master getWidth] / 2}] [expr {[microns $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A cell in a fenced band must join the band's group, or the legalizer
# moves it out of the band.
proc join_fence {inst} {
    set block [ord::get_db_block]
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set group [$block findGroup [$region getName]]
                if {$group eq "NULL"} { return "" }
                $group addInst $inst
                return [$region getName]
            }
        }
    }
    return ""
}

# A buffer aimed at a lane is moved to the nearest channel beside it, and
# one in a fenced band joins the band. Left to the legalizer, such buffers
# stood up to 77 um from their nets in the engine (run 071), and one of the
# derivative's slew buffers read 323 ps of slew at its input in sign-off
# (run 072).
proc settle {inst} {
    set block [ord::get_db_block]
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    set clear [microns 1.0]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list [list [expr {[$box xMin] - $clear}] $y] [list [expr {[$box xMax] + $clear}] $y] \
                        [list $x [expr {[$box yMin] - $clear}]] [list $x [expr {[$box yMax] + $clear}]]]
        set best [lindex [lsort -integer -index 0 [lmap move $moves {
            list [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}] {*}$move
        }]] 0]
        put $inst [um [lindex $best 1]] [um [lindex $best 2]]
        break
    }
    join_fence $inst
}

# A logic cell that is not a buffer keeps only a short wire: a slew buffer
# put at its loads' middle left an OA332x1 driving 98 um to it, 343 ps as
# sign-off read it (build g of run 072).
proc weak_driver {inst} {
    expr {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

# ---- Measures ---------------------------------------------------------------
# The lane writes the mean clock arrival at its registers, from its clock
# pin, beside its timing view at each corner. The midpoint of the view's
# shortest and longest clock path read 14 ps (FF) to 26 ps (SS) early.
proc lane_insertion {corner} {
    set file [file join [file dirname $::env(EXTRA_LIB_[string toupper $corner])] ${::lane_design}_${corner}_clock.txt]
    if {![file readable $file]} { error "no lane register latency at $corner: $file" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {register_latency_ps ([0-9.]+)} $text -> value]} { error "no register latency in $file" }
    return $value
}

proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no core_clk arrival at $pin" }
    expr {($early + $late) / 2}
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
# lanes' registers must never be clocked after S2 as extracted. Extraction
# moved the lanes 6 to 7 ps toward S2 from the tree's estimates (run 037),
# so at the tree stage they are set lane_lead ahead of S2 (the level's
# settings), which leaves them 10 ps ahead as extracted.
proc lane_target {corner} {
    global lane_lead
    expr {[register_mean $corner u_stream.raw_*] - $lane_lead}
}

# Port skew counts from the mean over every core_clk register, the S1
# registers and latches and the scan lockup latches included, while the
# helper's mean takes the rising-edge registers alone. The latches, clocked
# with S1 on the pin branch, pull the full mean about 6 ps (FF) to 10 ps (SS)
# earlier.
proc port_register_mean {corner} {
    global s1_latches
    set total 0.0
    set count 0
    dict for {pin time} [core_sinks $corner] {
        set total [expr {$total + $time}]
        incr count
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $s1_latches $name] && ![string match scan_lockup_* $name]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
        set total [expr {$total + [arrival $name/CLK $corner]}]
        incr count
    }
    expr {$total / $count}
}

proc north_mean {corner} {
    global north_cells
    set total 0.0
    set count 0
    dict for {pin time} [core_sinks $corner] {
        set name [sink_name $pin]
        foreach pattern $north_cells {
            if {[string match $pattern $name]} {
                set total [expr {$total + $time}]
                incr count
                break
            }
        }
    }
    if {!$count} { error "no north band register at $corner" }
    expr {$total / $count}
}

proc register_latest {corner pattern} {
    set latest {}
    dict for {pin time} [core_sinks $corner] {
        if {![string match $pattern [sink_name $pin]]} continue
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    if {$latest eq ""} { error "no core_clk register matches $pattern at $corner" }
    return $latest
}

proc lane_registers {corner} {
    global lanes
    set total 0.0
    dict for {name inst} $lanes {
        set pin $name/core_clk
        set total [expr {$total + [arrival $pin $corner] + [lane_insertion $corner]}]
    }
    expr {$total / [dict size $lanes]}
}

# ---- Balance ----------------------------------------------------------------
# The lanes' registers and the top's own are brought to one target at the
# given corner: the earlier side gets a buffer at the head of its branch from
# the root, until the gap is under threshold or would change sign.
set hub_reach 5.0
proc balance_branches {corner threshold retime tag} {
    global root_inst root_net hub_reach
    set balance_cell BUFx16f_ASAP7_75t_L
    set root_x [um [lindex [$root_inst getLocation] 0]]
    set root_y [um [lindex [$root_inst getLocation] 1]]
    set last_gap {}
    set lane_step {}
    set lane_before {}
    set added 0
    for {set round 0} {$round < 8} {incr round} {
        set top_mean  [lane_target $corner]
        set lane_mean [lane_registers $corner]
        set gap [expr {$lane_mean - $top_mean}]
        if {[llength $lane_before]} { set lane_step [expr {$lane_mean - $lane_before}] }
        set lane_before {}
        puts [format "balance %s, round %d at %s: target %.1f ps, lane registers %.1f ps" \
            $tag $round $corner $top_mean $lane_mean]
        # The lanes' hub takes back at most its SLVT lead of 6 to 8 ps, so
        # lanes after the target by more than hub_reach take a step on the
        # registers' side even inside the threshold. The lane of release 1.5
        # stopped 9.7 ps after it, out of every hub's reach.
        if {$gap <= 0 && -$gap < $threshold} break
        if {$gap > 0 && $gap < $hub_reach} break
        # A step on the registers' side moves the gap by 40 ps or more, so
        # the lanes may then stand well ahead; finer steps on the lanes'
        # side follow. The lanes never get a step that would put them after
        # the target, judged by the last step's size: one such step left
        # them 6.1 ps after it and the north window out of reach (run 056).
        if {[llength $last_gap] && $last_gap < 0 && $gap > 0} break
        if {$gap < 0 && [llength $lane_step] && $gap + $lane_step > 0} break
        set last_gap $gap
        if {$gap < 0} { set lane_before $lane_mean }
        set place [list [expr {$root_x + 1.0 + $round}] [expr {$root_y + 0.54}]]
        set name clock_delay_${tag}$round
        if {$gap > 0 && [info exists ::band_taps]} {
            # Band taps: the delay goes ahead of the root, so the north
            # branch keeps its place against the main tree.
            set loads [$root_inst getName]/A
            set name register_$name
        } elseif {$gap > 0} {
            # The north hub has a delay of its own, set by balance_north.
            set loads {}
            foreach iterm [$root_net getITerms] {
                set load [[$iterm getInst] getName]
                if {[$iterm isInputSignal] && ![string match lane_clock* $load] && ![string match north_clock* $load]} {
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

# ---- Lanes' hub ---------------------------------------------------------------
# The balance moves the lanes by whole buffers, about 19 ps at SS, and each
# smaller size of the lanes' hub by about 7.5 ps, which left them 5.2 ps
# before the target in release 1.4 (run 057). An SLVT hub runs 6 to 8 ps
# ahead of the LVT one of its size, so the cells fall a few ps apart. The
# lane of release 1.5 is clocked about 11 ps later inside, since its tree
# has one level more, so the sizes start at BUFx16f.
# Every one is timed, and the hub takes the latest that does not put the
# lanes after the target. The others that do not are returned, latest
# first, for a north window that the first leaves out of reach.
proc lane_gap {corner} {
    expr {[lane_registers $corner] - [lane_target $corner]}
}

proc set_lane_hub {cell retime} {
    if {[[[ord::get_db_block] findInst lane_clock_hub] getMaster] eq [[ord::get_db] findMaster $cell]} return
    replace_cell lane_clock_hub $cell
    detailed_placement
    {*}$retime
}

proc trim_lanes {corner retime} {
    set hub [[ord::get_db_block] findInst lane_clock_hub]
    set cell [[$hub getMaster] getName]
    set gap [lane_gap $corner]
    puts [format "lanes' hub %s: lane registers %.1f ps after the target at %s" $cell $gap $corner]
    set choices {}
    if {$gap <= 0} { lappend choices [list $cell $gap] }
    foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5} {
        foreach vt {L SL} {
            set cell ${size}_ASAP7_75t_$vt
            if {$cell eq [[$hub getMaster] getName]} continue
            set_lane_hub $cell $retime
            set gap [lane_gap $corner]
            puts [format "lanes' hub %s: lane registers %.1f ps after the target at %s" $cell $gap $corner]
            if {$gap <= 0} { lappend choices [list $cell $gap] }
        }
    }
    if {![llength $choices]} { error "every size of the lanes' hub puts the lanes after their target at $corner" }
    set choices [lsort -real -decreasing -index 1 $choices]
    set_lane_hub [lindex $choices 0 0] $retime
    puts [format "lanes' hub: %s, lane registers %.1f ps after the target at %s" \
        [lindex $choices 0 0] [lane_gap $corner] $corner]
    return $choices
}

# ---- North branch -----------------------------------------------------------
# The north band must stand in a window. The DDC registers must stay inside
# the port skew limit (5% of the period, 44.4 ps at 0.888 ns) of the full
# register mean at SS, less the gap by which sign-off's extraction puts
# them later against that mean than the tree's estimates do: 12.8 ps in run
# 043, 15.6 ps in run 044 and 17.1 ps in run 047, and 20 ps is kept. The
# neighbour registers launch nbr_data into the lanes, whose minimum input
# delay takes no credit for the launching clock, so at FF the band must not
# stand ahead of the lanes' neighbour input registers in sign-off. The
# level's settings give the floor against the lanes' mean (north_lead).
# Buffers go in ahead of the hub while the SS bound
# holds, and the hub is then sized down in finer steps until the band
# clears its floor.
set port_skew_limit [expr {0.05 * [get_property [get_clocks core_clk] period]}]
set north_gap       [expr {[info exists ddc_tree_gap] ? $ddc_tree_gap : 20.0}]

proc ddc_skew {corner} {
    expr {[register_latest $corner u_stream.ddc_*] - [port_register_mean $corner]}
}

# Registers that drive an output port of core_clk, through buffers: the DDC
# registers and the last flop of the top's core_clk scan chain. Each stands
# on a port path, which sign-off holds to the mean.
proc output_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            if {[[$driver getMaster] isSequential]} {
                dict set found [string map {\\ {}} [$driver getName]] 1
                break
            }
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
    }
    dict keys $found
}

# The latest of them against the full mean. Those on the tree builder's tree
# moved 4 ps earlier against the mean from the tree stage to sign-off's
# extraction (run 037), so at the tree stage they are held to 4 ps inside
# the port skew limit.
set port_tree_limit [expr {$port_skew_limit - 4.0}]
proc port_register_skew {corner} {
    set names [output_registers]
    set latest {}
    set which {}
    dict for {pin time} [core_sinks $corner] {
        set name [sink_name $pin]
        if {$name ni $names} continue
        if {$latest eq "" || $time > $latest} {
            set latest $time
            set which $name
        }
    }
    if {$latest eq ""} { error "no core_clk register drives an output port at $corner" }
    list [expr {$latest - [port_register_mean $corner]}] $which
}

proc north_window {} {
    global port_skew_limit north_gap north_lead
    set skew [ddc_skew ss]
    set lead [expr {[north_mean ff] - [lane_registers ff]}]
    puts [format "north window: DDC %.1f ps after the register mean at SS (at most %.1f), band %.1f ps after the lanes at FF (at least %.1f)" \
        $skew [expr {$port_skew_limit - $north_gap}] $lead $north_lead]
    list $skew $lead
}

proc balance_north {retime} {
    global port_skew_limit north_gap north_lead
    set delay_cell BUFx4_ASAP7_75t_L
    set hub [[ord::get_db_block] findInst north_clock_hub]
    set hub_x [um [lindex [$hub getLocation] 0]]
    set hub_y [um [lindex [$hub getLocation] 1]]
    set ceiling [expr {$port_skew_limit - $north_gap}]
    # One buffer's delay at SS; taken from the first one put in
    set step 25.0
    set last {}
    for {set round 0} {$round < 12} {incr round} {
        lassign [north_window] skew lead
        if {[llength $last]} { set step [expr {$skew - $last}] }
        if {$skew + $step > $ceiling} break
        set last $skew
        set name north_clock_delay$round
        set place [list [expr {$hub_x - 1.0 - $round}] [expr {$hub_y - 0.54}]]
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins north_clock_hub/A] -location $place \
            -buffer_name $name -net_name $name
        put [named $name] {*}$place
        [[ord::get_db_block] findGroup band_north] addInst [named $name]
        detailed_placement
        {*}$retime
    }

    # Finer steps: each smaller hub adds a few ps. A size that passes the
    # SS bound is taken back.
    foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5} {
        if {$lead >= $north_lead} break
        set kept [[$hub getMaster] getName]
        replace_cell north_clock_hub ${size}_ASAP7_75t_L
        detailed_placement
        {*}$retime
        lassign [north_window] skew lead
        if {$skew > $ceiling} {
            replace_cell north_clock_hub $kept
            detailed_placement
            {*}$retime
            lassign [north_window] skew lead
            break
        }
    }
    puts "north branch: hub [[$hub getMaster] getName]"
    if {$skew > $ceiling || $lead < $north_lead} {
        error [format "the north band is outside its window: DDC %.1f ps after the mean at SS, band %.1f ps after the lanes at FF" $skew $lead]
    }
    global port_tree_limit
    foreach corner {ss ff} {
        lassign [port_register_skew $corner] skew which
        puts [format "port registers at %s: latest %s, %.1f ps after the register mean (at most %.1f)" \
            $corner $which $skew $port_tree_limit]
        if {$skew > $port_tree_limit} {
            error [format "%s stands %.1f ps after the register mean at %s" $which $skew $corner]
        }
    }
}

# The north branch's delay is taken back to none, for another try with the
# lanes earlier.
proc reset_north {retime} {
    global root_net
    set block [ord::get_db_block]
    set input [[$block findInst north_clock_hub] findITerm A]
    $input disconnect
    $input connect $root_net
    foreach inst [$block getInsts] {
        if {![string match north_clock_delay* [$inst getName]]} continue
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    replace_cell north_clock_hub BUFx24_ASAP7_75t_L
    detailed_placement
    {*}$retime
}
