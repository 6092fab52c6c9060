# ----------------------------------------------------------------------------
# settings.tcl: derivative lane floorplan, the engine's otherwise
# ----------------------------------------------------------------------------

source flow/lane/settings.tcl

# ---- Outline ----------------------------------------------------------------
# The two capture macros are most of the core, so the engine's utilization
# rule would leave the logic thin. The logic region between them is sized
# for the synthesized cells at the engine lane's logic density instead:
# cells over the core less the macros and their halos, as the outline
# script measured it on release 1.5's lane floorplan (specification,
# derivative outline).
unset target_utilization
set logic_density      0.4312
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
    {core_clk   bottom 0.80 0.83}
    {rst_n      bottom 0.80 0.83}
    {scan_*     bottom 0.84 1.00}
    {test_mode  bottom 0.84 1.00}
    {corr_*     top    0.00 0.22}
    {nbr_*      top    0.24 0.50}
    {ctl_*      top    0.52 1.00}
    {rsp_*      top    0.52 1.00}
}
