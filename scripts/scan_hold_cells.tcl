# ----------------------------------------------------------------------------
# scan_hold_cells.tcl: hold cells on the scan shift paths
# ----------------------------------------------------------------------------
# A hold cell is on a shift path when everything it drives, through further
# buffers and hold cells, ends on scan inputs (SI) or on lockup latches.

set build $::env(BUILD_DIR)
source flow/common/platform.tcl

read_physical
read_db $build/$::env(STAGE_IN)
set block [ord::get_db_block]

proc fanout_ends {inst} {
    set ends {}
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            foreach output [$cell getITerms] {
                if {![$output isOutputSignal]} continue
                set net [$output getNet]
                if {$net eq "NULL"} { error "[$cell getName] has an open output" }
                if {[llength [$net getBTerms]]} { lappend ends port }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set load [$iterm getInst]
                    set master [[$load getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {[regexp {^(BUF|HB)} $master]} {
                        lappend next $load
                    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
                        lappend ends SI
                    } elseif {[string match scan_lockup_* [$load getName]] && $pin eq "D"} {
                        lappend ends lockup
                    } else {
                        lappend ends other
                    }
                }
            }
        }
        set front $next
    }
    lsort -unique $ends
}

# ---- Count ------------------------------------------------------------------
set hold_cells 0
set shift 0
set into_lockups 0
set lockups 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match scan_lockup_* $name]} { incr lockups }
    if {![string match hold* $name]} continue
    incr hold_cells
    set ends [fanout_ends $inst]
    if {![llength $ends] || "other" in $ends || "port" in $ends} continue
    incr shift
    if {"lockup" in $ends} { incr into_lockups }
}

set report [open $::env(REPORT) w]
puts $report [format "%-26s %s" stage $::env(STAGE_IN)]
puts $report [format "%-26s %d" hold_cells $hold_cells]
puts $report [format "%-26s %d" shift_hold_cells $shift]
puts $report [format "%-26s %d" into_lockup_latches $into_lockups]
puts $report [format "%-26s %d" lockup_latches $lockups]
close $report
puts [read [set handle [open $::env(REPORT)]]]
close $handle
