# ----------------------------------------------------------------------------
# check_floorplan.tcl: placed level against floorplan and scan targets
# ----------------------------------------------------------------------------

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source $::env(SETTINGS)

# ---- Targets ----------------------------------------------------------------
# The derivative lane's outline rule is the engine lane's logic density of
# release 1.5; the engine's utilization rule is not applied to it.
set targets {
    tiac_lane      {utilization 0.54 chains 8  signal_top M5 supply_pins M6 orientation R0 halo 2.0}
    tiac_top       {utilization {}   chains 10 signal_top M7 supply_pins M9 orientation R0 channel 12.0}
    tiac_deep_lane {utilization {}   chains 8  signal_top M5 supply_pins M6 orientation R0 halo 2.0 density 0.4312}
    tiac_deep_top  {utilization {}   chains 10 signal_top M7 supply_pins M9 orientation R0 channel 12.0}
}
set target [dict get $targets $design]
set deep [string match tiac_deep_* $design]

set faults 0
proc rule {ok text} {
    global faults
    puts [format "%-5s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr faults }
}

read_physical
read_db $build/$::env(STAGE_IN)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
proc um {value} { expr {$value / double($::dbu)} }

set die  [$block getDieArea]
set core [$block getCoreArea]

# ---- Settings ---------------------------------------------------------------
set top_signal [lindex [split $signal_layers -] end]
rule [expr {$top_signal eq [dict get $target signal_top]}] "signal layers $signal_layers end at [dict get $target signal_top]"
rule [expr {$supply_pin_layer eq [dict get $target supply_pins]}] "supply pins on $supply_pin_layer"
rule [expr {$macro_orientation eq [dict get $target orientation]}] "macro orientation $macro_orientation"
rule [expr {$scan_chains == [dict get $target chains]}] "scan chains $scan_chains"

# ---- Outline ----------------------------------------------------------------
if {[dict get $target utilization] ne ""} {
    rule [expr {abs($target_utilization - [dict get $target utilization]) < 1e-6}] "utilization setting $target_utilization"
    set report [open $build/floorplan.rpt]
    set floorplan [dict create {*}[read $report]]
    close $report
    set utilization [dict get $floorplan utilization]
    rule [expr {abs($utilization - [dict get $target utilization]) <= 0.005}] "utilization at floorplan [format %.4f $utilization]"
}
if {$design eq "tiac_deep_lane"} {
    set report [open $build/floorplan.rpt]
    set floorplan [dict create {*}[read $report]]
    close $report
    set density [dict get $floorplan logic_density]
    rule [expr {![info exists target_utilization]}] "no utilization rule of the engine"
    rule [expr {abs($logic_density - [dict get $target density]) < 1e-6}] "logic density setting $logic_density"
    rule [expr {abs($density - $floorplan_density) <= 0.005}] \
        [format "logic density at floorplan %.4f against the settings' floorplan density %.4f" $density $floorplan_density]
}
set frozen [expr {[info exists frozen_die] ? $frozen_die : {0 0}}]
rule [expr {abs([um [$die dx]] - [lindex $frozen 0]) < 1e-3 && abs([um [$die dy]] - [lindex $frozen 1]) < 1e-3}] \
    [format "die %.3f x %.3f um is the frozen %.3f x %.3f um" [um [$die dx]] [um [$die dy]] {*}$frozen]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
rule [expr {[lsort -unique $margins] == [list [expr {round($core_margin * $dbu)}]]}] \
    "core margin [join [lmap margin $margins { format %.3f [um $margin] }] {, }] um (west, south, east, north)"
if {$level eq "lane"} {
    rule [expr {[$die dy] > [$die dx]}] [format "outline %.2f x %.2f um, taller than wide" [um [$die dx]] [um [$die dy]]]
}

# ---- Macros -----------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
rule [expr {[llength $macros] > 0}] "[llength $macros] macros placed"
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orientation [dict get $target orientation]
    if {$design eq "tiac_deep_lane" && [[$inst getMaster] getName] eq $capture_master && [$box xMin] == [$core xMin]} {
        set orientation MY
    }
    rule [expr {[$inst getOrient] eq $orientation}] "$name in [$inst getOrient]"
    rule [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
        "$name inside the core"
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        set apart [expr {[$box xMax] <= [$obox xMin] || [$obox xMax] <= [$box xMin] || [$box yMax] <= [$obox yMin] || [$obox yMax] <= [$box yMin]}]
        rule $apart "$name clear of [$other getName]"
    }
}

