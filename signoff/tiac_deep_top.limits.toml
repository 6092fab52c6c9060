# tiac_deep_top: top level of the deep-capture derivative
# Limits from the specification.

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

# Clocks by mode: the engine's 1.125 GHz grade, with the 1.0 GHz bin
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.888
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

# ADC samples, south edge, timed from the clock at the pin: the converter
# launches them on the core_clk that it drives into the pin, 650 ps after
# its edge at every grade
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.65]
against  = "pin"

# Corrected samples to the DDC, north edge; the DDC's own input window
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

# Outline: eight derivative lanes in two rows of four, channels of at most
# 12 um, bands by the engine's rules (about 134,200 um2), with room for
# the lanes' growth and rounding
[[goal]]
figure = "die_area_um2"
max    = 138500
