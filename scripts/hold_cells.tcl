# ----------------------------------------------------------------------------
# hold_cells.tcl: hold and delay cells by the endpoint class
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set stage $::env(STAGE_IN)
source flow/common/platform.tcl

if {$level ni {lane top}} { error "hold_cells: unknown level '$level' (lane or top)" }
if {![file readable $build/$stage]} { error "hold_cells: cannot read $build/$stage" }

read_physical
read_db $build/$stage
set block [ord::get_db_block]
if {$block eq "NULL"} { error "hold_cells: $build/$stage holds no block" }
if {[$block getName] ne $design} {
    error "hold_cells: $build/$stage holds [$block getName], not the $level level $design"
}

# A top holds lanes, so a lane's database given as a top is refused here.
if {$level eq "top"} {
    set lanes [lmap inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $lane_design} continue
        set inst
    }]
    if {![llength $lanes]} { error "hold_cells: $build/$stage holds [$block getName], not the top level" }
}

# ---- Cell kinds -------------------------------------------------------------
proc master_of {inst} { [$inst getMaster] getName }

proc is_latch {inst} { regexp {^(DLL|DHL)} [master_of $inst] }

proc is_pass_through {inst} { regexp {^(BUF|HB)} [master_of $inst] }

proc in_clock_tree {inst} {
    if {[regexp {^(clkbuf|clkload)|clock} [$inst getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# The top's clock branch has cells named lane_clock_delay_tree*, which are
# tree cells and match the delay stage pattern, so the tree test comes first.
proc is_delay_cell {inst} {
    if {[in_clock_tree $inst]} { return 0 }
    set name [$inst getName]
    expr {[string match hold* $name] || [string match *_delay_* $name] || [string match HB* [master_of $inst]]}
}

proc signal_pin {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {$direction eq "in" && [$iterm isInputSignal]} { lappend found $iterm }
        if {$direction eq "out" && [$iterm isOutputSignal]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { error "hold_cells: [$inst getName] has [llength $found] signal ${direction}puts" }
    return [lindex $found 0]
}

# ---- Origin -----------------------------------------------------------------
# One of: port NAME, lane PIN, sram NAME, register NAME, latch NAME, gate NAME.
proc origin {inst} {
    set seen {}
    while {1} {
        set name [$inst getName]
        if {[dict exists $seen $name]} { error "hold_cells: buffer loop through $name" }
        dict set seen $name 1
        set net [[signal_pin $inst in] getNet]
        if {$net eq "NULL"} { error "hold_cells: input of $name is left floating" }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver $iterm }
        }
        set ports [lmap bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} continue
            $bterm getName
        }]
        if {[llength $driver] + [llength $ports] != 1} {
            error "hold_cells: net [$net getName] before $name has [expr {[llength $driver] + [llength $ports]}] drivers"
        }
        if {[llength $ports]} { return [list port [lindex $ports 0]] }

        set inst [[lindex $driver 0] getInst]
        set master [$inst getMaster]
        if {[$master getName] eq $::lane_design} { return [list lane [[[lindex $driver 0] getMTerm] getName]] }
        if {[$master isBlock]} { return [list sram [$inst getName]] }
        if {[is_latch $inst]} { return [list latch [$inst getName]] }
        if {[$master isSequential]} { return [list register [$inst getName]] }
        if {![is_pass_through $inst]} { return [list gate [$inst getName]] }
    }
}

# ---- Endpoints --------------------------------------------------------------
# A list of: SI, data (other register inputs), sram, lane, port, clock.
# Buffers, delay cells and logic gates are passed through, so a cell in
# front of a gate takes the endpoints of that gate's fan-out.
proc endpoints {inst} {
    set ends {}
    set front [list $inst]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal] || [[$output getMTerm] getSigType] in {POWER GROUND}} continue
                set net [$output getNet]
                if {$net eq "NULL"} {
                    if {$cell eq $inst} { error "hold_cells: output of [$cell getName] is left open" }
                    continue
                }
                foreach bterm [$net getBTerms] {
                    if {[$bterm getIoType] eq "OUTPUT"} { lappend ends port }
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set master [$load getMaster]
                    set pin [[$iterm getMTerm] getName]
                    if {[$master getName] eq $::lane_design} {
                        lappend ends [expr {[string match nbr_* $pin] ? "lane_nbr" : "lane"}]
                    } elseif {[$master isBlock]} {
                        lappend ends sram
                    } elseif {[$master isSequential] || [is_latch $load]} {
                        if {$pin in {CLK clk}} {
                            lappend ends clock
                        } elseif {$pin eq "SI"} {
                            lappend ends SI
                        } else {
                            lappend ends data
                        }
                    } elseif {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend next $load
                    }
                }
            }
        }
        set front $next
    }
    if {![llength $ends]} { error "hold_cells: [$inst getName] drives nothing" }
    lsort -unique $ends
}

