# tiac_deep_top: sign-off configuration of the derivative top level

include = "signoff/tiac_deep_top.limits.toml"
design  = "designs/tiac_deep_top.json"

# The lane's views: the routed lane's by default; the landing checks, which
# place the lane only, take its placement abstract with -D lane_views=...
[vars]
lane_views = "build/flow/tiac_deep_lane/views"

[files]
synth = "build/flow/tiac_deep_top/synth.v"
def   = "build/flow/tiac_deep_top/final.def"
gds   = "build/flow/tiac_deep_top/final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc  = ["constraints/tiac_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiac_top_shift.sdc"]

# Drivers, loads and the budgets that the specification leaves to the project
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name      = "adc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.65]

# S1 takes the samples on a short branch at the core_clk pin, ahead of the
# main tree, so that the ADC budget, counted from the clock at the pin,
# meets hold and setup at every corner
[[timing.offset]]
name   = ["u_stream.pin_*"]
reason = "S1, the ADC pin register, is clocked from a short branch at the core_clk pin for the pin timing of the ADC inputs; its outputs reach S2 through the hold latches"

[[timing.port]]
name      = "ddc_*"
modes     = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "cfg_*"
modes     = ["shift"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.20]
output_ns = [0.0, 0.20]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*_rst_n"
modes     = ["shift"]
input_ns  = [0.0, 2.0]

# The lane, hardened once and placed eight times
[[macro]]
name = "tiac_deep_lane"
lef  = "$lane_views/tiac_deep_lane.lef"
gds  = "build/flow/tiac_deep_lane/final.gds"
lib  = { slow = "$lane_views/tiac_deep_lane_ss.lib", typical = "$lane_views/tiac_deep_lane_tt.lib", fast = "$lane_views/tiac_deep_lane_ff.lib" }

# SRAMs inside the lane
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# S1 hold latches
[[allow]]
what   = "latch"
names  = ["u_stream.u_pin_hold.*"]
reason = "each S1 output passes a latch, transparent while the S1 branch clock is low, that holds S1's old value across S2's later edge in place of hold delay; the specification's pipeline section keeps the latency at 12 cycles"

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow, and the functional mode holds scan_en at 0"

# Lockup latches on chain 8
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of chain 8, each clocked from the leaf of the flop before it and open while the clock is low, where the chain passes from S1 to the main tree or to a leaf clocked more than 15 ps later (11 ps behind an SLVT flop); they feed only scan inputs"

# ---- Crossings --------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_cmd_fifo.wr_gray*", "u_cmd_fifo.rd_gray*", "u_resp_fifo.wr_gray*", "u_resp_fifo.rd_gray*"]
stages = 2
reason = "Gray pointers of the command and response FIFOs, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_cmd_fifo.entry*", "u_resp_fifo.entry*"]
reason = "FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["func"]
stages = 3
reason = "reset pins, each into a three-stage synchronizer in its own domain and one in the other domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pins drive the synchronized resets directly, timed by the tester's clock"

# ---- Faults -----------------------------------------------------------------
# Bit 3 of the estimator's corr_low inverted in every lane moves SUM_C by 8
# on the table of multiples of 64
[[fault]]
patch = "tests/faults/estimator_corr_low_bit3.patch"
fails = "bench:run/test=sums,seed=11"
