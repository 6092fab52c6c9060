# ----------------------------------------------------------------------------
# engine_layout_read.tcl: synchronizer stages and test-mode slews of a layout
# ----------------------------------------------------------------------------
# Slews are in ps. The database is only read. The slew buffers are read by
# scripts/slew_buffer_read.tcl.

source flow/common/platform.tcl
source scripts/layout_read.tcl

read_physical
if {[info exists ::env(WIRES)]} { read_timing {ss ff} }
read_db $::env(DATABASE)

set block [ord::get_db_block]
set out   [open $::env(READ_OUT) w]

say "database $::env(DATABASE)"

# ---- Scan chains ------------------------------------------------------------
# Each scan flop's scan input is traced back through buffers, inverters,
# delay cells and lockup latches to the flop or port that feeds it.
proc previous_element {inst} {
    set net [[$inst findITerm SI] getNet]
    set between {}
    while {1} {
        if {$net eq "NULL"} { return [list none {} $between] }
        set driver [net_driver $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                if {[string match scan_in* [$bterm getName]]} { return [list port [$bterm getName] $between] }
            }
            return [list none {} $between]
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $cell $between] }
        if {[[$cell getMaster] isBlock]} { return [list block [$cell getName] $between] }
        if {[string match DLL* $master]} {
            lappend between [$cell getName]
            set net [[$cell findITerm D] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend between [$cell getName]
            set net [[$cell findITerm A] getNet]
        } else {
            return [list other [$cell getName] $between]
        }
    }
}

set following {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [previous_element $inst] kind source between
    switch -- $kind {
        flop {
            if {[dict exists $following [$source getName]]} { error "[$source getName] feeds two scan inputs" }
            dict set following [$source getName] [list $inst $between]
        }
        port {
            regexp {\[([0-9]+)\]} $source -> chain
            dict set heads $chain [list $inst $between]
        }
    }
}

set chains {}
set place_of {}
dict for {chain head} $heads {
    set members {}
    set hops {}
    lassign $head inst between
    while {1} {
        lappend members $inst
        lappend hops $between
        dict set place_of [$inst getName] [list $chain [llength $members]]
        if {![dict exists $following [$inst getName]]} break
        lassign [dict get $following [$inst getName]] inst between
    }
    dict set chains $chain [list $members $hops]
}

# The flow's record of the chains must agree with the trace.
say ""
if {[info exists ::env(SCAN_CHAINS)]} {
    set handle [open $::env(SCAN_CHAINS)]
    gets $handle
    while {[gets $handle line] >= 0} {
        if {![llength $line]} continue
        lassign $line chain flops wire polarity first last
        if {![dict exists $chains $chain]} continue
        set members [lindex [dict get $chains $chain] 0]
        # The record is read as a list, which takes the escapes out.
        set traced [list [llength $members] [plain [[lindex $members 0] getName]] [plain [[lindex $members end] getName]]]
        if {$traced ne [list $flops $first $last]} {
            error "chain $chain traces as $traced, the record says $flops $first $last"
        }
        say "chain $chain: $flops flops from $first to $last, as recorded"
    }
    close $handle
}
foreach chain [lsort -integer [dict keys $chains]] {
    set entry [dict get $chains $chain]
    set members [lindex $entry 0]
    set latches 0
    foreach between [lindex $entry 1] {
        foreach name $between {
            if {[string match DLL* [[[$block findInst $name] getMaster] getName]]} { incr latches }
        }
    }
    say "chain $chain traced: [llength $members] flops, $latches lockup latches"
}

# ---- Synchronizer stages ----------------------------------------------------
set sync_pattern {^(u_(core|cfg)_rst_(core|cfg)/u_sync|u_(cmd|resp)_fifo\.u_(rd|wr)_gray_sync)\.stage\[([0-9])\](\[[0-9]\])?}
set stitch_pattern {sync\.stage\[0\]}

set stages {}
foreach inst [$block getInsts] {
    if {[regexp $sync_pattern [plain [$inst getName]]]} { lappend stages $inst }
}
set stages [lsort -command {apply {{a b} { string compare [plain [$a getName]] [plain [$b getName]] }}} $stages]
set raw_matches 0
set plain_matches 0
foreach inst $stages {
    if {[regexp $stitch_pattern [$inst getName]]} { incr raw_matches }
    if {[regexp $stitch_pattern [plain [$inst getName]]]} { incr plain_matches }
}
say ""
say "synchronizer stages: [llength $stages]"
say "stitch pattern $stitch_pattern: $raw_matches names as the database keeps them, $plain_matches without escapes"

