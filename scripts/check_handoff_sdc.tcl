# ----------------------------------------------------------------------------
# check_handoff_sdc.tcl: hand-off SDC timed in a clean session
# ----------------------------------------------------------------------------
# Every port group must give the worst slacks of the routed session within
# 1 ps.

set level  $::env(LEVEL)
set corner $::env(CORNER)
source flow/common/platform.tcl
source flow/common/port_slack.tcl

# ---- Clean session ----------------------------------------------------------
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_libs $::env(EXTRA_LIBS)] {
    read_liberty -corner $corner $lib
}
read_verilog $::env(NETLIST)
link_design $design
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(SDC)

# ---- Routed figures ---------------------------------------------------------
set routed {}
set handle [open $::env(ROUTED)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 0} continue
    if {[llength $line] != 4} { error "unreadable line in $::env(ROUTED): $line" }
    lassign $line group at check slack
    if {$at eq $corner} { dict set routed "$group $check" $slack }
}
close $handle
if {![dict size $routed]} { error "$::env(ROUTED) has no figures at $corner" }

# ---- Comparison -------------------------------------------------------------
# A group timed in one session and not in the other fails as well.
set report [open $::env(REPORT) w]
set compared 0
set failed 0
foreach line [port_slack_lines $level $corner] {
    lassign $line group at check clean
    if {![dict exists $routed "$group $check"]} { error "no routed figure for $group $check at $corner" }
    set figure [dict get $routed "$group $check"]
    if {$clean eq "none" || $figure eq "none"} {
        set verdict [expr {$clean eq $figure ? "PASS" : "FAIL"}]
        set difference -
    } else {
        set difference [format %.2f [expr {$clean - $figure}]]
        set verdict [expr {abs($difference) <= 1.0 ? "PASS" : "FAIL"}]
    }
    incr compared
    if {$verdict eq "FAIL"} { incr failed }
    set text [format "%-4s %-9s %-3s %-6s routed %9s  clean %9s  difference %s" \
                  $verdict $group $corner $check $figure $clean $difference]
    puts $text
    puts $report $text
}
set summary "handoff-sdc: $design [file rootname [file tail $::env(SDC)]] $corner:\
             [expr {$compared - $failed}] of $compared figures agree within 1 ps"
puts $summary
puts $report $summary
close $report
if {$failed || $compared != [dict size $routed]} { exit 1 }
