# ----------------------------------------------------------------------------
# pins.tcl: derivative lane pins between the two capture macros
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing ss
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# The north and south stretches are shares of the span between the capture
# macros' halos, where both pin edges face the logic.
set span_lx 1e9
set span_ux -1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $capture_master} continue
    set box [$inst getBBox]
    if {[$box xMin] == [[$block getCoreArea] xMin]} {
        set span_lx [expr {[$box xMax] / double($dbu) + $macro_halo}]
    } else {
        set span_ux [expr {[$box xMin] / double($dbu) - $macro_halo}]
    }
}
if {$span_ux <= $span_lx} { error "no span between the capture macros" }
set span [expr {$span_ux - $span_lx}]

# ---- Regions ----------------------------------------------------------------
set assigned {}
foreach side $pin_sides {
    lassign $side pattern edge from to
    if {$edge ni {top bottom}} { error "pin pattern $pattern on the $edge edge, which a capture macro covers" }
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]]
    if {![llength $ports]} { error "pin pattern $pattern matches no port" }
    set region [format "%s:%.3f-%.3f" $edge [expr {$span_lx + $from * $span}] [expr {$span_lx + $to * $span}]]
    set_io_pin_constraint -pin_names $ports -region $region
    lappend assigned {*}$ports
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $assigned} { error "port $name has no pin side" }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build/3_pins.odb
