# ----------------------------------------------------------------------------
# abstract.tcl: lane LEF, or its timing view at one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own: with several corners loaded
# the fast view would take the slow clock-to-output.

set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
source flow/common/platform.tcl

read_physical

# ---- LEF --------------------------------------------------------------------
# Every layer that the lane uses is closed over its whole area. M6 holds
# only the supply straps, which stay in the abstract as pins, so its full
# obstruction is taken out again: the top routes over the lanes on M6
# between those straps, and on M7.
if {$corner eq ""} {
    read_db $build/$::env(STAGE_IN)
    set lef $build/abstract/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    set handle [open $lef]
    set text [read $handle]
    close $handle
    set pattern {\n    LAYER M6 ;\n     RECT [^\n]*;}
    if {[regsub -all $pattern $text {} text] != 1} { error "no single M6 obstruction found in $lef" }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
    exit
}

# ---- Timing view ------------------------------------------------------------
read_timing $corner
read_db $build/$::env(STAGE_IN)
set ::abstract_view 1
read_sdc $::env(SDC_FUNC)
set_wire_values
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $build/abstract/${design}_$corner.lib