if {$design eq "tiac_deep_lane"} {
    set halo [expr {round([dict get $target halo] * $dbu)}]
    set captures [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
        [lmap inst $macros { if {[[$inst getMaster] getName] ne $capture_master} continue; set inst }]]
    set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne $bank_master} continue; set inst }]
    rule [expr {[llength $captures] == 2 && [llength $banks] == 1}] "two capture macros and one coefficient bank"
    lassign [lmap inst $captures { $inst getBBox }] west east
    rule [expr {[$west xMin] == [$core xMin]}] "capture macro [[lindex $captures 0] getName] on the west edge"
    set gap [expr {[$core xMax] - [$east xMax]}]
    rule [expr {$gap >= 0 && $gap < 0.1 * $dbu}] [format "capture macro [[lindex $captures 1] getName] on the east edge (%.3f um in)" [um $gap]]
    foreach inst $captures {
        set box [$inst getBBox]
        rule [expr {[$box yMin] - [$core yMin] >= $halo && [$core yMax] - [$box yMax] >= $halo}] "halos above and below [$inst getName]"
    }
    set bank [[lindex $banks 0] getBBox]
    rule [expr {[$bank xMin] - [$west xMax] >= 2 * $halo && [$east xMin] - [$bank xMax] >= $halo}] \
        "coefficient bank between the capture macros with its pins clear of them"
    set north [expr {[$core yMax] - [$bank yMax]}]
    rule [expr {$north >= $halo && $north <= $halo + 0.3 * $dbu}] [format "coefficient bank %.2f um below the north edge" [um $north]]
    foreach inst [concat $captures $banks] {
        set keep [$inst getHalo]
        rule [expr {$keep ne "NULL" && [$keep xMin] == $halo && [$keep yMin] == $halo}] "halo of [$inst getName]"
    }
}

if {$design eq "tiac_lane"} {
    set halo [expr {round([dict get $target halo] * $dbu)}]
    set captures [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
        [lmap inst $macros { if {[[$inst getMaster] getName] ne $capture_master} continue; set inst }]]
    set banks [lmap inst $macros { if {[[$inst getMaster] getName] ne $bank_master} continue; set inst }]
    rule [expr {[llength $captures] == 4 && [llength $banks] == 1}] "four capture banks and one coefficient bank"

    set column [lsort -unique [lmap inst $captures { [$inst getBBox] xMin }]]
    rule [expr {[llength $column] == 1}] "capture banks in one column"
    set east [expr {[$core xMax] - [[[lindex $captures 0] getBBox] xMax]}]
    rule [expr {$east >= 0 && $east < 0.1 * $dbu}] [format "capture column on the east edge (%.3f um in)" [um $east]]
    set below [expr {[$core yMin]}]
    foreach inst $captures {
        set gap [expr {[[$inst getBBox] yMin] - $below}]
        rule [expr {$gap >= $halo}] [format "%.2f um halo below [$inst getName]" [um $gap]]
        set below [[$inst getBBox] yMax]
    }
    rule [expr {[$core yMax] - $below >= $halo}] [format "%.2f um halo above the column" [um [expr {[$core yMax] - $below}]]]

    set bank [[lindex $banks 0] getBBox]
    set channel [expr {[lindex $column 0] - [$bank xMax]}]
    rule [expr {$channel >= 2 * $halo}] [format "coefficient bank %.2f um west of the column" [um $channel]]
    set north [expr {[$core yMax] - [$bank yMax]}]
    rule [expr {$north >= $halo && $north <= $halo + 0.3 * $dbu}] [format "coefficient bank %.2f um below the north edge" [um $north]]

    foreach inst [concat $captures $banks] {
        set keep [$inst getHalo]
        rule [expr {$keep ne "NULL" && [$keep xMin] == $halo && [$keep yMin] == $halo}] "halo of [$inst getName]"
    }
}

