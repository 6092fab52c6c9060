066 Top Repeaters by Net Group
==============================

The top of release 1.4.1 (run 061) holds 4,453.8 um2 of its own cells, of
which its placement and tree repairs' buffers take 1,370.6 um2 (7,814
cells named ``rebuffer``, ``max_length`` and ``load_slew``). This run
measured those buffers by net group, found their cause and rebuilt the
top's placement on release 1.4.1's lane views, at 4 threads on cores 4
to 7. ``make top-repeater-groups`` gives the tables below. A net group is
the tree of repeaters from one driver, named by its driver and its lane
pins. The arrival is the earliest data arrival at FF at the group's lane
pins and register inputs, counted from the launching clock edge at the
clock port, so it holds the launching register's clock latency. The hold
slack at FF is the figure that the lanes' input minimums bound.

1 Cause
=======

Timing-driven placement runs two repair passes and keeps their buffers.
On the nets into and out of the lanes these were far larger than the
wires need. The S2 copies' nets held 663 ``BUFx16f_ASAP7_75t_L`` at
placement, against 768 nets into the upper lanes (about 110 um on M6 and
M7). The one read on ``u_lane5/raw_data[5]`` stood beside its driver with
21 ps of slew at its output, where the lanes' limit is 320 ps. The
placement held 6,795 such buffers of 1,202 um2, 1,380 of them
``BUFx16f``. Taken out and left to ``repair_design``, such a net got one
``BUFx2`` (113 ps at the lane pin on placement wires).

Two further causes added area behind them:

- The setup repair after placement sized every cell again for slack
  beyond its margin. Where the worst path had +28 ps against a 10 ps
  margin, it resized 6,430 cells, 5,427 of them up, for 508 um2.
- The placement's buffers come without a group, and the legalizer pushes
  every cell out of a band of which it is not a member: in release 1.4.1
  up to 127 um, into the channels. With the lane nets' buffers taken out
  first, such moves put S1 to S2 paths 224 ps under their target.

2 Fix
=====

- ``flow/top/place.tcl`` is the top's own placement. After global
  placement every cell without a group joins the band that it stands in,
  and again after each repair.
- ``flow/top/repeaters.tcl`` takes the placement's buffers off every net
  into or out of a lane and plans repeaters for the S2 copies' nets into
  the lanes. The stage length comes from the wire's RC and the buffer's
  drive (TIAC Specification, section 12.6): 131.3 um for ``BUFx2`` at a
  160 ps aim, and the weakest driver reaches 76.7 um. 772 nets got 1,047
  repeaters, the first beside the driver in the south band.
