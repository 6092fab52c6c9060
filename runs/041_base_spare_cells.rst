=====================================
041 Base: Spare Cells at Both Levels
=====================================

1 Change
========

Release 1.2 is delivered as a metal-only change, so the base layers of
both levels first gain spare cells. A stage after placement
(``flow/common/spares.tcl``, database ``6_spares.odb``) puts clusters
beside the registers that each level's settings name, with the function,
RTL and testbench of release 1.1.1. The lane holds 180 spare cells in six
clusters (the two beside the stage-10 output registers are sized for an
equality compare on one sample each), the top 234 in thirteen. The spare
flops (12 in the lane, 26 at the top) are scan flops in the chains. The
spare cell map of the released design is ``runs/spare_map.png``, drawn
from run 043, whose layout is the base's with 18 lane spares used.

.. image:: spare_map.png
   :width: 640

2 Runs
======

Each run below is one ``make signoff`` in a fresh clone with an empty build
folder, beside a copy of the locked limits. Three of them stopped at a
failure, which the next commit fixed.

======  =======  ===========================================================
Run     Commit   Result
======  =======  ===========================================================
041a    423a25c  lane FAIL structure: 1 latch not listed (scan_lockup_0)
041b    f36db8d  lane PASS; top FAIL electrical: 11 pins over the slew
                 limit at SS, 16 at FF
041c    1c0ffaa  lane PASS; top FAIL record only: setup +79.0 ps against
                 +120.6 recorded, 14,451 synthesized cells against 14,792
041     3fb6b17  see section 4
======  =======  ===========================================================

**041a.** With the spare flops in the chains, lane chain 1 passes once to
a leaf clocked 17.3 ps after the one before, and the stitch stage puts a
lockup latch there, as it does at the top. The lane's configuration had
no latch listed:

::

    FAIL  structure    6 of 7 items passed
            fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0

The lane's configuration now lists ``scan_lockup_*`` as allowed latches
with their reason (commit f36db8d). The chain check and the scan shift
simulation trace the latch.

**041b.** The spare clusters moved the top's placement, and its slew
repair on extracted wires, which runs before the last hold repair, was no
longer enough:

::

    FAIL  electrical   9 of 13 items passed
            fail slew/func/SS: 11 pins over; worst u_stream.merge_data[151]$_DFF_P_/D
                 0.342 ns (at most 0.32), hold10167/Y 0.3383 ns
            fail slew/func/FF: 16 pins over; worst u_stream.ddc_data[200]$_DFF_P_/SE
                 0.3252 ns (at most 0.32)

``hold10167`` is a delay cell of that last hold repair, beside a lane's
output pin, driving the long wire to its merge register. The DDC scan
enable pins read under the limit in the flow's extraction. The slew repair
(``flow/top/slew_eco.tcl``) now runs before and after the hold repair,
from 300 ps, and a delay cell gets its strong buffer beside it, where the
long wire starts (commit 1c0ffaa). The flow's final report then shows no
pin over the limit.

**041c.** Every check passed but the record. The top is synthesized
against the lane's views, which changed with the lane's spares, and came
out 2.3% smaller; its worst setup path, the loop's round sum in the west
band, went from +120.6 to +79.0 ps. The record was renewed from a full
sign-off of the top with ``--record`` in the same build (commit 3fb6b17).

3 Spare Cells
=============

The clusters as placed are given below; the anchor is the median point of
the registers that the cluster stands beside, and the legalizer moved no
spare cell further than 5.4 um from it.

=================  ==========================  ======  ===========
Cluster            Anchor (um)                 Cells   Fence
=================  ==========================  ======  ===========
lane late          (20.55, 97.33)              40      none
lane early         (25.35, 97.61)              40      none
lane datapath      (29.73, 21.20)              25      none
lane estimator     (19.63, 69.80)              25      none
lane capture       (48.03, 67.64)              25      none
lane control       (45.55, 81.94)              25      none
top north0..2      y 231.5 to 233.7            3 x 18  band_north
top s2_0..s2_3     y 17.4 to 17.7              4 x 18  band_south0..3
top s1_0, s1_1     (161.27, 5.54), (174.50,    2 x 18  band_south1
                   4.46)
top decoder,       x 3.5 to 14.3               4 x 18  band_west
executor, loop,
control
=================  ==========================  ======  ===========

4 Result
========

Run 041 is one ``make signoff`` at commit 3fb6b17 in a fresh clone with an
empty build folder (exit 0, 1,590 s). Both levels give SIGNOFF PASS, and
every own check passed: the floorplan check of both levels, flat timing at
SS and FF, scan shift through all 8 lane and 10 top chains, the four-state
reset runs, the S1 latch check and its test, the hold cell count and the
clock groups.

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan_shift lane: PASS (1 s, 8 chains, 2895 flops)
    scan_shift top: PASS (4 s, 10 chains, 28918 flops)
    port_skew/func/SS/core_clk 0.036294 ns (at most 0.05), u_stream.ddc_data[21]$_DFF_P_/CLK

The figures of the base against release 1.1.1 (run 040) are given below.

=====================================  ==========  ==========  ==========
Figure                                 Limit       Run 040     Run 041
=====================================  ==========  ==========  ==========
Lane spare cells (ties included)       <= 200      0           180
Top spare cells (ties included)        <= 250      0           234
Lane placed cells                      <= 13,650   13,166      13,411
Top placed cells                       <= 24,600   24,253      24,212
Lane setup / hold slack (ps)           >= 0        +51.8 /     +53.4 /
                                                   +10.1       +9.5
Top setup / hold slack (ps)            >= 0        +120.6 /    +79.0 /
                                                   +9.8        +8.9
Flat setup / hold slack (ps)           >= 0        +42.7 /     +43.6 /
                                                   +9.2        +9.7
Top port skew, core_clk, SS (ps)       <= 50       42.5        36.3
Lane power (mW)                        <= 37.68    37.08       37.21
Power, whole engine (mW)               <= 324.42   318.72      320.00
Hold and delay cells, lane / top       <= 800 /    519 / 863   344 / 857
                                       2,000
Hold and delay cells, all levels       <= 8,400    5,015       3,609
Top IR drop, worse rail                <= 2%       1.31%       1.30%
SLVT share, lane / top                 <= 35%      6.37% /     5.64% /
                                                   1.74%       1.31%
=====================================  ==========  ==========  ==========

The spares moved the placement and the clock tree of both levels. The
lane's hold and delay cells fell from 519 to 344, with the raw_data input
class going from 203 to 0. That class was not analysed further in this
run; the lane's worst hold slack at sign-off is +9.5 ps, and flat hold at
FF on the raw_data hop +32.2 ps. The top's worst setup path moved to the
loop's round sum, +79.0 ps, after a new synthesis against the lane's views.
Port skew at SS fell to 36.3 ps, 13.7 ps inside the limit. The north
branch landed at 23.6 ps after the register mean at the tree stage, inside
its window of 25 ps.

The base is the start of release 1.2's change (run 042) and is rebuilt
from commit 3fb6b17 by ``make base``.
