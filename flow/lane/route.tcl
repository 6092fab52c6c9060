# ----------------------------------------------------------------------------
# route.tcl: lane global route, repair and detailed route
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/$::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_values $signal_rc_layers
set_flow_dont_use

# As at the clock tree: shift paths are timed with the functional ones.
unset_case_analysis [get_ports scan_en]

# ---- Input hold against the budgets' reference --------------------------------
# The minimum input delays count from the register nearest the mean clock
# arrival, and which register that is moves with the extraction: on release
# 1.4's lane sign-off took one clocked 13.3 ps earlier at FF than the flow's
# (run 058), and a scan input then missed hold by 2 ps. Hold repair here
# sees every minimum input delay shorter by the level's
# input_reference_shift, set from the gap measured on the level's tree.
set reference_shift $input_reference_shift
set budget_text [read [set handle [open $::env(SDC_FUNC)]]]
close $handle
set input_groups {}
foreach {match group pattern} [regexp -all -inline {set (\w+)\s+\[get_ports (\{[^\}]*\}|\S+)\]} $budget_text] {
    dict set input_groups $group [string trim $pattern "{}"]
}
set shortened 0
foreach {match value group} [regexp -all -inline {set_input_delay\s+\{\*\}\$core\s+-min\s+(\S+)\s+\$(\w+)} $budget_text] {
    if {![dict exists $input_groups $group]} { error "route: input group $group of the SDC not found" }
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {$value - $reference_shift}] -add_delay \
        [get_ports [dict get $input_groups $group]]
    incr shortened
}
if {$shortened < 5} { error "route: $shortened minimum input delays read from the SDC, 5 expected" }

# ---- Clock pin margin -------------------------------------------------------
# A level whose clock pin stands inside it keeps the pin's layer clear
# around the pin, where its abstract leaves the layer open for the top to
# land. The blockage goes again after routing.
set pin_blocks {}
if {[info exists clock_pin]} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer [lindex $clock_pin 0]]
    set pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
    set margin [expr {round($clock_pin_margin * [$block getDefUnits])}]
    set x0 [expr {[$pin xMin] - $margin}]
    set x1 [expr {[$pin xMax] + $margin}]
    set y0 [expr {[$pin yMin] - $margin}]
    set y1 [expr {[$pin yMax] + $margin}]
    foreach {left bottom right top} [list \
        $x0 $y0 $x1 [$pin yMin] \
        $x0 [$pin yMax] $x1 $y1 \
        $x0 [$pin yMin] [$pin xMin] [$pin yMax] \
        [$pin xMax] [$pin yMin] $x1 [$pin yMax]] {
        lappend pin_blocks [odb::dbObstruction_create $block $layer $left $bottom $right $top]
    }
}

# ---- Global route -----------------------------------------------------------
# The kit's usual 25% of each layer is kept back for the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $build/reports/congestion_route.rpt

estimate_parasitics -global_routing
set figures [open $build/reports/route.txt w]
foreach corner {ss ff} {
    puts $figures [format "%-28s %.1f" groute_setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
    puts $figures [format "%-28s %.1f" groute_hold_slack_${corner}_ps  [worst_slack -min -corner $corner]]
}

# ---- Repair on global routes ------------------------------------------------
global_route -start_incremental
# The design rule repair's buffers are listed for the layout read.
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
repair_design -case_ports
set handle [open $build/reports/route_repair_buffers.txt w]
foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} { puts $handle [$inst getName] }
}
close $handle
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Setup repair sizes every cell again, met paths too, and took back about
# 650 of the 1,100 SLVT cells that the tree stage had returned (run 058).
estimate_parasitics -global_routing
set block [ord::get_db_block]
source flow/common/vt_recover.tcl

allow_delay_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(ROUTE_HOLD_ARGS)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement -verbose
connect_supplies

estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts $figures [format "%-28s %.1f" repaired_setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
    puts $figures [format "%-28s %.1f" repaired_hold_slack_${corner}_ps  [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $build/reports/groute_ss_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $build/reports/groute_ff_hold_paths.rpt

# ---- Detailed route ---------------------------------------------------------
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
foreach obstruction $pin_blocks { odb::dbObstruction_destroy $obstruction }

set markers 0
set handle [open $build/reports/route_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $handle
puts $figures [format "%-28s %d" router_markers $markers]
close $figures
puts [read [set handle [open $build/reports/route.txt]]]
close $handle

write_db $build/9_route.odb
