# ----------------------------------------------------------------------------
# flat_timing.tcl: top and lane netlists timed flat at one corner
# ----------------------------------------------------------------------------
# The lane is read as its routed netlist, not its timing view, so paths into
# and out of its registers are timed through its own cells and wires.

set build  $::env(BUILD_DIR)
set lane   $::env(LANE_DIR)
set corner $::env(CORNER)
source flow/common/platform.tcl

read_timing [list $corner]
read_verilog $lane/final.v
read_verilog $build/final.v
link_design $design

# ---- Parasitics -------------------------------------------------------------
# The top's own nets from its extraction, each lane from the lane's
# extraction at this corner under its instance path. Nets that the flow
# named with a bit in the middle (raw_data[80]_port) are escaped identifiers
# in the netlists, but bare in the SPEF, where the reader takes them for bus
# bits and finds no net under an instance path. Copies with those brackets
# escaped are read instead.
proc escaped_copy {source target} {
    set handle [open $source]
    set text [read $handle]
    close $handle
    regsub -all {([^\\\s])\[([0-9]+)\]([A-Za-z_])} $text {\1\\[\2\\]\3} text
    set handle [open $target w]
    puts -nonewline $handle $text
    close $handle
}
set spef_dir $build/reports/flat_spef
file mkdir $spef_dir
escaped_copy $build/final.spef $spef_dir/$design.spef
escaped_copy $lane/views/${lane_design}_$corner.spef $spef_dir/${lane_design}_$corner.spef

read_spef $spef_dir/$design.spef
set lanes [lsort -dictionary [lmap cell [get_cells u_lane*] { get_full_name $cell }]]
if {[llength $lanes] != 8} { error "expected 8 lanes, found [llength $lanes]" }
foreach name $lanes {
    read_spef -path $name $spef_dir/${lane_design}_$corner.spef
}
report_parasitic_annotation -report_unannotated > $build/reports/flat_${corner}_annotation.rpt

# ---- Constraints ------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ---- Figures ----------------------------------------------------------------
set figures [open $build/reports/flat_$corner.txt w]
proc figure {name value} {
    upvar figures figures
    puts $figures [format "%-36s %s" $name $value]
}
figure setup_slack_${corner}_ps [format %.1f [worst_slack -max]]
figure setup_tns_${corner}_ps   [format %.1f [total_negative_slack -max]]
figure hold_slack_${corner}_ps  [format %.1f [worst_slack -min]]
figure hold_tns_${corner}_ps    [format %.1f [total_negative_slack -min]]

# Hops across the lane edge: S2 into the lanes' registers, the neighbour
# registers into the lanes' registers, and the lanes' output registers into
# the merge register.
proc hop_slack {side args} {
    set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1]
    if {![llength $paths]} { return "none" }
    format %.1f [get_property [lindex $paths 0] slack]
}
set into [get_pins -hierarchical u_lane*/raw_data*]
set nbr  [get_pins -hierarchical u_lane*/nbr_*]
set out  [get_pins -hierarchical u_lane*/corr_data*]
figure into_lane_setup_${corner}_ps   [hop_slack max -through $into]
figure into_lane_hold_${corner}_ps    [hop_slack min -through $into]
figure nbr_into_lane_setup_${corner}_ps [hop_slack max -through $nbr]
figure nbr_into_lane_hold_${corner}_ps  [hop_slack min -through $nbr]
figure out_of_lane_setup_${corner}_ps [hop_slack max -through $out]
figure out_of_lane_hold_${corner}_ps  [hop_slack min -through $out]

# ---- Hold cells -------------------------------------------------------------
# Cells that the repairs added for hold, by their names, at each level.
set top_hold 0
set lane_hold 0
foreach cell [get_cells -hierarchical hold*] {
    if {[string match u_lane*/* [get_full_name $cell]]} { incr lane_hold } else { incr top_hold }
}
figure hold_cells_top    $top_hold
figure hold_cells_lanes  $lane_hold
figure registers         [llength [all_registers -edge_triggered]]
close $figures

report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/flat_${corner}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/flat_${corner}_hold_paths.rpt
report_checks -path_delay min -through $into -digits 1 -format full_clock_expanded > $build/reports/flat_${corner}_into_lane.rpt
report_checks -path_delay min -through $out -digits 1 -format full_clock_expanded > $build/reports/flat_${corner}_out_of_lane.rpt
report_checks -path_delay min -through $nbr -digits 1 -format full_clock_expanded > $build/reports/flat_${corner}_nbr_into_lane.rpt
puts [read [set handle [open $build/reports/flat_$corner.txt]]]
close $handle
