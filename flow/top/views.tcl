# ----------------------------------------------------------------------------
# views.tcl: routed top LEF, or its timing view at one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own: with several corners loaded
# the fast view would take the slow clock-to-output.

set build  $::env(BUILD_DIR)
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
source flow/common/platform.tcl

file mkdir $views
read_physical

# ---- LEF --------------------------------------------------------------------
# Every layer that the top uses is closed over its whole area, except M9:
# it holds only the supply mesh, which stays as pins, so the chip's own M9
# can land on the straps and pass between them.
if {$corner eq ""} {
    read_db $build/$::env(STAGE_IN)
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set handle [open $lef]
    set text [read $handle]
    close $handle
    set pattern {\n    LAYER M9 ;\n     RECT [^\n]*;}
    if {[regsub -all $pattern $text {} text] != 1} { error "no single M9 obstruction found in $lef" }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    exit
}

# ---- Parasitics -------------------------------------------------------------
# The lanes are read as macros, timed by their own views at this corner.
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
