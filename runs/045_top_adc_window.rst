=================================================
045 Top: ADC and North Branch Windows at 0.888 ns
=================================================

1 Cause
=======

The ADC inputs are timed from the core_clk edge at the pin, with an input
delay of 650 ps at most and 0 at least, and S1 takes them on its own
branch from the pin. At a period of 888 ps the path from each pin into its
S1 register must therefore take at most 208 ps plus that register's branch
arrival, less its setup, at SS (888 - 650 - 30 ps), and at least the
branch arrival plus its hold and 8 ps at FF.

Before anything was built, the window was derived pin by pin from the
routed top of release 1.2 (run 043) with sign-off's extraction, timed with
the functional constraints at the new period (``make adc-window-build``
with that build folder, ``scripts/adc_window.tcl``). Each pin's own S1
arrival at SS and FF is used, and its setup path at SS is split into wire
and buffering, the hold delay cells and the S1 branch.

The 193 ADC pins do not spread along the south edge. The pin placement
keeps each half of the bus together, so they stand between 155.7 and
185.6 um, at most 18.1 um from the core_clk pin (167.4 um). Across the
pins, the path may take 272.5 to 296.1 ps at SS (286.1 ps on average) and
must take 61.2 to 89.3 ps at FF (77.2 ps on average). The paths took 2.0 to
2.5 times their FF delay at SS, so a path cut to its hold floor plus the
repair's margin of 10 ps uses about 200 ps of its budget, and a pin misses
setup only when it carries about 45 ps more delay at FF than hold needs.

Ten pins missed, the worst by 19.3 ps, and every one of them had 47 to
57 ps of hold slack at FF. The ADC port buffers belong to no fence, and the
legalizer had moved them out of the south band into the channel mouth over
the core_clk pin (x 169.9 to 177.4 um, y 21.1 to 27.0 um), so every input
ran up to the mouth and back down to S1. Eight of the ten ran 65 to 78 um
in this way with three or four delay cells, and on the two that were
traced the repair after routing had added a delay cell beside the port
buffer. The other two led to S1 registers in the band's column 2, 134 and
139 um away. In all, 24 S1 registers had been put in columns 2 and 3 by
the loads that they drive, 70 to 110 um from their pins, and their inputs
took 228 to 272 ps of wire and buffering at SS.

==================  =========  ======  ==========  ============  ========  ========  ========  ========
Pin                 From the   Path    Wire and    Delay cells,  Branch,   Setup,    Branch,   Hold,
                    clock pin          buffers,    SS            SS        SS        FF        FF
                                       SS
==================  =========  ======  ==========  ============  ========  ========  ========  ========
adc_data[95]        4.8 um     154 um  240.9 ps    0 ps (0)      99.3 ps   +48.9 ps  69.9 ps   +37.4 ps
(nearest)
adc_data[191]       18.1 um    127 um  258.5 ps    0 ps (0)      99.5 ps   +30.4 ps  70.4 ps   +36.3 ps
(farthest)
adc_data[164]       16.2 um    65 um   40.0 ps     273.2 ps (4)  102.7 ps  -19.3 ps  74.6 ps   +50.7 ps
(worst setup)
adc_data[136]       14.2 um    65 um   49.2 ps     261.2 ps (4)  102.6 ps  -18.3 ps  75.4 ps   +46.9 ps
adc_data[135]       14.1 um    58 um   47.7 ps     142.5 ps (2)  83.0 ps   +83.2 ps  57.4 ps   +14.4 ps
(worst hold)
All 193, mean       11.5 um    72 um   76.3 ps     162.1 ps      95.8 ps   +47.8 ps  68.3 ps   +25.1 ps
All 193, least      4.8 um     43 um   40.0 ps     0 ps          82.1 ps   -19.3 ps  55.9 ps   +14.4 ps
All 193, most       18.1 um    167 um  272.0 ps    273.2 ps      103.7 ps  +84.7 ps  76.2 ps   +57.1 ps
==================  =========  ======  ==========  ============  ========  ========  ========  ========

The path is measured from cell to cell along the setup path. Shortening the
S1 branch was not taken up: the branch's own delay is the SS credit, and
the misses came from delay beyond the hold floor, not from the branch.

2 Fix
=====

