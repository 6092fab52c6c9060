# ----------------------------------------------------------------------------
# area_arrival.tcl: FF arrival at the top's receiving pins
# ----------------------------------------------------------------------------

source flow/common/platform.tcl

foreach key {DATABASE SPEF_IN SDC_FUNC ARRIVAL_PINS ARRIVAL_OUT} {
    if {![info exists ::env($key)]} { error "area_arrival: $key is not set" }
}
foreach path [list $::env(DATABASE) $::env(SPEF_IN) $::env(ARRIVAL_PINS)] {
    if {![file readable $path]} { error "area_arrival: cannot read $path" }
}

# ---- Design at FF -----------------------------------------------------------
# One corner in this session, so the lanes' views keep their own
# clock-to-output.
read_physical
read_timing ff
read_db $::env(DATABASE)
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ---- Arrivals ---------------------------------------------------------------
# A pin that no clock reaches is written as 1e30.
proc worst {pin properties pick} {
    set values {}
    foreach property $properties {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e20} { lappend values $value }
    }
    if {![llength $values]} { return 1e30 }
    expr "$pick\([join $values ,]\)"
}

set input [open $::env(ARRIVAL_PINS)]
set output [open $::env(ARRIVAL_OUT).part w]
set count 0
while {[gets $input line] >= 0} {
    lassign [split $line \t] group name pattern
    if {[string first / $name] < 0} {
        set pin [get_ports -quiet $pattern]
    } else {
        set pin [get_pins -quiet $pattern]
    }
    if {[llength $pin] != 1} { error "area_arrival: pin $name found [llength $pin] times" }
    set early [worst $pin {arrival_min_rise arrival_min_fall} min]
    set late  [worst $pin {arrival_max_rise arrival_max_fall} max]
    set slack [worst $pin {slack_min_rise slack_min_fall} min]
    puts $output [join [list $group $name $early $late $slack] \t]
    incr count
}
close $input
close $output
file rename -force $::env(ARRIVAL_OUT).part $::env(ARRIVAL_OUT)
puts "area_arrival: $count pins"
