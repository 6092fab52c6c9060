# ----------------------------------------------------------------------------
# clock_groups.tcl: top core_clk arrival by register group
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own, as sign-off times them.

set build   $::env(BUILD_DIR)
set corner  $::env(CORNER)
set wires   $::env(WIRES)
set out     $::env(GROUPS_OUT)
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
    global    { global_route; estimate_parasitics -global_routing }
    *.spef    { read_spef $wires }
    default   { error "unknown wire source $wires" }
}

source flow/top/balance.tcl
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { dict set lanes [$inst getName] $inst }
}
if {[dict size $lanes] != 8} { error "found [dict size $lanes] lanes, not 8" }

# ---- Groups -----------------------------------------------------------------
# First match wins. The last group takes every other core_clk register:
# the west band's control logic and the lanes' reset registers.
set patterns {
    s1_flops      {u_stream.pin_*}
    s1_latches    {u_stream.u_pin_hold*}
    scan_lockups  {scan_lockup_*}
    s2_copies     {u_stream.raw_* u_stream.last_* u_stream.slot*}
    neighbour     {u_stream.nbr_*}
    merge         {u_stream.merge_* u_stream.older_* u_stream.word*}
    ddc           {u_stream.ddc_*}
    control       {*}
}
proc group_of {name} {
    foreach {group list} $::patterns {
        foreach pattern $list {
            if {[string match $pattern $name]} { return $group }
        }
    }
    error "no group for $name"
}

set times {}
dict for {pin time} [core_sinks $corner] {
    dict lappend times [group_of [sink_name $pin]] $time
}

# The mean helper of the constraints takes the rising-edge registers alone.
# Sign-off's mean also counts the latches, which are added here from their
# own clock pins.
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set edge_triggered {}
foreach group [dict keys $times] { lappend edge_triggered {*}[dict get $times $group] }
foreach inst [$block getInsts] {
    if {![regexp {^(DLL|DHL)} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
    dict lappend times [group_of [$inst getName]] [arrival [$inst getName]/CLK $corner]
}
set all {}
foreach group [dict keys $times] { lappend all {*}[dict get $times $group] }
set register_mean [mean $all]

# The lanes' registers: arrival at each lane's clock pin plus the mean
# latency inside the lane, which its views stage writes.
set lane_times {}
dict for {name inst} $lanes {
    set pin $name/core_clk
    lappend lane_times [expr {[arrival $pin $corner] + [lane_insertion $corner]}]
}
dict set times lane_registers $lane_times

# ---- Report -----------------------------------------------------------------
set handle [open $out w]
puts $handle [format "# %s at %s, wires from %s" [file tail $::env(DATABASE)] $corner $wires]
puts $handle [format "%-16s %6s %8s %8s %8s %9s" group count mean min max "max-mean"]
foreach group {s1_flops s1_latches s2_copies neighbour merge ddc control scan_lockups lane_registers} {
    if {![dict exists $times $group]} continue
    set values [dict get $times $group]
    puts $handle [format "%-16s %6d %8.1f %8.1f %8.1f %9.1f" $group [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - $register_mean}]]
}
puts $handle [format "%-16s %6d %8.1f" all_registers [llength $all] $register_mean]
puts $handle [format "%-16s %6d %8.1f" edge_triggered [llength $edge_triggered] [mean $edge_triggered]]
close $handle
puts [read [set handle [open $out]]]
close $handle
