# ----------------------------------------------------------------------------
# clock_budget.tcl: flat clock arrival means of lanes and top
# ----------------------------------------------------------------------------
# Runs the flat timing session of one corner and then reads the clock
# arrival at every register of the flat netlist, so the lanes' registers
# are timed through their own trees and wires.

source flow/top/flat_timing.tcl
source [level_file settings.tcl]
source flow/top/balance.tcl

# ---- Arrivals ---------------------------------------------------------------
# Rising-edge registers from the constraints' helper, latches from their
# own clock pins.
set times {}
dict for {pin time} [core_sinks $corner] {
    dict set times [sink_name $pin] $time
}
foreach cell [all_registers -level_sensitive] {
    set name [get_full_name $cell]
    dict set times [string map {\\ {}} $name] [arrival $name/CLK $corner]
}

# ---- Groups -----------------------------------------------------------------
# Lane registers by instance path; the top's own in the groups of sign-off's
# port registers and of the tree's branches. First match wins.
set patterns {
    lanes         {u_lane*/*}
    s1            {u_stream.pin_* u_stream.u_pin_hold*}
    scan_lockups  {scan_lockup_*}
    s2            {u_stream.raw_* u_stream.last_* u_stream.slot*}
    north         {u_stream.nbr_* u_stream.merge_* u_stream.older_* u_stream.word* u_stream.ddc_*}
    control       {*}
}
set groups {}
dict for {name time} $times {
    foreach {group list} $patterns {
        if {[llength [lmap pattern $list { if {![string match $pattern $name]} continue; set pattern }]]} {
            dict lappend groups $group $time
            break
        }
    }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set top {}
foreach group {s1 scan_lockups s2 north control} { lappend top {*}[dict get $groups $group] }
set top_mean  [mean $top]
set lane_mean [mean [dict get $groups lanes]]
set flat_mean [mean [concat $top [dict get $groups lanes]]]
set ddc_latest [register_latest $corner u_stream.ddc_*]
set s2_latest  [register_latest $corner u_stream.raw_*]
set pins [lmap lane [lsort -dictionary [lmap cell [get_cells u_lane*] { get_full_name $cell }]] { arrival $lane/core_clk $corner }]

# ---- Report -----------------------------------------------------------------
set handle [open $build/reports/clock_budget_$corner.txt w]
puts $handle [format "# flat netlist at %s, wires from the flow's extraction" $corner]
puts $handle [format "%-14s %6s %8s %8s %8s" group count mean min max]
foreach group {lanes s1 scan_lockups s2 north control} {
    set values [dict get $groups $group]
    puts $handle [format "%-14s %6d %8.1f %8.1f %8.1f" $group [llength $values] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts $handle [format "%-36s %8.1f" top_register_mean_${corner}_ps $top_mean]
puts $handle [format "%-36s %8.1f" lane_register_mean_${corner}_ps $lane_mean]
puts $handle [format "%-36s %8.1f" flat_register_mean_${corner}_ps $flat_mean]
puts $handle [format "%-36s %8.1f" flat_reference_${corner}_ps [mean_clock_arrival core_clk $corner]]
puts $handle [format "%-36s %8.1f" lanes_after_top_mean_${corner}_ps [expr {$lane_mean - $top_mean}]]
puts $handle [format "%-36s %8.1f" ddc_latest_after_top_mean_${corner}_ps [expr {$ddc_latest - $top_mean}]]
puts $handle [format "%-36s %8.1f" s2_latest_after_top_mean_${corner}_ps [expr {$s2_latest - $top_mean}]]
puts $handle [format "%-36s %8.1f" s2_after_s1_${corner}_ps \
    [expr {[register_mean $corner u_stream.raw_*] - [register_mean $corner u_stream.pin_*]}]]
puts $handle [format "%-36s %8.1f" lanes_after_s2_${corner}_ps [expr {$lane_mean - [register_mean $corner u_stream.raw_*]}]]
puts $handle [format "%-36s %8.1f-%.1f" lane_pin_arrival_${corner}_ps [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]]
puts $handle [format "%-36s %8.1f" lane_insertion_${corner}_ps [expr {$lane_mean - [mean $pins]}]]
close $handle
puts [read [set handle [open $build/reports/clock_budget_$corner.txt]]]
close $handle
