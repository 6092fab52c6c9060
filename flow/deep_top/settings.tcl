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
# The lane branch reaches the lanes' south clock pins over legs of about
# 136 um, against 54 um to the engine lane's west pins, and the lane's own
# tree is 39 ps later at SS. Fed from the root, the lanes stood 169 ps after
# their target, and balancing them by delaying the registers put the main
# tree 520 ps after S1 at SS, beyond the half period over which the scan
# lockup latches hold (run 069). The branch therefore starts at the trunk's
# feed, one buffer ahead of the root. Fed from the entry instead, the
# lanes took 200 um of wire to the hub, which does not speed up at FF, and
# stood 30 ps after the north band there (run 069).
set lane_branch_source feed
# The columns stood 18 ps apart, less than one BUFx4 step of about 28 ps
# at SS: each step overshot, and three rounds left them 21 ps apart and
# 45 ps later (run 069). A column is evened only when it is a whole step
# ahead.
set column_spread      30.0
# With the branch fed from the entry, the lanes on their target and the DDC
# registers at their SS bound, the north band stood 19 ps ahead of the
# lanes at FF (run 069). SLVT branch cells and a lead of 35 ps brought that
# to 14 ps; each ps of lead costs the main tree at SS, and S2 must stay
# within the half period after S1 that the S1 hold latches cover. The band
# may therefore stand ahead of the lanes at FF on the tree's estimates by
# up to 35 ps, about the spread that placements of one netlist gave (14 to
# 30 ps in run 069), and the hold repair pads the neighbour nets that this
# leaves short at the lanes' pins.
set lane_branch_cell   BUFx12f_ASAP7_75t_SL
set lane_lead          35.0
set north_lead         -35.0
# The main tree's latency moved by 55 ps between placements of one netlist
# (S2 at 490 and 545 ps at SS, run 069), and S2 stood 466 ps after S1,
# where the scan lockup latch before an S1-band spare flop missed hold by
# 136 ps at 519 ps. S1 is held to within 390 ps ahead of S2.
set s1_gap_limit       390.0

# ---- Routing ----------------------------------------------------------------
# The three settings below (sync_inside_leaf under Scan) mend shared scripts
# for the derivative alone. The engine keeps the old behaviour, since its
# released DEFs must stay equal to run 068's (flow/top/settings.tcl).
# The route stage buffered 183 nets for slew; found by name prefix, the
# buffers went to other nets' places, up to 272 um from their own (run 069).
set buffer_lookup      net
# Sign-off reads slews on the test-mode net, which the functional mode holds
# constant: the derivative's reached 454 ps at the reset synchronizers'
# bypass gates (run 069). The slew repair reads them too.
set slew_test_mode     1

# ---- Scan -------------------------------------------------------------------
# A synchronizer's first stage closed its leaf's run on a chain, and the
# lockup latch after it made the stage feed more than its second stage,
# which sign-off's crossing check refused (run 069).
set sync_inside_leaf   1