if {$level eq "top"} {
    # Lane pins on M3 and M4 must meet the top's tracks of those layers.
    set pitch_x [[$tech findLayer M3] getPitchX]
    set pitch_y [[$tech findLayer M4] getPitchY]
    foreach inst $macros {
        set box [$inst getBBox]
        rule [expr {[$box xMin] % $pitch_x == 0 && [$box yMin] % $pitch_y == 0}] "[$inst getName] on the M3 and M4 track grid"
        rule [expr {[$box yMin] % round(5.4 * $dbu) == 0}] "[$inst getName] supply straps in line with the top's M6 straps"
    }
    # The top's M6 straps cross the lanes, over the lanes' own M6 straps.
    set straps {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M6"} { lappend straps [list [$net getName] $wire] }
            }
        }
    }
    set crossings 0
    foreach inst $macros {
        lassign [$inst getLocation] origin_x origin_y
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] ne "M6"} continue
                    set x0 [expr {$origin_x + [$box xMin]}]
                    set x1 [expr {$origin_x + [$box xMax]}]
                    set y0 [expr {$origin_y + [$box yMin]}]
                    set y1 [expr {$origin_y + [$box yMax]}]
                    foreach pair $straps {
                        lassign $pair name wire
                        if {$name eq [$mterm getName]} continue
                        if {[$wire xMin] < $x1 && [$wire xMax] > $x0 && [$wire yMin] < $y1 && [$wire yMax] > $y0} { incr crossings }
                    }
                }
            }
        }
    }
    rule [expr {$crossings == 0}] "$crossings top M6 straps on a lane strap of the other supply"

    set channels {}
    foreach inst $macros {
        set a [$inst getBBox]
        set east {}
        set north {}
        foreach other $macros {
            set b [$other getBBox]
            if {[$b yMin] == [$a yMin] && [$b xMin] > [$a xMax]} { lappend east [expr {[$b xMin] - [$a xMax]}] }
            if {[$b xMin] == [$a xMin] && [$b yMin] > [$a yMax]} { lappend north [expr {[$b yMin] - [$a yMax]}] }
        }
        foreach side [list $east $north] {
            if {[llength $side]} { lappend channels [um [tcl::mathfunc::min {*}$side]] }
        }
    }
    set channels [lsort -unique -real $channels]
    rule [expr {[llength $channels] && [tcl::mathfunc::max {*}$channels] <= [dict get $target channel]}] \
        "lane channels [join [lmap c $channels { format %.2f $c }] {, }] um"
}

