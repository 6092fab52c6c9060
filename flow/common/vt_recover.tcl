# ----------------------------------------------------------------------------
# vt_recover.tcl: SLVT cells back to their LVT twins where setup allows
# ----------------------------------------------------------------------------

# Cells that keep their Vt
set vr_keep {^(HB[0-9]|TIE|ICG|DLL|DHL)}

proc vr_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L twin]} { return {} }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} { return {} }
    return $twin
}

proc vr_on_clock {inst} {
    if {[regexp {^(clkbuf|clkload)} [$inst getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# Worst setup slack through a cell: at its outputs, and for a register at its
# data inputs too, since its setup time changes with the twin.
proc vr_slack {inst} {
    set worst {}
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "CLK"} continue
        if {![$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set slack [get_property [get_pins $name/$pin_name] slack_max]
        if {$slack eq "" || ![string is double $slack]} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc vr_unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
    return unnamed
}

# ---- Port paths ---------------------------------------------------------------
# Cells between a port and the first register keep their Vt: the level
# above times these paths through the partition's views and may use slack
# beyond the port budgets (run 059).
proc vr_port_cells {} {
    set block [ord::get_db_block]
    set kept {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        set seen {}
        while {[llength $front]} {
            set next {}
            foreach net $front {
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    if {$forward != [$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[[$inst getMaster] isBlock]} continue
                    dict set kept [$inst getName] 1
                    if {[[$inst getMaster] isSequential]} continue
                    foreach other [$inst getITerms] {
                        if {[[$other getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
                        if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} {
                            if {[$other getNet] ne "NULL"} { lappend next [$other getNet] }
                        }
                    }
                }
            }
            set front $next
        }
    }
    return $kept
}
set vr_port_kept [vr_port_cells]

# ---- Candidates -------------------------------------------------------------
set vr_candidates {}
set vr_slvt_before 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]]} continue
    incr vr_slvt_before
    if {[regexp $vr_keep [$master getName]] || [$inst isDoNotTouch]} continue
    if {[vr_twin $master] eq "" || [vr_on_clock $inst]} continue
    if {[dict exists $vr_port_kept [$inst getName]]} continue
    set slack [vr_slack $inst]
    if {$slack eq "" || $slack < $vt_recover_target + $vt_recover_guard} continue
    lappend vr_candidates [list [$inst getName] $slack]
}
set vr_candidates [lsort -real -decreasing -index 1 $vr_candidates]
set vr_worst_before [worst_slack -max -corner ss]
set vr_hold_before  [worst_slack -min -corner ff]

# ---- Batches ----------------------------------------------------------------
set vr_returned {}
set vr_put_back 0
set vr_log [open $build/reports/vt_recover_rounds.rpt w]
puts $vr_log [format "%-6s %-8s %-8s %-10s %-10s" batch tried kept put_back worst_ps]
set vr_batch 0
set vr_size [expr {max(50, [llength $vr_candidates] / 8)}]
for {set at 0} {$at < [llength $vr_candidates]} {incr at $vr_size} {
    incr vr_batch
    set batch {}
    foreach entry [lrange $vr_candidates $at [expr {$at + $vr_size - 1}]] {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        # A cell may have lost its slack to an earlier batch.
        set slack [vr_slack $inst]
        if {$slack eq "" || $slack < $vt_recover_target + $vt_recover_guard} continue
        set master [$inst getMaster]
        lappend batch [list $name [$master getName]]
        replace_cell $name [vr_twin $master]
    }
    set back 0
    # Put back, worst first, until every cell of the batch keeps the target.
    for {set pass 0} {$pass < 20} {incr pass} {
        set low {}
        foreach entry $batch {
            lassign $entry name original
            set inst [$block findInst $name]
            if {[[$inst getMaster] getName] eq $original} continue
            set slack [vr_slack $inst]
            if {$slack ne "" && $slack < $vt_recover_target} { lappend low [list $name $original $slack] }
        }
        if {![llength $low]} break
        set low [lsort -real -index 2 $low]
        # Half of the cells under the target at a time: paths share cells, so
        # one cell put back often lifts the others.
        foreach entry [lrange $low 0 [expr {max(0, [llength $low] / 2 - 1)}]] {
            lassign $entry name original
            replace_cell $name $original
            incr back
        }
    }
    foreach entry $batch {
        lassign $entry name original
        if {[[[$block findInst $name] getMaster] getName] ne $original} { lappend vr_returned $name }
    }
    incr vr_put_back $back
    puts $vr_log [format "%-6d %-8d %-8d %-10d %-10.1f" $vr_batch [llength $batch] \
        [expr {[llength $batch] - $back}] $back [worst_slack -max -corner ss]]
}
close $vr_log

# ---- Report -----------------------------------------------------------------
set vr_slvt_after 0
foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr vr_slvt_after }
}
set vr_by_unit {}
foreach name $vr_returned { dict incr vr_by_unit [vr_unit $name] }
set vr_flops 0
foreach name $vr_returned {
    if {[[[$block findInst $name] getMaster] isSequential]} { incr vr_flops }
}
set report [open $build/reports/vt_recover.txt w]
puts $report [format "%-28s %.1f" target_ps $vt_recover_target]
puts $report [format "%-28s %.1f" guard_ps $vt_recover_guard]
puts $report [format "%-28s %.1f" setup_worst_before_ps $vr_worst_before]
puts $report [format "%-28s %.1f" setup_worst_after_ps [worst_slack -max -corner ss]]
puts $report [format "%-28s %.1f" hold_worst_ff_before_ps $vr_hold_before]
puts $report [format "%-28s %.1f" hold_worst_ff_after_ps [worst_slack -min -corner ff]]
puts $report [format "%-28s %d" slvt_before $vr_slvt_before]
puts $report [format "%-28s %d" slvt_after $vr_slvt_after]
puts $report [format "%-28s %d" port_path_cells [dict size $vr_port_kept]]
puts $report [format "%-28s %d" candidates [llength $vr_candidates]]
puts $report [format "%-28s %d" returned [llength $vr_returned]]
puts $report [format "%-28s %d" returned_registers $vr_flops]
puts $report [format "%-28s %d" put_back $vr_put_back]
foreach unit [lsort [dict keys $vr_by_unit]] {
    puts $report [format "%-28s %d" returned_$unit [dict get $vr_by_unit $unit]]
}
close $report
puts [read [set handle [open $build/reports/vt_recover.txt]]]
close $handle
