# tiac_deep_lane: lane partition of the deep-capture derivative
# Limits from the specification. Port budgets of the partition are the
# project's own.

kind = "block"
kit  = "asap7"

# Planned size: about twice the engine lane's synthesized count (12,003,
# release 1.5), since the logic is the same
cells = 25000

[limits]
# 3% per rail shared out: 1% in the lane, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M6"

[power]
# IR analysis figures per instance, all estimates. A 2048x39 counts the
# 128x64's 3 mW scaled by its word width (39/64) and by the square root of
# its depth ratio (2048/128), rounded up.
macro_mw = { fakeram7_2048x39 = 7.5, fakeram_32x46 = 0.5 }

# Clocks by mode: the engine's 1.125 GHz grade, with the 1.0 GHz bin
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

# Every word of a 2,048-word record (4,096 samples) read back
[[goal]]
figure = "bench_capture_words_checked"
min    = 2048

# Outline: two 2048x39 at the core's east and west edges, the logic
# between them at the engine lane's logic density (about 12,440 um2),
# with room for cell growth and site rounding
[[goal]]
figure = "die_area_um2"
max    = 12900

# The engine lane's goal, since the logic is the same
[[goal]]
figure = "cell_area_um2"
max    = 2112
