# ----------------------------------------------------------------------------
# hold_paths.tcl: the hold misses that repair will pad, by class and cause
# ----------------------------------------------------------------------------
# Input ports launch at the port budget's reference register.

set build  $::env(BUILD_DIR)
set level  $::env(LEVEL)
set stage  $::env(STAGE_IN)
set margin [expr {[info exists ::env(HOLD_PROBE_MARGIN)] ? $::env(HOLD_PROBE_MARGIN) : 10.0}]
source flow/common/platform.tcl

if {![file readable $build/$stage]} { error "hold_paths: cannot read $build/$stage" }
read_physical
read_timing {ss ff}
read_db $build/$stage
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source [level_file settings.tcl]
set_wire_values $signal_rc_layers
set block [ord::get_db_block]
proc plain {name} { string map {\\ {}} $name }

# ---- Delay cells taken out --------------------------------------------------
# Each cell's endpoints are found through buffers, delay cells and gates
# before it goes.
proc fed_ends {inst} {
    set ends {}
    set front [list $inst]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal]} continue
                set net [$output getNet]
                if {$net eq "NULL"} continue
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends [$bterm getName] }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set master [$load getMaster]
                    if {[$master isBlock] || [$master isSequential] || [regexp {^(DLL|DHL)} [$master getName]]} {
                        lappend ends [plain [$load getName]]/[[$iterm getMTerm] getName]
                    } elseif {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    lsort -unique $ends
}
set stripped {}
if {[info exists ::env(HOLD_PROBE_STRIP)] && $::env(HOLD_PROBE_STRIP) ne ""} {
    foreach inst [$block getInsts] {
        if {![string match $::env(HOLD_PROBE_STRIP) [$inst getName]]} continue
        dict set stripped [$inst getName] [fed_ends $inst]
    }
    # remove_buffers with no name would take out every buffer.
    if {![dict size $stripped]} { error "hold_paths: no cell matches $::env(HOLD_PROBE_STRIP)" }
    remove_buffers {*}[dict keys $stripped]

    # The repair leaves a cell next to a port; its loads go on its input's net.
    set bypassed 0
    foreach name [dict keys $stripped] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set input {}
        set output {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$input eq "" || $output eq "" || $input eq "NULL" || $output eq "NULL"} {
            error "hold_paths: $name has no input or output net"
        }
        if {[llength [$input getBTerms]] && [llength [$output getBTerms]]} {
            error "hold_paths: $name stands between two ports"
        }
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst} continue
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr bypassed
    }
    puts "hold_paths: [dict size $stripped] delay cells taken out, $bypassed of them by hand"
}

if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    read_spef $::env(SPEF_IN)
    set wires spef
} elseif {[info exists ::env(HOLD_PROBE_ROUTE)] && $::env(HOLD_PROBE_ROUTE)} {
    # As the routing stage times its repair: on global routes.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    estimate_parasitics -global_routing
    set wires global-route
} else {
    estimate_parasitics -placement
    set wires placement
}

# ---- Reference register of the port budgets ---------------------------------
# A port of the mean launches at its clock's reference register; the ADC
# inputs count from the clock at the pin.
set references {}
foreach clock [all_clocks] {
    set budget [at_mean_arrival [get_name $clock]]
    set at [lsearch $budget -reference_pin]
    if {$at >= 0} { dict set references [get_name $clock] [plain [get_full_name [lindex $budget $at+1]]] }
}

# Instance names in the database may keep the escapes of the netlist.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    expr {$inst eq "NULL" ? "" : $inst}
}

# ---- Clock arrival at a pin: early and late -----------------------------------
set arrivals {}
proc clock_at {pin corner} {
    global arrivals
    if {![dict exists $arrivals $corner $pin]} {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "hold_paths: no clock arrival at $pin"
        }
        dict set arrivals $corner $pin [list $early $late]
    }
    dict get $arrivals $corner $pin
}

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return macro
}

proc clock_pin_of {inst} {
    foreach pin {CLK clk core_clk} {
        if {[$inst findITerm $pin] ne "NULL"} { return [$inst getName]/$pin }
    }
    return {}
}

