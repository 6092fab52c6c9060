# ----------------------------------------------------------------------------
# pins.tcl: lane pins on the edges that their data flow faces
# ----------------------------------------------------------------------------

set build $::env(BUILD_DIR)
source flow/common/platform.tcl
source [level_file settings.tcl]

read_physical
read_timing ss
read_db $build/2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# The north and south stretches are shares of the logic width, west of the
# capture column, so no pin lands where a bank would block its wire.
set column_x $die_ux
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $capture_master} {
        set column_x [expr {min($column_x, [[$inst getBBox] xMin] / double($dbu))}]
    }
}

# ---- Regions ----------------------------------------------------------------
set assigned {}
foreach side $pin_sides {
    lassign $side pattern edge from to
    set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]]
    if {![llength $ports]} { error "pin pattern $pattern matches no port" }
    set span [expr {$edge in {top bottom} ? $column_x : $die_uy}]
    set region [format "%s:%.3f-%.3f" $edge [expr {$from * $span}] [expr {$to * $span}]]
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
