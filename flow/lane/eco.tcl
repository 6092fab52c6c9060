# ----------------------------------------------------------------------------
# eco.tcl: symmetric output clamp in metal on the routed base lane
# ----------------------------------------------------------------------------
# The base clamps to -8192. A detect of exactly 0x2000 on each sample's 14
# D bits is ORed into that sample's bit 0, which turns -8192 into -8191,
# and both detects are ORed into the clamp flag. The gates are spare cells
# of the base; no cell is added, removed or moved, and only the touched
# nets are routed again.

set build $::env(BUILD_DIR)
set base  $::env(BASE_DIR)
source flow/common/platform.tcl
source flow/lane/settings.tcl

read_physical
read_timing {ss ff}
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_wire_values $signal_rc_layers
read_spef $base/final.spef

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no register $name" }
    return $inst
}

proc bit_register {bit} { register "u_datapath.corr_data\\\[$bit\\\]\$_DFF_P_" }
set sat_register [register "u_datapath.corr_sat\$_DFF_P_"]

proc d_net {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/D has no net" }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ---- Slack before -----------------------------------------------------------
set figures [open $build/reports/eco.txt w]
proc figure {name value} {
    upvar figures figures
    puts $figures [format "%-32s %s" $name $value]
}

proc endpoint_slack {inst} {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    list [get_property $pin slack_max] [get_property $pin slack_min]
}

set endpoints [list bit0 [bit_register 0] bit14 [bit_register 14] sat $sat_register]
foreach {label inst} $endpoints {
    lassign [endpoint_slack $inst] setup hold
    figure ${label}_setup_before_ps [format %.1f $setup]
    figure ${label}_hold_before_ps  [format %.1f $hold]
}

# ---- Spares -----------------------------------------------------------------
# A spare is free while its output is open. Each gate of the patch takes the
# nearest free spare of its cell to the point given.
proc take_spare {cell x y} {
    global taken
    set best {}
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne "${cell}_ASAP7_75t_L"} continue
        if {[dict exists $taken [$inst getName]]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        lassign [center $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no free spare $cell" }
    dict set taken [$best getName] 1
    return $best
}

# Every net that gains or loses a pin is routed again.
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Inputs come off their tie nets; the output drives a new net.
proc gate {cell x y name inputs} {
    global block mapping
    set inst [take_spare $cell $x $y]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        touch $net
    }
    set output [odb::dbNet_create $block eco_$name]
    [$inst findITerm Y] connect $output
    touch $output
    $inst setDoNotTouch 1
    lappend mapping [list $name $cell [$inst getName]]
    return $output
}

# The register's D pin moves from its old net to the patched one.
proc redirect {inst net} {
    set iterm [$inst findITerm D]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# ---- Mappings ---------------------------------------------------------------
# Each returns the patched bit 0 and terms whose OR is low exactly when the
# sample is 0x2000. Bit 0 may ignore the sample's own bit 0, the clamp flag
# may not: -8191 (0x2001) is a result, not a clamp.
# trees: OR4 and OR3 trees, as first planned, five to six stages deep.
# levels: NOR3 over bit triples, then NAND3, three stages deep.
proc map_trees {sample x y bits} {
    set high1 [gate OR4x1 $x $y ${sample}_high1 [list A [lindex $bits 1] B [lindex $bits 2] C [lindex $bits 3] D [lindex $bits 4]]]
    set high2 [gate OR4x1 $x $y ${sample}_high2 [list A [lindex $bits 5] B [lindex $bits 6] C [lindex $bits 7] D [lindex $bits 8]]]
    set high3 [gate OR4x1 $x $y ${sample}_high3 [list A [lindex $bits 9] B [lindex $bits 10] C [lindex $bits 11] D [lindex $bits 12]]]
    set any   [gate OR3x1 $x $y ${sample}_any [list A $high1 B $high2 C $high3]]
    set low13 [gate INVx1 $x $y ${sample}_low13 [list A [lindex $bits 13]]]
    set low0  [gate INVx1 $x $y ${sample}_low0 [list A [lindex $bits 0]]]
    set bit0  [gate OAI21x1 $x $y ${sample}_bit0 [list A1 $low13 A2 $any B $low0]]
    list $bit0 [list $low13 $any [lindex $bits 0]]
}

proc map_levels {sample x y bits} {
    set none1 [gate NOR3x1 $x $y ${sample}_none1 [list A [lindex $bits 1] B [lindex $bits 2] C [lindex $bits 3]]]
    set none2 [gate NOR3x1 $x $y ${sample}_none2 [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6]]]
    set none3 [gate NOR3x1 $x $y ${sample}_none3 [list A [lindex $bits 7] B [lindex $bits 8] C [lindex $bits 9]]]
    set none4 [gate NOR3x1 $x $y ${sample}_none4 [list A [lindex $bits 10] B [lindex $bits 11] C [lindex $bits 12]]]
    set low0  [gate INVx1 $x $y ${sample}_low0 [list A [lindex $bits 0]]]
    set upper [gate NAND3x1 $x $y ${sample}_upper [list A [lindex $bits 13] B $none1 C $none2]]
    set lower [gate NAND3x1 $x $y ${sample}_lower [list A $none3 B $none4 C $low0]]
    set bit0  [gate OAI21x1 $x $y ${sample}_bit0 [list A1 $upper A2 $lower B $low0]]
    list $bit0 [list $upper $lower]
}

# ---- Patch ------------------------------------------------------------------
set mapping_name $::env(ECO_MAPPING)
if {$mapping_name ni {trees levels}} { error "eco: no mapping $mapping_name" }
set taken {}
set mapping {}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set terms {}
foreach {sample first} {early 0 late 14} {
    set bits {}
    set xs {}
    set ys {}
    for {set bit 0} {$bit < 14} {incr bit} {
        set inst [bit_register [expr {$first + $bit}]]
        lappend bits [d_net $inst]
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / 14}]
    set y [expr {[tcl::mathop::+ {*}$ys] / 14}]
    lassign [map_$mapping_name $sample $x $y $bits] bit0 inverse
    redirect [bit_register $first] $bit0
    lappend terms $inverse
}

