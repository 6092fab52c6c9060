075 Engine Top Rebuild
======================

This run budgeted the engine's top against the new lane of run 074, then
rebuilt the top with one behaviour in the shared scripts and read the
result, at ``THREADS=8 CPUS=0-7`` as the release run does. It also rebuilt
the derivative at ``THREADS=4 CPUS=8-11`` to see whether the shared changes
move it.

1 Budgets Before the Rebuild
============================

The flat sessions of run 073's routed top were run once with run 073's
lane and once with build F's (``flow/top/flat_timing.tcl`` and
``scripts/clock_budget.tcl``, wires from the flow's extraction). The top's
own registers did not move. The table gives the quantities that the top's
balance must take up.

==========================================  ==============  ==============
Quantity (ps)                               Run 073 lane    Build F lane
==========================================  ==============  ==============
Lanes' register mean after the top's, SS    +4.1            +33.7
Lanes' register mean after the top's, FF    +10.4           +19.2
Flat reference, SS                          390.7           414.2
Flat reference, FF                          252.1           259.1
Lane insertion, SS / FF                     154.2 / 98.6    180.2 / 104.8
Flat setup slack, SS                        +20.4           +21.9
Flat hold slack, FF                         +8.1            +5.7
Raw path into the lanes, setup SS           +347.4          +413.3
Raw path into the lanes, hold FF            +17.6           +7.4
Neighbour inputs, hold FF                   +10.0           +5.7
Lane outputs to the merge, hold FF          +21.6           +23.8
DDC latest after the top's mean, SS         34.4            34.4
==========================================  ==============  ==============

The flat reference moved 23.5 ps at SS, 0.79 of the lanes' 29.6 ps. The
DDC registers do not move against the top's mean, but the flat reference
does, so the balance has to bring the lanes back about 30 ps at SS and
9 ps at FF.

2 Rebuild
=========

The top keeps its tree structure, outline, pins, constraints and flat
timing script; ``lane_lead`` (17 ps) and the balance's targets are
unchanged, and the balance chose again against the new lane. It took the
lanes' hub BUFx12f SLVT, leaving the lanes 1.6 ps from their target at
SS, and the north branch's hub BUFx24, leaving the DDC registers 17.5 ps
after the register mean at SS and the band 3.1 ps after the lanes at FF.
The route stage found its 28 slew buffers on their nets and read the
test-mode net.

The top gives SIGNOFF PASS (31 passed): setup +53.5 ps, hold +9.0 ps,
cell area 3,928.1 um2, whole-engine power 233.29 mW, 23,753 placed cells,
IR drop 0.91%, and mutants 28 of 30. Sign-off's port skew figure is
42.1 ps (shift mode at SS, ``u_stream.raw_valid[3]``); the functional
mode's at SS is 29.5 ps (``u_stream.ddc_data[14]``). Flat timing gives
SS +21.9 / +27.4 ps and FF +144.5 / +9.2 ps (setup / hold), with the
lanes' raw inputs at +20.0 ps, their neighbour inputs at +19.3 ps and
their outputs into the merge register at +9.8 ps of hold at FF.

The table gives the top's hold and delay cells by class against run 068.

======================  =======  =======
Class                   Run 068  Run 075
======================  =======  =======
adc_inputs              386      386
s1_to_s2                0        0
lane_nbr_inputs         2        0
lane_inputs             1        4
merge_inputs            0        5
lane_outputs            1        3
scan_shift              45       45
register_to_register    5        5
other                   12       12
Total                   452      460
======================  =======  =======

The merge and lane output classes grew by 7: the lanes came earlier
against the top at FF, so their ``corr_data`` launches reach the merge
register sooner (hold at FF +21.6 to +9.8 ps). The lanes' input class
grew by 3 on raw and control inputs.

3 Reads
=======

The slew buffer read (``make lane-slew-buffers top-slew-buffers``) finds
28 slew buffers at the top and the lane's one route-stage repair buffer,
none more than 20 um outside the box of its nets (run 073: 10 of the top's
30, ``slew_buffer1`` at 74.7 um). On sign-off's SS extraction, with the
case on ``test_mode`` lifted as the slew repair lifts it, the 29 pins of
the test-mode net read at most 214.7 ps (``rebuffer387/A``); the same read
of run 073's top gives 293.1 ps at ``u_lane4/test_mode``, where sign-off's
own report gave 292.5 ps against 303 ps. The lanes' test-mode pins now
read at most 195.4 ps. Sign-off's worst slew item is now
``load_slew10992/A`` at 297.3 of 320 ps. The engine layout read finds no
first stage of a synchronizer at the end of its leaf's run (two in run
073) and no stage that feeds more than its next stage.

The stitch matched 16 first stages of synchronizers on the chains and 16
in the netlist at its first stitch and at the tree stage, and no chain
ends on one; sign-off's crossing check passes.

The tree gap check (``make top-tree-gaps``) reads each quantity that the
balance aims at on the tree stage's database and on the routed top with
sign-off's extraction. The engine's bounds were set from this build, and
the north band's floor now rests on the lanes' neighbour input registers
standing 11 ps ahead of the lane mean (run 074): the band may move up to
3 ps earlier against the lanes. Under the old assumption (8 ps later, run
043) run 073's gap of -1.1 ps was outside its bound.

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -18.8   -4.4      14.4   -3 to 17     PASS
ddc_after_mean_ss           17.5    29.5      12.1   <= 20        PASS
north_after_lanes_ff        3.2     3.6       0.5    >= -3        PASS
port_registers_ss           25.1    24.4      -0.8   <= 4         PASS
port_registers_ff           14.4    14.6      0.2    <= 4         PASS
==========================  ======  ========  =====  ===========  ======

4 Derivative
============

With every shared change in, the derivative's lane and top were rebuilt
from run 073's folders: the final DEFs are ``8a032ffc`` and ``7c4be6dc``,
equal to run 073's. On run 073's layouts the derivative's tree gaps hold
for every tap and gate bias (within 15 ps) and for the lanes, DDC and S2
rows, but not for the north band: 6.9 ps after the lanes at the tree
stage, 0.5 ps ahead of them in sign-off, a gap of -7.4 ps against the
floor's assumption of none. The floor it would need was out of reach under
the DDC bound (build f of run 072), and the derivative's layouts are kept,
so the row stays a listed miss and the derivative's last own check fails
on it.
