# ----------------------------------------------------------------------------
# settings.tcl: lane floorplan, grid and scan targets
# ----------------------------------------------------------------------------

# ---- Outline ----------------------------------------------------------------
set target_utilization 0.54
set core_margin        1.08
# Die at RTL freeze (specification, section 12.1)
set frozen_die         {65.070 99.360}

# ---- Macros -----------------------------------------------------------------
set capture_master     fakeram7_128x64
set bank_master        fakeram_32x46
set macro_orientation  R0
set macro_halo         2.0
set bank_channel       10.0
set sram_clock_cell    ICGx8DC_ASAP7_75t_SL

# ---- Layers -----------------------------------------------------------------
set signal_layers      M2-M5
set clock_layers       M4-M5
set signal_rc_layers   {}
set supply_pin_layer   M6
set pin_layer_vertical   M3
set pin_layer_horizontal M4

# ---- Pin sides --------------------------------------------------------------
# Each port pattern with its edge and the stretch of that edge, as shares of
# the logic area west of the bank column (south, north) or of the height.
set pin_sides {
    {raw_*      bottom 0.02 0.98}
    {corr_*     top    0.02 0.30}
    {nbr_*      top    0.34 0.64}
    {ctl_*      top    0.68 0.98}
    {rsp_*      top    0.68 0.98}
    {core_clk   left   0.44 0.56}
    {rst_n      left   0.44 0.56}
    {scan_*     left   0.36 0.64}
    {test_mode  left   0.36 0.64}
}

# ---- Scan -------------------------------------------------------------------
set scan_chains        8

# ---- Placement --------------------------------------------------------------
set output_registers   {u_datapath.corr_*}
set output_strip       1.62
set place_density      0.62
set tap_distance       25

# ---- Clock tree and Vt -----------------------------------------------------
# SS slack that the swap to SLVT twins aims at on placement wires. Flat
# timing has read 9 to 11 ps below the lane alone, so the lane aims above 0.
set vt_swap_target     15.0
set vt_swap_cap        0.30
# SS slack that every path through an SLVT cell returned to LVT keeps after
# setup repair (the swap's target), and the room above it that a cell needs
# to be tried.
set vt_recover_target  15.0
set vt_recover_guard   5.0

# ---- Input registers ---------------------------------------------------------
# The port minimums count from the reference register's early clock and a
# register captures on its late one. On the tree built to 10 ps the input
# registers stood at the register mean, and the early and late clocks 35 ps
# apart at SS, so every raw input missed the hold margin there (run 074).
# The input registers, the window registers that copy them and the valid
# flags hang on an input branch instead: a hub for each edge, fed from the
# net behind the tree's first buffer through a chain of delay buffers, and
# a leaf below it for each run of 16 registers along the edge. Built from
# SLVT cells, the branch stands earlier against the LVT tree at SS than at
# FF. Of the chains below, the one that leaves no input end and the fewest
# other ends under the hold margins is kept.
set input_branch        {{raw after} {nbr ctl}}
set input_hub_cell      BUFx16f_ASAP7_75t_SL
set input_branch_leaf   BUFx8_ASAP7_75t_SL
set input_leaf_size     16
set input_branch_followers {u_datapath.window_word* u_datapath.window_valid*}
set input_branch_chains {
    {}
    BUFx2_ASAP7_75t_SL
    BUFx4_ASAP7_75t_SL
    {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
    {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
}
set input_reference_shift 5

# Failing endpoints by cause: group, start pattern, end pattern
set timing_groups {
    capture_read   {^u_capture\.(u_capture_bank|read_)}   .
    stage_9_10     .        {^u_datapath\.(corr_|result_)}
    stage_8_9      .        {^u_datapath\.(u_(early|late)\.(u_gain|u_skew)|gain_pipe|skew_pipe)}
    stage_6_7      .        {^u_datapath\.(u_(early|late)\.(error|u_derivative\.scaled)|offset_pipe)}
    stage_5        .        {^u_datapath\.u_(early|late)\.u_derivative\.}
    window         .        {^u_datapath\.}
    estimator      .        {^u_estimator\.}
    capture_write  .        {^u_capture\.}
    control        .        {^u_(ctrl|coef)\.}
    ports          {^[a-z_]+(\[[0-9]+\])?$}  .
    ports          .        {^[a-z_]+(\[[0-9]+\])?$}
}

# ---- Spare cells ------------------------------------------------------------
# Cells of each mix by kind, all LVT. The output mix holds two ways of
# building an equality compare on a 14-bit result and its merge into bit 0
# and the clamp flag: OR trees, and three levels of NOR3, NAND3 and
# OAI21/OAI221 for a short path.
set spare_mixes {
    output {NOR3x1 5 NAND3x1 2 NAND2x1 2 INVx1 4 OAI21x1 2 OAI221xp5 1 NOR2x1 2
            OR4x1 3 OR3x1 2 OAI22x1 1 AOI21x1 1 AOI22x1 1 AND4x1 1 XOR2x1 1
            XNOR2x1 1 BUFx2 1 BUFx4 1 INVx3 1 SDFHx1 2}
    logic  {INVx1 2 INVx3 1 BUFx2 1 BUFx4 1 NAND2x1 2 NOR2x1 2 AND3x1 1 AND4x1 1
            AND5x1 1 OR3x1 1 OR4x1 1 OR5x1 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 SDFHx1 2}
}

# Name, registers beside which the cluster stands, parts along x, mix
set spare_clusters {
    {late      {^u_datapath\.corr_data\[(1[4-9]|2[0-7])\]}       1 output}
    {early     {^u_datapath\.corr_(data\[([0-9]|1[0-3])\]|sat)}  1 output}
    {datapath  {^u_datapath\.}                                   1 logic}
    {estimator {^u_estimator\.}                                  1 logic}
    {capture   {^u_capture\.}                                    1 logic}
    {control   {^u_ctrl\.}                                       1 logic}
}
set spare_join_fence   0
