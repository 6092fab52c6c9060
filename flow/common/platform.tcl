# ----------------------------------------------------------------------------
# platform.tcl: kit views, corners and wire values
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

# ---- Level ------------------------------------------------------------------
# A derivative's level folder holds its settings and the floorplan scripts
# that differ; every other script comes from the engine's folder.
if {[info exists ::env(DESIGN)]} {
    set design $::env(DESIGN)
} elseif {[info exists ::env(LEVEL)]} {
    set design tiac_$::env(LEVEL)
}

set lane_design [expr {[info exists ::env(LANE_DESIGN)] ? $::env(LANE_DESIGN) : "tiac_lane"}]

proc level_file {name} {
    set folder [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "flow/$::env(LEVEL)"}]
    if {[file exists $folder/$name]} { return $folder/$name }
    return flow/$::env(LEVEL)/$name
}

# ---- Physical views ---------------------------------------------------------
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set capture_macro [expr {[info exists ::env(CAPTURE)] ? $::env(CAPTURE) : "fakeram7_128x64"}]
set macro_lefs [list \
    $platform/lef/$capture_macro.lef \
    $platform/lef/fakeram_32x46.lef]

# ---- Corners ----------------------------------------------------------------
# ss: setup at 0.63 V 100 C, ff: hold at 0.77 V 25 C, tt: the typical view.
set corner_tag {ss SS ff FF tt TT}
set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
            OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
            SEQ_%s_%s_nldm_220123.lib}

proc corner_libs {corner} {
    global nldm groups corner_tag
    set tag [dict get $corner_tag $corner]
    set files {}
    foreach vt {LVT SLVT} {
        foreach group $groups { lappend files $nldm/asap7sc7p5t_[format $group $vt $tag] }
    }
    lappend files $nldm/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
    return $files
}

# The SRAMs ship one view, read at every corner and derated by the SDC.
set macro_libs [list $nldm/$capture_macro.lib $nldm/fakeram_32x46.lib]

# ---- Reading ----------------------------------------------------------------
# Extra LEF and Liberty (the lane abstract at the top) come from the
# environment, the Liberty one file per corner as EXTRA_LIB_<CORNER>.
proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {[info exists ::env(EXTRA_LEFS)]} {
        foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
    }
}

proc read_timing {corners} {
    global macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        set extra {}
        set key EXTRA_LIB_[string toupper $corner]
        if {[info exists ::env($key)]} { set extra $::env($key) }
        foreach lib [concat [corner_libs $corner] $macro_libs $extra] {
            read_liberty -corner $corner $lib
        }
    }
}

# ---- Cells kept out ---------------------------------------------------------
# RVT is read for the instantiated clock gates only. DFFHQx4 has no scan twin.
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* *_ASAP7_75t_R}
}

# ---- Delay cells ------------------------------------------------------------
# The kit's HB delay cells fall under the *xp* bar with the weak cells. Hold
# repair alone takes them: an HB4 gives about 38 ps at FF, a BUFx2 about 12.
proc allow_delay_cells {} {
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
}

# ---- Kept logic -------------------------------------------------------------
# The repairs may rebuild a cone of logic into other gates. The reset
# synchronizers' test bypass must keep its two kit cells, or the case
# analysis of test_mode may no longer cut the raw pin from the reset tree.
# The gates that a level's settings name in kept_gates are kept as
# synthesis left them, except while the flow itself edits their nets; their
# flops stay free for the tree builder.
proc keep_gates {flag} {
    if {![info exists ::kept_gates]} return
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} continue
        foreach pattern $::kept_gates {
            if {[string match $pattern [$inst getName]]} {
                $inst setDoNotTouch $flag
                incr kept
                break
            }
        }
    }
    puts "kept gates: $kept set to $flag"
}

# ---- Wires ------------------------------------------------------------------
# Per-layer values of the kit's correlation; clock wires are taken on M5,
# where the tree is routed, not the platform's 51 ohm/um average. A level
# whose nets are mostly long can take signal values from upper layers.
proc set_wire_values {{signal_layers {}}} {
    global platform
    source $platform/setRC.tcl

    # The platform gives M8 and M9 no resistance, which stops drop analysis
    # of the top's mesh: take the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_wire_rc -clock -layer M5
    if {[llength $signal_layers]} { set_wire_rc -signal -layers $signal_layers }
}

# ---- Supplies ---------------------------------------------------------------
# Run again after every step that adds cells: new cells come unconnected.
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}
