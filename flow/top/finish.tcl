# ----------------------------------------------------------------------------
# finish.tcl: top fill, router check and final views
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/$::env(STAGE_IN)

# ---- Fill -------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires over them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
                  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
connect_supplies
check_placement -verbose

# ---- Router check -----------------------------------------------------------
drt::check_drc -output_file $build/reports/final_drc.rpt
set markers 0
set handle [open $build/reports/final_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $handle

# ---- Layout views -----------------------------------------------------------
# Written before extraction, which drops the router's patches.
write_db  $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# ---- Timing on extracted wires ----------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_values $signal_rc_layers
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

set figures [open $build/reports/final.txt w]
proc figure {name value} {
    upvar figures figures
    puts $figures [format "%-28s %s" $name $value]
}
foreach corner {ss ff} {
    figure setup_slack_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
    figure setup_tns_${corner}_ps   [format %.1f [total_negative_slack -max -corner $corner]]
    figure hold_slack_${corner}_ps  [format %.1f [worst_slack -min -corner $corner]]
    figure hold_tns_${corner}_ps    [format %.1f [total_negative_slack -min -corner $corner]]
    report_checks -path_delay max -corner $corner -group_path_count 10 -digits 1 -fields {fanout capacitance slew} \
        > $build/reports/final_${corner}_setup_paths.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $build/reports/final_${corner}_hold_paths.rpt
}
report_clock_skew -setup -digits 1 > $build/reports/final_skew.rpt
report_clock_skew -hold  -digits 1 >> $build/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt

# ---- Size -------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set cells 0
set fill 0
set hold 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match FILLER* $name]} { incr fill; continue }
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match hold* [$inst getName]]} { incr hold }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
figure cells $cells
figure hold_cells $hold
figure fill_cells $fill
figure cell_area_um2 [format %.1f $cell_area]
figure router_markers $markers
close $figures
puts [read [set handle [open $build/reports/final.txt]]]
close $handle
