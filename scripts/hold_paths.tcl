# ----------------------------------------------------------------------------
# hold_paths.tcl: the hold misses that repair will pad, by class and cause
# ----------------------------------------------------------------------------
# Reads a stage database of either level with its clock tree built, times it
# on placement wires, on global routes (HOLD_PROBE_ROUTE=1) or on the
# layout's SPEF (SPEF_IN) and
# takes every endpoint whose FF hold slack is under HOLD_PROBE_MARGIN ps.
# For each class of the hold cell count it writes the endpoints, their
# deficit under the margin, the launch and capture clock latencies at FF
# (launch early, capture late, as hold timing takes them), and the Vt of
# the cells on the paths: launching register, data cells, capturing
# register. Input ports launch at the port budget's reference register.
# Writes $build/reports/hold_paths_<stage>.txt and one line per endpoint to
# $build/reports/hold_paths_<stage>.tsv.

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
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
    read_spef $::env(SPEF_IN)
    set wires spef
} elseif {[info exists ::env(HOLD_PROBE_ROUTE)] && $::env(HOLD_PROBE_ROUTE)} {
    # As the routing stage times its repair: on global routes.
    source flow/$level/settings.tcl
    set_wire_values $signal_rc_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route
    estimate_parasitics -global_routing
    set wires global-route
} else {
    set_wire_values {}
    estimate_parasitics -placement
    set wires placement
}
set block [ord::get_db_block]

# ---- Reference register of the port budgets ---------------------------------
set reference {}
set budget [at_mean_arrival core_clk]
set at [lsearch $budget -reference_pin]
if {$at >= 0} { set reference [get_full_name [lindex $budget $at+1]] }

# ---- Clock arrival at a pin: early and late at FF -----------------------------
set arrivals {}
proc clock_at {pin} {
    global arrivals
    if {![dict exists $arrivals $pin]} {
        with_output_to_variable text [list report_arrival -scene ff -digits 3 $pin]
        if {![regexp {\(\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "hold_paths: no clock arrival at $pin"
        }
        dict set arrivals $pin [list $early $late]
    }
    dict get $arrivals $pin
}
if {$reference ne ""} { lassign [clock_at $reference] reference_early reference_late }

proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return macro
}

# ---- Classes ----------------------------------------------------------------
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
    } else {
        if {[string match adc_* $base]} { return adc_inputs }
    }
    return other
}

proc path_class {start start_inst end_pin end_inst} {
    global level
    set end_master [expr {$end_inst eq "" ? "" : [[$end_inst getMaster] getName]}]
    if {[regexp {/SI$} $end_pin]} { return scan_shift }
    if {$start_inst eq ""} { return [port_class $start] }
    set start_master [[$start_inst getMaster] getName]
    if {$level eq "top" && $start_master eq "tiac_lane"} { return lane_outputs }
    if {$end_inst ne "" && [[$end_inst getMaster] isBlock]} {
        return [expr {$end_master eq "tiac_lane" ? "lane_inputs" : "sram_pins"}]
    }
    if {$end_inst eq ""} { return other }
    return register_to_register
}

# ---- Paths ------------------------------------------------------------------
set ends [find_timing_paths -path_delay min -corner ff -group_path_count 100000 \
              -endpoint_path_count 1 -slack_max $margin]