# ---- Keep-outs --------------------------------------------------------------
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set keep [$macro getHalo]
        set margin [expr {$keep eq "NULL" ? 0 : [$keep xMin]}]
        if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
            [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
            incr intruders
        }
    }
}
rule [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# ---- Pins -------------------------------------------------------------------
set misplaced {}
set high {}
set top_level [[$tech findLayer [dict get $target signal_top]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_pin_layer} { lappend high "$name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [$pin getBoxes] 0]
    if {$name eq "core_clk" && [info exists clock_pin]} continue
    if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high "$name on [[$box getTechLayer] getName]" }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near $dbu
    set edge [expr {$y <= [$die yMin] + $near ? "bottom" : $y >= [$die yMax] - $near ? "top" :
                    $x <= [$die xMin] + $near ? "left" : $x >= [$die xMax] - $near ? "right" : "inside"}]
    foreach side $pin_sides {
        lassign $side pattern want
        if {[string match $pattern $name]} {
            if {$edge ne $want} { lappend misplaced "$name on $edge, not $want" }
            break
        }
    }
}
# ---- Clock pin inside the lane ----------------------------------------------
# The top lands on it from above, so it must stand on its layer over the
# logic between the capture macros, on a track of that layer, under the M6
# strap gap that the settings aim at and clear of the straps.
if {[info exists clock_pin]} {
    lassign $clock_pin layer_name share_x share_y
    lassign $m6_straps strap_offset strap_pitch strap_width strap_spacing
    set bterm [$block findBTerm core_clk]
    set boxes {}
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    rule [expr {[llength $boxes] == 1 && [$layer getName] eq $layer_name}] \
        "core_clk is one shape on $layer_name ([llength $boxes] on [$layer getName])"
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]

    set span_lx [um [$core xMin]]
    set span_ux [um [$core xMax]]
    foreach inst $captures {
        set macro [$inst getBBox]
        if {[$macro xMin] == [$core xMin]} { set span_lx [expr {[um [$macro xMax]] + $macro_halo}] } else { set span_ux [expr {[um [$macro xMin]] - $macro_halo}] }
    }
    set aim_x [expr {$span_lx + $share_x * ($span_ux - $span_lx)}]
    set core_ly [um [$core yMin]]
    set gap_offset [expr {$strap_offset + ($strap_width + $strap_spacing) / 2 + $strap_pitch / 2}]
    set aim_y [expr {$core_ly + $share_y * ([um [$core yMax]] - $core_ly)}]
    set aim_y [expr {$core_ly + $gap_offset + round(($aim_y - $core_ly - $gap_offset) / $strap_pitch) * $strap_pitch}]
    rule [expr {[$box xMin] > [$die xMin] + $dbu && [$box xMax] < [$die xMax] - $dbu &&
                [$box yMin] > [$die yMin] + $dbu && [$box yMax] < [$die yMax] - $dbu &&
                $x > $span_lx && $x < $span_ux}] \
        [format "core_clk inside the lane over the logic between the capture macros (%.3f %.3f)" $x $y]
    rule [expr {abs($x - $aim_x) <= 1.0 && abs($y - $aim_y) <= 1.0}] \
        [format "core_clk at its strap gap (%.3f %.3f, aim %.3f %.3f)" $x $y $aim_x $aim_y]

    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridX] track_origin track_next
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        lassign [$grid getGridY] track_origin track_next
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    rule [expr {($centre - $track_origin) % ($track_next - $track_origin) == 0}] "core_clk on a $layer_name track"

    # The top lands on the pin from M6, between the lane's M6 straps, so
    # they must stand at least a micron from it; the pin's own layer is
    # kept clear around it by its margin.
    set m6 [$tech findLayer M6]
    set landing 1e9
    set beside 1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set gap [expr {max([$wire xMin] - [$box xMax], [$box xMin] - [$wire xMax],
                                   [$wire yMin] - [$box yMax], [$box yMin] - [$wire yMax])}]
                if {[$wire getTechLayer] eq $m6} { set landing [expr {min($landing, $gap)}] }
                if {[$wire getTechLayer] eq $layer} { set beside [expr {min($beside, $gap)}] }
            }
        }
    }
    rule [expr {$landing >= $dbu}] [format "core_clk %.3f um clear of the M6 straps (at least 1)" [um $landing]]
    rule [expr {$beside >= round($clock_pin_margin * $dbu)}] \
        [format "core_clk %.3f um clear of the %s straps (at least %.3f)" [um $beside] $layer_name $clock_pin_margin]
}

rule [expr {![llength $misplaced]}] "pins on their sides[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
rule [expr {![llength $high]}] "pins within the layer limits[expr {[llength $high] ? ": [lrange $high 0 4]" : ""}]"

if {$level eq "top"} {
    # The ADC bits keep the converter's order along the south edge.
    set previous ""
    set disorder 0
    for {set bit 0} {[set bterm [$block findBTerm "adc_data\[$bit\]"]] ne "NULL"} {incr bit} {
        set x [[$bterm getBBox] xMin]
        if {$previous ne "" && $x <= $previous} { incr disorder }
        set previous $x
    }
    rule [expr {$bit == 192 && $disorder == 0}] "adc_data in bit order from west to east ($disorder out of order)"
}

# ---- Scan -------------------------------------------------------------------
foreach port {scan_in scan_out} {
    set width [llength [lmap bterm [$block getBTerms] { if {![string match "${port}\\\[*" [$bterm getName]]} continue; set bterm }]]
    rule [expr {$width == [dict get $target chains]}] "$port has $width bits"
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { incr plain }
}
rule [expr {$plain == 0}] "$plain flops without scan"

puts "check_floorplan: $faults rules broken"
if {$faults} { error "check_floorplan: $faults rules broken" }
