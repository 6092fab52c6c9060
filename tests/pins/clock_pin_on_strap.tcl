# ----------------------------------------------------------------------------
# clock_pin_on_strap.tcl: deliberate fault, lane clock pin on a strap
# ----------------------------------------------------------------------------
# Moves the derivative lane's core_clk pin from under its M6 strap gap to
# under the nearest M6 supply strap above it, for the floorplan check to
# refuse.

set build $::env(BUILD_DIR)
source flow/common/platform.tcl

read_physical
read_db $build/$::env(STAGE_IN)
set block [ord::get_db_block]
set bterm [$block findBTerm core_clk]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set m6 [[ord::get_db_tech] findLayer M6]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1

set strap {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m6} continue
            if {[$wire xMax] < $x1 || [$wire xMin] > $x0 || [$wire yMin] < $y1} continue
            if {$strap eq "" || [$wire yMin] < [lindex $strap 0]} { set strap [list [$wire yMin] [$wire yMax]] }
        }
    }
}
if {$strap eq ""} { error "no M6 strap above core_clk" }
set centre [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}]
set half [expr {($y1 - $y0) / 2}]

odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]
$pin setPlacementStatus PLACED
puts "fault: core_clk moved under the M6 strap at [expr {$centre / 1000.0}]"
write_db $build/clock_pin_bad.odb
