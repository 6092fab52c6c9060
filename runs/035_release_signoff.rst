============================================
035 Release 1.1: Sign-off from a Fresh Clone
============================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit a0660ab with an empty
build folder, at the flow's fixed thread count of 4. It rebuilt both levels
from their sources to GDS, ran the sign-off of each, and then the project's
own checks (floorplan of both levels, flat timing at SS and FF, scan shift
of every chain, four-state reset runs) and the hold and delay cell count.
It took 36 minutes and ended with exit status 0: every own check passed,
the scan shift through all 8 lane chains (2,883 flops) and all 10 top
chains (28,796 flops), and the count gave 519 cells a lane, 856 at the top
and 5,008 over all levels. Every figure below was read from this run and
equals the work folder's record.
The same layouts had been built and signed off with ``--record`` in a work
folder before, and ``runs/signoff.csv`` holds those figures. ``make ci``
passed in another fresh clone of commit bbf722e, with an empty HOME
(11 passed, 0 failed); the commits between change documents, the runs
table and the sign-off record only.

2 Verdicts
==========

The sign-off lines of the two levels are given below.

::

    SIGNOFF PASS tiac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tiac_top (not signed off): 28 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in a clone that has no locked folder beside it;
the landing checks compare it. The top's open item is the port skew of its
DDC pin registers::

    fail port_skew/func/SS/core_clk: 0.065288 ns (at most 0.05), u_stream.ddc_data[55]$_DFF_P_/CLK at 0.422, mean 0.3567; 208 of 226 port registers over
    fail port_skew/func/FF/core_clk: 0.055217 ns (at most 0.05), u_stream.ddc_data[220]$_DFF_P_/CLK at 0.2882, mean 0.233; 112 of 226 port registers over

3 The Open Port Skew
====================

The outline of the top is frozen at 341.226 x 243.270 um. With the new
RTL's cells the floorplan first sized the west band 0.216 um wider, which
put the die 52 um2 over its goal, so the west band now takes the width
that the frozen die leaves (45.3% utilization, under the 50% allowed).
On that floorplan the tree builder leaves core_clk with 56 ps of skew by
its own report, and the north band's merge and DDC registers come 34 ps
after S2 at the tree stage, where the earlier floorplan had them level
with S2. Sign-off's extraction widens the gap to the registers' mean. Three
tries were built on the routed flow and judged at the tree stage:

=====================================================  ========================
Try                                                    DDC after the mean, SS
=====================================================  ========================
None (this run)                                        40 ps (tree), 65.3 ps
                                                       (sign-off)
Tree skew bound 10 ps instead of 20                    unchanged: the tree
                                                       builder reports 55.7 ps
                                                       as within its bound
DDC leaves hung one and two levels higher              41.1 and 39.7 ps (tree)
Clock path to the DDC registers sized up to BUFx24     58.3 ps (tree)
=====================================================  ========================

Hung higher, the leaves take the upper nets' long wires and gain nothing.
Sized up, the stronger buffers load the upper nets more and lose time.
The item stays open in ``signoff/pending`` with its best figure. A branch
of its own for the north band, balanced to the main tree like the lanes'
branch, is the next step.

4 Results
=========

The table gives the main figures of both levels against release 1.0
(run 026).

===================================  ==============  ==============
Figure                               Run 026         Run 035
===================================  ==============  ==============
Lane setup / hold slack              +60.6 / +8.8    +51.8 / +10.1 ps
Lane placed cells                    14,384          13,166
Lane hold and delay cells            1,532           519
Lane power, workload run             37.68 mW        37.08 mW
Lane IR drop, worse rail             0.82%           0.64%
Top setup / hold slack               +90.2 / +7.6    +114.9 / +7.2 ps
Top placed cells                     26,950          24,189
Top hold and delay cells             4,689           856
Engine power, workload run           324.42 mW       317.70 mW
Top IR drop, worse rail              1.15%           1.98%
Flat setup / hold at SS / FF         +53.5 / +8.0    +42.7 / +9.7 ps
All levels' hold and delay cells     16,945          5,008
===================================  ==============  ==============

The engine's power fell by 6.72 mW: 0.60 mW in each of the eight lanes
(4.80 mW), whose input and SRAM-pin cells went, and 1.92 mW in the top's
own cells, whose S1 delay lines and ADC input buffers toggled with the raw
stream every cycle. The power was not split by cell class. The top's
worst hold slack at FF is 0.4 ps lower than in release 1.0; the lane's is
1.3 ps higher.

5 Not Checked
=============

The top's IR drop rose to 1.98% of its 2% share, with its worst point in
the south band beside the core_clk pin; the cause was not traced. The SLVT
share, counted on the final DEF of this run, is 6.37% in the lane and 1.58%
at the top. The hand-off views of release 1.1 were not
built in this run (``make handoff`` is separate).
