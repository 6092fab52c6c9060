# ----------------------------------------------------------------------------
# tree_gaps.tcl: top clock quantities that the tree stage aims at
# ----------------------------------------------------------------------------
# One database at one corner a session: the tree stage's on placement
# estimates, or the routed top with sign-off's extraction. Each figure is
# measured with the balance's own procedures, so both sides count alike.

set corner  $::env(CORNER)
set wires   $::env(WIRES)
set out     $::env(GAPS_OUT)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing $corner
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_values $signal_rc_layers

switch -glob -- $wires {
    placement { estimate_parasitics -placement }
    *.spef    {
        if {![file readable $wires]} { error "no extraction $wires" }
        read_spef $wires
    }
    default   { error "unknown wire source $wires" }
}

source flow/top/balance.tcl
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { dict set lanes [$inst getName] $inst }
}
if {[dict size $lanes] != 8} { error "found [dict size $lanes] lanes, not 8" }

proc plain {name} { string map {\\ {}} $name }
set figures {}
proc figure {name value} {
    global figures
    lappend figures [format "%-40s %.2f" $name $value]
}

# ---- Balance figures --------------------------------------------------------
set lane_mean [lane_registers $corner]
figure lanes_after_s2_$corner [expr {$lane_mean - [register_mean $corner u_stream.raw_*]}]
figure s2_after_s1_$corner [expr {[register_mean $corner u_stream.raw_*] - [register_mean $corner $s1_cells]}]
figure ddc_after_mean_$corner [ddc_skew $corner]
figure north_after_lanes_$corner [expr {[north_mean $corner] - $lane_mean}]

# The latest output register off the north branch, whose DDC registers
# have their own bound. A top whose core_clk outputs all leave from the
# north branch has no such register, and the figure is left out, so the
# verdict fails only where the settings bound it.
set arrivals {}
dict for {pin time} [core_sinks $corner] { dict set arrivals [sink_name $pin] $time }
set latest {}
set which {}
foreach name [output_registers] {
    if {[llength [lmap pattern $north_cells { if {![string match $pattern $name]} continue; set pattern }]]} continue
    if {![dict exists $arrivals $name]} continue
    set time [dict get $arrivals $name]
    if {$latest eq "" || $time > $latest} {
        set latest $time
        set which $name
    }
}
if {$latest eq ""} {
    puts "tree_gaps: no core_clk output register off the north branch at $corner, port_registers_$corner left out"
} else {
    lappend figures [format "%-40s %.2f %s" port_registers_$corner [expr {$latest - [port_register_mean $corner]}] $which]
}

# ---- Band taps and gates ----------------------------------------------------
# Members of a tap or gate are the registers that its clock reaches through
# buffers and inverters. A gate belongs to the band of its nearest tap, as
# at the tree stage.
proc clock_members {net} {
    set members {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend members [plain [$inst getName]]
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend nets $output }
            }
        }
    }
    return $members
}

# Gates hang on a tap's feed, with the tap's evening buffers between.
proc fed_from_band {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match band_clock_feed_* [$driver getName]]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

if {[info exists band_taps]} {
    set taps {}
    foreach inst [$block getInsts] {
        if {![regexp {^band_clock_tap_((\w+)_\d+)$} [$inst getName] -> name band]} continue
        dict set taps $name [list $band [$inst getLocation] [[$inst findITerm Y] getNet]]
    }
    set expected [tcl::mathop::+ {*}[dict values $band_taps]]
    if {[dict size $taps] != $expected} { error "found [dict size $taps] band taps, not $expected" }
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {![fed_from_band [[$inst findITerm CLK] getNet]]} continue
        lassign [$inst getLocation] x y
        set nearest {}
        dict for {name entry} $taps {
            lassign [lindex $entry 1] tap_x tap_y
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list [lindex $entry 0] $distance] }
        }
        dict set gates gate_[plain [$inst getName]] [list [lindex $nearest 0] {} [[$inst findITerm GCLK] getNet]]
    }
    dict for {name entry} [dict merge $taps $gates] {
        lassign $entry band _ net
        set total 0.0
        set count 0
        foreach member [clock_members $net] {
            if {![dict exists $arrivals $member]} continue
            set total [expr {$total + [dict get $arrivals $member]}]
            incr count
        }
        if {!$count} { error "no register below $name at $corner" }
        lappend figures [format "%-40s %.2f %s %d" tap_${name}_$corner [expr {$total / $count}] $band $count]
    }
}

# ---- Report -----------------------------------------------------------------
set handle [open $out w]
puts $handle [format "# %s at %s, wires from %s" [file tail $::env(DATABASE)] $corner $wires]
puts $handle [join $figures \n]
close $handle
puts [read [set handle [open $out]]]
close $handle
