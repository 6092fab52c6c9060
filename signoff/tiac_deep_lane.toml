# tiac_deep_lane: sign-off configuration of the derivative lane partition

include = "signoff/tiac_deep_lane.limits.toml"
design  = "designs/tiac_deep_lane.json"

[files]
synth = "build/flow/tiac_deep_lane/synth.v"
def   = "build/flow/tiac_deep_lane/final.def"
gds   = "build/flow/tiac_deep_lane/final.gds"

# Modes: the first is the main one
[[mode]]
name = "func"
sdc  = ["constraints/tiac_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tiac_lane_shift.sdc"]

# Port budgets of the partition, as external delays from the mean clock
# arrival at the port registers
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name     = "raw_*"
input_ns = [0.028, 0.488]

[[timing.port]]
name     = "nbr_*"
input_ns = [0.029, 0.438]

[[timing.port]]
name     = "ctl_*"
input_ns = [0.042, 0.438]

[[timing.port]]
name     = "rst_n"
input_ns = [0.031, 0.438]

[[timing.port]]
name      = "corr_*"
output_ns = [0.0, 0.488]

[[timing.port]]
name      = "rsp_*"
output_ns = [0.0, 0.438]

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

# SRAMs of the kit, with zero-delay models of the project
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# Scan flops are swapped in after the floorplan and stitched after placement
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow, and the functional mode holds scan_en at 0"

# Lockup latches of the chains
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches, each clocked from the leaf of the flop before it and open while the clock is low, where a chain passes to a leaf clocked more than 15 ps later (11 ps behind an SLVT flop); they feed only scan inputs"

# Reserved control bits
[[allow]]
what   = "unread_input"
names  = ["ctl_wdata[46]", "ctl_wdata[47]"]
reason = "the control bus carries 48-bit write words; no lane request uses bits 47:46, which the interface reserves"

# Planted faults of the deep capture unit, each refused by one bench run
[[fault]]
patch = "tests/faults/deep_capture_bank_b_shift.patch"
fails = "bench:run/test=capture"

[[fault]]
patch = "tests/faults/deep_capture_busy_hole.patch"
fails = "bench:run/test=control"

# Bank A's clock gate on the inverted clock, which shows only in back-to-back
# capture reads
[[fault]]
patch = "tests/faults/deep_bank_a_clock_inverted.patch"
fails = "bench:run/test=capture"
