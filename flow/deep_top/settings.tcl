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
# lockup latches hold (run 069). The branch therefore starts at the trunk's
# feed, one buffer ahead of the root.
set lane_branch_source feed
# The columns stood 18 ps apart, less than one BUFx4 step of about 28 ps
# at SS: each step overshot, and three rounds left them 21 ps apart and
# 45 ps later (run 069). A column is evened only when it is a whole step
# ahead.
set column_spread      30.0
