# ----------------------------------------------------------------------------
# scan.tcl: swap every flop for its scan twin
# ----------------------------------------------------------------------------
# The chains are stitched by location after a first placement. Until then each
# scan input is tied back to its own flop's output, so no pin floats and the
# functional mode, where scan_en is 0, is unchanged.

set build $::env(BUILD_DIR)
set stage_in  $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
source flow/common/platform.tcl

read_physical
read_db $build/$stage_in

set db    [ord::get_db]
set block [ord::get_db_block]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "no net scan_en to drive the scan enables" }

# ---- Swap -------------------------------------------------------------------
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> size vt]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { lappend missing $name; continue }

    # The twin has two more pins, so the flop is made anew under its name.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }

    [$scan findITerm SE] connect $enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "${inst_name}_scan_loop"]
        [$scan findITerm QN] connect $output
    }
    [$scan findITerm SI] connect $output
    incr swapped
}
if {[llength $missing]} { error "no scan twin for [lsort -unique $missing]" }

# ---- Count ------------------------------------------------------------------
# Latches are no scan cells: the RTL places them on purpose (the S1 hold
# latches), and they are counted apart.
set plain 0
set latches 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(DHL|DLL)} [$master getName]]} {
        incr latches
    } elseif {[regexp {^DFF} [$master getName]]} {
        puts "not swapped: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "scan: $swapped flops swapped, $plain flops left plain, $latches latches"
set report [open $build/scan.rpt w]
puts $report "scan_flops    $swapped"
puts $report "plain_flops   $plain"
puts $report "latches       $latches"
close $report
if {$plain} { error "$plain flops have no scan twin" }

connect_supplies
write_db $build/$stage_out
