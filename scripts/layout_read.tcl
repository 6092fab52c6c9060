# ----------------------------------------------------------------------------
# layout_read.tcl: places against nets and report lines of the reads
# ----------------------------------------------------------------------------
# Places are points in um. The database must be loaded first, and the
# report opened as out.

# A line of the report, also printed
proc say {text} {
    puts $::out $text
    puts $text
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

proc box_center {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_point {object} { box_center [$object getBBox] }

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc bounds {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
         [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Manhattan distance from a point to a box, 0 inside it
proc box_distance {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0.0, $x - $x1) + max($y0 - $y, 0.0, $y - $y1)}
}

proc nearest {point points} {
    tcl::mathfunc::min {*}[lmap other $points { manhattan $point $other }]
}

# Pins of a net other than those of one cell: ports and cell pins
proc net_points {net skip} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $skip} continue
        lappend points [pin_point $iterm]
    }
    foreach bterm [$net getBTerms] { lappend points [pin_point $bterm] }
    return $points
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return {}
}

proc plain {name} { string map {\\ {}} $name }

# Box of the pins of a buffer's input and output nets, its own aside
proc buffer_nets_box {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} { error "[$inst getName] is not connected" }
    set in_points [net_points $input $inst]
    set out_points [net_points $output $inst]
    if {![llength $in_points] || ![llength $out_points]} { error "[$inst getName] has a net with no other pin" }
    bounds [concat $in_points $out_points]
}