set rows {}
foreach path_end $ends {
    set slack [expr {[get_property $path_end slack]}]
    set points [get_property $path_end points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    set end_pin [get_full_name [get_property $path_end endpoint]]
    set start_inst {}
    set end_inst {}
    if {[regexp {^(.*)/[^/]+$} $start -> name]} { set start_inst [$block findInst $name] }
    if {[regexp {^(.*)/([^/]+)$} $end_pin -> name]} { set end_inst [$block findInst $name] }
    if {$start_inst eq "NULL"} { set start_inst {} }
    if {$end_inst eq "NULL"} { set end_inst {} }
    set class [path_class $start $start_inst $end_pin $end_inst]

    # Launch: the register's clock pin, or the reference register for a port.
    set launch {}
    if {$start_inst ne "" && [$start_inst findITerm CLK] ne "NULL"} {
        set launch [lindex [clock_at [$start_inst getName]/CLK] 0]
    } elseif {$start_inst ne "" && [$start_inst findITerm clk] ne "NULL"} {
        set launch [lindex [clock_at [$start_inst getName]/clk] 0]
    } elseif {$start_inst eq "" && $reference ne ""} {
        set launch $reference_early
    }
    set capture {}
    if {$end_inst ne "" && [$end_inst findITerm CLK] ne "NULL"} {
        set capture [lindex [clock_at [$end_inst getName]/CLK] 1]
    } elseif {$end_inst ne "" && [$end_inst findITerm clk] ne "NULL"} {
        set capture [lindex [clock_at [$end_inst getName]/clk] 1]
    }

    set vt_launch [expr {$start_inst eq "" ? "port" : [flavour [[$start_inst getMaster] getName]]}]
    set vt_capture [expr {$end_inst eq "" ? "port" : [flavour [[$end_inst getMaster] getName]]}]
    set data {L 0 SL 0 R 0}
    set seen {}
    foreach point $points {
        set name [get_full_name [get_property $point pin]]
        if {![regexp {^(.*)/[^/]+$} $name -> inst_name]} continue
        if {$start_inst ne "" && $inst_name eq [$start_inst getName]} continue
        if {$end_inst ne "" && $inst_name eq [$end_inst getName]} continue
        if {[dict exists $seen $inst_name]} continue
        dict set seen $inst_name 1
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set vt [flavour [[$inst getMaster] getName]]
        if {[dict exists $data $vt]} { dict incr data $vt }
    }
    lappend rows [list $class $end_pin $start $slack $launch $capture $vt_launch $vt_capture \
                      [dict get $data L] [dict get $data SL] [dict get $data R]]
}

# ---- Report -----------------------------------------------------------------
set tag [file rootname $stage]
set tsv [open $build/reports/hold_paths_$tag.tsv w]
puts $tsv "class\tendpoint\tstartpoint\tslack_ps\tlaunch_ps\tcapture_ps\tvt_launch\tvt_capture\tdata_L\tdata_SL\tdata_R"
foreach row $rows { puts $tsv [join $row \t] }
close $tsv

proc mean {values} {
    set values [lsearch -all -inline -not $values {}]
    if {![llength $values]} { return "-" }
    format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out [open $build/reports/hold_paths_$tag.txt w]
puts $out "hold_paths: $build/$stage, $wires wires, FF, endpoints under $margin ps of hold slack"
puts $out [format "reference register %s, clock at FF %s ps" \
    [expr {$reference eq "" ? "none" : $reference}] \
    [expr {$reference eq "" ? "-" : "$reference_early:$reference_late"}]]
puts $out [format "%-22s %6s %9s %8s %8s %8s %8s %-14s %-14s %-12s" class ends deficit worst \
    launch capture skew "launch L/SL" "capture L/SL" "data L/SL"]
foreach class [lsort -unique [lmap row $rows { lindex $row 0 }]] {
    set picked [lsearch -all -inline -index 0 $rows $class]
    set deficit 0.0
    set worst 1e9
    set skews {}
    set counts {lL 0 lSL 0 cL 0 cSL 0 dL 0 dSL 0}
    foreach row $picked {
        lassign $row - - - slack launch capture vl vc dl dsl
        set deficit [expr {$deficit + $margin - $slack}]
        set worst [expr {min($worst, $slack)}]
        if {$launch ne "" && $capture ne ""} { lappend skews [expr {$capture - $launch}] }
        if {$vl in {L SL}} { dict incr counts l$vl }
        if {$vc in {L SL}} { dict incr counts c$vc }
        dict incr counts dL $dl
        dict incr counts dSL $dsl
    }
    puts $out [format "%-22s %6d %9.1f %8.1f %8s %8s %8s %-14s %-14s %-12s" $class [llength $picked] \
        $deficit $worst [mean [lmap row $picked { lindex $row 4 }]] [mean [lmap row $picked { lindex $row 5 }]] \
        [mean $skews] "[dict get $counts lL]/[dict get $counts lSL]" \
        "[dict get $counts cL]/[dict get $counts cSL]" "[dict get $counts dL]/[dict get $counts dSL]"]
}
puts $out [format "%-22s %6d" all [llength $rows]]
close $out
puts [read [set handle [open $build/reports/hold_paths_$tag.txt]]]
close $handle
