# ----------------------------------------------------------------------------
# cts.tcl: lane clock tree, timing repair at both corners
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing {ss ff}
read_db $build/$::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
set_wire_values $signal_rc_layers
set_flow_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ---- SRAM pins onto the M4 tracks -------------------------------------------
# The SRAMs stand on the row grid, which leaves their M4 pins up to half a
# track pitch off the M4 tracks, where the router finds no access. Each is
# moved by the least step that puts its pins on tracks. The supply vias of
# the SRAM grid stay inside the moved M4 bars, which are 96 nm tall.
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_y [$m4_grid getGridY]
set track_origin [lindex $track_y 0]
set track_step [expr {[lindex $track_y 1] - $track_origin}]

proc pin_offset {iterm} {
    global track_origin track_step
    set box [$iterm getBBox]
    expr {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_step}
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set offset [pin_offset [$inst findITerm clk]]
    if {!$offset} continue
    set shift [expr {$offset <= $track_step / 2 ? -$offset : $track_step - $offset}]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[pin_offset $iterm]} { error "[$inst getName]/[[$iterm getMTerm] getName] is still off the M4 tracks" }
    }
    puts "sram pins: [$inst getName] moved by $shift database units"
}

# ---- Port buffers -----------------------------------------------------------
# Every signal port that still meets logic after placement gets a buffer of
# its own beside its pin, so the top sees one known cell at each port. The
# buffers at the ports are then held, since the repairs of the later stages
# remove buffers on nets they rebuild and left 14 ports bare once.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_buffers {}
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set name [$bterm getName]
    if {$name in $clock_ports} continue
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
    }
    if {![llength [$net getITerms]]} continue
    if {!$bare} {
        foreach iterm [$net getITerms] { lappend port_buffers [$iterm getInst] }
        continue
    }

    set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[regsub -all {[][]} $name _]"]
    set inner  [odb::dbNet_create $block "[$net getName]_port"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    puts "port buffer: $name"
}
detailed_placement
set port_buffers [lsort -unique $port_buffers]
foreach inst $port_buffers { $inst setDoNotTouch 1 }
puts "port buffers held: [llength $port_buffers]"

# ---- SRAM clock gates -------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Each SRAM's own clock gate is taken off the
# clock before the tree and hung on the register tree after it.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return {}
}

set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [driver_inst [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName]/clk is not driven by a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    dict set sram_clocks [$inst getName] [list $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}

# ---- Tree -------------------------------------------------------------------
# The clock gates are left free to be sized. Held at ICGx1_ASAP7_75t_R,
# they made the tree balance to their slow gated branches: 227 ps of latency
# and 194 tree buffers, against 159 ps and 98.
clock_tree_synthesis {*}$::env(CTS_ARGS)

# ---- SRAM gates onto the tree -----------------------------------------------
# The SRAMs need 50 ps of hold on every input, which the registers' own
# clock-to-output does not give on a balanced clock, so they are clocked
# early on purpose. Each SRAM's gate is fed from the net behind the tree's
# first buffer and placed just west of its clock pin. Driven from the
# middle of the lane instead, the SRAM's pin and its long wire took 36 ps
# at FF and a slew of 83 ps, which left the SRAM level with the registers.
# Their writes lose the lead at SS, where they have over 200 ps.
proc tree_leaves {root} {
    set leaves {}
    set front [list $root]
    set seen {}
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[$iterm getInst] getMaster]
                set name [$master getName]
                if {[string match BUF* $name] || [string match CLKBUF* $name] || [string match HB* $name]} {
                    foreach out [[$iterm getInst] getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                } elseif {[string match SDFH* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr registers
                }
            }
            if {$registers} { lappend leaves $net }
        }
        set front $next
    }
    return $leaves
}

# The net behind the tree's first buffer: from a leaf up to the buffer
# whose input is the clock's own net.
proc tree_root {net root} {
    for {set level 0} {$level < 32} {incr level} {
        set driver [driver_inst $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "[$net getName] has no buffer driver on its way to [$root getName]"
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq $root} { return $net }
        set net $input
    }
    error "no way from the leaf to [$root getName]"
}

set dbu [$block getDefUnits]
proc microns_of {value} { expr {round($value * [[ord::get_db_block] getDefUnits])} }
set sram_gate_master [[ord::get_db] findMaster $sram_clock_cell]
dict for {name entry} $sram_clocks {
    lassign $entry gate net_name
    set pin [[$block findInst $name] findITerm clk]
    set root [$block findNet $net_name]
    set leaves [tree_leaves $root]
    if {![llength $leaves]} { error "no register leaf of $net_name for $name" }
    set first [tree_root [lindex $leaves 0] $root]
    set pin_box [$pin getBBox]
    set x [expr {[$pin_box xMin] - [microns_of 2.0] - [$sram_gate_master getWidth]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    $gate swapMaster $sram_gate_master
    [$gate findITerm CLK] connect $first
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "sram clock: %s on %s behind %s" $name [$gate getName] [$first getName]]
}
detailed_placement

# ---- Constraints behind the tree --------------------------------------------
# Port budgets count from the registers' mean arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---- Input registers and SRAM gates -------------------------------------------
# Input registers move onto a branch of their own where the level's
# settings ask for one; those still clocked more than 2 ps after the
# budgets' reference register are counted. Each SRAM gate is then sized and
# placed for the hold slack at its SRAM's inputs.
set input_leaf_slack  2.0
set sram_gate_choices {ICGx8DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_L}
set sram_hold_margin  $::env(HOLD_MARGIN)
set sram_gate_nets    {tree}
source flow/lane/early_clocks.tcl
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $build/reports/cts_latency.rpt
report_clock_skew -setup -digits 1 > $build/reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $build/reports/cts_skew.rpt

# ---- SLVT on failing paths --------------------------------------------------
source flow/common/vt_swap.tcl

# ---- Scan chains by clock leaf ----------------------------------------------
source flow/common/leaf_stitch.tcl

# ---- Shift paths ------------------------------------------------------------
# scan_en is freed for repair, so the scan input paths of the shift mode get
# hold repair in this session too. Their setup is then held to the
# functional period, far inside the shift mode's own.
unset_case_analysis [get_ports scan_en]

# ---- Repair -----------------------------------------------------------------
repair_design -case_ports
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# ---- SLVT cells back to LVT where setup has room ------------------------------
estimate_parasitics -placement
source flow/common/vt_recover.tcl

allow_delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$::env(CTS_HOLD_ARGS)
place_lockups
detailed_placement
check_placement -verbose
connect_supplies

# ---- Report -----------------------------------------------------------------
estimate_parasitics -placement
set figures [open $build/reports/cts.txt w]
foreach corner {ss ff} {
    puts $figures [format "%-28s %.1f" setup_slack_${corner}_ps [worst_slack -max -corner $corner]]
    puts $figures [format "%-28s %.1f" hold_slack_${corner}_ps  [worst_slack -min -corner $corner]]
}
set hold_cells 0
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} { incr hold_cells }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr tree_cells }
}
puts $figures [format "%-28s %d" cells_added [expr {[llength [$block getInsts]] - $cells_before}]]
puts $figures [format "%-28s %d" hold_cells $hold_cells]
puts $figures [format "%-28s %d" tree_cells $tree_cells]
close $figures
report_checks -path_delay max -corner ss -group_path_count 10 -digits 1 > $build/reports/cts_ss_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $build/reports/cts_ff_hold_paths.rpt
puts [read [set handle [open $build/reports/cts.txt]]]
close $handle

write_db $build/8_cts.odb
