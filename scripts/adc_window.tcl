# ----------------------------------------------------------------------------
# adc_window.tcl: ADC input window into S1, pin by pin
# ----------------------------------------------------------------------------
# Delays are in ps and places in um.

set corners {ss ff}
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing $corners
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_values $signal_rc_layers

set wires $::env(WIRES)
switch -- $wires {
    placement { estimate_parasitics -placement }
    global    { global_route; estimate_parasitics -global_routing }
    spef {
        foreach corner $corners {
            read_spef -corner $corner $::env(SPEF_[string toupper $corner])
        }
    }
    default { error "unknown wire source $wires" }
}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set period [get_property [get_clocks core_clk] period]

# ---- Helpers ----------------------------------------------------------------
proc bterm_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
proc inst_place {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc plain {name} { string map {\\ {}} $name }

# Early and late clock arrival at a register's clock pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

# The data path of one path end, split into delay cells (the kit's HB
# cells) and the rest: the port's drive, the port buffer, repeaters and
# every wire. The length is taken from cell to cell along the path.
proc split_path {path_end} {
    set delay_cells 0.0
    set count 0
    set length 0.0
    set previous ""
    set place ""
    foreach point [get_property $path_end points] {
        set time [get_property $point arrival]
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} {
            set here [list [bterm_x [get_full_name $pin]] 0.0]
        } else {
            set here [inst_place [plain [get_full_name [$pin instance]]]]
            if {$previous ne "" && [get_property $pin direction] eq "output"
                && [string match HB* [get_property [$pin instance] ref_name]]} {
                set delay_cells [expr {$delay_cells + $time - $previous}]
                incr count
            }
        }
        if {$place ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
        }
        set place $here
        set previous $time
    }
    list $previous $delay_cells $count $length
}

# ---- Pins -------------------------------------------------------------------
# The input delays and the uncertainties are those of the constraints. The
# register's own setup and hold are what the required time leaves after the
# clock and the uncertainty.
set clock_x [bterm_x core_clk]
set input_delay_max 650.0
set input_delay_min 0.0
set rows {}
foreach port [get_ports {adc_data[*] adc_valid}] {
    set name [get_full_name $port]
    set pin_x [bterm_x $name]

    set setup [find_timing_paths -from $port -path_delay max -corner ss -group_path_count 1]
    set hold  [find_timing_paths -from $port -path_delay min -corner ff -group_path_count 1]
    if {![llength $setup] || ![llength $hold]} { error "$name has no timed path into S1" }

    set clock_pin [get_property $setup endpoint_clock_pin]
    set register [plain [get_full_name [$clock_pin instance]]]
    if {![string match $s1_cells $register]} { error "$name ends at $register, not at S1" }
    set driver [[[[[$block findInst $register] findITerm CLK] getNet] getFirstOutput] getInst]

    # Setup at SS: the capture clock is the early arrival.
    lassign [split_path $setup] arrival_ss cells_ss count length
    lassign [clock_arrival $clock_pin ss] branch_ss -
    set data_ss [expr {$arrival_ss - $input_delay_max}]
    set slack_ss [get_property $setup slack]
    set setup_time [expr {$period + $branch_ss - 30.0 - [get_property $setup required]}]

    # Hold at FF: the capture clock is the late arrival.
    lassign [split_path $hold] arrival_ff cells_ff -
    lassign [clock_arrival [get_property $hold endpoint_clock_pin] ff] - branch_ff
    set data_ff [expr {$arrival_ff - $input_delay_min}]
    set slack_ff [get_property $hold slack]
    set hold_time [expr {[get_property $hold required] - $branch_ff - 8.0}]

    lappend rows [list $name $pin_x [expr {abs($pin_x - $clock_x)}] $register [$driver getName] $length \
        [expr {$data_ss - $cells_ss}] $cells_ss $count $branch_ss $setup_time $slack_ss \
        $data_ff $branch_ff $hold_time $slack_ff]
}
if {[llength $rows] != 193} { error "found [llength $rows] ADC inputs, not 193" }

