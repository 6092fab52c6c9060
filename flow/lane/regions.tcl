# ----------------------------------------------------------------------------
# regions.tcl: port register strips of the lane
# ----------------------------------------------------------------------------
# The corrected-pair output registers go to a strip along the north edge,
# next to their pins, so the top keeps the share of the cycle that the
# port budgets give it.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set column_x [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $capture_master} {
        set column_x [expr {min($column_x, [[$inst getBBox] xMin])}]
    }
}
set strip [expr {round($output_strip * $dbu)}]
set halo  [expr {round($macro_halo * $dbu)}]

set region [odb::dbRegion_create $block output_strip]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $strip}] [expr {$column_x - $halo}] [$core yMax]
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