# The flag is set when it was, or when either sample is 0x2000:
# ~(~flag & (early terms) & (late terms)).
lassign [center $sat_register] x y
lassign $terms early late
if {$mapping_name eq "trees"} {
    set early_detect [gate NOR3x1 $x $y early_detect [list A [lindex $early 0] B [lindex $early 1] C [lindex $early 2]]]
    set late_detect  [gate NOR3x1 $x $y late_detect [list A [lindex $late 0] B [lindex $late 1] C [lindex $late 2]]]
    set sat [gate OR3x1 $x $y sat [list A [d_net $sat_register] B $early_detect C $late_detect]]
} else {
    set low_sat [gate INVx1 $x $y low_sat [list A [d_net $sat_register]]]
    set sat [gate OAI221xp5 $x $y sat [list A1 [lindex $early 0] A2 [lindex $early 1] \
                                            B1 [lindex $late 0] B2 [lindex $late 1] C $low_sat]]
}
redirect $sat_register $sat

# ---- Routing ----------------------------------------------------------------
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1

# ---- Record -----------------------------------------------------------------
foreach line $mapping {
    lassign $line name cell spare
    lassign [center [$block findInst $spare]] x y
    figure "gate $name" [format "%-8s %-32s %7.2f %7.2f" $cell $spare [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
figure spares_used [llength $mapping]
figure nets_touched [dict size $touched]

# ---- Slack after ------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef $build/eco.spef
foreach {label inst} $endpoints {
    lassign [endpoint_slack $inst] setup hold
    figure ${label}_setup_after_ps [format %.1f $setup]
    figure ${label}_hold_after_ps  [format %.1f $hold]
}
close $figures
puts [read [set handle [open $build/reports/eco.txt]]]
close $handle

write_db $build/9_eco.odb
