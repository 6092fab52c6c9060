057 Release 1.4 Run
===================

One ``make signoff`` ran in a fresh clone with an empty build folder at
the release commit 821bb59, beside a copy of the lock, at 8 threads on
cores 0 to 7. It exited 0 after 17 minutes 10 seconds. ``make ci`` ran at
the same time in another fresh clone with an empty HOME on cores 8 to 11
and passed 17 of 17 steps in 5 minutes 33 seconds.

1 Verdicts
==========

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  goals        5 of 5 items passed, 0 s     (lane: power_mw 28.048, at most 38.28)
    PASS  goals        5 of 5 items passed, 0 s     (top: power_mw 248.99, at most 329.5)
    PASS  record       19 of 19 items passed, 0 s   (lane)
    PASS  record       18 of 18 items passed, 0 s   (top)

Both levels' netlists and final DEFs equal run 056's byte for byte (MD5
lane DEF fd19f78f4e09..., top DEF 325dd59508c0...). The GDS digests with
dates zeroed (``scripts/gds_digest.py``) are bf12b45863cb... (lane) and
042455d48ca0... (top).

2 Figures
=========

=================================  ================  ================
Figure                             tiac_lane         tiac_top
=================================  ================  ================
Power (goal)                       28.048 mW         248.99 mW
                                   (38.28)           (329.5)
Setup at SS / hold at FF           +47.9 / +9.6 ps   +55.4 / +9.1 ps
Port skew, core_clk                8.3 ps            33.5 ps (44.4)
Placed cells (goal)                13,829 (14,100)   23,576 (25,400)
IR drop, worse rail                0.41%             1.28%
SLVT share                         11.04%            1.27%
Lines / branches covered           100% / 100%       99.8% / 99.0%
Mutants, all / control             30 of 30 /        28 of 30 /
                                   20 of 20          20 of 20
Hold and delay cells               838               723
=================================  ================  ================

The top's two surviving mutants are those of release 1.3.1: the S1 latch
73 clock and the executor's epoch. No mutant was drawn in the new gates.

3 Own Checks
============

All passed: floorplans of both levels (0 rules broken), the lane's chains
(2,895 flops on 8 chains, 4 lockup latches), flat timing (setup +40.0 ps
at SS, hold +9.1 ps at FF), scan shift through all 8 lane and 10 top
chains, the four-state reset runs, the S1 latch check at 0.888 ns and its
test, the unit benches and their test, the record locator probe and its
test, the hold cell count (838 a lane, 723 at the top, 7,427 in all), the
clock groups, the 1.0 GHz bin (setup +154.5 ps lane, +162.1 ps top at SS)
and the cell count (115,932 cells of all levels without buffers and delay
cells) with its test.

The hold and delay cell counts stand above release 1.3's at both levels
and are listed in ``signoff/pending`` under the project's own keys (run
records 055 and 056). Sign-off's release bars (``--release``), run again
on this build into folders of their own, gave SIGNOFF PASS at both levels
(lane 29 passed, top 31 passed).

4 Hand-off and Pictures
=======================

``make handoff handoff-model-ports`` ran in the same clone on this build.
Both manifests name 821bb59 with no local change. The hand-off SDCs agreed
with the routed sessions on all 120 port-group figures within 1 ps (64 of
the lane, 56 of the top), and the top's timing model matched its netlist
port by port at SS and FF. The layout pictures in ``runs/`` were then drawn
from this build (``make lane-routed-picture top-routed-picture
lane-picture top-picture``).
