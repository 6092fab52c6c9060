# ----------------------------------------------------------------------------
# pin_timing.tcl: ADC input timing against the core_clk pin
# ----------------------------------------------------------------------------
# The converter launches its data from the core_clk edge at the pin, not
# from the mean arrival at the registers. The SDC is read as before a clock
# tree, where every port delay counts from the clock at its pin; the clock
# is then propagated to S1, so S1's latency shows in its hold check.

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/common/platform.tcl

read_physical
read_timing [list $corner]
read_db $build/$::env(STAGE_IN)
read_spef $build/final.spef

set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set adc [get_ports {adc_data[*] adc_valid}]
set figures [open $build/reports/pin_timing_$corner.txt w]
proc figure {name value} {
    upvar figures figures
    puts $figures [format "%-34s %s" $name $value]
}
proc worst {side ports} {
    set paths [find_timing_paths -path_delay $side -from $ports -group_path_count 1]
    if {![llength $paths]} { error "no $side path from the ADC inputs" }
    get_property [lindex $paths 0] slack
}
set hold [worst min $adc]
figure adc_pin_hold_slack_${corner}_ps  [format %.1f $hold]
figure adc_pin_setup_slack_${corner}_ps [format %.1f [worst max $adc]]

# Ends that miss.
set misses [find_timing_paths -path_delay min -from $adc -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
figure adc_pin_hold_misses_${corner} [llength $misses]
figure adc_pin_verdict_${corner} [expr {$hold >= 0 ? "met" : "missed"}]
close $figures

report_checks -path_delay min -from $adc -digits 1 -format full_clock_expanded > $build/reports/pin_timing_${corner}_hold.rpt
report_checks -path_delay max -from $adc -digits 1 -format full_clock_expanded > $build/reports/pin_timing_${corner}_setup.rpt
puts [read [set handle [open $build/reports/pin_timing_$corner.txt]]]
close $handle
