# ----------------------------------------------------------------------------
# abstract_lef.tcl: lane LEF obstructions opened for the top
# ----------------------------------------------------------------------------

# write_abstract_lef closes every layer that the lane uses over its whole
# area. M6 holds only the supply straps, which stay as pins, and the top
# routes over the lane between them, so its obstruction goes. A signal pin
# inside the lane gets a window of the given margin in its layer's
# obstruction, which the lane's route stage kept clear of all but the pin,
# so that the top can land on it from above.
proc open_abstract {lef margin} {
    set handle [open $lef]
    set text [read $handle]
    close $handle
    set pattern {\n    LAYER M6 ;\n     RECT [^\n]*;}
    if {[regsub -all $pattern $text {} text] != 1} { error "no single M6 obstruction found in $lef" }

    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDefUnits]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax] ||
                    [$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} continue
                set layer [[$box getTechLayer] getName]
                set pattern "\n    LAYER $layer ;\n     RECT +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) +(\[-0-9.\]+) ;"
                if {![regexp $pattern $text whole left bottom right top]} {
                    error "no single $layer obstruction around [$bterm getName] in $lef"
                }
                set x0 [expr {[$box xMin] / double($dbu) - $margin}]
                set y0 [expr {[$box yMin] / double($dbu) - $margin}]
                set x1 [expr {[$box xMax] / double($dbu) + $margin}]
                set y1 [expr {[$box yMax] / double($dbu) + $margin}]
                set rects {}
                foreach {a b c d} [list $left $bottom $right $y0  $left $y1 $right $top \
                                        $left $y0 $x0 $y1  $x1 $y0 $right $y1] {
                    append rects [format "\n     RECT %g %g %g %g ;" $a $b $c $d]
                }
                set text [string map [list $whole "\n    LAYER $layer ;$rects"] $text]
                puts [format "abstract: %s on %s, %s obstruction opened %.3f um around it" \
                    [$bterm getName] $layer $layer $margin]
            }
        }
    }
    set handle [open $lef w]
    puts -nonewline $handle $text
    close $handle
}
