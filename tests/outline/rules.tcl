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

# ---- Derivative of release 1.6 --------------------------------------------
# The derivative's rule is its own: the logic density and frozen die that
# its settings give, with the synthesized cells of RTL freeze. With --fault
# it takes the engine's 54% in place of its logic density.
set settings [interp create]
$settings eval { source flow/deep_lane/settings.tcl }
set density [$settings eval { set logic_density }]
lassign [$settings eval { set frozen_die }] deep_width deep_height
interp delete $settings
if {[lindex $argv 0] eq "--fault"} { set density 0.54 }
set lane [deep_lane_outline 1899.67 {20.33 166.6} {6.08 11.2} 2.0 $density 1.08]
expect "1.6 derivative lane core height" [dict get $lane core_height] 171.180
expect "1.6 derivative lane die width"   [dict get $lane die_width]   $deep_width
expect "1.6 derivative lane die height"  [dict get $lane die_height]  $deep_height
set top [top_outline $deep_width $deep_height {south 709.14 north 335.70 west 1788.75} 2 4 10.0 0.45 12.0 12.0 1.08]
expect "1.6 derivative top column pitch" [dict get $top step_x]     83.592
expect "1.6 derivative top row pitch"    [dict get $top step_y]     183.600
expect "1.6 derivative top die width"    [dict get $top die_width]  348.570
expect "1.6 derivative top die height"   [dict get $top die_height] 392.580

# ---- Channel limit ----------------------------------------------------------
set refused [catch {top_outline 68.418 99.360 $areas 2 4 12.5 0.45 12.0 12.0 1.08}]
puts [format "%-5s %s" [expr {$refused ? "ok" : "FAIL"}] "a 12.5 um channel is refused"]
if {!$refused} { incr faults }

puts "outline rules: $faults failed"
exit [expr {$faults ? 1 : 0}]
