# ----------------------------------------------------------------------------
# regions.tcl: port register strip of the derivative lane
# ----------------------------------------------------------------------------
# The corrected-pair output registers go to a strip along the north edge
# between the capture macros, next to their pins.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set halo  [expr {round($macro_halo * $dbu)}]
set strip [expr {round($output_strip * $dbu)}]

set span_lx [$core xMin]
set span_ux [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        set span_lx [expr {[$box xMax] + $halo}]
    } else {
        set span_ux [expr {[$box xMin] - $halo}]
    }
}

set region [odb::dbRegion_create $block output_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $span_lx [expr {[$core yMax] - $strip}] $span_ux [$core yMax]
set group [odb::dbGroup_create $region output_strip]

set members 0
foreach inst [$block getInsts] {
    foreach pattern $output_registers {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
            break
        }
    }
}
if {!$members} { error "no output register matches $output_registers" }
puts "regions: $members output registers in the north strip"
