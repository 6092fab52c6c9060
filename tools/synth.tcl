# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level at the slow corner
# ----------------------------------------------------------------------------

set top      $env(SYNTH_TOP)
set out      $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM

set_thread_count $env(SYNTH_THREADS)

# ---- Libraries --------------------------------------------------------------
# LVT first, SLVT second: the leakier twin is priced up below, so SLVT is only
# taken where a path needs it. The RVT sequential library is read for the
# clock gate that the RTL instantiates; every other RVT cell is barred.
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
            OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
            SEQ_%s_SS_nldm_220123.lib}
foreach vt {LVT SLVT} {
    foreach group $groups {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [split [string trim $env(SYNTH_EXTRA_LIBS)]] {
    if {$lib ne ""} { read_liberty $lib }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# ---- Level settings ---------------------------------------------------------
# The lane takes the kit's weak cells (xp and x1p sizes) and the longest
# search, for area. The top keeps the bar on weak cells that layout's repair
# also keeps. The HB delay cells are left to hold repair at both levels.
if {$top eq "tiac_lane"} {
    set weak_cells {HB*_ASAP7_75t_*}
    set effort     max
} else {
    set weak_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
    set effort     high
}

# ---- Cells ------------------------------------------------------------------
# DFFHQx4 has no scan twin, so every flop must be a DFFHQN that the scan swap
# can replace. Scan flops and clock gates come from the layout flow and RTL.
set_dont_use [concat $weak_cells {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* ICG* *_ASAP7_75t_R}]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_layout_estimate -figures {leak_price 0.5}

# ---- Design -----------------------------------------------------------------
set files [split [string trim $env(SYNTH_FILES)]]
foreach box [split [string trim $env(SYNTH_BLACKBOX)]] {
    if {$box ne ""} { read_rtl -blackbox $box }
}
read_rtl -top $top {*}$files

# Modules kept whole, such as the reset synchronizers: their test-mode
# bypass then stays one gate that test_mode cuts, and is not merged into the
# reset logic behind it, where the raw pin would reach other registers.
foreach module [split [string trim $env(SYNTH_KEEP)]] {
    if {$module ne ""} { set_keep_hierarchy $module }
}

# Registers keep their RTL names and are never joined or dropped as constant,
# so the register-by-register checks against the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---- Build ------------------------------------------------------------------
synthesize -effort $effort -stages $out/stages

report_results
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
write_netlist $out/synth.v
