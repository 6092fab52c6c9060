# ----------------------------------------------------------------------------
# settings.tcl: derivative top floorplan, the engine's otherwise
# ----------------------------------------------------------------------------

source flow/top/settings.tcl

# ---- Lanes ------------------------------------------------------------------
set lane_master        tiac_deep_lane
# Die at RTL freeze (specification, derivative outline)
set frozen_die         {348.570 392.580}

# ---- Repeaters --------------------------------------------------------------
# No repeater can stand on a lane, so a net to the upper row crosses a
# whole lane, about 184 um, in one stage: the plan's cell is sized for that
# length. BUFx4 at SS and 20 ps input slew, from the kit's tables.
set repeater_cell         BUFx4_ASAP7_75t_L
set repeater_input_cap    0.53
set repeater_slope        2.9

# The control words to the lanes and their responses run from the west band
# to the far column, 300 um and more, in the derivative. The repair's slew
# buffers put 17 BUFx2 on a response from u_lane7 at placement, 356 ps over
# the budget, so both groups are planned as well.
set repeater_groups {
    raw   u_lane*      {raw_data* raw_valid}  input
    ctl   u_lane*      {ctl_*}                input
    rsp   u_lane*      {rsp_*}                output
}
# The responses run in the north band and the row channel among the
# band's registers. At the plan's 188.6 um their BUFx4 stages read up to
# 574 ps of slew as extracted, against a limit of 320 ps, on 234 nets (run
# 069). They do not cross a lane, so their stages are shortened.
set repeater_stage_limit {rsp 110.0}

# ---- Clock tree -------------------------------------------------------------
# The main tree is the tree builder's from the die centre over the whole
# die: its registers spread over 90 ps at SS in sign-off, S2 stood 40 ps
# later at the tree stage than as extracted, and its latency moved 55 ps
# between placements of one netlist (run 069). The root feeds a hub on each
# band through a repeater, each hub its taps through repeaters, and each tap
# a fixed tree of branch and leaf drivers. Taps a band, each over an equal
# share of its registers, and the spreads at SS that a delay buffer and a
# smaller one ahead of a tap even out. With two taps on the west band, its
# taps' nets ran 190 um and the shift mode's port registers on them stood
# 45.8 ps after the mean in sign-off (run 072).
set band_taps          {south 3 west 4}
set tap_spread         15.0
set tap_fine_spread    6.0
set tap_trim_cells     {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set gate_trim_cells    {ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L}
# Each tap and gate is brought ahead of the latest at the tree stage by
# what it stood later in sign-off. With the west band at 22 ps and the rest
# at none (build h of run 072), the taps' means at SS in sign-off were:
# south 451.8, 435.2 and 444.4 ps, west 434.5 to 442.1 ps, the executor's
# gates 441.5 to 446.1 ps and the loop's 425.8 to 435.4 ps; the biases
# below bring each to about 440 ps. With the west band alone at 0, the west
# stood 23 ps after S2 in sign-off (build d).
set tap_bias {
    south_0 12.0  south_1 -5.0  south_2 4.0
    west_0 16.5  west_1 18.0  west_2 23.0  west_3 24.0
    gate_u_executor.u_cmd_gate.u_icg 28.0
    gate_u_executor.u_data_gate.u_icg 26.5
    gate_u_executor.u_regs_gate.u_icg 23.5
    gate_u_loop.u_coefficient.u_gate.u_icg 8.0
    gate_u_loop.u_correlation.u_gate.u_icg 17.0
    gate_u_loop.u_power.u_gate.u_icg 17.0
}
# The DDC registers stood 1.5 ps nearer the register mean in sign-off than
# at the tree stage in the same build, against the engine's 13 to 17 ps
# later for which the balance keeps 20; the derivative keeps 10.
set ddc_tree_gap       10.0
set band_tap_cell      BUFx16f_ASAP7_75t_L
set band_gate_cell     ICGx4_ASAP7_75t_L
# Below each tap and gate, a leaf driver for each run of 16 registers and a
# branch driver for each run of 8 leaves, as in the north band's branch.
set band_leaf_size     16
set band_branch_size   8
set band_branch_cell   BUFx12f_ASAP7_75t_L
set band_leaf_cell     BUFx12f_ASAP7_75t_L
# The lane's clock pin stands over its logic region, about 40 um from the
# channel west of it. Each lane gets a leg driver in that channel level
# with its pin, so that cells and not 136 um of wire set the lane path.
set lane_leg_cell      BUFx12f_ASAP7_75t_L
set lane_branch_cell   BUFx12f_ASAP7_75t_L
set lane_branch_source feed
set lane_lead          17.0
# The north band launches nbr_data into the lanes' input registers, which
# stand ahead of the lanes' mean with the lane's tree built to 10 ps: the
# band at 4.9 ps ahead of the lanes at FF took 198 hold cells on those nets
# (build d of run 072), so it may not stand ahead of them in sign-off. The
# band came 3.8 to 7.4 ps earlier against the lanes in sign-off than at the
# tree stage (runs 076 to 080), and the floor keeps 8 ps.
set north_lead         8.0
set column_spread      20.0
# S1's hold latches and the scan lockup latches after S1 hold only while S2
# stands less than half a period after S1; the limit keeps 54 ps of that.
set s1_gap_limit       390.0

# Tree-to-sign-off gaps (ps) on which the aims above rest, as for the
# engine. The DDC registers came 1.5 ps earlier (build d of run 072), and
# the north band, at its floor, stands after the lanes in sign-off while it
# moves no more than the floor earlier against them (3.8 ps in run 080).
# S2 stood 1.0 ps further from S1 in sign-off (build i), and the S1 gap
# limit keeps 54 ps of the half period. Each tap's and gate's gap, less its
# bias and the common gap of all, must stay under a delay step of the taps'
# evening. The output registers hang on the taps, so the engine's bound on
# them does not apply.
set tree_gap_bounds [subst {
    lanes_after_s2_ss      { 7.0   -3.0                          $lane_lead }
    ddc_after_mean_ss      {-1.5   -                             $ddc_tree_gap }
    north_after_lanes_ff   {-3.8   [expr {0.0 - $north_lead}]    - }
    s2_after_s1_ss         { 1.0   -                             [expr {444.0 - $s1_gap_limit}] }
    band_taps_ss           { 0.0   [expr {0.0 - $tap_spread}]    $tap_spread }
}]