# ---- Table ------------------------------------------------------------------
set out [open $::env(WINDOW_OUT) w]
puts $out [format "# ADC inputs into S1 at a period of %.0f ps, wires: %s" $period $wires]
puts $out "# setup at SS from $input_delay_max ps at the pin, hold at FF from $input_delay_min ps"
puts $out [format "%-14s %7s %7s %6s %-18s %7s %6s %3s %7s %6s %7s %7s %7s %6s %7s" \
    port pin_x from_clk path driver wire_ss cells_ss hb branch_ss setup slack_ss \
    data_ff branch_ff hold slack_ff]
foreach row [lsort -real -index 1 $rows] {
    lassign $row name pin_x from_clock register driver length wire cells count branch_ss setup_time slack_ss \
        data_ff branch_ff hold_time slack_ff
    puts $out [format "%-14s %7.1f %7.1f %6.1f %-18s %7.1f %6.1f %3d %7.1f %6.1f %7.1f %7.1f %7.1f %6.1f %7.1f" \
        $name $pin_x $from_clock $length $driver $wire $cells $count $branch_ss $setup_time $slack_ss \
        $data_ff $branch_ff $hold_time $slack_ff]
}

# ---- Summary ----------------------------------------------------------------
proc column {rows index} { lmap row $rows { lindex $row $index } }
proc spread {values} {
    format "%.1f / %.1f / %.1f" [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}
proc pick {rows index order} { lindex [lsort -real -index $index -$order $rows] 0 }
proc describe {label row} {
    lassign $row name pin_x from_clock register driver length wire cells count branch_ss setup_time slack_ss \
        data_ff branch_ff hold_time slack_ff
    format "%-16s %-14s %5.1f um from the clock pin, path %5.1f um, SS wire %5.1f, cells %5.1f (%d), branch %5.1f, setup slack %6.1f, FF hold slack %5.1f" \
        $label $name $from_clock $length $wire $cells $count $branch_ss $slack_ss $slack_ff
}
puts $out ""
puts $out [describe nearest       [pick $rows 2 increasing]]
puts $out [describe farthest      [pick $rows 2 decreasing]]
puts $out [describe worst_setup   [pick $rows 11 increasing]]
puts $out [describe worst_hold    [pick $rows 15 increasing]]
puts $out ""
puts $out "min / mean / max"
foreach {label index} {path_um 5 wire_ss_ps 6 cells_ss_ps 7 branch_ss_ps 9 setup_ps 10 slack_ss_ps 11
                       data_ff_ps 12 branch_ff_ps 13 hold_ps 14 slack_ff_ps 15} {
    puts $out [format "%-14s %s" $label [spread [column $rows $index]]]
}
puts $out [format "%-14s %d" failing_setup [llength [lmap row $rows { if {[lindex $row 11] >= 0} continue; set row }]]]
puts $out [format "%-14s %d" failing_hold  [llength [lmap row $rows { if {[lindex $row 15] >= 0} continue; set row }]]]

# ---- S1 through the latch ---------------------------------------------------
# S1 into its latch, and the latch into S2 and the valid registers, at SS.
set s1_latch [find_timing_paths -from [get_cells $s1_cells] -to [get_cells $s1_latches] \
                  -path_delay max -corner ss -group_path_count 1]
set latch_s2 [find_timing_paths -from [get_cells $s1_latches] -path_delay max -corner ss -group_path_count 1]
set latch_ff [find_timing_paths -from [get_cells $s1_latches] -path_delay min -corner ff -group_path_count 1]
puts $out ""
foreach {label path} [list s1_into_latch_setup_ss $s1_latch latch_onward_setup_ss $latch_s2 latch_onward_hold_ff $latch_ff] {
    if {![llength $path]} { error "no path for $label" }
    puts $out [format "%-24s %7.1f  %s" $label [get_property $path slack] [plain [get_full_name [get_property $path endpoint]]]]
}
close $out

report_checks -from [get_ports {adc_data[*] adc_valid}] -path_delay max -corner ss -group_path_count 3 \
    -format full_clock_expanded -digits 1 > $::env(WINDOW_OUT).setup_ss.rpt
report_checks -from [get_ports {adc_data[*] adc_valid}] -path_delay min -corner ff -group_path_count 3 \
    -format full_clock_expanded -digits 1 > $::env(WINDOW_OUT).hold_ff.rpt
report_checks -from [get_cells $s1_latches] -path_delay max -corner ss -format full_clock_expanded \
    -digits 1 > $::env(WINDOW_OUT).latch_ss.rpt
puts [read [set handle [open $::env(WINDOW_OUT)]]]
close $handle
