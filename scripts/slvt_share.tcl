#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# slvt_share.tcl: SLVT share of the cells of a netlist or DEF
# ----------------------------------------------------------------------------

lassign $argv path limit
if {$path eq ""} { puts stderr "usage: slvt_share.tcl FILE \[LIMIT_PCT\]"; exit 2 }
if {$limit eq ""} { set limit 35.0 }

set handle [open $path]
set text [read $handle]
close $handle

# ---- Count ------------------------------------------------------------------
set counts {L 0 SL 0 R 0}
set pattern {\m([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)\M}
foreach {match cell flavour} [regexp -all -inline $pattern $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} { puts stderr "slvt_share: no kit cells found in $path"; exit 2 }

set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "cells %d  LVT %d  SLVT %d  RVT %d  SLVT share %.2f%% (limit %.1f%%)" \
    $total [dict get $counts L] [dict get $counts SL] [dict get $counts R] $share $limit]

# ---- By unit ----------------------------------------------------------------
# A DEF's components carry instance names. Synthesis flattens the logic, so
# only registers and cells named after them give a unit; the rest count as
# unnamed.
set units {}
foreach {match inst cell flavour} [regexp -all -inline -line {^\s*-\s+(\S+)\s+([A-Za-z0-9]+)_ASAP7_75t_(L|SL|R)\M} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    set unit unnamed
    regexp {^\\?(u_[A-Za-z0-9_]+)\.} $inst -> unit
    dict incr units "$unit all"
    if {$flavour eq "SL"} { dict incr units "$unit slvt" }
}
foreach key [lsort [dict keys $units]] {
    lassign $key unit kind
    if {$kind ne "all"} continue
    set slvt [expr {[dict exists $units "$unit slvt"] ? [dict get $units "$unit slvt"] : 0}]
    puts [format "  %-16s %6d cells  SLVT %5d  %.2f%%" $unit [dict get $units "$unit all"] $slvt \
        [expr {100.0 * $slvt / [dict get $units "$unit all"]}]]
}
exit [expr {$share > $limit ? 1 : 0}]
