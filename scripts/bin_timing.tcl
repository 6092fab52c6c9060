# ----------------------------------------------------------------------------
# bin_timing.tcl: final layout timed at the 1.0 GHz bin
# ----------------------------------------------------------------------------
# The ADC and DDC delays are absolute and stay as written. A record of the
# bin, not a sign-off.

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/final.odb

# A copy of the constraints with only the core_clk period changed, so that
# every delay and exception stays tied to its clock.
set handle [open $::env(SDC_FUNC)]
set text [read $handle]
close $handle
if {![regsub {(create_clock -name core_clk -period )([0-9.]+)} $text "\\1$::env(BIN_PERIOD)" bin_text]} {
    error "no core_clk period in $::env(SDC_FUNC)"
}
regexp {create_clock -name core_clk -period ([0-9.]+)} $text -> period
set bin_sdc [file rootname $::env(BIN_OUT)].sdc
set handle [open $bin_sdc w]
puts -nonewline $handle $bin_text
close $handle

set ::clock_tree_built 1
read_sdc $bin_sdc
set_propagated_clock [all_clocks]
set_wire_values $signal_rc_layers
read_spef $build/final.spef

# ---- Figures ----------------------------------------------------------------
set figures [open $::env(BIN_OUT) w]
puts $figures [format "%-28s %.1f" signed_off_period_ps $period]
puts $figures [format "%-28s %.1f" bin_period_ps [get_property [get_clocks core_clk] period]]
foreach corner {ss ff} {
    puts $figures [format "%-28s %.1f" setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
    puts $figures [format "%-28s %.1f" hold_slack_${corner}_ps  [worst_slack -min -corner $corner]]
}
close $figures
puts [read [set handle [open $::env(BIN_OUT)]]]
close $handle
