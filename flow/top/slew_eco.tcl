# ----------------------------------------------------------------------------
# slew_eco.tcl: top slew repair on extracted wires of the routed layout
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
unset_case_analysis [get_ports scan_en]
source flow/top/balance.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Misses -----------------------------------------------------------------
# Global routes put these nets under the limit; extraction at SS reads up to
# 391 ps against 320, on the top of the scan enable tree and on long nets
# into the S2 registers of lane columns 2 and 3. Sign-off read 325 ps at FF
# on scan enable pins that the flow's extraction put under the limit, so
# nets are repaired from 20 ps under the kit's limit of 320 ps.
set_max_transition 300 [current_design]

proc slew_misses {tag} {
    global build platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/reports/eco_$tag.spef
    read_spef $build/reports/eco_$tag.spef
    # Sign-off reads slews on the test-mode net, which the functional mode
    # holds at 0 (454 ps at the derivative's reset synchronizer bypass
    # gates, run 069), so the case is lifted for this read alone.
    unset_case_analysis [get_ports test_mode]
    with_output_to_variable text { report_check_types -max_slew -violators }
    set_case_analysis 0 [get_ports test_mode]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        set net [get_nets -of_objects [get_pins $pin]]
        if {[llength $net]} { dict set nets [get_full_name $net] 1 }
    }
    puts "slew eco: [dict size $nets] nets over the limit ($tag)"
    return [dict keys $nets]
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

# ---- Edits ------------------------------------------------------------------
# A buffer under BUFx12 that drives the net is sized up to BUFx24; a lane
# output, a delay cell, a kept port buffer, a logic cell or an inverter
# under INVx4 gets a strong buffer beside it; a strong driver far from its
# loads gets one at their middle, which takes their spread off the long
# wire. A small inverter cannot drive the wire to a buffer at its loads'
# middle within the limit. Where that middle stands more than 100 um from
# the driver, the wire itself is too long, so the buffer goes halfway
# along it instead: a BUFx24 read 365 ps at a buffer beside its one load
# 195 um away (run 081). Every net whose pins change loses its wires and is
# routed anew. The repair runs twice: before the last hold repair and after
# it, since its delay cells can drive long wires too.
set slew_wire_limit 100.0
set slew_index 0
proc repair_slews {names tag} {
    global build signal_layers clock_layers slew_index slew_wire_limit
    set block [ord::get_db_block]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -start_incremental

    set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set touched {}
    set changed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq "" || ![llength $loads]} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUFx([0-9]+)} $master -> size] && $size < 12 && ![$inst isDoNotTouch]} {
            $inst swapMaster $strong
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { dict set touched [[$iterm getNet] getName] 1 }
            }
            dict set changed [$inst getName] 1
            puts "slew eco: $name, [$inst getName] from $master to [$strong getName]"
            continue
        }
        if {[[$inst getMaster] isBlock] || [string match HB* $master] || [$inst isDoNotTouch] || [weak_driver $inst]
            || [regexp {^INVx[1-3]_} $master]} {
            set place [middle [list $driver]]
        } else {
            set place [middle $loads]
            lassign [middle [list $driver]] driver_x driver_y
            lassign $place load_x load_y
            if {abs($load_x - $driver_x) + abs($load_y - $driver_y) > $slew_wire_limit} {
                set place [list [expr {($driver_x + $load_x) / 2.0}] [expr {($driver_y + $load_y) / 2.0}]]
            }
        }
        if {[$inst isDoNotTouch]} {
            # A kept driver's net takes no buffer after it, so the new one
            # goes in front of every load, kept gates among them.
            keep_gates 0
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
                -load_pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }] \
                -location $place -buffer_name slew_eco$slew_index -net_name slew_eco$slew_index
            keep_gates 1
            set buffer [[lindex $loads 0] getInst]
            foreach iterm [$net getITerms] {
                if {[string match *slew_eco$slew_index* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
            }
        } else {
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -location $place \
                -buffer_name slew_eco$slew_index -net_name slew_eco$slew_index
            set buffer [inserted $name *slew_eco$slew_index]
        }
        put $buffer {*}$place
        settle $buffer
        dict set changed [$buffer getName] 1
        dict set touched $name 1
        foreach other [$block getNets] {
            if {[string match *slew_eco$slew_index* [$other getName]]} { dict set touched [$other getName] 1 }
        }
        puts "slew eco: $name, buffer at $place"
        incr slew_index
    }

    # Only the new and resized cells move: the others are locked meanwhile.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    connect_supplies

    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    detailed_route -output_drc $build/reports/eco_${tag}_drc.rpt -verbose 1
    set markers 0
    set handle [open $build/reports/eco_${tag}_drc.rpt]
    foreach line [split [read $handle] \n] {
        if {[string match "violation type*" $line]} { incr markers }
    }
    close $handle
    puts "slew eco: [dict size $touched] nets routed anew, $markers router markers ($tag)"
    if {$markers} { error "$markers router markers after the slew repair ($tag)" }
}

repair_slews [slew_misses before] slew

# ---- Hold on extracted wires ------------------------------------------------
# The last hold misses are repaired on the routed layout's own extraction,
# with the margin that covers its largest difference from sign-off's
# extraction at FF (flow/backend.mk).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_hold.spef
read_spef $build/reports/eco_hold.spef
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
foreach corner {ss ff} {
    puts [format "hold eco: before, hold %.1f ps at %s, setup %.1f ps" \
        [worst_slack -min -corner $corner] $corner [worst_slack -max -corner $corner]]
}
global_route -start_incremental
allow_delay_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 {*}$::env(ECO_HOLD_ARGS)
set changed {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    dict set changed $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] 1 }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $changed [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
connect_supplies
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_hold_drc.rpt -verbose 1
set markers 0
set handle [open $build/reports/eco_hold_drc.rpt]
foreach line [split [read $handle] \n] {
    if {[string match "violation type*" $line]} { incr markers }
}
close $handle
puts "hold eco: [dict size $changed] cells added or changed, [dict size $touched] nets routed anew, $markers router markers"
if {$markers} { error "$markers router markers after the hold repair" }

# ---- Slews after the hold repair ----------------------------------------------
set names [slew_misses after_hold]
if {[llength $names]} { repair_slews $names after_hold }

write_db $build/9_eco.odb
