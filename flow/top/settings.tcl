# ----------------------------------------------------------------------------
# settings.tcl: top floorplan, grid and scan targets
# ----------------------------------------------------------------------------

# ---- Lanes ------------------------------------------------------------------
# Two rows of four in R0: u_lane0 to u_lane3 in the south row from west to
# east, u_lane4 to u_lane7 above them.
set lane_master        tiac_lane
set lane_rows          2
set lane_columns       4
set macro_orientation  R0
set lane_channel       10.0

# ---- Bands ------------------------------------------------------------------
# Registers of each band by instance pattern; the bands are sized from their
# cell area at band_utilization.
set south_cells        {u_stream.pin_* u_stream.u_pin_hold* u_stream.last_* u_stream.slot* u_stream.raw_*}
# S1, the ADC pin register, and its hold latches, clocked from a short
# branch at the core_clk pin
set s1_cells           {u_stream.pin_*}
set s1_latches         {u_stream.u_pin_hold*}
# S1 and its latches stand in a strip of the south band over the ADC pins,
# this far past the outermost pin on each side (um)
set s1_strip_margin    4.0
set north_cells        {u_stream.merge_* u_stream.ddc_* u_stream.older_* u_stream.word* u_stream.nbr_* spare_north*}
# Gates that the repairs must not rebuild: the reset synchronizers'
# test-mode bypass
set kept_gates         {u_core_rst_core/* u_core_rst_cfg/* u_cfg_rst_core/* u_cfg_rst_cfg/*}
set band_utilization   0.45
# Die at RTL freeze (specification, section 12.2), and the densest that a
# band may be made to fit it
set frozen_die         {319.302 243.000}
set densest_band       0.50
set least_band         12.0
set core_margin        1.08

# ---- Layers -----------------------------------------------------------------
set signal_layers      M2-M7
set clock_layers       M4-M7

# Nets between bands and lanes run 100 um and more, over the lanes on M6
# and M7, so placement estimates them with those layers' values.
set signal_rc_layers   {M6 M7}
set supply_pin_layer   M9
set pin_layer_vertical   M3
set pin_layer_horizontal M4

# ---- Pin sides --------------------------------------------------------------
# Each port pattern with its edge and the stretch of that edge as shares.
set pin_sides {
    {adc_*      bottom 0.10 0.90}
    {core_clk   bottom 0.49 0.51}
    {ddc_*      top    0.10 0.90}
    {cfg_*      left   0.30 0.80}
    {core_rst_n left   0.20 0.30}
    {scan_*     left   0.05 0.20}
    {test_mode  left   0.05 0.20}
}

# ---- Scan -------------------------------------------------------------------
set scan_chains        10
# First stages of synchronizers: one in each of the four reset synchronizers
# and three in each of the four FIFO pointer synchronizers
set sync_first_stages  16

# ---- Placement --------------------------------------------------------------
set place_density      0.55
set tap_distance       25
set macro_halo         1.0

# ---- Repeaters --------------------------------------------------------------
# Lane nets that get planned repeaters: group, lanes, lane pins, direction
# at the lane. The neighbour returns, the lanes' outputs to the merge, the
# configuration fan-out, the responses and the S1 to S2 copies are left to
# the repair.
set repeater_groups {
    raw   u_lane*      {raw_data* raw_valid}  input
}
set repeater_cell         BUFx2_ASAP7_75t_L
set repeater_input_cap    0.52
# Output slew per fF of load at SS (ps/fF), read from the kit's tables at
# 20 ps input slew: BUFx2, and INVx1, the weakest driver of these nets
set repeater_slope        5.8
set weakest_driver_slope  11.5
# Far-end slew on placement wires (ps): the repair's aim for nets into the
# lanes, 60% of their 320 ps limit, less the 20% by which extraction read
# long nets above placement
set repeater_slew         160

# ---- Clock tree and Vt -----------------------------------------------------
# Lead of the lanes' registers over S2 at SS on the tree's estimates
# (balance.tcl)
set lane_lead          17.0
# Floor of the north band's clock against the lanes' registers at FF on the
# tree's estimates (balance.tcl). The band launches nbr_data into the
# lanes' neighbour input registers, which stand 11 ps ahead of the lanes'
# register mean at FF on the lane's input branch (nbr_input_lead, sign-off
# extraction, run 074). The band may then stand up to 7 ps ahead of that
# mean in sign-off and keep 4 ps.
set north_lead         -4.0
set nbr_input_lead     11.0
# Cell of the lane branch's hub, arms and column drivers
set lane_branch_cell   BUFx12f_ASAP7_75t_L
# Spread of the lane columns' clock at SS that a delay buffer evens out
set column_spread      10.0

# Tree-to-sign-off gaps (ps) on which the aims above rest: the quantity,
# the gap measured on the trial build of release 1.7 (run 075), and the
# least and most gap at which the aim still holds ("-" where none). A gap
# is the value with sign-off's extraction less the value at the tree stage
# on placement estimates (top-tree-gaps). The lanes must not stand after
# S2 in sign-off, which holds while they move less than lane_lead toward
# it. The DDC registers must keep the balance's DDC gap (20 ps unless
# ddc_tree_gap is set). At the floor of north_lead, the band stands no more
# than 7 ps ahead of the lanes' mean while it moves no more than 3 ps
# earlier against them. The output registers on the tree builder's tree
# are held 4 ps inside the port skew limit. In run 073 (release 1.5) the
# gaps were 13.0, 12.9, -1.1, 0.2 and 1.4 ps.
set tree_gap_bounds [subst {
    lanes_after_s2_ss      {14.4   -3.0                          $lane_lead }
    ddc_after_mean_ss      {12.1   -                             [expr {[info exists ddc_tree_gap] ? $ddc_tree_gap : 20.0}] }
    north_after_lanes_ff   { 0.5   [expr {4.0 - $nbr_input_lead - $north_lead}]    - }
    port_registers_ss      {-0.8   -                             4.0 }
    port_registers_ff      { 0.2   -                             4.0 }
}]

# SS slack that the swap to SLVT twins aims at on placement wires
set vt_swap_target     10.0
set vt_swap_cap        0.30

# Failing endpoints by cause: group, start pattern, end pattern
set timing_groups {
    adc_to_s1       {^adc_}                         .
    s1_to_s2        {^u_stream\.(pin_|u_pin_hold)}   .
    s2_to_lanes     {^u_stream\.raw_}               {^u_lane[0-7]/}
    nbr_to_lanes    {^u_stream\.nbr_}               {^u_lane[0-7]/}
    lanes_to_merge  {^u_lane[0-7]/}                 {^u_stream\.merge_}
    ddc_pins        .                               {^ddc_}
    loop_executor   {^u_(loop|executor)}            .
    loop_executor   .                               {^u_(loop|executor)}
    lanes_other     {^u_lane[0-7]/}                 .
    control         .                               {^u_(ctl_bus|decoder|emitter|cmd_fifo|resp_fifo)}
}

# ---- Spare cells ------------------------------------------------------------
# Cells of the mix by kind, all LVT. Each cluster joins the fence of the
# band that holds its registers.
set spare_mixes {
    logic  {INVx1 2 INVx3 1 BUFx2 1 BUFx4 1 NAND2x1 1 NOR2x1 1 AND3x1 1 OR3x1 1
            OR4x1 1 AOI21x1 1 OAI21x1 1 XOR2x1 1 XNOR2x1 1 SDFHx1 2}
}

# Name, registers beside which the clusters stand, parts along x, mix
set spare_clusters {
    {north    {^u_stream\.(merge|ddc)_}     3 logic}
    {s2_      {^u_stream\.(slot|raw_)}      4 logic}
    {s1_      {^u_stream\.pin_}             2 logic}
    {decoder  {^u_decoder\.}                1 logic}
    {executor {^u_executor\.}               1 logic}
    {loop     {^u_loop\.}                   1 logic}
    {control  {^u_ctl_bus\.}                1 logic}
}
set spare_join_fence   1
