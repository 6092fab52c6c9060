==============================================
029 Scan Chains in Clock Leaf Order, Lockups
==============================================

1 Cause
=======

The chains were stitched by location after placement, before the clock
trees existed, so neighbours in a chain often sat on different leaves. The
flow frees scan_en for repair, and every such hop was repaired for hold at
the functional clock. A hop between two flops of one leaf keeps 17.2 ps of
hold slack at FF, from a clock-to-QN of 31.5 ps against a hold time of
6.3 ps and 8 ps of uncertainty::

    31.5  112.3 v u_capture.word_count[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.1  112.4 v u_capture.capture_active$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
          17.2   slack (MET)

Across two leaves the derate of the branches below their common point takes
part of that, and the skew between the leaves the rest. On the trees of
release 1.0, 940 of the lane's 2,875 hops between flops changed leaf, and
every hold cell on a scan input stood on one of them. At the top, 1,833 of
5,730 did. Tracing back from each scan input found 958 hold cells on these
hops, 414 of them on the 19 hops from S1 to the main tree, which is clocked
190 ps (FF) to 280 ps (SS) after the S1 branch, about 22 cells a hop.
Another 499 stood on hops between main tree leaves within 20 ps of each
other.

2 Fix
=====

The clock tree stage of each level now orders its own chains again once the
trees stand (the lane's after the SRAMs join the tree, the top's after the
lane and S1 branches and the S1 delay lines), before repair. Each chain
keeps its flops, length, ports and output cell. Its flops are grouped by
leaf net, each group in the chain's order by location, and the groups
follow each other by the mean place of their flops in that order. At the
top, the S1 leaves come first in chain 8 as one segment. A synchronizer's
first stage at a chain end changes place with the nearest flop of its leaf.

A lockup latch (DLLx1_ASAP7_75t_L, named ``scan_lockup_*``) is put in where a
chain passes from S1 to the main tree, or where the capturing leaf is
clocked more than 15 ps after the launching leaf at SS or FF. The latch is
clocked from the launching flop's leaf and opens while the clock is low, so
the bit reaches the next flop half a cycle after its launch. At 15 ps of
skew a hop keeps 2 ps of its 17 ps, and repair needs one or two hold cells
to restore its margin of 10 ps. The lane has no hop past 15 ps and so no
latch. The top has 36, one from S1 into the main tree (319.5 ps at SS), four
between S1 leaves and 31 between main tree leaves (16.1 to 98.7 ps). They
are listed in ``build/flow/tiac_top/scan_lockups.rpt`` and allowed in the
top's sign-off configuration.

3 Result
========

Both levels were rebuilt from their stitch stage (``make lane-backend
lane-views`` and ``make top-final``). Scan hold cells are those named
hold* whose fan-out ends only on scan inputs or lockup latches, counted by
``scripts/scan_hold_cells.tcl``. The figures are given below against
release 1.0 (run 026).

=================================  ===============  ===============
Figure                             Run 026          Run 029
=================================  ===============  ===============
Lane leaf changes on the chains    940              126
Lane scan hold cells, tree         252              23
Lane scan hold cells, routed       342              38
Lane hold cells, routed            1,532            1,229
Lane setup / hold, tree (SS)       +47.6 / +22.5    +47.1 / +22.4
Lane setup / hold, tree (FF)       +270.0 / +10.0   +270.0 / +10.0
Lane setup / hold, routed (SS)     +53.5 / +26.0    +54.3 / +26.5
Lane setup / hold, routed (FF)     +272.0 / +9.3    +275.1 / +9.0
Lane chain wire                    6,263 um         6,756 um
Top leaf changes, chains 8 and 9   1,833            281
Top lockup latches                 0                36
Top scan hold cells, tree          946              26
Top scan hold cells, routed        950              28
Top hold cells, routed             2,999            2,197
Top hold before repair, SS / FF    -378.1 / -289.8  -112.6 / -80.0
Top setup / hold, tree (SS)        +128.9 / +22.6   +134.1 / +25.6
Top setup / hold, tree (FF)        +241.4 / +10.0   +239.3 / +10.0
Top setup / hold, routed (SS)      +74.1 / +18.3    +67.5 / +27.0
Top setup / hold, routed (FF)      +206.8 / +8.1    +190.2 / +8.4
Top chain 8 wire                   10,071 um        20,176 um
Router markers, lane / top         0 / 0            0 / 0
=================================  ===============  ===============

Chain lengths are unchanged: lane chains 0 to 7 hold 362, 360 (chains 1 to
6) and 361 flops, top chains 0 to 7 hold 2,896, 2,880 and 2,888, chain 8
holds 5,220 and chain 9 holds 512. The scan shift simulation passed all 8
lane chains and all 10 top chains, and ``make test-scan-shift`` refused
both faulty inputs on exactly their chains. The chain trace passed the
lane's routed netlist, and refused a lockup latch clocked from another leaf
than the flop before it. Sign-off's structure check passed at both levels
(``--only structure``), with the 36 listed latches at the top. Its slack
and electrical checks of the top passed (``--only slack,electrical``), with
+75.7 ps of setup and +7.7 ps of hold, against +90.2 and +7.6 ps in run
026.

4 Not Checked
=============

Setup at the top's routed SS corner fell from +74.1 to +67.5 ps and at FF
from +206.8 to +190.2 ps, which was not traced to its paths. At the top's
routing stage, hold after the router's repair read -7.4 ps at SS and -55.2
ps at FF (release 1.0 had +21.6 and -34.0), and the hold ECO closed it to
+8.4 ps at FF. The endpoints behind those figures were not examined. Chain
8 doubled its wire, because groups are ordered by their mean place and a
large leaf is walked by strips. The top's flat timing, the lane's sign-off
slack and a full sign-off of either level were not run. The shift
simulation runs without cell delays, so it shows the latches in the right
place, not their timing.
