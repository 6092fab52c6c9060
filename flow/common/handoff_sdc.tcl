# ----------------------------------------------------------------------------
# handoff_sdc.tcl: plain hand-off SDC from the routed session
# ----------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set level  $::env(LEVEL)
set spef   $::env(SPEF_PATTERN)
set sdc    $::env(SDC)
source flow/common/platform.tcl
source flow/common/port_slack.tcl

# ---- Routed session ---------------------------------------------------------
# All three corners in one session, each with the extraction that the
# hand-off gives for it, so the mean arrival names one register that is
# nearest the mean at every corner.
set corners {ss tt ff}
read_physical
read_timing $corners
read_verilog $::env(NETLIST)
link_design $design
foreach corner $corners {
    read_spef -corner $corner [format $spef $corner]
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ---- Hand-off SDC -----------------------------------------------------------
# The port budgets are written with the register that the mean arrival
# named as -reference_pin, so the file needs no helper to load.
write_sdc -no_timestamp $::env(SDC_OUT)

set handle [open $::env(SDC_OUT)]
set text [read $handle]
close $handle
if {[regexp {source |at_mean_arrival|mean_clock_arrival} $text]} {
    error "$::env(SDC_OUT) still calls the helper"
}

# ---- Figures of the routed session ------------------------------------------
set figures [open $::env(FIGURES_OUT) w]
foreach corner {ss ff} {
    foreach line [port_slack_lines $level $corner] { puts $figures $line }
}
close $figures
