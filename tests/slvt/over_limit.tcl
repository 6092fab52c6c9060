#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# over_limit.tcl: DEF copy one cell over the SLVT limit
# ----------------------------------------------------------------------------

lassign $argv source target limit
if {$target eq ""} { puts stderr "usage: over_limit.tcl DEF COPY \[LIMIT_PCT\]"; exit 2 }
if {$limit eq ""} { set limit 35.0 }

set pattern {^(\s*-\s+\S+\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL|R)(\s.*)$}

# Tap, filler and decap cells are left out of the share, as in
# scripts/slvt_share.tcl.
proc counted {line} {
    expr {![regexp {^\s*-\s+\S+\s+(TAPCELL|FILLER|DECAP)} $line]}
}

# ---- Count ------------------------------------------------------------------
set total 0
set slvt 0
set inside 0
set handle [open $source]
while {[gets $handle line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {$inside && [regexp $pattern $line -> head flavour tail] && [counted $line]} {
        incr total
        if {$flavour eq "SL"} { incr slvt }
    }
}
close $handle
if {$total == 0} { puts stderr "over_limit: no kit cells in the components of $source"; exit 1 }

# ---- Cells to rename --------------------------------------------------------
set wanted [expr {int(floor($limit * $total / 100.0)) + 1}]
set renames [expr {$wanted - $slvt}]
if {$renames <= 0} { puts stderr "over_limit: $source is already above $limit%"; exit 1 }

# ---- Copy -------------------------------------------------------------------
set inside 0
set renamed 0
set input [open $source]
set output [open $target w]
while {[gets $input line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} { set inside 1 }
    if {[regexp {^END COMPONENTS} $line]} { set inside 0 }
    if {$inside && $renamed < $renames && [regexp $pattern $line -> head flavour tail] &&
        $flavour eq "L" && [counted $line]} {
        set line "${head}SL$tail"
        incr renamed
    }
    puts $output $line
}
close $input
close $output
if {$renamed != $renames} {
    puts stderr "over_limit: only $renamed of $renames LVT cells found in $source"
    exit 1
}

puts [format "fault: %d LVT cells renamed to SLVT, %d of %d cells (%.3f%%)" \
    $renamed $wanted $total [expr {100.0 * $wanted / $total}]]
