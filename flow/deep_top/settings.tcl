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

# ---- Clock tree -------------------------------------------------------------
# The lane branch reaches the lanes' south clock pins over legs of about
# 136 um, against 54 um to the engine lane's west pins, and the lane's own
# tree is 39 ps later at SS. Fed from the root, the lanes stood 169 ps after
# their target, and balancing them by delaying the registers put the main
# tree 520 ps after S1 at SS, beyond the half period over which the scan
# lockup latches hold (run 069). Fed from the net into the root they still
# stood 28 ps after it, and two register steps put S2 432 ps after S1,
# at the edge of what the S1 hold latches cover (run 069). The branch
# therefore starts at the entry buffer's output, two buffers ahead of the
# root.
set lane_branch_source entry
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
# may therefore stand 16 ps ahead of the lanes at FF on the tree's
# estimates, and the hold repair pads the neighbour nets that this leaves
# short at the lanes' pins.
set lane_branch_cell   BUFx12f_ASAP7_75t_SL
set lane_lead          35.0
set north_lead         -16.0
