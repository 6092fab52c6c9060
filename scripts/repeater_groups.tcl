# ----------------------------------------------------------------------------
# repeater_groups.tcl: top repeaters and arrivals by net group
# ----------------------------------------------------------------------------

source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $::env(DATABASE)
if {$::env(CLOCKS) eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $::env(SDC_FUNC)
set_wire_values $signal_rc_layers
if {$::env(CLOCKS) eq "propagated"} { set_propagated_clock [all_clocks] }
if {$::env(WIRES) eq "placement"} {
    estimate_parasitics -placement
} else {
    if {![file readable $::env(WIRES)]} { error "no extraction: $::env(WIRES)" }
    read_spef $::env(WIRES)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Repeaters --------------------------------------------------------------
# Planned repeaters and the repairs' buffers; the flow's named buffers (port,
# tree, hold, spare and reset delay cells) end a net group.
proc repeater {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] &&
          [regexp {^(plan_|rebuffer|split|max_length|load_slew)} [$inst getName]]}
}

proc source_of {inst} {
    for {set depth 0} {$depth < 3} {incr depth} {
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return $inst }
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} { return $inst }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return $inst }
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return $inst }
        set inst $driver
    }
    return $inst
}

# ---- Groups -----------------------------------------------------------------
# The first rule that matches gives the group.
proc group_of {source source_pin sinks} {
    set name [$source getName]
    foreach {pin inst} $sinks {
        if {[[$inst getMaster] isBlock]} {
            if {[string match raw_* $pin]} { return raw }
            if {[string match nbr_* $pin]} { return nbr }
            if {[string match ctl_* $pin]} { return ctl }
        }
    }
    if {[[$source getMaster] isBlock]} {
        if {[string match corr_* $source_pin]} { return corr }
        if {[string match rsp_* $source_pin]} { return rsp }
        return lane_other
    }
    foreach {pin inst} $sinks {
        if {[string match u_stream.raw_* [$inst getName]]} { return s1_to_s2 }
    }
    if {[regexp {^u_stream\.(merge|ddc)_} $name]} { return north }
    return other
}

set groups {raw s1_to_s2 nbr corr ctl rsp lane_other north ports other}
foreach group $groups {
    set nets($group) 0
    set planned($group) 0
    set repaired($group) 0
    set area($group) 0.0
    set ends($group) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" && ![llength [$net getBTerms]]} continue
    if {$driver ne "" && [repeater [$driver getInst]]} continue
    set buffers {}
    set sinks {}
    set front [list $net]
    while {[llength $front]} {
        set front [lassign $front current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[repeater $inst]} {
                lappend buffers $inst
                lappend front [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [[$iterm getMTerm] getName] $inst
            }
        }
    }
    if {$driver eq ""} {
        set group ports
    } else {
        set source [source_of [$driver getInst]]
        set source_pin [[$driver getMTerm] getName]
        if {$source ne [$driver getInst]} {
            foreach iterm [$source getITerms] {
                if {[$iterm isOutputSignal]} { set source_pin [[$iterm getMTerm] getName] }
            }
        }
        set group [group_of $source $source_pin $sinks]
    }
    incr nets($group)
    foreach buffer $buffers {
        set master [$buffer getMaster]
        set cell [regsub {_ASAP7_75t_} [$master getName] _]
        if {[string match plan_* [$buffer getName]]} { incr planned($group) } else { incr repaired($group) }
        incr cells($group,$cell)
        set area($group) [expr {$area($group) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    foreach {pin inst} $sinks {
        if {[[$inst getMaster] isBlock] || ([[$inst getMaster] isSequential] && $pin eq "D")} {
            lappend ends($group) [get_pins [$inst getName]/$pin]
        }
    }
}

# ---- Report -----------------------------------------------------------------
# Arrival: the earliest data arrival at FF at the group's lane pins and
# register inputs, from the launching clock edge; slacks by the group's ends.
set report [open $::env(GROUPS_OUT) w]
puts $report "# Repeaters by net group on $::env(DATABASE), wires: $::env(WIRES), clocks: $::env(CLOCKS)"
puts $report [format "%-11s %6s %7s %7s %8s %9s %9s %9s" group nets planned repair area_um2 arrival_ff hold_ff setup_ss]
set total_count 0
set total_area 0.0
foreach group $groups {
    set arrival -
    set hold -
    set setup -
    if {[llength $ends($group)]} {
        set paths [find_timing_paths -path_delay min -corner ff -to $ends($group) -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $paths]} {
            set arrival [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path arrival }]]]
            set hold [format %.1f [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]]
        }
        set paths [find_timing_paths -path_delay max -corner ss -to $ends($group) -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} { set setup [format %.1f [get_property [lindex $paths 0] slack]] }
    }
    puts $report [format "%-11s %6d %7d %7d %8.1f %9s %9s %9s" $group $nets($group) $planned($group) \
        $repaired($group) $area($group) $arrival $hold $setup]
    set sizes [lsort [lmap key [array names cells $group,*] { lindex [split $key ,] 1 }]]
    if {[llength $sizes]} {
        puts $report "    [join [lmap size $sizes { format "%s %d" $size $cells($group,$size) }] {, }]"
    }
    incr total_count [expr {$planned($group) + $repaired($group)}]
    set total_area [expr {$total_area + $area($group)}]
}
set all_count 0
set all_area 0.0
foreach inst [$block getInsts] {
    if {![repeater $inst]} continue
    incr all_count
    set master [$inst getMaster]
    set all_area [expr {$all_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts $report [format "repeaters in groups %d, %.1f um2; in the design %d, %.1f um2" \
    $total_count $total_area $all_count $all_area]
close $report
puts [read [set handle [open $::env(GROUPS_OUT)]]]
close $handle
