061 Release 1.4.1 Run
=====================

One ``make signoff`` ran in a fresh clone with an empty build folder at the
release commit 52b6678, beside a copy of the lock, at 8 threads on cores 0
to 7. It exited 0 after 16 minutes 29 seconds. ``make ci`` ran at the same
time in another fresh clone with an empty HOME on cores 8 to 11 and passed
17 of 17 steps in 4 minutes 58 seconds.

1 Verdicts
==========

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  goals        5 of 5 items passed, 0 s     (lane: power_mw 28.021, at most 38.28)
    PASS  goals        5 of 5 items passed, 0 s     (top: power_mw 249.22, at most 329.5)
    PASS  record       19 of 19 items passed, 0 s   (lane)
    PASS  record       18 of 18 items passed, 0 s   (top)

Both levels' netlists and final DEFs equal run 060's byte for byte (MD5
lane DEF a74363f52a1e..., top DEF f33f6ebb29a4...). The GDS digests with
dates zeroed (``scripts/gds_digest.py``) are 48dc0891b650... (lane) and
4037a849fb2b... (top). Sign-off's release bars (``--release``), run again
on this build into folders of their own, gave SIGNOFF PASS at both levels.

2 Figures
=========

=================================  ================  ================
Figure                             tiac_lane         tiac_top
=================================  ================  ================
Power (goal)                       28.021 mW         249.22 mW
                                   (38.28)           (329.5)
Setup at SS / hold at FF           +25.1 / +5.2 ps   +55.9 / +9.3 ps
Port skew, core_clk, SS            18.7 ps           39.3 ps (44.4)
Placed cells (goal)                13,419 (14,100)   23,883 (25,400)
IR drop, worse rail                0.52%             1.20%
SLVT cells (share)                 296 (2.21%)       784 (3.28%)
Lines / branches covered           100% / 100%       99.8% / 99.0%
Mutants, all / control             30 of 30 /        28 of 30 /
                                   20 of 20          20 of 20
Hold and delay cells               345               603
=================================  ================  ================

The top's two surviving mutants are those of release 1.3.1: the S1 latch
73 clock and the executor's epoch.

3 Own Checks
============

All passed: floorplans of both levels, the lane's chains (2,895 flops on 8
chains, 8 lockup latches), flat timing (setup +16.6 ps at SS, hold +7.6 ps
at FF), scan shift through all 8 lane and 10 top chains, the four-state
reset runs, the S1 latch check at 0.888 ns and its test, the unit benches
and their test, the record locator probe and its test, the hold cell count
(345 a lane, 603 at the top, 3,363 in all), the clock groups, the 1.0 GHz
bin (setup +131.2 ps lane, +168.3 ps top at SS) and the cell count
(115,794 cells of all levels without buffers and delay cells) with its
test.

The ADC window, read pin by pin with sign-off's extraction (``make
top-adc-window-signoff``): setup at SS +55.9 / +73.5 / +87.4 ps (least,
mean, most), hold at FF +10.8 / +14.6 / +20.7 ps, no pin failing; 192
pins take two delay cells and one takes three. S1 into its latch keeps
+295.9 ps of setup at SS, the latch onward to S2 +427.9 ps of setup at SS
and +148.8 ps of hold at FF.

4 Hand-off and Pictures
=======================

``make handoff handoff-model-ports`` ran in the same clone on this build.
Both manifests name 52b6678 with no local change. The hand-off SDCs agreed
with the routed sessions on all 120 port-group figures within 1 ps (64 of
the lane, 56 of the top), and the top's timing model matched its netlist
port by port at SS and FF. The layout pictures in ``runs/`` were drawn from
this build; the placed pictures are unchanged, since placement did not
change.