# ---- Lane rules -------------------------------------------------------------
# The first rule that matches gives the class. A cell behind an input port is
# put down to the port's minimum input delay, even where it ends at an SRAM.
proc lane_port_class {port} {
    regsub {\[.*} $port {} port
    switch -glob -- $port {
        raw_*   { return raw_data_inputs }
        nbr_*   { return nbr_data_inputs }
        ctl_*   { return ctl_inputs }
        rst_n   { return rst_inputs }
        scan_en -
        test_mode { return other }
    }
    return ""
}

proc lane_class {inst from ends} {
    lassign $from kind source
    if {$ends eq "SI"} { return scan_shift }
    if {$kind eq "port"} { return [lane_port_class $source] }
    if {"sram" in $ends} { return sram_pins }
    if {"data" in $ends && $kind in {register sram gate}} { return register_to_register }
    if {"port" in $ends} { return other }
    return ""
}

# ---- Top rules --------------------------------------------------------------
# The first rule that matches gives the class.
proc top_class {inst from ends} {
    lassign $from kind source
    if {[string match s1_delay_* [$inst getName]]} { return s1_to_s2 }
    if {$ends eq "SI"} { return scan_shift }
    if {$kind eq "port" && [string match adc_* $source]} { return adc_inputs }
    if {$kind eq "register" && [string match u_stream.pin_* $source]} { return s1_to_s2 }
    if {$kind eq "latch" && [string match u_stream.u_pin_hold.* $source]} { return s1_to_s2 }
    if {"lane_nbr" in $ends} { return lane_nbr_inputs }
    if {"lane" in $ends} { return lane_inputs }
    if {$kind eq "lane" && [string match corr_* $source]} { return merge_inputs }
    if {$kind eq "lane"} { return lane_outputs }
    if {$kind eq "port"} { return other }
    if {"data" in $ends && $kind in {register sram gate}} { return register_to_register }
    if {"port" in $ends} { return other }
    return ""
}

# ---- Count ------------------------------------------------------------------
set classes(lane) {raw_data_inputs nbr_data_inputs ctl_inputs rst_inputs sram_pins
                   scan_shift register_to_register other}
set classes(top)  {adc_inputs s1_to_s2 lane_nbr_inputs lane_inputs merge_inputs lane_outputs
                   scan_shift register_to_register other}
foreach class $classes($level) { set count($class) 0 }
set latches {scan_lockup 0 other 0}
set undecided {}

foreach inst [$block getInsts] {
    if {[is_latch $inst]} {
        set ends [endpoints $inst]
        dict incr latches [expr {$ends eq "SI" ? "scan_lockup" : "other"}]
        continue
    }
    if {![is_delay_cell $inst]} continue
    set from [origin $inst]
    set ends [endpoints $inst]
    set class [${level}_class $inst $from $ends]
    if {$class eq ""} {
        lappend undecided "[$inst getName] ([master_of $inst]): from $from, ends $ends"
        continue
    }
    incr count($class)
}

if {[llength $undecided]} {
    foreach line [lrange $undecided 0 19] { puts "undecided: $line" }
    error "hold_cells: [llength $undecided] cells of no class"
}

# ---- Report -----------------------------------------------------------------
file mkdir $build/reports
set total 0
set report [open $build/reports/hold_cells.txt w]
foreach class $classes($level) {
    puts $report [format "%-28s %d" $class $count($class)]
    incr total $count($class)
}
dict for {kind number} $latches {
    puts $report [format "%-28s %d" latches_$kind $number]
}
puts $report [format "%-28s %d" hold_delay_cells $total]
close $report
puts [read [set handle [open $build/reports/hold_cells.txt]]]
close $handle