# Registers and latches that a stage's output reaches through buffers and
# inverters, with the pin reached
proc reached {inst} {
    set sinks {}
    set front [list [[$inst findITerm QN] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [$cell getMaster]
                if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach output [$cell getITerms] {
                        if {[$output isOutputSignal]} { lappend next [$output getNet] }
                    }
                } else {
                    lappend sinks [list $cell [[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return $sinks
}

proc leaf {inst} { plain [[[$inst findITerm CLK] getNet] getName] }

say [format "%-44s %-5s %-6s %-34s %-44s %-44s %-9s %-7s %s" \
    stage chain place leaf before after leaf_end lockup loads]
set ending_first 0
set leaf_hops {}
set feeding_more 0
set unchained 0
foreach inst $stages {
    set name [plain [$inst getName]]
    regexp $sync_pattern $name -> prefix - - - - stage bit
    set last [expr {[string match *rst* $prefix] ? 2 : 1}]
    if {![dict exists $place_of [$inst getName]]} {
        say [format "%-44s not on a traced chain" $name]
        incr unchained
        continue
    }
    lassign [dict get $place_of [$inst getName]] chain position
    lassign [dict get $chains $chain] members hops
    set before -
    if {$position > 1} { set before [plain [[lindex $members $position-2] getName]] }
    set after -
    set leaf_end yes
    set lockup no
    if {$position < [llength $members]} {
        set next [lindex $members $position]
        set after [plain [$next getName]]
        if {[leaf $next] eq [leaf $inst]} { set leaf_end no }
        foreach cell_name [lindex $hops $position] {
            if {[string match DLL* [[[[ord::get_db_block] findInst $cell_name] getMaster] getName]]} { set lockup $cell_name }
        }
    }

    # Loads other than the scan input of the next flop and the data input
    # of the synchronizer's next stage
    set loads "last stage"
    if {$stage < $last} {
        set next_stage "$prefix.stage\[[expr {$stage + 1}]\]$bit"
        set others {}
        set found 0
        foreach sink [reached $inst] {
            lassign $sink cell pin
            set cell_name [plain [$cell getName]]
            if {$pin eq "SI" && [string match SDFH* [[$cell getMaster] getName]]} continue
            if {$pin eq "D" && [string first $next_stage $cell_name] == 0} {
                set found 1
                continue
            }
            lappend others "$cell_name/$pin"
        }
        if {!$found} { error "$name does not reach $next_stage" }
        set loads "next stage only"
        if {[llength $others]} {
            set loads [join $others ,]
            incr feeding_more
        }
    }
    if {$stage == 0 && $leaf_end eq "yes"} {
        incr ending_first
        if {$position < [llength $members]} { lappend leaf_hops [list $inst [lindex $members $position]] }
    }
    say [format "%-44s %-5d %-6d %-34s %-44s %-44s %-9s %-7s %s" \
        $name $chain $position [leaf $inst] $before $after $leaf_end $lockup $loads]
}
say "first stages that end their leaf's run: $ending_first"
say "stages ahead of a synchronizer's last that feed more than their next stage: $feeding_more"
if {$unchained} { error "$unchained synchronizer stages are on no traced chain" }

# ---- Test-mode slew ---------------------------------------------------------
# With the routed extraction, the slew at every pin of the test-mode net as
# the functional mode's case analysis hides it.
if {[info exists ::env(WIRES)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    if {![file readable $::env(WIRES)]} { error "no extraction: $::env(WIRES)" }
    read_spef $::env(WIRES)
    unset_case_analysis [get_ports test_mode]

    # The greater of the rising and falling slew
    proc pin_slew {pin corner} {
        with_output_to_variable text [list report_slews -corner $corner -digits 1 [get_pins $pin]]
        if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
            error "no slew read at $pin ($corner)"
        }
        expr {max($rise, $fall)}
    }
    set pins {}
    set front [list [[$block findBTerm test_mode] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                lappend pins "[$cell getName]/[[$iterm getMTerm] getName]"
                if {[regexp {^(BUF|HB)} [[$cell getMaster] getName]]} {
                    lappend next [[$cell findITerm Y] getNet]
                }
            }
        }
        set front $next
    }
    # The hops after first stages that end their leaf's run: the next
    # flop's clock against the stage's
    foreach hop $leaf_hops {
        lassign $hop from to
        set lags {}
        foreach corner {ss ff} {
            set times {}
            foreach cell [list $from $to] {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 [$cell getName]/CLK]
                if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clock arrival at [$cell getName]/CLK" }
                lappend times [expr {($early + $late) / 2.0}]
            }
            lappend lags [format "%s %.1f ps" $corner [expr {[lindex $times 1] - [lindex $times 0]}]]
        }
        say "hop [plain [$from getName]] to [plain [$to getName]]: next flop clocked later by [join $lags {, }]"
    }

    say ""
    say "test_mode pins: [llength $pins]"
    foreach corner {ss ff} {
        set worst 0.0
        set where {}
        foreach pin $pins {
            set slew [pin_slew $pin $corner]
            if {$slew > $worst} {
                set worst $slew
                set where $pin
            }
        }
        say [format "test_mode slew at %s, flow extraction: worst %.1f ps at %s" $corner $worst [plain $where]]
    }
}

close $out
