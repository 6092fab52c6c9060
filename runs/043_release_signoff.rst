=============================================
043 Release 1.2: Sign-off from a Fresh Clone
=============================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit d29f89e with an empty
build folder, beside a copy of the locked limits, at the flow's fixed
thread count of 4. It took the base (commit 3fb6b17) out into
``build/base`` and built its lane and top there, applied the lane's
metal-only change (``flow/lane/eco.tcl``, mapping ``levels``), made the
changed lane's views and GDS and the top's GDS, and ran the sign-off of
both levels. The project's own checks followed: the base's floorplan at
both levels, the chains of the changed lane, the top's layout against the
base's and its test, flat timing at SS and FF, scan shift of every chain,
the four-state reset runs, the S1 latch check and its test, the hold and
delay cell count and the clock group report. It took 1,364 s and ended
with exit status 0.

An earlier run of the release (043a, commit dec123c) gave SIGNOFF PASS at
both levels and stopped at the top's four-state reset check on the
synthesized netlist, which looked for a top synthesis that this tree does
not make: the top's netlist and layout are the base's. The check now takes
the base's top netlist with the changed lane's (commit d29f89e); in that
build the remaining own checks passed. ``make ci`` passed in another fresh
clone of commit d29f89e with an empty HOME (13 passed, 0 failed).

2 Verdicts
==========

The sign-off lines of the two levels are given below.

::

    SIGNOFF PASS tiac_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's frozen and equivalence checks:

::

    frozen  base_layers 0 changes, pins 0 changes, pin_order 0 changes,
            outline 0 changes, clock_tree 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
            nets_rerouted 53
    equiv   registers 2894 of 2894 registers' next states proved equal to the
            synthesised netlist; outputs 98 of 98; macros 350 of 350

The lane's rtl check against the changed RTL passed with a note that 379
of 9,108 compare points rest on 20,000 random cycles, not a proof; the
equivalence check against the synthesis of the same RTL proved every
point. The top has no frozen table: its DEF and netlist equal the base's
byte for byte, and sign-off refuses such a start. The project's check
compared them instead:

::

    top-unchanged: the top's DEF and netlist are the base's
    test-top-unchanged: the moved cell was refused

The job result holds on the RTL and on the changed routed lane netlist.
The lane's bench read back all 512 words of a record (1,024 samples) with
every read 3 cycles after its request (589 reads timed), and its capture
test passed on the routed netlist from every seed
(``final/test=capture passes from seed1, seed2, seed3, ones``).

3 Figures
=========

The main figures are given below against the base (run 041). The top's
layout and tree are the base's, so its port skew (36.3 ps at SS, with the
north branch at 23.6 ps after the mean at the tree stage) is unchanged.

=====================================  ==========  ==========  ==========
Figure                                 Limit       Run 041     Run 043
=====================================  ==========  ==========  ==========
Lane setup / hold slack (ps)           >= 0        +53.4 /     +45.5 /
                                                   +9.5        +9.5
Lane placed cells                      <= 13,650   13,411      13,411
Lane power (mW)                        <= 37.68    37.21       37.22
Lane synthesized cells                             12,141      12,113
Top setup / hold slack (ps)            >= 0        +79.0 /     +79.0 /
                                                   +8.9        +8.9
Top port skew, core_clk, SS (ps)       <= 50       36.3        36.3
Power, whole engine (mW)               <= 324.42   320.00      320.07
Flat setup / hold slack (ps)           >= 0        +43.6 /     +34.4 /
                                                   +9.7        +9.7
Flat FF hold, corr_data (ps)                       +14.5       +14.6
Hold and delay cells, all levels       <= 8,400    3,609       3,609
Lane IR drop / top IR drop             <= 1% /     0.64% /     0.64% /
                                       2%          1.30%       1.30%
=====================================  ==========  ==========  ==========

The lane's worst setup path at SS is now the clamp flag's, through the
spares, and the flat setup of both levels follows it. The top's
mutants (28 of 30, survivors the S1 latch clock and the executor's
epoch) and the lane's (30 of 30) are as in the verification plan.

4 Not Run
=========

The base commit's own landing check was not run. Its spare stage leaves
the spare flops' scan inputs open until stitching, and the landing check
of commit dec123c, which has the same stage, failed on those 12
unconstrained endpoints (README). The unit benches under ``tb/unit`` are run by no
target; they are listed misses of the
verification plan.

5 Hand-off
==========

``make handoff handoff-model-ports`` was run in the same clean clone after
the sign-off (exit 0, 528 s). Both manifests name commit
d29f89e4c05e1d02e093b6628406be392760f0d3 with no local change, and the
check of the hand-off SDCs in a clean timing session agreed on all 64
lane and 56 top figures within 1 ps.
