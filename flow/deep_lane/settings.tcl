# ----------------------------------------------------------------------------
# settings.tcl: derivative lane floorplan, the engine's otherwise
# ----------------------------------------------------------------------------

source flow/lane/settings.tcl

# ---- Outline ----------------------------------------------------------------
# The two capture macros are most of the core, so the engine's utilization
# rule would leave the logic thin. The logic region between them was sized
# for the synthesized cells at the engine lane's logic density instead:
# cells over the core less the macros and their halos, 43.12% as the
# outline script measured it on release 1.5's lane floorplan
# (specification, derivative outline).
unset target_utilization
set logic_density      0.4312
# The outline stays frozen, and the floorplan holds the synthesized cells
# within half a point of the density that they give in it.
set floorplan_density  0.4233
# Die at RTL freeze (specification, derivative outline)
set frozen_die         {73.494 173.340}

# ---- Macros -----------------------------------------------------------------
# Bank A at the west edge mirrored so its pins face east, bank B at the east
# edge in R0 with its pins facing west; the coefficient bank against bank
# B's halo near the north end, pins facing west into the logic.
set capture_master     fakeram7_2048x39
set capture_orientations {MY R0}
set macro_orientation  R0

# ---- Pin sides --------------------------------------------------------------
# Shares of the span between the two capture macros' halos on the north
# and south edges, where both pin edges face the logic.
set pin_sides {
    {raw_*      bottom 0.00 0.78}
    {rst_n      bottom 0.80 0.83}
    {scan_*     bottom 0.84 1.00}
    {test_mode  bottom 0.84 1.00}
    {corr_*     top    0.00 0.22}
    {nbr_*      top    0.24 0.50}
    {ctl_*      top    0.52 1.00}
    {rsp_*      top    0.52 1.00}
}

# ---- Clock pin --------------------------------------------------------------
# From a pin on the south edge the tree rose 171 um, and the control and
# neighbour input registers by the north edge were clocked up to 53 ps after
# the budgets' reference register, which cost 234 hold cells on their inputs
# (run 069). core_clk is a pin on M5, the lane's top signal layer, over the
# middle of the logic region instead, under the gap between two M6 strap
# pairs, where the top lands on it from M6. Shares of the span between the
# capture macros' halos and of the core height; the pin goes under the
# strap gap nearest that point, and the lane keeps M5 clear of all but the
# pin for a margin around it, which the abstract leaves open.
set clock_pin          {M5 0.50 0.53}
set clock_pin_length   0.576
set clock_pin_margin   0.5
# The core grid's M6 straps as flow/lane/grid.tcl draws them: offset of the
# first strap's centre line from the core edge, pitch of a pair, width and
# spacing. The floorplan check measures the pin's clearance from the drawn
# straps.
set m6_straps          {0.513 5.40 0.288 0.096}

# ---- Input registers ---------------------------------------------------------
# With the pin over the middle, the input registers at both ends stand
# farthest from it. A leaf of their own from one level up put them later,
# not earlier: 27 stood after the budgets' reference at FF before and 86
# after, with the tree built to 10 ps (run 072). The lane goes without
# an input branch.
unset input_branch
# Sign-off's budget reference register at FF stood 0.9 ps after the mean
# of the flow's extraction (87.5 against 86.6 ps, build e of run 072), not
# 13.3 ps before it as in the engine lane (run 058), where the route stage's
# hold repair shortens every minimum input delay by 14 ps. With that
# shortening each of the 193 raw inputs took a delay cell. The derivative
# keeps 5 ps: at 2 ps a scan input missed hold by 0.4 ps in sign-off
# (build g of run 072).
set input_reference_shift 5