S1 and its latches are fenced into a strip of the south band over the ADC
pins, across the full height of the band and 4 um past the outermost pin on
each side, from 151.8 to 189.0 um (``flow/top/regions.tcl``,
``s1_strip_margin`` in the top's settings). The column parts of the band
keep the rest of its length, so the S2 copies still stand under the lanes
that they feed. At the tree stage the ADC port buffers join the strip's
group, so they stay at their pins, and the hold cells that the repair puts
behind them join it with them (``flow/top/cts.tcl``). The S1 branch is built
as before, a root beside the core_clk pin, an arm on each side and a driver
for each run of 16 S1 registers with their latches, and it now lies over the
strip. Each latch stays on the driver of its S1 register, and every S1
driver lies in a fence of the south band. Each input's SS path is then the
local wire, its port buffer and the delay that hold needs. In build b, 556
of the 558 delay cells on the ADC inputs stand in the strip.

The pins were left where they are. Spreading them along the edge would
change the converter's interface and lengthen the S1 branch at both
corners for no gain, since the pins already stand within 18 um of the
clock.

3 Builds
========

Three builds ran at 0.888 ns from the same synthesized netlists and the same
lane, through the tree stage to the routed layout. The base is the flow
before this change (commit ac4c35e). Its tree stage stopped at the north
band's window (band 3.6 ps ahead of the lanes at FF, against at least 6 ps
after), and it was taken past that check only with the bound relaxed in a
copy outside the repository. Build a fenced S1 and its latches alone. Build
b also keeps the port buffers in the strip. Both strip builds put the band
7.3 ps after the lanes, inside the window, and build b passed it as
committed. The figures are the flow's, on placement wires after the tree and
on the flow's extraction of the routed layout.

======================================  ============  ============  ============
Figure                                  Base          Build a       Build b
======================================  ============  ============  ============
ADC setup, SS, tree stage, worst        +41.9 ps      +63.2 ps      +57.2 ps
ADC setup, SS, routed, worst            +26.7 ps      +53.9 ps      +53.3 ps
ADC setup, SS, routed, mean             +57.8 ps      +73.0 ps      +66.7 ps
ADC hold, FF, routed, worst             +14.6 ps      +12.4 ps      +9.4 ps
Path from pin to S1, mean / longest     68 / 150 um   64 / 86 um    11 / 19 um
S1 branch, SS / FF, mean                92.8 / 65.5   83.2 / 58.6   82.2 / 58.1
Cells in the channel mouth rows         n/a           219           110
Hold cells (flow's count)               668           544           702
======================================  ============  ============  ============

Build a gave the best mean. Its paths still ran through port buffers in the
channel mouth, whose wire adds about as much delay at FF as at SS and so
stood in for some delay cells, but the mouth is where the top's worst
static drop was found (run 038), and the routed worst fell 9.3 ps below its
tree-stage figure. Build b is kept: its routed figures follow the tree stage
within 4 ps, and the mouth rows hold half the cells. The worst pin of
build b (``adc_data[67]``) keeps 24.3 ps of hold slack at FF:

.. code-block:: text

   worst_setup  adc_data[67]  6.6 um from the clock pin, path 12.3 um, SS wire 25.5, cells 191.8 (3), branch 80.9, setup slack 53.3, FF hold slack 24.3

4 Results
=========

The ADC window before and after, with S1 through its latch to S2, is given
below, read with sign-off's extraction (for build b from sign-off's timing
run, ``make top-adc-window-signoff``) and, for build b, also with the
flow's (``make top-adc-window-routed``).

======================================  ==============  ==============  ==============
Figure                                  Run 043 at      Build b,        Build b,
                                        0.888 ns        sign-off's      flow's
======================================  ==============  ==============  ==============
ADC setup slack, SS, worst              -19.3 ps        +56.1 ps        +53.3 ps
ADC setup slack, SS, mean               +47.8 ps        +67.1 ps        +66.7 ps
Pins missing setup at SS                10              0               0
ADC hold slack, FF, worst               +14.4 ps        +9.4 ps         +9.4 ps
Wire and buffering, SS, mean / most     76.3 / 272.0    26.3 / 50.7     26.6 / 51.4 ps
Delay cells, SS, mean / most            162.1 / 273.2   177.5 / 188.7   178.9 / 191.8 ps
S1 branch, SS, mean                     95.8 ps         81.2 ps         82.2 ps
S1 branch, FF, mean                     68.3 ps         57.6 ps         58.1 ps
S1 into its latch, setup, SS            +289.3 ps       +290.0 ps       +287.9 ps
Latch onward to S2, setup, SS           +280.4 ps       +384.8 ps       +366.2 ps
Latch onward to S2, hold, FF            +159.1 ps       +168.1 ps       +180.5 ps
======================================  ==============  ==============  ==============

The hold cells by class (``make top-hold-cells``) are given below.

======================================  ==============  ==============
Class                                   Run 043         Build b
======================================  ==============  ==============
ADC inputs                              462             558
All of the top                          857             714
======================================  ==============  ==============

The latch opens at the falling edge of the S1 branch, so the hop from the
latch to S2 has half a period plus the main tree's lag behind the branch.
Build b's top met setup at SS with +53.3 ps, on an ADC input, and hold at
FF with +9.2 ps on the flow's extraction, with no router marker. Sign-off's
timing checks alone (``--only timing``) passed on build b at 0.888 ns, and
its log reads:

