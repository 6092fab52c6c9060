# ----------------------------------------------------------------------------
# lane_settings_bad.tcl: lane settings with deliberate faults
# ----------------------------------------------------------------------------
# A copy of the lane settings with a wrong utilization, chain count and pin
# side, which check_floorplan.tcl must refuse.

# ---- Outline ----------------------------------------------------------------
set target_utilization 0.60
set aspect_ratio       1.2
set core_margin        1.08
set frozen_die         {70.578 99.360}

# ---- Macros -----------------------------------------------------------------
set capture_master     fakeram7_128x64
set bank_master        fakeram_32x46
set macro_orientation  R0
set macro_halo         2.0
set bank_channel       10.0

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
    {raw_*      top    0.02 0.98}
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
set scan_chains        6

# ---- Placement --------------------------------------------------------------
set output_registers   {u_datapath.corr_*}
set output_strip       1.62
set place_density      0.62
set tap_distance       25
