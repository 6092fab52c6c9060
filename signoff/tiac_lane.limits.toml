# tiac_lane: lane partition of the TIAC mismatch correction engine
# Limits from the specification, with the outline of RTL freeze.
# Port budgets of the partition are the project's own.

kind = "block"
kit  = "asap7"

# Planned size: twice the lane's synthesized count at TAP_PAIRS 8 (12,141),
# which replaces the first estimate of 25,000 cells
cells = 25000

[limits]
# 3% per rail shared out: 1% in the lane, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M6"

[power]
# IR analysis figures per instance, both estimates
macro_mw = { fakeram7_128x64 = 3.0, fakeram_32x46 = 0.5 }

# Clocks by mode
# Release 1.3: the 1.125 GHz grade for an 18 GS/s converter, 0.9 ps inside
# 18/16 GHz. The 1.0 GHz grade is a bin of the same layout.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Capture read, request at the control port to registered data
[[goal]]
figure = "bench_capture_read_cycles"
max    = 3

# Release 1.5 outline: 54% utilization of the area-recovered netlist,
# at most 97% of release 1.4.1's 7,012.6 um2
[[goal]]
figure = "die_area_um2"
max    = 6802

# Job result: every word of a 512-word record (1,024 samples) read back
[[goal]]
figure = "bench_capture_words_checked"
min    = 512

# Placed cells at most release 1.2's 13,411 (run 043) plus 5%
[[goal]]
figure = "placed_cells"
max    = 14100

# Release 1.5: release 1.4.1's 28.02 mW on the capture run (run 061)
# plus 2%
[[goal]]
figure = "power_mw"
max    = 28.6

# Release 1.5: 95% of release 1.4.1's final cell area of 2,223.5 um2
[[goal]]
figure = "cell_area_um2"
max    = 2112
