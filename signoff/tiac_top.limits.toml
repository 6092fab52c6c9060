# tiac_top: top level of the TIAC mismatch correction engine
# Limits from the specification, with the outline of RTL freeze.

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic: twice its estimate of 12,000 cells
cells = 24000

[limits]
# 3% per rail shared out: 1% in the lane, 2% at the top
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ADC samples, south edge. The converter launches them on the core_clk that
# it drives into the pin, so they are timed from the clock at the pin.
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.65]
against  = "pin"

# Corrected samples to the DDC, north edge
[[timing.port]]
name      = "ddc_*"
modes     = ["func"]
output_ns = [0.0, 0.40]

# Configuration streams, west edge
[[timing.port]]
name      = "cfg_in_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "cfg_out_*"
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Throughput: 16 samples every core cycle, no stalls
[[goal]]
figure = "bench_samples_per_cycle"
min    = 16

# Correction latency, ADC pin to DDC pin
[[goal]]
figure = "bench_latency_cycles"
max    = 18

# Outline at RTL freeze: eight lanes of 54% utilization in two rows of four
[[goal]]
figure = "die_area_um2"
max    = 83011

# Release 1.1: hold and delay cells at most 2,000 of the 4,677 of release
# 1.0 (26,950 placed cells, run 026), with room for the S1 latches, and no
# more power than release 1.0
[[goal]]
figure = "placed_cells"
max    = 24600

[[goal]]
figure = "power_mw"
max    = 324.42
