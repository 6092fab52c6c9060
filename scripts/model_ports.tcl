# ----------------------------------------------------------------------------
# model_ports.tcl: top's port slacks, timing model against netlist
# ----------------------------------------------------------------------------
# The model and the netlist both read the hand-off SDC with the budgets
# counted from the clock at the pin, since the model has no register to
# refer to. The model session leaves out the exceptions on inner cells,
# which the model drops, and the derates, which its arcs hold.

set view   $::env(VIEW)
set corner $::env(CORNER)
set out    $::env(OUT)
source flow/common/platform.tcl
source flow/common/port_slack.tcl

# ---- Liberty ----------------------------------------------------------------
define_corners $corner
foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
}

# ---- Design -----------------------------------------------------------------
set netlist $::env(HANDOFF_TOP)/final.v
if {$view eq "model"} {
    read_liberty -corner $corner $::env(HANDOFF_TOP)/${design}_$corner.lib

    # The wrapper takes the port declarations of the routed netlist.
    set handle [open $netlist]
    set header {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s} $line]} { lappend header [string trim $line] }
        if {[regexp {^\s*wire\s} $line]} break
    }
    close $handle
    set names [lmap line $header { string trimright [lindex $line end] ";" }]
    set wrapper $out/${design}_model_$corner.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_model ([join $names {, }]);"
    foreach line $header { puts $handle "  $line" }
    puts $handle "  $design u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_model
} else {
    read_liberty -corner $corner $::env(HANDOFF_LANE)/${lane_design}_$corner.lib
    read_verilog $netlist
    link_design $design
    read_spef -corner $corner $::env(HANDOFF_TOP)/${design}_$corner.spef
}

# ---- Constraints ------------------------------------------------------------
set handle [open $::env(HANDOFF_TOP)/${design}_func.sdc]
set text [read $handle]
close $handle
regsub -all {\\\n} $text { } text
set lines {}
foreach line [split $text \n] {
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    if {$view eq "model" && [regexp {get_cells|get_pins|^set_timing_derate} $line]} continue
    lappend lines $line
}
set sdc $out/${design}_func_${view}_$corner.sdc
set handle [open $sdc w]
puts $handle [join $lines \n]
close $handle
read_sdc $sdc

# ---- Figures ----------------------------------------------------------------
set handle [open $out/model_ports_${view}_$corner.txt w]
foreach line [port_slack_lines top $corner] { puts $handle $line }
proc port_slack {ends port side corner} {
    set worst none
    foreach path [find_timing_paths $ends [get_ports $port] -path_delay $side -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    expr {$worst eq "none" ? "none" : [format %.2f $worst]}
}
foreach {direction ends} {outputs -to inputs -from} {
    foreach port [lsort -dictionary [lmap object [all_$direction] { get_full_name $object }]] {
        foreach {side check} {max setup min hold} {
            puts $handle [format "port:%-20s %-3s %-6s %s" $port $corner $check [port_slack $ends $port $side $corner]]
        }
    }
}

# ---- Paths under the FIFO exceptions ----------------------------------------
# The number of timed paths from the registers of each exception to an
# output port, which the model would time without it.
if {$view eq "netlist"} {
    foreach cells {u_cmd_fifo.wr_gray* u_cmd_fifo.entry* u_cmd_fifo.rd_gray*
                   u_resp_fifo.wr_gray* u_resp_fifo.entry* u_resp_fifo.rd_gray*} {
        set registers [get_cells $cells]
        if {![llength $registers]} { error "no register matches $cells" }
        foreach {side check} {max setup min hold} {
            set paths [find_timing_paths -from $registers -to [all_outputs] -path_delay $side \
                           -corner $corner -group_path_count 1000 -endpoint_path_count 1]
            puts $handle [format "fifo:%-20s %-3s %-6s %d" $cells $corner $check [llength $paths]]
        }
    }
}
close $handle