.. code-block:: text

   figures: period_ns=0.888 setup_slack_ns=0.056077 hold_slack_ns=0.006123 timed_endpoints=29066 exceptions=32 excepted_endpoints=696 max_delays_ns=1.888
   port_skew/func/SS/core_clk 0.02873 ns (at most 0.0444), u_stream.ddc_data[2]$_DFF_P_/CLK at 0.4294, mean 0.4006; 0 of 226 port registers over

Its worst setup path is an ADC input (``adc_data[124]``), and its worst
hold path is corr_data from ``u_lane6`` into the merge register. The ADC
inputs took 96 delay cells more than in release 1.2, since their wire no
longer adds hold delay.

5 Not Checked
=============

Sign-off was run on build b for its timing checks only. The IR drop was
not run, so the drop in the channel mouth is inferred from the cell count
alone. The cells in the mouth rows (x 169.75 to 177.85 um, y 20.6 to
24.5 um) were not counted on the base, whose layout was not kept (237 in
release 1.2's routed top). The class count of the hold cells was not run
on the base, and it failed on build a, where one buffer behind the latch of
``adc_data[191]`` fit no class, so build a's figure is the flow's own
count. Flat timing, the scan shift and the hand-off views were not run on
build b. The hold repair still leaves 9.4 to 24.3 ps of hold slack at FF on
the ADC inputs, about 20 to 55 ps at SS, and was not tuned.

6 North Branch Window
=====================

The north branch (merge, DDC and neighbour registers) is delayed at its
hub until its latest DDC register nears the port skew bound at SS, and the
band must not stand ahead of the lanes' registers at FF, since the lanes'
nbr_data minimum takes no credit for the launching clock. The bound at the
tree stage keeps the gap by which sign-off's extraction moves those
registers. Release 1.1.1 kept 25 ps of a 50 ps limit and asked the band to
stand 6 ps after the lanes. At 44.4 ps that leaves the DDC register 19.4 ps
after the mean, and the first 0.888 ns tree (run 044) showed no step of one
``BUFx4_ASAP7_75t_L`` inside that window:

.. code-block:: text

   north window: DDC -8.7 ps after the register mean at SS (at most 25.0), band -18.0 ps after the lanes at FF (at least 6.0)
   north window: DDC 11.8 ps after the register mean at SS (at most 25.0), band -3.6 ps after the lanes at FF (at least 6.0)
   Error: cts.tcl, 477 the north band is outside its window: DDC 11.8 ps after the mean at SS, band -3.6 ps after the lanes at FF

One step moves the DDC register 20.5 ps at SS and the band 14.4 ps at FF,
so the band's floor needed 34 ps of SS delay while the DDC bound allowed
28: no delay at the hub alone can meet both. The window was therefore
derived again from release 1.2's own tree and sign-off figures (the clock
groups of run 043), in place of the 25 ps and 6 ps kept from run 037.

==========================================  =========  ========  ======
Figure, run 043                             Tree       Sign-off  Gap
==========================================  =========  ========  ======
Latest DDC register after the mean, SS      23.5 ps    36.3 ps   12.8 ps
Neighbour registers after the lanes, FF     13.6 ps    21.6 ps   8.0 ps
==========================================  =========  ========  ======

The tree stage now keeps 17 ps for the first gap (the DDC register at most
27.4 ps after the mean at SS) and lets the band stand up to 4 ps ahead of
the lanes at FF, so that it stands after them in sign-off. The port
registers on the register tree are held 4 ps inside the limit (40.4 ps).
After the ``BUFx4_ASAP7_75t_L`` steps, the hub is sized down one size at a
time, a few ps each, while the band stands below its floor, and a size
past the SS bound is taken back (``flow/top/balance.tcl``, commit
8caea07). The first tree with it needed no hub step:

==========================================  ============  ============
Figure                                      Run 044       Run 047
==========================================  ============  ============
BUFx4 steps at the hub                      5             5
Hub                                         BUFx24        BUFx24
DDC after the mean, SS, tree stage          11.8 ps       18.4 ps
Band after the lanes, FF, tree stage        -3.6 ps       -0.4 ps
Port skew, SS, sign-off                     27.4 ps       35.5 ps
Port skew, FF, sign-off                     12.1 ps       25.2 ps
==========================================  ============  ============

Run 044 was built with the lane widened by its synthesis (run 046a), and
run 047 with the lane on its frozen outline and the S1 strip. Sign-off put
the DDC register 15.6 ps further out than the tree stage in run 044 and
17.1 ps in run 047, which used up the 17 ps kept: a tree at its bound
would have missed by about 0.1 ps. From commit 3ff951e the tree stage
keeps 20 ps (the DDC register at most 24.4 ps after the mean at SS). Run
048 built the same tree under it, since its next step would have passed
either bound.
