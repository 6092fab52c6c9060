# ----------------------------------------------------------------------------
# views.tcl: routed lane LEF, or its timing view at one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own: with several corners loaded
# the fast view would take the slow clock-to-output.

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set views  $build/views
source flow/common/platform.tcl

file mkdir $views
read_physical

# ---- LEF --------------------------------------------------------------------
# The obstructions are opened for the top as abstract_lef.tcl describes.
if {$corner eq ""} {
    read_db $build/$::env(STAGE_IN)
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    source flow/lane/abstract_lef.tcl
    source [level_file settings.tcl]
    open_abstract $lef [expr {[info exists clock_pin_margin] ? $clock_pin_margin : 0}]
    exit
}

# ---- Parasitics -------------------------------------------------------------
read_timing $corner
read_db $build/$::env(STAGE_IN)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# ---- Timing view ------------------------------------------------------------
# The SDC is read without driving cells, which the model would count into
# every arc, and with the port budgets on the built tree.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# ---- Register latency -------------------------------------------------------
# The timing view gives only the shortest and longest clock path. The top
# balances its branches against the mean arrival at the lane's registers,
# which is written beside the view. It is taken with the clock pin driven
# as the lane's port budgets assume, by a BUFx4.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports core_clk]
set handle [open $views/${design}_${corner}_clock.txt w]
puts $handle [format "register_latency_ps %.2f" [mean_clock_arrival core_clk $corner]]
close $handle
