# ----------------------------------------------------------------------------
# rules.tcl: outline rules against the specification's figures
# ----------------------------------------------------------------------------
# With --fault the lane is derived at 55% utilization, which must fail.

source scripts/outline_rules.tcl

set utilization 0.54
if {[lindex $argv 0] eq "--fault"} { set utilization 0.55 }

set faults 0
proc expect {label value wanted} {
    global faults
    set ok [expr {abs($value - $wanted) < 0.0005}]
    puts [format "%-5s %-36s %10.3f (wanted %.3f)" [expr {$ok ? "ok" : "FAIL"}] $label $value $wanted]
    if {!$ok} { incr faults }
}

# ---- Lane of release 1.4.1 --------------------------------------------------
# Cells and SRAMs of the netlist at RTL freeze, and the capture column of
# four 21.60 um banks and five halos of 2.16 um.
set column [expr {4 * 21.60 + 5 * 2.16}]
set lane [lane_outline 2075.7 1512.7 $column $utilization 1.08]
expect "1.4.1 lane core width"  [dict get $lane core_width]  68.418
expect "1.4.1 lane core height" [dict get $lane core_height] 97.200
expect "1.4.1 lane die width"   [dict get $lane die_width]   70.578
expect "1.4.1 lane die height"  [dict get $lane die_height]  99.360

# ---- Top of release 1.4.1 ---------------------------------------------------
# Band areas that give the specification's bands: the south and north bands
# at their least width, the west band at 16.416 um.
set areas {south 709.14 north 335.70 west 1779.1}
set top [top_outline 70.578 99.360 $areas 2 4 10.0 0.45 12.0 12.0 1.08]
expect "1.4.1 top column pitch"     [dict get $top step_x]      80.676
expect "1.4.1 top row pitch"        [dict get $top step_y]      108.000
expect "1.4.1 top south band"       [dict get $top south]       20.520
expect "1.4.1 top north band"       [dict get $top north]       12.960
expect "1.4.1 top west band"        [dict get $top west]        16.416
expect "1.4.1 top east margin"      [dict get $top east]        10.044
expect "1.4.1 top die width"        [dict get $top die_width]   341.226
expect "1.4.1 top die height"       [dict get $top die_height]  243.000

# ---- Release 1.5 limits -----------------------------------------------------
# The widest lane die within 6,802 um2 at 99.36 um is 1,227 sites of core,
# which 1,965.0 um2 of cells fill at 54%. A little more takes one site more.
set lane [lane_outline 1965.0 1512.7 $column $utilization 1.08]
expect "1.5 lane die width"         [dict get $lane die_width]  68.418
set lane [lane_outline 1966.0 1512.7 $column $utilization 1.08]
expect "1.5 lane die width, 1 um2 over" [dict get $lane die_width]  68.472
set top [top_outline 68.418 99.360 $areas 2 4 10.0 0.45 12.0 12.0 1.08]
expect "1.5 top column pitch"       [dict get $top step_x]      78.516
expect "1.5 top die width"          [dict get $top die_width]   332.586

# A lane of 68.458 um is off the site grid: the east margin fills the
# top's last site.
set top [top_outline 68.458 99.360 $areas 2 4 10.0 0.45 12.0 12.0 1.08]
expect "1.5 top, off-grid lane, east margin" [dict get $top east]      10.058
expect "1.5 top, off-grid lane, die width"   [dict get $top die_width] 332.640

# ---- Channel limit ----------------------------------------------------------
set refused [catch {top_outline 68.418 99.360 $areas 2 4 12.5 0.45 12.0 12.0 1.08}]
puts [format "%-5s %s" [expr {$refused ? "ok" : "FAIL"}] "a 12.5 um channel is refused"]
if {!$refused} { incr faults }

puts "outline rules: $faults failed"
exit [expr {$faults ? 1 : 0}]
