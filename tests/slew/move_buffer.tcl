# ----------------------------------------------------------------------------
# move_buffer.tcl: deliberate fault, a slew buffer 60 um off its nets
# ----------------------------------------------------------------------------
# Moves the top's first slew buffer 60 um east of the box of its nets, or
# west where the die ends first, for the slew buffer read to refuse.

source flow/common/platform.tcl
source scripts/layout_read.tcl

read_physical
read_db $::env(DATABASE)
set block [ord::get_db_block]

set buffer {}
foreach inst [$block getInsts] {
    if {[regexp {^slew_(buffer|eco)[0-9]+$} [$inst getName]]} {
        set buffer $inst
        break
    }
}
if {$buffer eq ""} { error "fault: no slew buffer to move" }

lassign [buffer_nets_box $buffer] x0 y0 x1 y1
set die [$block getDieArea]
set x [expr {$x1 + 60.0}]
if {$x + 2.0 > [um [$die xMax]]} { set x [expr {$x0 - 60.0}] }
if {$x - 2.0 < [um [$die xMin]]} { error "fault: no room 60 um beside the nets of [$buffer getName]" }
set y [expr {($y0 + $y1) / 2.0}]

set dbu [$block getDefUnits]
set master [$buffer getMaster]
$buffer setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
puts [format "fault: %s moved to %.2f, %.2f, %.1f um outside the box of its nets" \
    [$buffer getName] {*}[box_center [$buffer getBBox]] [box_distance [box_center [$buffer getBBox]] [list $x0 $y0 $x1 $y1]]]
write_db $::env(MOVED_OUT)
