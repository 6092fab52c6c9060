# ----------------------------------------------------------------------------
# route.tcl: top global route, repair and detailed route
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

# ---- Lane branch ------------------------------------------------------------
# The lane branch is balanced after the tree only. On global routes the
# register trees read about 70 ps later at FF than extraction gives, and a
# balance here left the lanes' registers 31 ps behind S2 and missed hold by
# 17 ps into the lanes.
source flow/top/balance.tcl
set block [ord::get_db_block]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} { dict set lanes [$inst getName] $inst }
}
foreach corner {ss ff} {
    puts $figures [format "%-28s %.1f" groute_lane_target_${corner}_ps [lane_target $corner]]
    puts $figures [format "%-28s %.1f" groute_lane_registers_${corner}_ps [lane_registers $corner]]
    puts $figures [format "%-28s %.1f" groute_s1_${corner}_ps [register_mean $corner $s1_cells]]
    puts $figures [format "%-28s %.1f" groute_north_${corner}_ps [north_mean $corner]]
    puts $figures [format "%-28s %.1f" groute_ddc_latest_${corner}_ps [register_latest $corner u_stream.ddc_*]]
    puts $figures [format "%-28s %.1f" groute_port_register_mean_${corner}_ps [port_register_mean $corner]]
}

# ---- Repair on global routes ------------------------------------------------
# Timing repair only: on global routes, repair_design took 11,404 nets for
# too near their limits and put in 24,400 buffers, which left an overflow of
# 91,337 tracks. Slew and load were repaired after the tree, and their few
# misses on routed wires are reported at the end. The design is routed
# again in full after the repairs. Hold is left to the repair on extracted
# wires after routing: global routes put the register trees about 70 ps
# late at FF, and hold buffers added here against S2 broke setup from S1
# at SS by 18 ps.
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# The setup repair still ends by padding the hold misses of the global
# routes, with 50 to 421 cells. Of the 68 that one build kept, 56 stood
# between the S1 latches and S2, where the routed layout keeps over 150 ps
# of hold slack at FF. They are taken out, so that hold is repaired on
# extracted wires alone.
set route_holds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![dict exists $cells_before $name]} { lappend route_holds $name }
}
if {[llength $route_holds]} {
    remove_buffers {*}$route_holds
}

# The command leaves some of them in, and their loads go back on their
# input by hand. A load may be kept from edits, such as a port's buffer.
set bypassed 0
foreach name $route_holds {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} { error "route: $name drives a port" }
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr bypassed
}
puts "route: [llength $route_holds] hold cells of the setup repair taken out, $bypassed of them by hand"
detailed_placement

# ---- Slew misses ------------------------------------------------------------
# Each net of up to eight loads that breaks the slew limit on global routes
# gets a strong buffer: beside its driver where that is a lane's output,
# whose own port buffer is weak, or a logic cell, else at the middle of its
# loads, which a strong driver far away reached over a long wire. Buffers
# put halfway between stood over the lanes, were legalized far off and made
# it worse (up to 560 ps).
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set slew_cell BUFx12f_ASAP7_75t_L
with_output_to_variable text { report_check_types -max_slew -violators }
set nets {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set net [get_nets -of_objects [get_pins $pin]]
    if {[llength $net]} { dict set nets [get_full_name $net] 1 }
}

proc middle {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $iterms] / [[ord::get_db_block] getDefUnits]}] \
         [expr {$y / [llength $iterms] / [[ord::get_db_block] getDefUnits]}]
}

set slew_buffers 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [llength $loads] > 8} continue
    if {[[[$driver getInst] getMaster] isBlock] || [weak_driver [$driver getInst]]} {
        set place [middle [list $driver]]
    } else {
        set place [middle $loads]
    }
    insert_buffer -buffer_cell $slew_cell -net $name -location $place \
        -buffer_name slew_buffer$slew_buffers -net_name slew_buffer$slew_buffers
    set buffer [inserted $name *slew_buffer$slew_buffers]
    put $buffer {*}$place
    settle $buffer
    incr slew_buffers
}
puts "slew: $slew_buffers nets buffered"
detailed_placement
global_route -congestion_report_file $build/reports/congestion_repair.rpt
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

set markers 0
set handle [open $build/reports/route_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $handle
puts $figures [format "%-28s %d" slew_buffers $slew_buffers]
puts $figures [format "%-28s %d" router_markers $markers]
close $figures
puts [read [set handle [open $build/reports/route.txt]]]
close $handle

write_db $build/9_route.odb
