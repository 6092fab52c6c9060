# ----------------------------------------------------------------------------
# pins.tcl: top pins on the edges that their data flow faces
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

proc ports_like {pattern} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        $bterm getName
    }]
}

proc region {edge from to} {
    global die_ux die_uy
    set span [expr {$edge in {top bottom} ? $die_ux : $die_uy}]
    format "%s:%.3f-%.3f" $edge [expr {$from * $span}] [expr {$to * $span}]
}

# ---- Regions ----------------------------------------------------------------
# The clock enters in the middle of the ADC bus: the valid bit and sub-ADCs
# 0 to 3 lie west of it, sub-ADCs 4 to 7 east. The ADC bits keep the
# converter's order, rising from west to east.
set assigned {}
foreach side $pin_sides {
    lassign $side pattern edge from to
    set ports [ports_like $pattern]
    if {![llength $ports]} { error "pin pattern $pattern matches no port" }
    if {$pattern eq "adc_*"} {
        set west_half {}
        set east_half {}
        set others {}
        foreach port $ports {
            if {![regexp {^adc_data\[([0-9]+)\]$} $port -> bit]} {
                lappend others $port
            } elseif {$bit >= 96} {
                lappend east_half [list $bit $port]
            } else {
                lappend west_half [list $bit $port]
            }
        }
        set west_half [concat $others [lmap pair [lsort -integer -index 0 $west_half] { lindex $pair 1 }]]
        set east_half [lmap pair [lsort -integer -index 0 $east_half] { lindex $pair 1 }]
        set middle [expr {($from + $to) / 2}]
        set_io_pin_constraint -pin_names $west_half -region [region $edge $from [expr {$middle - 0.02}]] -group -order
        set_io_pin_constraint -pin_names $east_half -region [region $edge [expr {$middle + 0.02}] $to] -group -order
    } else {
        set_io_pin_constraint -pin_names $ports -region [region $edge $from $to]
    }
    lappend assigned {*}$ports
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $assigned} { error "port $name has no pin side" }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build/3_pins.odb
