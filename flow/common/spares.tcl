# ----------------------------------------------------------------------------
# spares.tcl: spare cell clusters beside the placed logic
# ----------------------------------------------------------------------------
# Spare flops are scan flops with D tied, so they join the chains at
# stitching and take a leaf of the tree.

set build $::env(BUILD_DIR)
set level $::env(LEVEL)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_db $build/$::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# ---- Anchors ----------------------------------------------------------------
# The registers whose names match a cluster's pattern (bus brackets without
# their escapes) are sorted west to east and cut into parts; each part's
# median point is one cluster's anchor.
proc anchors {pattern parts} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        if {![regexp $pattern [string map {\\ {}} [$inst getName]]]} continue
        lappend found [list $inst {*}[center $inst]]
    }
    if {[llength $found] < $parts} { error "spares: [llength $found] registers match $pattern" }
    set found [lsort -integer -index 1 $found]
    set size [expr {double([llength $found]) / $parts}]
    set result {}
    for {set part 0} {$part < $parts} {incr part} {
        set members [lrange $found [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
        lappend result [list [median [lmap m $members { lindex $m 1 }]] \
                             [median [lmap m $members { lindex $m 2 }]] \
                             [lmap m $members { lindex $m 0 }]]
    }
    return $result
}

# ---- Clock and scan enable of the spare flops -------------------------------
# A spare flop takes the clock net of the nearest register that is clocked
# straight from a clock port, so no clock gate stands in front of it, and
# the scan enable net of the nearest scan flop.
proc port_clocked {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return 0 }
    expr {[llength [[$pin getNet] getBTerms]] > 0}
}

proc nearest {x y test} {
    set best {}
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        if {![{*}$test $inst]} continue
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "spares: no register near $x $y" }
    return $best
}

proc any_flop {inst} { return 1 }

# ---- Clusters ---------------------------------------------------------------
# A tie cell drives at most 16 inputs, about a third of its load limit.
set tie_fanout 16

# Cells of a cluster start in a block of four rows around the anchor; the
# legalizer then moves them onto free sites. At the top a cluster joins the
# fence group of the registers it stands beside.
set created 0
set report {}
foreach entry $spare_clusters {
    lassign $entry name pattern parts mix
    set part 0
    foreach anchor [anchors $pattern $parts] {
        lassign $anchor ax ay members
        set cluster [expr {$parts > 1 ? "$name$part" : $name}]
        incr part

        set group NULL
        if {$spare_join_fence} { set group [[lindex $members 0] getGroup] }

        set cells {}
        set ties 0
        set tie_loads $tie_fanout

        set clock_reg  [nearest $ax $ay port_clocked]
        set enable_reg [nearest $ax $ay any_flop]
        set index 0
        foreach {cell count} [dict get $spare_mixes $mix] {
            set master [$db findMaster ${cell}_ASAP7_75t_L]
            if {$master eq "NULL"} { error "spares: no cell $cell" }
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master [format spare_%s_%02d_%s $cluster $index $cell]]
                incr index
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    switch [[$iterm getMTerm] getName] {
                        CLK     { $iterm connect [[$clock_reg findITerm CLK] getNet] }
                        SE      { $iterm connect [[$enable_reg findITerm SE] getNet] }
                        SI      { }
                        default {
                            if {$tie_loads == $tie_fanout} {
                                set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_${cluster}_tie$ties]
                                set tie_net [odb::dbNet_create $block spare_${cluster}_low$ties]
                                [$tie findITerm L] connect $tie_net
                                $tie setDoNotTouch 1
                                lappend cells $tie
                                incr ties
                                set tie_loads 0
                            }
                            $iterm connect $tie_net
                            incr tie_loads
                        }
                    }
                }
                # Until the chains are stitched, a spare flop's scan input
                # shares the tie of its D input, so it is no open endpoint.
                if {[$master isSequential]} {
                    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
                } else {
                    $inst setDoNotTouch 1
                }
                lappend cells $inst
            }
        }

        set column 0
        set row 0
        set x [expr {$ax - round(1.5 * $dbu)}]
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            $inst setOrient R0
            $inst setLocation [expr {$x + $column}] [expr {$ay + ($row - 2) * $row_height}]
            $inst setPlacementStatus PLACED
            if {$group ne "NULL"} { $group addInst $inst }
            incr row
            if {$row == 4} {
                set row 0
                incr column $width
            }
        }
        incr created [llength $cells]
        lappend report [list $cluster $ax $ay [llength $cells] [expr {$group ne "NULL" ? [$group getName] : "-"}]]
    }
}

# ---- Legalization -----------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

# ---- Report -----------------------------------------------------------------
set out [open $build/spares.rpt w]
puts $out [format "%-12s %9s %9s %6s %9s  %s" cluster anchor_x anchor_y cells moved_um fence]
foreach line $report {
    lassign $line cluster ax ay count fence
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match spare_${cluster}_* [$inst getName]]} continue
        lassign [center $inst] x y
        set moved [expr {max($moved, (abs($x - $ax) + abs($y - $ay)) / double($dbu))}]
    }
    puts $out [format "%-12s %9.2f %9.2f %6d %9.2f  %s" $cluster [expr {$ax / double($dbu)}] \
        [expr {$ay / double($dbu)}] $count $moved $fence]
}
puts $out "spare cells: $created"
close $out
puts "spares: $created cells in [llength $report] clusters"

write_db  $build/6_spares.odb
write_def $build/placed.def
write_verilog $build/placed.v
