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
# Release 1.3: the 1.125 GHz grade for an 18 GS/s converter, 0.9 ps inside
# 18/16 GHz. The 1.0 GHz grade is a bin of the same layout.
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

# ADC samples, south edge. The converter launches them on the core_clk that
# it drives into the pin, so they are timed from the clock at the pin. The
# converter's launch delay does not shrink with the clock: 650 ps at every
# grade.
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

# Release 1.5 outline: eight area-recovered lanes of 54% utilization in
# two rows of four; four lanes narrower than release 1.4.1's, with the
# channels' rounding to the M4 pitch pair
[[goal]]
figure = "die_area_um2"
max    = 81050

# Placed cells at most release 1.2's 24,212 (run 043) plus 5%
[[goal]]
figure = "placed_cells"
max    = 25400

# Release 1.5: release 1.4.1's 249.22 mW for the engine on the workload
# run (run 061) plus 2%
[[goal]]
figure = "power_mw"
max    = 254.2

# Release 1.5: 90% of release 1.4.1's own cell area of 4,453.8 um2
[[goal]]
figure = "cell_area_um2"
max    = 4008