# ---- Classes ----------------------------------------------------------------
# The classes and their order are those of the hold cell count.
proc port_class {port} {
    global level
    regsub {\[.*} $port {} base
    if {$level eq "lane"} {
        switch -glob -- $base {
            raw_*   { return raw_data_inputs }
            nbr_*   { return nbr_data_inputs }
            ctl_*   { return ctl_inputs }
            rst_n   { return rst_inputs }
        }
    } elseif {[string match adc_* $base]} {
        return adc_inputs
    }
    return other
}

proc path_class {start start_inst end_pin end_inst} {
    global level
    if {[regexp {/SI$} $end_pin]} { return scan_shift }
    if {$start_inst eq ""} { return [port_class $start] }
    set start_master [[$start_inst getMaster] getName]
    set end_master [expr {$end_inst eq "" ? "" : [[$end_inst getMaster] getName]}]
    if {$level eq "top"} {
        if {[string match u_stream.pin_* [$start_inst getName]]} { return s1_to_s2 }
        if {$end_master eq $::lane_design} {
            return [expr {[string match */nbr_* $end_pin] ? "lane_nbr_inputs" : "lane_inputs"}]
        }
        if {$start_master eq $::lane_design} {
            return [expr {[string match */corr_* $start] ? "merge_inputs" : "lane_outputs"}]
        }
    } elseif {$end_inst ne "" && [[$end_inst getMaster] isBlock]} {
        return sram_pins
    }
    if {$end_inst eq ""} { return other }
    return register_to_register
}

# ---- Paths ------------------------------------------------------------------
proc path_row {path_end corner} {
    global block
    set slack [get_property $path_end slack]
    set end_pin [plain [get_full_name [get_property $path_end endpoint]]]
    set points [get_property $path_end points]
    set start [plain [get_full_name [get_property [lindex $points 0] pin]]]
    set start_inst {}
    set end_inst {}
    if {[regexp {^(.*)/[^/]+$} $start -> name]} { set start_inst [find_inst $name] }
    if {[regexp {^(.*)/([^/]+)$} $end_pin -> name]} { set end_inst [find_inst $name] }
    set class [path_class $start $start_inst $end_pin $end_inst]

    # Launch: the register's clock pin, the reference register for a port
    # of the mean, and the clock at the pin for an ADC input.
    global references
    set launch {}
    if {$start_inst ne ""} {
        set pin [clock_pin_of $start_inst]
        if {$pin ne ""} { set launch [lindex [clock_at $pin $corner] 0] }
    } elseif {[string match adc_* $start]} {
        set launch 0.0
    } else {
        set clock [get_name [get_property $path_end startpoint_clock]]
        if {[dict exists $references $clock]} {
            set launch [lindex [clock_at [dict get $references $clock] $corner] 0]
        }
    }
    set capture {}
    if {$end_inst ne ""} {
        set pin [clock_pin_of $end_inst]
        if {$pin ne ""} { set capture [lindex [clock_at $pin $corner] 1] }
    }

    set vt_launch [expr {$start_inst eq "" ? "port" : [flavour [[$start_inst getMaster] getName]]}]
    set vt_capture [expr {$end_inst eq "" ? "port" : [flavour [[$end_inst getMaster] getName]]}]
    set data {L 0 SL 0 R 0}
    set seen {}
    foreach point $points {
        set name [plain [get_full_name [get_property $point pin]]]
        if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} continue
        if {$start_inst ne "" && $inst_name eq [$start_inst getName]} continue
        if {$end_inst ne "" && $inst_name eq [$end_inst getName]} continue
        if {[dict exists $seen $inst_name]} continue
        dict set seen $inst_name 1
        set inst [find_inst $inst_name]
        if {$inst eq ""} continue
        set vt [flavour [[$inst getMaster] getName]]
        if {[dict exists $data $vt]} { dict incr data $vt }
    }
    list $class $end_pin $start $slack $corner $launch $capture $vt_launch $vt_capture \
        [dict get $data L] [dict get $data SL] [dict get $data R]
}

# Each endpoint's worst path of the two corners.
set worst {}
foreach corner {ss ff} {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set end_pin [plain [get_full_name [get_property $path_end endpoint]]]
        set slack [get_property $path_end slack]
        if {[dict exists $worst $end_pin] && [lindex [dict get $worst $end_pin] 0] <= $slack} continue
        dict set worst $end_pin [list $slack $corner $path_end]
    }
}
set rows {}
set under {}
dict for {end_pin found} $worst {
    lassign $found slack corner path_end
    set row [path_row $path_end $corner]
    lappend rows $row
    dict set under $end_pin $row
}

