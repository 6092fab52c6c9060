065 Area Recovery, First Build at the New Outlines
==================================================

The lane's RTL, its synthesis and both outlines were changed for release
1.5 from the area table of run 063, and the design was built once through
the final layout at both levels before the top's repeater plan. The build
ran in a work tree at 4 threads (cores 10 to 13). The lane was then judged
by one whole ``signoff run`` of ``signoff/tiac_lane.toml``.

1 Lane RTL
==========

Every register boundary below was moved with the same number of cycles on
each functional path, and each step was compared against release 1.4.1's
lane RTL (commit 52b6678) on random traffic, every port in every cycle.
The areas are synthesized cell areas with flops at their scan twin's size,
as the floorplan stage counts them, with release 1.4.1's synthesis
settings. The ideal-clock slack is synthesis's own figure before any
repair; its layout estimate met the period after every step.

==================================================  ===========  =========  =========
Step                                                Flops saved  Area       Ideal WNS
                                                                 (um2)      (ps)
==================================================  ===========  =========  =========
Release 1.4.1 rebuilt (equal to run 061)            0            2,099.9    -57.9
Estimator: both samples' partial products added     257          1,978.6    -63.4
before their registers, accumulators trimmed
Datapath: round and saturate in stage 9, offset     121          1,942.8    -39.9
carried to stage 7 in place of three error stages
Derivative: pre-add and tap products in stage 5,    100          1,910.9    -56.0
only bits from bit 5 up and a carry kept
Estimator: squares from the split parts of each     6            1,886.5    -52.3
sample
Derivative: one stage-5 product per tap, tap 8      -28          1,879.2    -45.3
reads the raw pair register
==================================================  ===========  =========  =========

The lane holds 2,427 flops (2,883): the datapath 1,203 (1,396) and the
estimator 797 (1,060). Splits of the gain and skew products other than 7
and 9 bits, synthesis's own constant multiply in place of the taps' signed
digits (1,872.4 um2, TNS -2,369 ps) and a 17-bit derivative into the skew
product gave more area or worse timing and were not taken. The locked
lane bench passed, lane mutants 30 of 30 and control 20 of 20, coverage
100% of lines and branches, TAP_PAIRS 4 and 6, and the synthesized
netlist was proved equal to the new RTL. A proof of the new netlist
against release 1.4.1's RTL ended undecided and is not counted: the
cycle-exact claim rests on the lock-step bench (``make lane-lockstep``).

2 Synthesis
===========

The options below were tried on release 1.4.1's RTL, each judged at
placement in a die kept at 54%. The target at placement is +15 ps at SS.

=========================================  =========  ===============
Option                                     Area       Placed slack,
                                           (um2)      SS (ps)
=========================================  =========  ===============
Release 1.4.1's settings                   2,099.9    26.1, 70.2 after
                                                      repair
Weak cells (xp, x1p) and the longest       1,994.3    47.8, no repair
search, taken
Also no kept duplicate registers           1,942.4    49.8, no repair
Area goal                                  2,105.2    -28.3, 62.8
                                                      after repair
SLVT priced at 0.04 of its leakage         1,966.6    14.6, 34.4
                                                      after repair
=========================================  =========  ===============

The weak cells and the longest search were taken. Dropping the kept
duplicate registers saves another 52 um2 on the new RTL, but sign-off's
register check then rests on fewer kept names and was only run on release
1.4.1's RTL, so it was left out: the goals are met without it. The
synthesis has no option that picks Booth or array partial products; its
report shows radix-4 rows on the gain and skew products, chosen by timing.
Layout repair still keeps the weak cells out, so it only keeps those that
synthesis placed.

With both changes the lane synthesizes to 1,787.8 um2 (12,003 cells),
14.9% under release 1.4.1.

3 Outlines
==========

``make lane-outline`` and ``make top-outline`` derived the new outlines
from these netlists (specification, sections 12.1 and 12.2).

=========  ====================  ==========  ====================  ==========
Level      Release 1.4.1 (um)    Area (um2)  Release 1.5 (um)      Area (um2)
=========  ====================  ==========  ====================  ==========
tiac_lane  70.578 x 99.360       7,012.6     65.070 x 99.360       6,465.4
tiac_top   341.226 x 243.270     83,010.0    319.302 x 243.000     77,590.4
=========  ====================  ==========  ====================  ==========

4 Lane Layout
=============

The lane built through the final layout at the new outline gave the
figures below beside run 061's.

=================================  ==============  ==============
Figure                             Run 061         This build
=================================  ==============  ==============
Final cell area                    2,223.5 um2     1,927.4 um2
Placed cells                       13,419          13,084
Hold and delay cells               345             459
Sign-off setup / hold              +25.1 / +5.2    +31.4 / +7.4
                                   ps              ps
Power, capture run                 28.02 mW        26.17 mW
Tree levels, latency at SS         3 to 4,         4 to 5,
                                   130 to 141 ps   137 to 148 ps
=================================  ==============  ==============

The hold and delay cells are ``make hold-cells``'s count by class, taken
on the same layout in run 067; the flow's own report counts only cells
named ``hold`` (277, 162 in run 061). The lane's raw inputs took 309 of
them (176): after the early clock leaves, 201 of the 309 input registers
still stand after the port budgets' reference register at FF (110 in run
061), since the new tree has one level more.

Sign-off passed every check of the lane but two, which follow from the
change: the goal rows in ``signoff/pending`` for die and cell area, now
met, and the record, which still holds release 1.4.1's figures.

5 Top
=====

The top's tree stage stopped first::

    balance tree, round 1 at ss: target 376.9 ps, lane registers 386.6 ps
    lanes' hub BUFx12f_ASAP7_75t_SL: lane registers 2.7 ps after the target at ss
    Error: cts.tcl, 504 every size of the lanes' hub puts the lanes after their target at ss

The new lane's tree has one level more for its 2,439 sinks, and its mean
register latency in the timing view rose from 142.9 to 154.3 ps at SS.
The balance stopped 9.7 ps after the target, inside its 12 ps threshold,
where only a hub change was left, and even BUFx16f took the lanes back
only to 3.3 ps after it. The balance now takes a step on the registers'
side when the lanes stand more than 5 ps after the target, the SLVT lead
that a hub can give, and the hub sizes start at BUFx16f. The lanes then
stood 1.9 ps before the target with a BUFx8 SLVT hub.

With release 1.4.1's repair settings the top then gave 4,216.3 um2 of
own cells (4,453.8), 431 hold and delay cells (603), setup +53.6 ps and
hold +9.9 ps at the flow's corners, and flat timing +20.4 ps at SS and
+8.1 ps at FF. The top's cell area goal of 4,008 um2 still needed the
repeater plan of run 066.
