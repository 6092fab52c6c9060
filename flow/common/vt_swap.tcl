# ----------------------------------------------------------------------------
# vt_swap.tcl: SLVT twins on the failing paths after the tree
# ----------------------------------------------------------------------------

set vt_cells_counted {^(TAPCELL|FILLER|DECAP)}
set vt_keep          {^(HB[0-9]|TIE|ICG|DLL)}

proc vt_twin {master} {
    set name [$master getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} { return {} }
    set found [[ord::get_db] findMaster $twin]
    if {$found eq "NULL"} { return {} }
    return $twin
}

proc vt_counts {} {
    global vt_cells_counted
    set total 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} continue
        if {[regexp $vt_cells_counted $name]} continue
        incr total
        if {$flavour eq "SL"} { incr slvt }
    }
    list $total $slvt
}

proc vt_unit {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} { return $unit }
    return ports
}

# Clock arrival at a register's clock pin at SS, cached by leaf net
set vt_leaf_arrival {}
proc vt_clock_arrival {inst} {
    global vt_leaf_arrival
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { return {} }
    set leaf [[$pin getNet] getName]
    if {![dict exists $vt_leaf_arrival $leaf]} {
        with_output_to_variable text [list report_arrival -scene ss -digits 3 [$inst getName]/CLK]
        if {![regexp {\(\w+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { return {} }
        dict set vt_leaf_arrival $leaf $late
    }
    dict get $vt_leaf_arrival $leaf
}

# ---- Candidates -------------------------------------------------------------
# Each failing path at SS adds the delay of each of its cells to that cell's
# score: a cell's SLVT twin saves a near-fixed share of its delay, so the
# score is the gain summed over the paths that it serves. The launching
# register counts with its clock-to-output.
proc vt_scores {target} {
    global vt_keep
    set block [ord::get_db_block]
    set scores {}
    set units {}
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count 20000 \
                  -endpoint_path_count 1 -slack_max $target]
    foreach path_end $ends {
        set points [get_property $path_end points]
        set unit [vt_unit [get_full_name [get_property $path_end endpoint]]]
        set previous_arrival {}
        set previous_inst {}
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set name [get_full_name $pin]
            set inst {}
            if {[regexp {^(.*)/[^/]+$} $name -> inst_name]} { set inst [$block findInst $inst_name] }
            if {$inst ne "" && $inst ne "NULL"} {
                set delay {}
                if {$inst eq $previous_inst} {
                    set delay [expr {$arrival - $previous_arrival}]
                } elseif {$previous_inst eq "" && [[$inst getMaster] isSequential]} {
                    set clock [vt_clock_arrival $inst]
                    if {$clock ne ""} { set delay [expr {$arrival - $clock}] }
                }
                set master [$inst getMaster]
                if {$delay ne "" && $delay > 0 && ![$inst isDoNotTouch] \
                        && ![regexp $vt_keep [$master getName]] && [vt_twin $master] ne ""} {
                    if {![dict exists $scores $inst_name]} { dict set scores $inst_name 0.0 }
                    dict set scores $inst_name [expr {[dict get $scores $inst_name] + $delay}]
                    if {![dict exists $units $inst_name]} { dict set units $inst_name $unit }
                }
            }
            set previous_inst $inst
            set previous_arrival $arrival
        }
    }
    list [llength $ends] $scores $units
}

# ---- Failing paths before the swap ------------------------------------------
source flow/common/timing_groups.tcl
timing_groups_report ss 0.0 $build/reports/groups_tree.txt "After the tree, before the swap"
timing_groups_report ss $vt_swap_target $build/reports/groups_tree_target.txt "After the tree, before the swap"

# ---- Rounds -----------------------------------------------------------------
# Each round swaps the best-scoring quarter of the candidates, at least 20,
# and times again. The rounds stop when no path fails the target, when the
# share reaches the cap, or when two rounds in a row gain nothing.
lassign [vt_counts] vt_total vt_slvt_before
set vt_cap [expr {int(floor($vt_swap_cap * $vt_total))}]
set vt_swapped {}
set vt_by_unit {}
set vt_worst_before [worst_slack -max -corner ss]
set vt_idle 0
set vt_round 0
set vt_log [open $build/reports/vt_swap_rounds.rpt w]
puts $vt_log [format "%-6s %-10s %-10s %-8s %-8s" round failing worst_ps swapped slvt]

while {$vt_round < 40} {
    incr vt_round
    set worst [worst_slack -max -corner ss]
    lassign [vt_scores $vt_swap_target] failing scores units
    lassign [vt_counts] total slvt
    puts $vt_log [format "%-6d %-10d %-10.1f %-8d %-8d" $vt_round $failing $worst [llength $vt_swapped] $slvt]
    if {$failing == 0 || ![dict size $scores]} break
    set room [expr {$vt_cap - $slvt}]
    if {$room <= 0} break

    set ranked [lsort -real -decreasing -stride 2 -index 1 $scores]
    set count [expr {min($room, max(20, [dict size $scores] / 4))}]
    foreach {inst_name score} [lrange $ranked 0 [expr {2 * $count - 1}]] {
        set inst [$block findInst $inst_name]
        replace_cell $inst_name [vt_twin [$inst getMaster]]
        lappend vt_swapped $inst_name
        dict incr vt_by_unit [dict get $units $inst_name]
    }

    if {[worst_slack -max -corner ss] <= $worst + 0.5} {
        if {[incr vt_idle] >= 2} break
    } else {
        set vt_idle 0
    }
}
close $vt_log

timing_groups_report ss 0.0 $build/reports/groups_swap.txt "After the swap"

# ---- Report -----------------------------------------------------------------
lassign [vt_counts] vt_total vt_slvt_after
set report [open $build/reports/vt_swap.txt w]
puts $report [format "%-28s %.1f" target_ps $vt_swap_target]
puts $report [format "%-28s %.1f" worst_before_ps $vt_worst_before]
puts $report [format "%-28s %.1f" worst_after_ps [worst_slack -max -corner ss]]
puts $report [format "%-28s %d" cells $vt_total]
puts $report [format "%-28s %d" cap_cells $vt_cap]
puts $report [format "%-28s %d" slvt_before $vt_slvt_before]
puts $report [format "%-28s %d" slvt_after $vt_slvt_after]
puts $report [format "%-28s %.2f" slvt_share_pct [expr {100.0 * $vt_slvt_after / $vt_total}]]
puts $report [format "%-28s %d" swapped [llength $vt_swapped]]
foreach unit [lsort [dict keys $vt_by_unit]] {
    puts $report [format "%-28s %d" swapped_$unit [dict get $vt_by_unit $unit]]
}
close $report
puts [read [set handle [open $build/reports/vt_swap.txt]]]
close $handle
write_db $build/8_vt.odb