# ---- Delay cells against their endpoints ------------------------------------
# A cell pads a miss when one of its endpoints was under the margin, and
# keeps slack in hand when all of them met it. Its class is that of its
# worst endpoint.
proc end_object {end} {
    if {[string first / $end] < 0} { return [get_ports $end] }
    get_pins [string map {[ \\[ ] \\]} $end]
}
set cell_rows {}
dict for {name ends} $stripped {
    set picked {}
    foreach end $ends {
        if {![dict exists $under $end]} continue
        if {$picked eq "" || [lindex [dict get $under $end] 3] < [lindex $picked 3]} { set picked [dict get $under $end] }
    }
    set kind missed
    if {$picked eq ""} {
        set kind met
        foreach end $ends {
            foreach corner {ss ff} {
                set path_end [find_timing_paths -to [end_object $end] -path_delay min -corner $corner -group_path_count 1]
                if {![llength $path_end]} continue
                if {$picked eq "" || [get_property $path_end slack] < [lindex $picked 3]} {
                    set picked [path_row $path_end $corner]
                }
            }
        }
    }
    if {$picked eq ""} {
        lappend cell_rows [list untimed $kind $name [lindex $ends 0] {}]
    } else {
        lappend cell_rows [list [lindex $picked 0] $kind $name [lindex $picked 1] [lindex $picked 3]]
    }
}

# ---- Report -----------------------------------------------------------------
set tag [expr {[info exists ::env(HOLD_PROBE_TAG)] ? $::env(HOLD_PROBE_TAG) : [file rootname $stage]}]
set tsv [open $build/reports/hold_paths_$tag.tsv w]
puts $tsv "class\tendpoint\tstartpoint\tslack_ps\tcorner\tlaunch_ps\tcapture_ps\tvt_launch\tvt_capture\tdata_L\tdata_SL\tdata_R"
foreach row $rows { puts $tsv [join $row \t] }
close $tsv
if {[dict size $stripped]} {
    set tsv [open $build/reports/hold_paths_${tag}_cells.tsv w]
    puts $tsv "class\tends\tcell\tendpoint\tslack_ps"
    foreach row $cell_rows { puts $tsv [join $row \t] }
    close $tsv
}

proc mean {values} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $build/reports/hold_paths_$tag.txt w]
puts $out "hold_paths: $build/$stage, $wires wires, SS and FF, endpoints under $margin ps of hold slack"
if {[dict size $stripped]} {
    puts $out "delay cells taken out: [dict size $stripped] matching $::env(HOLD_PROBE_STRIP)"
}
dict for {clock pin} $references { puts $out "reference register of $clock: $pin" }
puts $out [format "%-22s %5s %5s %9s %8s %8s %8s %8s %-11s %-11s %-9s %7s %7s" class ends ss/ff deficit worst \
    launch capture skew "launch L/SL" "capture L/SL" "data L/SL" "cells" "at met"]
set classes [lsort -unique [concat [lmap row $rows { lindex $row 0 }] [lmap row $cell_rows { lindex $row 0 }]]]
foreach class $classes {
    set picked [lsearch -all -inline -index 0 $rows $class]
    set deficit 0.0
    set least 1e9
    set skews {}
    set counts {lL 0 lSL 0 cL 0 cSL 0 dL 0 dSL 0 ss 0 ff 0}
    foreach row $picked {
        lassign $row - - - slack corner launch capture vl vc dl dsl
        set deficit [expr {$deficit + $margin - $slack}]
        set least [expr {min($least, $slack)}]
        if {$launch ne "" && $capture ne ""} { lappend skews [expr {$capture - $launch}] }
        if {$vl in {L SL}} { dict incr counts l$vl }
        if {$vc in {L SL}} { dict incr counts c$vc }
        dict incr counts dL $dl
        dict incr counts dSL $dsl
        dict incr counts $corner
    }
    set cells [lsearch -all -inline -index 0 $cell_rows $class]
    set at_met [llength [lsearch -all -index 1 $cells met]]
    puts $out [format "%-22s %5d %5s %9.1f %8s %8s %8s %8s %-11s %-11s %-9s %7s %7s" $class [llength $picked] \
        "[dict get $counts ss]/[dict get $counts ff]" $deficit \
        [expr {[llength $picked] ? [format %.1f $least] : "-"}] \
        [mean [lmap row $picked { lindex $row 5 }]] [mean [lmap row $picked { lindex $row 6 }]] \
        [mean $skews] "[dict get $counts lL]/[dict get $counts lSL]" \
        "[dict get $counts cL]/[dict get $counts cSL]" "[dict get $counts dL]/[dict get $counts dSL]" \
        [expr {[dict size $stripped] ? [llength $cells] : "-"}] [expr {[dict size $stripped] ? $at_met : "-"}]]
}
set met [llength [lsearch -all -index 1 $cell_rows met]]
puts $out [format "%-22s %5d %5s %9s %8s %8s %8s %8s %-11s %-11s %-9s %7s %7s" all [llength $rows] "" "" "" "" "" "" "" "" "" \
    [expr {[dict size $stripped] ? [llength $cell_rows] : "-"}] [expr {[dict size $stripped] ? $met : "-"}]]
close $out
puts [read [set handle [open $build/reports/hold_paths_$tag.txt]]]
close $handle
