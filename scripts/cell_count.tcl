#!/usr/bin/env tclsh
# ----------------------------------------------------------------------------
# cell_count.tcl: cells of all levels, buffers aside
# ----------------------------------------------------------------------------

lassign $argv lane_def top_def lanes
if {$top_def eq "" || ![string is integer -strict $lanes]} {
    puts stderr "usage: cell_count.tcl LANE_DEF TOP_DEF LANES"
    exit 2
}

proc count {path} {
    set handle [open $path]
    set counts {cells 0 buffers 0 physical 0}
    set declared -1
    set seen 0
    set inside 0
    while {[gets $handle line] >= 0} {
        if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
            set inside 1
        } elseif {$inside && [string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            incr seen
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                dict incr counts physical
            } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
                dict incr counts buffers
            } else {
                dict incr counts cells
            }
        }
    }
    close $handle
    if {$declared < 0} {
        puts stderr "cell_count: no COMPONENTS section in $path"
        exit 2
    }
    if {$seen != $declared} {
        puts stderr "cell_count: $path declares $declared components, $seen read"
        exit 2
    }
    return $counts
}

set lane [count $lane_def]
set top  [count $top_def]
# The top's own count holds the lanes as macros: they are counted apart.
set top_cells [expr {[dict get $top cells] - $lanes}]
set total [expr {$lanes * [dict get $lane cells] + $top_cells}]
puts [format "lane %d cells (%d buffers and delay cells aside), top %d (%d aside), all levels %d" \
    [dict get $lane cells] [dict get $lane buffers] $top_cells [dict get $top buffers] $total]
