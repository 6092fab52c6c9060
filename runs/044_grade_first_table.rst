=================================================
044 The 1.125 GHz Grade: Failing Endpoints First
=================================================

1 Run
=====

The present RTL (release 1.2, with the symmetric clamp synthesized) was
rebuilt with core_clk at 0.888 ns through placement and the clock tree at
both levels, then routed, and timed by the flow, by flat timing and by
sign-off's timing checks (``signoff run --only
slack,clocks,electrical,sdc,constrained``). The flow differed from release
1.2 only in the period, the lane's port budgets and a full rebuild in
place of the base and its metal-only change (commit c6dd045), with three
changes that the first attempts called for:

- The top's floorplan stopped: the west band needed 51.3% of the width
  that the frozen die leaves, over the bound of 50%. The bound was raised
  to 54% for this run (commit 2b40a6c, cherry-picked to the run's branch
  as 2349ca6). The cause was found in run 046a: the lane's floorplan sized
  its core from the synthesized area, so the synthesis for 0.888 ns (own
  logic 2,103 um2 against 2,076) widened every lane by 0.486 um, to a die
  of 7,060.9 um2 over the frozen 7,013 um2, and the four columns took
  1.9 um from the west band. The lane now takes its frozen outline and the
  bound is 50% again (commit fccc5cf). The figures of this run come from
  the wider lane.
- The top's tree stage stopped at the north branch window, which run 045
  derives again (commit 8caea07).
- The SLVT stage and the grouping of failing endpoints by cause, which
  write the tables below, were added to the tree stage (commits ac4c35e,
  5d52ffa).

The run's branch was merged from main at 97f4fdb and again before its last
build. Synthesis reads the constraints, so it mapped the logic for
0.888 ns: the lane has 12,360 cells (12,113 in release 1.2) and meets
0.888 ns by its own estimate with 3 ps to spare; the top's own logic has
14,803 (14,451).

2 Failing Endpoints by Cause
============================

The tables below count the endpoints under 0 ps of setup slack at SS after
the tree, on placement wires, before the SLVT stage and before the tree
stage's repair. They come from ``reports/groups_tree.txt`` of each level.
The lane's placement repair had already swapped 1,695 cells between Vt
flavours, so the placed lane held 12.4% SLVT.

=============================  =====  ==========
Lane group                     Count  Worst (ps)
=============================  =====  ==========
Stages 5 to 10                 0      -
Window registers               0      -
Estimator accumulators         0      -
Capture read (SRAM, 4:1)       0      -
Capture write                  0      -
Control                        0      -
Ports                          0      -
All (worst endpoint)           0      +29.9
=============================  =====  ==========

======================================  =====  ==========
Top group                               Count  Worst (ps)
======================================  =====  ==========
ADC pins into S1                        0      -
S1 through the hold latch into S2       0      -
S2 into the lanes' raw inputs           0      -
Neighbour registers into the lanes      0      -
corr_data into the merge register       0      -
DDC pins                                1      -99.9
Loop and executor (west band)           0      -
Control                                 0      -
Other: core reset synchronizer to S1    1      -37.8
======================================  =====  ==========

The DDC pin's path (``u_stream.ddc_data[29]`` to ``ddc_data[29]``) is a
register far from its pin before repair buffered the wire. The other is
the core reset synchronizer's last stage into the S1 valid register, which
S1's early branch clocks about 300 ps before the main tree. The SLVT stage
swapped 14 cells on the two paths (top worst +0.3 ps), and the tree
stage's repair then left +41.9 ps at SS. The lane's stage found no path
under its +15 ps target and swapped none.

3 Timing After Routing
======================

The table below gives the routed levels' figures, the flow's on its own
extraction and sign-off's, with flat timing beside the lane's own.

=============================  ===========  ===========  ==============
Figure                         Lane         Top          Flat
=============================  ===========  ===========  ==============
Setup at SS, flow (ps)         +36.2        +26.7        +26.7
Hold at FF, flow (ps)          +8.5         +9.2         +8.5
Setup at SS, sign-off (ps)     +42.3        +26.0        not run
Hold at FF, sign-off (ps)      +8.1         +7.6         not run
Sign-off timing checks         PASS         PASS         -
Placed cells (goal)            13,501       24,342       -
                               (14,100)     (25,400)
SLVT share                     10.00%       2.37%        -
=============================  ===========  ===========  ==============

Flat setup reads 9.5 ps below the lane's own on the flow's extraction,
inside the 9 to 11 ps of earlier releases. The top's worst path is an ADC
input into S1 (+26.7 ps at SS, ``pin_data[183]``), whose FF hold is
+14.6 ps. S1 through the latch into S2 has +208.1 ps at SS, and the DDC
pins +132.4 ps. Sign-off's clocks check passed at the new port skew limit
of 44.4 ps.

The plan had expected every setup figure of release 1.2 to fall by the
111 ps of period (lane about -58 ps). It did not, because synthesis and
the placement repair work to the period that the constraints give. The
work that remains is therefore the margin, not closure: the lane's SLVT
stage has room to its target, and the thin figures are the top's hold at
FF and the ADC inputs' setup.

4 Not Run
=========

Power, IR drop, DRC, LVS and the function checks were not run on this
build. Flat timing was run by the flow only.
