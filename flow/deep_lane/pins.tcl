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

# ---- Clock pin --------------------------------------------------------------
lassign $clock_pin clock_layer share_x share_y
set core [$block getCoreArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
lassign $m6_straps strap_offset strap_pitch strap_width strap_spacing
set gap_offset [expr {$strap_offset + ($strap_width + $strap_spacing) / 2 + $strap_pitch / 2}]
set aim_y [expr {$core_ly + $share_y * ($core_uy - $core_ly)}]
set gap [expr {round(($aim_y - $core_ly - $gap_offset) / $strap_pitch)}]
set pin_y [expr {$core_ly + $gap_offset + $gap * $strap_pitch}]

set layer [[ord::get_db_tech] findLayer $clock_layer]
set grid [$block findTrackGrid $layer]
set pin_x [expr {$span_lx + $share_x * $span}]
if {[$layer getDirection] eq "VERTICAL"} {
    lassign [$grid getGridX] track_origin track_next
    set track_step [expr {$track_next - $track_origin}]
    set pin_x [expr {($track_origin + round(($pin_x * $dbu - $track_origin) / double($track_step)) * $track_step) / double($dbu)}]
    set size [list [expr {[$layer getWidth] / double($dbu)}] $clock_pin_length]
} else {
    lassign [$grid getGridY] track_origin track_next
    set track_step [expr {$track_next - $track_origin}]
    set pin_y [expr {($track_origin + round(($pin_y * $dbu - $track_origin) / double($track_step)) * $track_step) / double($dbu)}]
    set size [list $clock_pin_length [expr {[$layer getWidth] / double($dbu)}]]
}
place_pin -pin_name core_clk -layer $clock_layer -location [list $pin_x $pin_y] -pin_size $size
lappend assigned core_clk
puts [format "clock pin: core_clk on %s at %.3f %.3f" $clock_layer $pin_x $pin_y]
puts [format "clock pin: core_clk on %s at %.3f %.3f" $clock_layer $pin_x $pin_y]

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $assigned} { error "port $name has no pin side" }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

write_db $build/3_pins.odb