- The placement and tree stages' setup repairs change the cells of
  failing paths alone (the router's option in ``tools/backend.mk``).
- ``flow/common/vt_swap.tcl`` failed on a cell that two failing paths
  share (``expected integer but got "71.65..."``), and starts each score
  at 0.0 now.

3 Net Groups
============

The table below compares run 061's routed top with this build's, both on
the flow's extraction with propagated clocks. Counts are planned plus
repair buffers.

===============  ============  ============  ============  ============
Net group        Buffers       Area (um2)    Arrival FF    Hold FF
                 061 / 066     061 / 066     061 / 066     061 / 066
===============  ============  ============  ============  ============
S2 to lanes      1,121 /       259.6 /       284.3 /       +9.2 /
(raw)            1,436         105.0         275.1         +10.9
S1 to S2         846 / 1,038   149.6 /       282.5 /       +20.8 /
                               150.7         278.2         +19.0
Neighbour        556 / 324     102.7 / 24.9  283.9 /       +10.8 / +9.0
returns (nbr)                                262.4
Lanes to merge   270 / 156     37.8 / 12.6   319.0 /       +28.3 /
(corr)                                       306.3         +36.1
Configuration    690 / 954     110.9 /       314.1 /       +23.6 /
fan-out (ctl)                  110.3         299.5         +27.1
Responses (rsp)  2,022 /       390.8 /       325.3 /       +35.5 /
                 1,967         234.7         302.4         +23.1
Other lane nets  180 / 158     32.2 / 17.4   333.2 /       +90.6 /
                                             320.4         +51.3
North band       431 / 494     50.4 / 58.1   280.8 /       +12.8 /
                                             261.6         +11.8
Ports (scan,     446 / 262     94.5 / 57.4   -             -
test, reset)
Other            1,252 /       142.1 /       64.1 / 68.8   +9.4 / +9.5
                 1,177         130.8
All              7,814 /       1,370.6 /
                 7,966         902.0
===============  ============  ============  ============  ============

By size, the raw group went from 641 ``BUFx16f``, 50 ``BUFx12f`` and 278
``BUFx2`` (run 061) to 1,228 ``BUFx2``, 183 ``BUFx2`` SLVT and 25
``BUFx3``. The neighbour returns went from 219 ``BUFx16f`` and 195
``BUFx2`` to 246 ``BUFx2``, 72 ``BUFx3`` and 6 larger, and the responses
from 569 ``BUFx12f``, 330 ``BUFx8`` and 323 ``BUFx10`` to 988 ``BUFx2``,
306 ``BUFx12f`` and 673 others. The lanes' minimum input delays and the
merge register's hold were not changed, and no group's hold at FF fell
under the margins of section 12.3: the raw group's slack rose, and the
neighbour returns lost 1.8 ps, which its repair covers with 12 fewer
delay cells than before.

4 Top Figures
=============

The figures below come from the flow's reports of this build, the hold
cells from ``make top-hold-cells`` and the ADC window from ``make
top-adc-window-signoff`` on the probe's extraction (section 5).

==============================  ================  ================
Figure                          Run 061           Run 066
==============================  ================  ================
Own cell area (goal 4,008)      4,453.8 um2       3,961.7 um2
Setup at SS, flow               +56.3 ps          +45.9 ps
Hold at FF, flow                +9.2 ps           +9.0 ps
Setup at SS / hold at FF,       +55.9 / +9.3 ps   +55.6 / +5.9 ps
sign-off extraction
Hold and delay cells (658)      603               508
Hold cells, lane / nbr inputs   49 / 58           2 / 46
Placed cells (25,400)           23,883            24,085
SLVT share (35%)                3.28%             7.80%
Port skew, core_clk, SS (44.4)  39.3 ps           38.3 ps
Top's own power, TT workload    25.05 mW          22.08 mW
IR drop, worse rail (2%)        1.20%             0.95%
DDC after the mean, tree, SS    21.5 ps           21.3 ps
North band after lanes, FF      -4.0 ps           -2.3 ps
ADC window, least setup / hold  +55.9 / +10.8 ps  +55.5 / +11.6 ps
ADC pins with two / three HB    192 / 1           192 / 1
==============================  ================  ================

5 Sign-off Probe
================

``signoff run signoff/tiac_top.toml --only slack,electrical`` on this
build (cores 4 to 7) passed both groups:

::

    PASS  slack        36 of 36 items passed, 196 s
    PASS  electrical   13 of 13 items passed, 196 s
    figures: period_ns=0.888 setup_slack_ns=0.055557 hold_slack_ns=0.005863

``--only power,ir`` passed (power 4 of 4 items, IR 2 of 2): the top's
own cells take 22.08 mW on the workload run at TT, with the lanes counted
by their Liberty alone, and the worse rail drops 0.95%. Run 061's own
figure is its engine's 249.22 mW less eight lanes of 28.02 mW. With the
lanes unchanged the engine would come to about 246.3 mW (goal 254.2),
which no whole run has shown.

``--only equiv`` proved the final netlist equal to the synthesized one
with scan_en at 0 (6 of 6 items, 26 s). ``--only clocks`` passed too (16
of 16 items, 284 s): the port skew of
core_clk is 38.3 ps at SS against 44.4 ps (run 061: 39.3 ps), at
``u_stream.ddc_data[118]``.

The worst setup path is the ADC pin ``adc_data[110]`` into S1 (+55.6 ps,
run 061 +55.9 ps). The worst hold at FF is +5.9 ps on
``u_stream.nbr_data[317]`` into ``u_lane5/nbr_data[37]``, a neighbour
return into an upper lane on a short net that no longer has a buffer
(run 061: +9.3 ps). The worst slew is 299.5 ps of 320 ps at SS.

6 Tries That Failed
===================

- Timing-driven placement with its repairs' buffers dropped
  (``-keep_resize_below_overflow 0``) placed the registers otherwise, and
  the tree stage then found no lanes' hub size inside the north window.
- Planned repeaters on the neighbour, merge and response nets as well
  (about 1,600 more in the north band and the row channel): in three
  builds the tree stage found no lanes' hub size that left the lanes
  before their target and the north band inside its window. Hub sizes up
  to ``BUFx24`` did not help (larger hubs were slower), and a step on the
  registers' side put 886 hold cells in and left setup at -147 ps after
  the tree stage. Neither change was kept.
- Without band membership the same placement left S1 to S2 at -224 ps
  after placement.
- Planned repeaters on the south row's responses as well (233 nets, 514
  repeaters along the row channel): the tree stage met its windows, but
  the own cell area came to 3,965.0 um2 (3,961.7 without), the responses'
  area stayed at 236.4 um2 since the routing stage's repair sized them up
  again, and the hold cells at the lanes' raw inputs rose from 2 to 40
  with the tree that this placement gave (514 hold and delay cells).
- The routing stage's setup repair confined to failing paths as well: it
  started at -230.5 ps on 79 ends (scan hops from lockup latches into S2
  copies), inserted 18,994 buffers and left global routing congested in
  the row channel over lane 0. Its repair stays unconfined, and it adds
  about 145 um2 of sizing on this build.

7 Not Checked
==============

- Sign-off on this build: ``signoff run signoff/tiac_top.toml --only
  slack,electrical``, ``--only clocks`` and ``--only equiv`` passed
  (section 5), as did ``--only power,ir``. A full sign-off, flat timing,
  the scan checks and the bench's gate-level runs were not run.
- ``make top-equiv`` stops before it compares anything: its reference
  step reads the RTL with the sequential RVT library and the boxes only,
  and the RTL's instantiated kit cells (``DLLx2``, ``INVx1``, ``AO22x1``,
  LVT) are not found. The step does not read the layout, so release
  1.4.1's sources stop there too.
- 271 of the 772 planned raw nets still took one to three repair buffers
  at placement beside their planned repeaters (501 took none). Why the
  repair found them short was not traced.
- The repair's slew, capacitance and fanout settings were not derived from
  the measured nets; the repair runs with the kit's limits.
- The tree stage ended at -183.1 ps at SS, on the hop from the scan
  lockup latch ``scan_lockup_1`` into an S2 copy, which is placed after
  that stage's repairs. The routing stage's repair closed it (+45.9 ps at
  the end); why the latch's hop was so long was not traced.
- The lane's outline change will move every channel; the plan is found by
  query and was not tried on a narrower lane.
