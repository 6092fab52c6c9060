# ----------------------------------------------------------------------------
# regions.tcl: band fences for the top's own logic
# ----------------------------------------------------------------------------
# The stream registers go to the south and north bands, all other own
# logic to the west band, so the channels between lanes keep room for
# repeaters alone.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

set lane_box {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    set box [$inst getBBox]
    if {$lane_box eq ""} {
        set lane_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $lane_box x0 y0 x1 y1
        set lane_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                           [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
lassign $lane_box array_lx array_ly array_ux array_uy
set gap [expr {round($macro_halo * $dbu)}]

# ---- Bands ------------------------------------------------------------------
# The south band is cut into one part for each lane column, split at the
# middle of the channels, so each S2 copy stands under the lanes it feeds.
set west_box  [list [$core xMin] [$core yMin] [expr {$array_lx - $gap}] [$core yMax]]
set north_box [list [expr {$array_lx - $gap}] [expr {$array_uy + $gap}] [$core xMax] [$core yMax]]

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    regexp {u_lane([0-9]+)$} [$inst getName] -> number
    if {$number < $lane_columns} { dict set columns $number [$inst getBBox] }
}
set cuts [list [expr {$array_lx - $gap}]]
for {set column 1} {$column < $lane_columns} {incr column} {
    set west [dict get $columns [expr {$column - 1}]]
    set east [dict get $columns $column]
    lappend cuts [expr {([$west xMax] + [$east xMin]) / 2}]
}
lappend cuts [$core xMax]

# S1 takes a strip of the band over the ADC pins, across the full height of
# the band, and the column parts keep what is left of their stretch.
set adc_xs {}
foreach bterm [$block getBTerms] {
    if {![string match adc_* [$bterm getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    lappend adc_xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
}
if {[llength $adc_xs] != 193} { error "found [llength $adc_xs] ADC pins, not 193" }
set strip_margin [expr {round($s1_strip_margin * $dbu)}]
set strip_west [expr {[tcl::mathfunc::min {*}$adc_xs] - $strip_margin}]
set strip_east [expr {[tcl::mathfunc::max {*}$adc_xs] + $strip_margin}]
set band_top   [expr {$array_ly - $gap}]

set groups {}
proc fence {name boxes} {
    global block groups
    set region [odb::dbRegion_create $block band_$name]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    dict set groups $name [odb::dbGroup_create $region band_$name]
}
fence west  [list $west_box]
fence north [list $north_box]
fence south_s1 [list [list $strip_west [$core yMin] $strip_east $band_top]]
for {set column 0} {$column < $lane_columns} {incr column} {
    set boxes {}
    set west [lindex $cuts $column]
    set east [lindex $cuts [expr {$column + 1}]]
    foreach {low high} [list $west [expr {min($east, $strip_west)}] [expr {max($west, $strip_east)}] $east] {
        if {$high > $low} { lappend boxes [list $low [$core yMin] $high $band_top] }
    }
    fence south$column $boxes
}

# ---- Members ----------------------------------------------------------------
# A south register goes to the column of the lanes that it drives, or of
# the registers that it drives, found by following its nets through gates.
proc lane_column {inst} {
    global lane_master lane_columns
    set found {}
    set front [list $inst]
    for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    set other [$sink getInst]
                    if {$other eq $inst || [$sink isOutputSignal]} continue
                    set master [$other getMaster]
                    if {[$master getName] eq $lane_master && [regexp {u_lane([0-9]+)$} [$other getName] -> number]} {
                        lappend found [expr {$number % $lane_columns}]
                    } elseif {[$master isSequential]} {
                        lappend found $other
                    } else {
                        lappend next $other
                    }
                }
            }
        }
        set front [lsort -unique $next]
    }
    return $found
}

# Registers are placed in a band by name, S1 and its latches in the strip
# over the ADC pins, other south ones in a column by what they drive. Gates
# then take the band of most of the cells that they share nets with, so the
# inverters and muxes behind a band's registers stay beside them. Clock,
# scan enable and reset nets are not followed.
set label {}
set south {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![$master isSequential]} { lappend gates $inst; continue }
    if {[string match $s1_cells [$inst getName]] || [string match $s1_latches [$inst getName]]} {
        dict set label $inst south_s1
        continue
    }
    set band west
    foreach {name patterns} [list south $south_cells north $north_cells] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { set band $name }
        }
    }
    if {$band eq "south"} { lappend south $inst } else { dict set label $inst $band }
}

for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $south {
        if {[dict exists $label $inst]} continue
        set votes {}
        foreach target [lane_column $inst] {
            if {[string is integer $target]} {
                lappend votes south$target
            } elseif {[dict exists $label $target] && [string match {south[0-9]*} [dict get $label $target]]} {
                lappend votes [dict get $label $target]
            }
        }
        if {![llength $votes]} continue
        set tally {}
        foreach vote $votes { dict incr tally $vote }
        dict set label $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    }
}
foreach inst $south {
    if {![dict exists $label $inst]} { dict set label $inst south0 }
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach pin $pins {
            set other [$pin getInst]
            if {$other ne $inst} { lappend found $other }
        }
    }
    return $found
}

for {set pass 0} {$pass < 12} {incr pass} {
    set open {}
    foreach inst $gates {
        if {[dict exists $label $inst]} continue
        set tally {}
        foreach other [neighbours $inst] {
            if {[dict exists $label $other]} { dict incr tally [dict get $label $other] }
        }
        if {![dict size $tally]} { lappend open $inst; continue }
        dict set label $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $tally] 0]
    }
    set gates $open
    if {![llength $gates]} break
}
foreach inst $gates { dict set label $inst west }

set counts {}
dict for {inst band} $label {
    [dict get $groups $band] addInst $inst
    dict incr counts $band
}
puts "regions: $counts"
