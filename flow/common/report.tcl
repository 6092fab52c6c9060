# ----------------------------------------------------------------------------
# report.tcl: slack, size and grid figures of a placed level
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set mode  $::env(MODE)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/$::env(STAGE_IN)
read_sdc $::env(SDC)
set_wire_values $signal_rc_layers
estimate_parasitics -placement

set out [file join $build reports]
file mkdir $out
set figures [open $out/$mode.txt w]
proc figure {name value} {
    upvar figures figures
    puts $figures [format "%-28s %s" $name $value]
}

# ---- Constraints ------------------------------------------------------------
check_setup -verbose > $out/${mode}_check_setup.rpt
set found {unconstrained 0 input 0 output 0}
set text [read [set handle [open $out/${mode}_check_setup.rpt]]]
close $handle
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (unconstrained|input|output) } $line -> count kind]} {
        dict incr found $kind $count
    }
}
figure unconstrained_endpoints [dict get $found unconstrained]
figure missing_input_delays    [dict get $found input]
figure missing_output_delays   [dict get $found output]

# ---- Slack by corner --------------------------------------------------------
foreach corner {ss ff} {
    foreach {side kind} {max setup min hold} {
        set slack [worst_slack -$side -corner $corner]
        set tns   [total_negative_slack -$side -corner $corner]
        figure ${kind}_slack_${corner}_ps [format %.1f $slack]
        figure ${kind}_tns_${corner}_ps [format %.1f $tns]
    }
    report_checks -path_delay max -corner $corner -group_path_count 20 -fields {fanout capacitance slew} \
        -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_setup_paths.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -digits 1 > $out/${mode}_${corner}_hold_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${mode}_electrical.rpt

# ---- Size -------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[string match TAPCELL* [$master getName]]} { incr taps; set cell_area [expr {$cell_area + $area}]; continue }
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set cell_area [expr {$cell_area + $area}]
}
figure cells $cells
figure tap_cells $taps
figure slvt_share_pct [format %.2f [expr {100.0 * $slvt / max(1, $cells)}]]
figure cell_area_um2 [format %.1f $cell_area]
figure macro_area_um2 [format %.1f $macro_area]
figure core_area_um2 [format %.1f $core_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure die_width_um  [format %.3f [expr {[[$block getDieArea] dx] / double($dbu)}]]
figure die_height_um [format %.3f [expr {[[$block getDieArea] dy] / double($dbu)}]]

# ---- Placement and grid -----------------------------------------------------
set placement_faults [catch {check_placement -verbose} message]
figure placement_legal [expr {$placement_faults ? 0 : 1}]

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
figure unconnected_supply_pins $unconnected
foreach net {VDD VSS} {
    figure grid_${net}_ok [expr {[catch {check_power_grid -net $net} message] ? 0 : 1}]
}

# ---- Congestion -------------------------------------------------------------
# A global route of a copy of the placement, with the kit's usual 25% of
# each layer kept back; the crowded places go to a report.
if {$mode eq "func"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    figure routable [check_routability -allow_congestion -report_file $out/congestion.rpt]
}

close $figures
puts [read [set handle [open $out/$mode.txt]]]
close $handle
