==================
TIAC Release Notes
==================

1 Releases
==========

The engine is released as two hardened levels on ASAP7: the lane partition
``tiac_lane``, placed eight times, and the top ``tiac_top``. From release
1.6 the deep-capture derivative, ``tiac_deep_lane`` and ``tiac_deep_top``,
is released beside it from the same commit. Each release
was built by one ``make signoff`` in a fresh clone with an empty build
folder, and its figures come from that run unless another run is named.
Each release's commit, its sign-off run, the commit that the run built and
the verdicts of both levels are given below.

=======  =======  =============  ===================  ========  ====================
Release  Commit   Sign-off run   Commit built         core_clk  Lane / top
=======  =======  =============  ===================  ========  ====================
1.0      c051536  026            fd283b8              1.0 ns    PASS / PASS
1.0.1    905b528  026, hand-off  fd283b8, 7217598     1.0 ns    PASS / PASS
                  028
1.1      6ec8eeb  035            a0660ab              1.0 ns    PASS / OPEN (port
                                                                skew)
1.1.1    c4802a8  040            eb25c85              1.0 ns    PASS / PASS
1.2      b9d07e4  043            d29f89e              1.0 ns    PASS / PASS
1.3      aaadbde  048            efdb33a              0.888 ns  PASS / OPEN (bench)
1.3.1    d89756c  050 and 053    83ecf57 and d89756c  0.888 ns  PASS / PASS
1.4      821bb59  057            821bb59              0.888 ns  PASS / PASS
1.4.1    52b6678  061            52b6678              0.888 ns  PASS / PASS
1.5      8b8a7b2  068            8b8a7b2              0.888 ns  PASS / PASS
1.6      a3c69d7  070            a3c69d7              0.888 ns  PASS / PASS, and
                                                                PASS / PASS for the
                                                                derivative
1.6.1    bdb2205  073            bdb2205              0.888 ns  PASS / PASS, and
                                                                PASS / PASS for the
                                                                derivative
1.7      5d62f1e  076            5d62f1e              0.888 ns  PASS / PASS, and
                                                                PASS / PASS for the
                                                                derivative
1.7.1    25313cc  078            25313cc              0.888 ns  PASS / PASS, and
                                                                PASS / PASS for the
                                                                derivative
1.7.2    363487e  080            363487e              0.888 ns  PASS / PASS, and
                                                                PASS / PASS for the
                                                                derivative
1.7.3    cc341c9  082            cc341c9              0.888 ns  PASS / PASS, and
                                                                PASS / PASS for the
                                                                derivative
=======  =======  =============  ===================  ========  ====================

A release is built again from its commit in a fresh clone whose build link
is new and empty, with ``git checkout`` of the commit and ``make signoff``.
Sign-off's lock check compares the limits with the locked ones, so a release
is rebuilt beside the limits that were locked for it. Runs 052 and 062
rebuilt releases 1.2 and 1.4 in this way, and their final DEFs equal those
of the release runs byte for byte. Release 1.3's top stays OPEN on its
bench when rebuilt.

The outlines of RTL freeze (commit 335a646) held until release 1.4.1: a
lane die of 70.578 x 99.360 um (7,012.6 um2) and a top die of 341.226 x
243.270 um (83,010 um2). Release 1.5 derived them again from its
area-recovered netlist: a lane die of 65.070 x 99.360 um (6,465.4 um2) and
a top die of 319.302 x 243.000 um (77,590.4 um2). The channels between the
lanes are 10.10 and 8.64 um in both. The RTL changed after freeze in
releases 1.1, 1.2, 1.4 and 1.5, as their sections say.

In the tables of the releases below, the lane's power is that of its own
capture run and the top's is the whole engine's on the workload run. The
top's cell area counts its own cells. Power and IR drop rest on the
specification's estimates of SRAM power, so they are estimates.

2 Hold and Delay Cells by Class
===============================

The hold and delay cells of each release's layout, counted by ``make
hold-cells`` by the class of the endpoint that each protects, are given
below. Release 1.0's count was taken in run 027 on run 026's layout.
Releases 1.0.1 and 1.3.1 have the layouts of releases 1.0 and 1.3, and
releases 1.6 and 1.6.1 the engine's layouts of release 1.5.

==============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Class                           1.0     1.1     1.1.1   1.2     1.3     1.4     1.4.1   1.5     1.7
==============================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Lane: raw_data inputs           536     203     203     0       215     268     176     309     0
Lane: nbr_data inputs           113     102     102     112     120     160     56      75      0
Lane: ctl inputs                137     86      86      43      42      117     9       0       0
Lane: rst inputs                2       0       0       0       1       0       0       1       1
Lane: SRAM pins                 374     6       6       8       16      75      19      11      15
Lane: scan shift                342     52      52      67      73      77      37      43      34
Lane: register to register      28      70      70      114     109     141     47      19      82
Lane total                      1,532   519     519     344     576     838     345     459     132
Top: ADC inputs                 1,107   491     551     462     561     566     387     386     386
Top: S1 to S2                   1,760   0       0       0       0       0       0       0       0
Top: lanes' nbr_data pins       0       0       0       0       0       0       58      2       0
Top: lanes' other input pins    18      0       0       0       38      0       49      1       4
Top: merge inputs (corr_data)   110     241     79      197     2       0       0       0       5
Top: lanes' other outputs       0       14      176     111     2       27      0       1       3
Top: scan shift                 950     23      35      35      34      52      50      45      45
Top: register to register       729     75      10      10      9       48      43      5       5
Top: other                      15      12      12      42      12      30      16      12      12
Top total                       4,689   856     863     857     658     723     603     452     460
All levels (8 lanes and top)    16,945  5,008   5,015   3,609   5,266   7,427   3,363   4,124   1,516
Top latches (S1, scan lockup)   0, 0    193, 9  193,    193, 7  193, 8  193, 6  193,    193,    193, 8
                                                10                              11      8
Lane scan lockup latches        0       0       0       1       2       4       8       4       22
==============================  ======  ======  ======  ======  ======  ======  ======  ======  ======

3 Release 1.0
=============

Release 1.0 is the first sign-off of both levels, at core_clk 1.0 ns for a
16 GS/s converter, on the frozen RTL. The ADC inputs are timed from the
core_clk pin, with S1 on a short branch at the pin and a delay line behind
each S1 output (runs 023 and 025). The top's static drop is met by a denser
M7 and M8/M9 grid (run 024). Run 026 gave SIGNOFF PASS at both
levels (28 items passed in the lane, 29 at the top), and the project's own
checks passed.

The figures of run 026 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +60.6 / +8.8 ps   +90.2 / +7.6 ps
Power                     37.68 mW          324.4 mW
Placed cells              14,384            26,950
Cell area                 2,292.3 um2       4,549.3 um2
Hold and delay cells      1,532             4,689
IR drop, worse rail       0.82%             1.15%
SLVT share                5.62% (run 015)   1.18% (run 023)
========================  ================  ================

Flat timing of both levels gave +53.5 ps of setup at SS and +8.0 ps of hold
at FF. The ADC inputs kept +91.0 ps of setup at SS and +8.9 ps of hold at
FF from the pin (run 023). The lane synthesized to 12,141 cells, and all
levels held 111,270 cells with buffers aside, by an earlier count than
``make cell-count``.

4 Release 1.0.1
===============

Release 1.0.1 changes only the constraints handed to chip integration.
``make handoff`` writes each level's functional and shift SDC as plain SDC
from the routed netlist and checks it in a clean timing session at SS and
FF against the routed session's port slacks (TIAC Integration Notes,
section 8). Run 028 built the hand-off from commit 7217598, and all 120
figures agreed (64 of the lane, 56 of the top). The layouts and figures of
release 1.0 stand.

The limits of this release carry the goals of release 1.1, which release
1.0's layout misses: placed cells of 13,650 a lane and 24,600 at the top,
and no more power than release 1.0 (37.68 and 324.42 mW). They were listed
as pending.

5 Release 1.1
=============

Release 1.1 removes most of release 1.0's hold and delay cells at their
causes, with the function, testbench, outlines and targets of release 1.0.
Each lane input group takes a minimum delay from its own launching register
(run 030), and a latch after each S1 output replaces the S1 delay lines
(run 031), so core_clk must keep a duty cycle of 45% to 55%. Hold repair
may take the kit's HB delay cells (run 032). The lane's SRAMs are clocked
early by buffers of their own (run 033), the scan chains are ordered by
clock leaf with lockup latches (run 029), and the last hold repair of each
level takes a margin derived from its difference to sign-off's extraction
(run 034). The top's RTL changes after freeze for the latch stage and a
reset bypass built from two kit cells (RTL commit 7e5a77b, run 031).

Run 035 gave SIGNOFF PASS in the lane (28 items passed) and SIGNOFF OPEN
at the top, which was not signed off. Its DDC pin registers stood 65.3 ps
after the registers' mean clock arrival at SS, against a port skew limit
of 50 ps, after three tries. Every other check passed.

The figures of run 035 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +51.8 / +10.1 ps  +114.9 / +7.2 ps
Power                     37.08 mW          317.70 mW
Placed cells              13,166            24,189
Cell area                 2,176.2 um2       4,178.4 um2
Hold and delay cells      519               856
IR drop, worse rail       0.64%             1.98%
SLVT share                6.37%             1.58%
========================  ================  ================

Flat timing gave +42.7 ps of setup and +9.7 ps of hold, and all levels held
111,845 cells with buffers aside, by the earlier count.

6 Release 1.1.1
===============

Release 1.1.1 closes the top's port skew at its cause in the clock tree.
The tree builder had reached the north band through a branch point in the
west band (run 036). The merge, DDC and neighbour registers now hang on a
branch of their own from the root, set into a window after the lanes (run
037), and the top balances against the lanes' real register latency. The
S1 branch drivers stand inside the south band's fence (run 038), and a
check of the project's own refuses the S1 latch clock mutant (run 039). The
lane's layout is that of release 1.1.

Run 040 gave SIGNOFF PASS at both levels (28 and 29 items passed), and the
port skew fell from 65.3 to 42.5 ps at SS. The figures of run 040 are given
below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +51.8 / +10.1 ps  +120.6 / +9.8 ps
Power                     37.08 mW          318.72 mW
Placed cells              13,166            24,253
Cell area                 2,176.2 um2       4,320.6 um2
Hold and delay cells      519               863
IR drop, worse rail       0.64%             1.31%
SLVT share                6.37%             1.74%
========================  ================  ================

Flat timing gave +42.7 ps of setup and +9.2 ps of hold.

7 Release 1.2
=============

Release 1.2 makes the lane's output clamp symmetric, -8191 to 8191, so the
code -8192 never leaves a lane (RTL commit ceafa7c). The change was made as
a metal-only change. A base layout with spare cells was built and signed
off first (commit 3fb6b17, run 041), with 180 spares in six clusters in the
lane and 234 in thirteen at the top. The lane's change maps onto 18 spares
and routes 53 nets again, with no cell added, removed, resized or moved
(run 042). The top's layout is the base's. Run 043 gave SIGNOFF PASS at both
levels (30 items passed at each), and release 1.2 was rebuilt from its
commit with equal layouts in run 052.

The figures of run 043 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +45.5 / +9.5 ps   +79.0 / +8.9 ps
Power                     37.22 mW          320.07 mW
Placed cells              13,411            24,212
Cell area                 2,204.4 um2       4,375.0 um2
Hold and delay cells      344               857
IR drop, worse rail       0.64%             1.30%
SLVT share                5.64%             1.31%
========================  ================  ================

The port skew was 36.3 ps at SS, and flat timing gave +34.4 ps of setup and
+9.7 ps of hold. The top's coverage was 99.6% of lines and 98.7% of
branches, with 28 of 30 mutants caught (control 20 of 20). The lane
synthesized to 12,113 cells. All levels held 114,185 cells without buffers
and delay cells, counted later by ``make cell-count`` on run 043's layout.
The unit benches of the lane control and the top failed in this release,
and nothing ran them.

8 Release 1.3
=============

Release 1.3 is the 1.125 GHz grade of the engine, for an 18 GS/s converter.
core_clk is timed at 0.888 ns at SS on the outlines of RTL freeze, with the
function, latency, ports, packets, register map and memory map of release
1.2 unchanged cycle for cycle. The 1.0 GHz grade is a bin of the same
layout. The layout was rebuilt in full with release 1.2's spare clusters.
A Vt stage swaps cells of paths under each level's target to their SLVT
twins after the tree. S1, its latches, the port buffers and their delay
cells stand in a fenced strip over the ADC pins (run 045), and the lane
takes its frozen outline (run 046). The tree stage keeps 20 ps for the
north branch's gap to sign-off (runs 047 and 048). The unit benches were
brought to the RTL's values and run in CI and in ``make signoff``.

Run 048 gave SIGNOFF PASS in the lane (29 items passed) and SIGNOFF OPEN at
the top (26 passed), which was not signed off. The locked top bench found a
capture record by word 0 alone, so at 0.888 ns its run
``test=capture,seed=3`` took the first of 21 matching cycles and failed.
The bench, gate-level, coverage and mutant checks of the top stayed open
on that run alone. The figures of run 048 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +40.2 / +10.0 ps  +56.1 / +9.4 ps
Power                     40.30 mW          346.88 mW
Placed cells              13,544            23,544
Cell area                 2,221.6 um2       4,287.1 um2
Hold and delay cells      576               658
IR drop, worse rail       0.71%             1.23%
SLVT share                6.46%             1.14%
========================  ================  ================

The port skew was 35.5 ps at SS against a limit of 44.4 ps, and flat timing
gave +33.6 ps of setup and +9.6 ps of hold. The ADC inputs kept +56.1 ps of
setup at SS and +11.2 ps of hold at FF. The lane synthesized to 12,355
cells, and all levels held 115,714 cells without buffers and delay cells.
The 1.0 GHz bin gave +145.6 ps (lane) and +165.9 ps (top) of setup at SS.

9 Release 1.3.1
===============

Release 1.3.1 signs off the layouts of release 1.3 at both levels. It
changes only the top testbench's record locator, which now compares words 0
to 2 of every lane and fails on no match and on more than one (TIAC
Verification Plan, section 10). Run 050 (commit 83ecf57) built both
levels' netlists and DEFs byte for byte as run 048 did and gave SIGNOFF
PASS at both levels (29 and 31 items passed). The top passed its bench (11
of 11 runs), the gate-level runs, coverage (lines 99.8%, branches 99.0%),
mutants (28 of 30, control 20 of 20) and a new faults check. Run 053
repeated the release run at the release commit with the record locator
probe (run 051) and gave the same layouts, figures and own checks. The
other figures are those of release 1.3.

10 Release 1.4
==============

Release 1.4 recovers power on the 1.125 GHz grade, with the outlines,
function, ports and locked testbench of release 1.3.1. Its goals were 95%
of release 1.3's power: 38.28 mW a lane and 329.5 mW for the engine. Each
SRAM wrapper gates its macro's clock with its chip enable (RTL commit
6cc6f11, run 055), and the SRAM gates replace the early buffers behind the
lane's first tree buffer. The lane's hold repair on global routes aims at
8 ps, and the top's balance sizes the lanes' hub toward its target (runs
055 and 056). Run 057 gave SIGNOFF PASS at both levels (29 and 31 items
passed). The hold and delay cells stood above release 1.3's at both levels
and were listed as open. Release 1.4 was rebuilt from its commit with equal
layouts in run 062.

The figures of run 057 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +47.9 / +9.6 ps   +55.4 / +9.1 ps
Power                     28.05 mW          248.99 mW
Placed cells              13,829            23,576
Cell area                 2,237.9 um2       4,310.0 um2
Hold and delay cells      838               723
IR drop, worse rail       0.41%             1.28%
SLVT share                11.04%            1.27%
========================  ================  ================

The port skew was 33.5 ps at SS at the top and 8.3 ps in the lane, and flat
timing gave +40.0 ps of setup and +9.1 ps of hold. The top's own power,
the engine less its lanes, was 24.60 mW. The lane's coverage was 100% of
lines and branches with 30 of 30 mutants caught, and the top's as in
release 1.3.1. The lane synthesized to 12,331 cells, and all levels held
115,932 cells without buffers and delay cells. The 1.0 GHz bin gave
+154.5 ps (lane) and +162.1 ps (top) of setup at SS.

11 Release 1.4.1
================

Release 1.4.1 takes back the hold and delay cells that release 1.4 had
added, at their causes, on the same RTL, outlines, limits and locked
testbench, with release 1.4's power kept. Both levels' hold repairs pad
only the endpoints under their margin (runs 058 and 059). The lane returns
SLVT cells to their LVT twins down to +15 ps of setup at SS, gives its late
input registers leaves of their own and sizes each SRAM gate by its hold
deficit. Lockup latches are placed after the tree stage's hold repair. At
the top the north branch is built before the lanes' balance, the S1 branch
is built from SLVT buffers, and hold is repaired on extracted wires after
the routing stage. Run 061 gave SIGNOFF PASS at both levels (29 and 31
items passed).

The figures of run 061 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Setup at SS / hold at FF  +25.1 / +5.2 ps   +55.9 / +9.3 ps
Power                     28.02 mW          249.22 mW
Placed cells              13,419            23,883
Cell area                 2,223.5 um2       4,453.8 um2
Hold and delay cells      345               603
IR drop, worse rail       0.52%             1.20%
SLVT share                2.21%             3.28%
========================  ================  ================

The port skew was 39.3 ps at SS at the top and 18.7 ps in the lane, and
flat timing gave +16.6 ps of setup and +7.6 ps of hold. The top's own power
was 25.05 mW. Coverage and mutants were those of release 1.4 at both
levels. The lane synthesized to 12,331 cells, and all levels held 115,794
cells without buffers and delay cells. The 1.0 GHz bin gave +131.2 ps
(lane) and +168.3 ps (top) of setup at SS.

12 Release 1.5
==============

Release 1.5 recovers cell area at its causes and takes the smaller
outlines that 54% utilization of the recovered netlist gives, with the
function, latency, ports, packets, register map and memory map of release
1.4.1 unchanged cycle for cycle on every functional port. The area table
of run 063 gave the reasons. The lane's registers moved to the narrowest
cut of each stage, each coefficient field travels only to the stage that
uses it, the estimator adds both samples' terms before its registers, and
synthesis takes the kit's weak cells (2,427 flops instead of 2,883, and
1,787.8 um2 synthesized instead of 2,099.9). The top's raw broadcast gets
repeaters planned from its wires' RC, and the placement's oversized
buffers on the lanes' nets are taken out (run 066). A lock-step bench
compares the lane with release 1.4.1's RTL in every cycle. Run 068 gave
SIGNOFF PASS at both levels (29 and 31 items passed).

The figures of run 068 are given below.

========================  ================  ================
Figure                    tiac_lane         tiac_top
========================  ================  ================
Die                       65.070 x 99.360   319.302 x 243.000
                          um                um
Setup at SS / hold at FF  +31.4 / +7.4 ps   +48.0 / +7.1 ps
Power                     26.17 mW          230.87 mW
Placed cells              13,084            23,676
Cell area                 1,927.4 um2       3,906.6 um2
Hold and delay cells      459               452
IR drop, worse rail       0.54%             0.99%
SLVT share                0.37%             3.91%
========================  ================  ================

The port skew was 37.7 ps at SS at the top and 13.3 ps in the lane, and
flat timing gave +20.4 ps of setup and +8.1 ps of hold. The top's mutant
check caught 26 of 30 (control 20 of 20), with two new survivors in the
lane's RTL that the lane lock-step bench refuses. The lane synthesized to
12,003 cells, and all levels held 112,698 cells without buffers and delay
cells. The 1.0 GHz bin gave +132.7 ps (lane) and +153.0 ps (top) of setup
at SS. The scan chains are shorter, 304 to 306 flops a lane chain.

13 Release 1.6
==============

Release 1.6 keeps the engine of release 1.5 and adds the deep-capture
derivative in the same repository. Its levels ``tiac_deep_lane`` and
``tiac_deep_top`` replace each lane's four ``fakeram7_128x64`` capture
banks with two ``fakeram7_2048x39`` macros side by side, one word across
the pair, and record 2,048 words (4,096 samples per sub-ADC). The
derivative has its own level modules, capture unit and 2048x39 wrapper; the
address widths that the record depth sets are parameters with the engine's
widths as defaults, and the derivative's ID carries the record depth in
bits [11:8] (0x7AC10208). The engine rebuilds byte for byte: its final DEFs
at both levels equal run 068's. ``make VARIANT=deep`` builds the derivative
with the engine's rules and stage scripts. Run 070 gave SIGNOFF PASS at
all four levels.

The derivative's lane keeps the engine lane's logic density (43.12%)
between two macros as tall as its core: 73.494 x 173.340 um (12,739.4
um2). Its top keeps the engine's arrangement at 348.570 x 392.580 um
(136,841.6 um2), with planned repeaters on the control and response nets
and clock settings of its own (run 069). The top bench now reads SUM_Y,
SUM_P and SUM_C of every lane exactly and captures samples that round to
the clamp flag's edges, which catches the two lane mutants that release
1.5's top bench missed.

The derivative's figures of run 070 are given below. The top's power is
that of the whole derivative, each lane at its own capture run.

========================  ================  ================
Figure                    tiac_deep_lane    tiac_deep_top
========================  ================  ================
Die                       73.494 x 173.340  348.570 x 392.580
                          um                um
Setup at SS / hold at FF  +23.0 / +2.0 ps   +21.4 / +5.4 ps
Power                     33.08 mW          289.63 mW
Placed cells              12,986            25,540
Cell area                 2,061.4 um2       4,230.1 um2
Hold and delay cells      597               833
IR drop, worse rail       0.64%             1.03%
========================  ================  ================

The engine's figures are those of run 068. Its top's mutant check caught
28 of 30 (control 20 of 20), and the derivative's top 27 of 30 (control
20 of 20). Flat timing of the derivative gave +17.5 ps of setup and
+24.0 ps of hold at SS and +126.3 ps of setup at FF. Its DDC hold at FF is
open (-0.5 ps on two ports, against +67 ps in the top alone).

The derivative's hold and delay cells stand above the engine's limits
with their causes in run 069: the lane's 597 (raw 193, ctl 122, nbr 112,
register to register 97, scan 37, SRAM pins 36) and the top's 833 (ADC
579, register to register 146, lanes' nbr_data pins 54, scan 30, other 13,
lanes' other inputs 11). The 1.0 GHz bin gave +129.5 ps (lane) and +129.6
ps (top) of setup at SS, and all levels held 109,682 cells without buffers
and delay cells.

14 Release 1.6.1
================

Release 1.6.1 redesigns the derivative's clock distribution across
corners. In release 1.6 the clock distribution planned for the engine's
lane was reused on a lane twice as tall, and the derivative's flat timing
missed hold at FF on DDC ports, its lane and top held more hold and delay
cells than the engine's limits, and its top's port skew figure stood above
the engine's aim. Release 1.6.1 aims at flat timing of the derivative with
no negative slack at SS and FF under the unchanged script, hold and delay
cells within the engine's limits at both levels, and the top's port skew
figure within the engine's aim, with both derivative levels passing
sign-off's release bars and nothing pending. The engine is unchanged, and
its final DEFs stay equal to run 068's.

The derivative's lane is clocked from a pin inside it, on M5 over the
middle of its logic region and under a gap between its M6 straps, where the
top lands on it from M6. The lane's LEF leaves a window of 0.5 um around
the pin open in its M5 obstruction, the floorplan check holds the pin to
its rule (refusing it moved under a strap), and the lane's tree is built
to a skew bound of 10 ps without input leaves. At the top each lane's pin
is reached by a leg driver in the channel beside it, and the main tree is
of fixed structure: band hubs, taps, and branch and leaf drivers, with the
clock gates beside the taps and each tap evened at the tree stage by its
own measured gap to sign-off. The flat timing step now fails on a negative
or unread slack. The engine keeps its settings and its final DEFs equal
run 068's.

The derivative's figures of runs 072 and 073 are given below beside
release 1.6's.

=====================================  ================  ================
Figure                                 Release 1.6       Release 1.6.1
=====================================  ================  ================
Lane setup at SS / hold at FF          +23.0 / +2.0 ps   +24.3 / +6.6 ps
Top setup at SS / hold at FF           +21.4 / +5.4 ps   +35.3 / +1.0 ps
Flat setup / hold at SS                +17.5 / +24.0 ps  +18.4 / +12.4 ps
Flat setup / hold at FF                +126.3 / -0.5 ps  +144.9 / +8.2 ps
Port skew figure at SS                 65.3 ps           39.6 ps
Lane hold and delay cells              597               108
Top hold and delay cells               833               575
Lane cell area                         2,061.4 um2       2,026.7 um2
Lane power, its capture run            33.08 mW          32.89 mW
IR drop, lane / top                    0.64% / 1.03%     0.66% / 0.97%
=====================================  ================  ================

Sign-off's release bars pass at both derivative levels with nothing
pending. The top's third mutant survivor is now run in the lane bench and
the deep lane's lock-step bench, which both catch it; the top bench cannot,
since its executor never issues capture reads in consecutive cycles, which
a proof covers (Verification Plan, section 3). Run 071 read the engine's
routed layouts: one of its 20 slew buffers was misplaced by the name
lookup and eight were legalized off a fence or a lane, which is left for an
engine release of its own.

15 Release 1.7
==============

Release 1.7 mends, at their causes, the engine's flow defects that run 071
read in its released layouts and the lane's raw input delay cells, and it
rebuilds and signs off the engine. The RTL, outlines, pins, constraints,
flat timing script and function of release 1.5 are kept. The scripts that
both designs share carried two behaviours chosen by settings, and they now
carry one, the derivative's. The aims were SIGNOFF PASS at both engine
levels within every locked limit, flat timing with no negative slack, a
port skew figure of at most 44.4 ps, no slew buffer far from its nets, and
at most 230 hold and delay cells a lane (30 on ``raw_data``) and 475 at
the top, with every other figure of release 1.5 held.

The settings ``buffer_lookup``, ``buffer_aim``, ``slew_test_mode`` and
``sync_inside_leaf`` are removed with the code paths behind them. Both
designs now find a new slew buffer on its net, move an aim off the lanes
into its band's fence, put the buffer of a net driven by a logic cell
beside the driver, and read ``test_mode`` in the slew repair with the case
analysis lifted for that read. The derivative's final DEFs equal run 073's
after all shared changes (lane ``8a032ffc``, top ``7c4be6dc``, run 075).

The changes of the engine are listed below.

- Slew buffers. A layout read at all four levels in ``make signoff`` fails
  on a slew buffer more than 20 um outside the box of its two nets, and on
  a count that disagrees with the route logs (``make lane-slew-buffers``
  and ``top-slew-buffers``). In run 073 the engine's top had 10 far
  buffers of 30: ``slew_buffer1`` at 74.7 um, eight of the route stage's
  others at 21.3 to 27.6 um and ``slew_eco7`` at 21.7 um. The derivative's
  17 were all near (at most 1.3 um).
- Test-mode net. Sign-off read 292.5 ps of 303 ps on ``u_lane4/test_mode``
  at SS (runs 070 and 073). Read on sign-off's SS extraction with the case
  analysis lifted, the net's worst pin falls from 293.1 ps (run 073's
  layout) to 214.7 ps (``rebuffer387/A``), and the lanes' test-mode pins to
  at most 195.4 ps (run 076).
- Synchronizer stages. One match without escapes, in
  ``flow/common/sync_stages.tcl``, serves the top's first stitch, the leaf
  stitch's end swap, its guard and its leaf move, and the end check runs
  after the leaf move. The rule finds the 16 first stages of each top, as
  the synthesized netlist counts them, and ``make test-sync-ends`` refuses
  32 of 32 planted chains that end on one. In run 073 no chain ended on a
  first stage at either top, but two of the engine's ended their leaf's
  run with no lockup latch after them.
- Lane input branch. The lane's 309 input registers, its window registers
  and their valid flags hang on SLVT leaves under one SLVT hub for each
  edge, fed from the net behind the tree's first buffer through a chain of
  SLVT delay buffers, and the old input leaves are gone. The lane's tree
  is built to 10 ps instead of 20 ps. The route stage's hold repair times
  the lane's minimum input delays 5 ps shorter instead of 14 ps (Design
  Specification, sections 10.1.5 and 12.1).
- Top. The budgets across the boundary were read before the rebuild (run
  075), and the balance was set again against the new lane with the top's
  tree structure, outline, pins, SDCs and flat timing script unchanged.
  The lanes' hub is a ``BUFx12f_ASAP7_75t_SL`` and the north branch's a
  ``BUFx24_ASAP7_75t_L``.
- Tree gaps. The tree stage's bounds and biases rest on gaps to sign-off
  measured on a trial build (run 075). ``make top-tree-gaps`` runs last in
  ``make signoff`` at both tops and fails on a gap outside the bound that
  the settings assume.
- Hold cell limits. ``make hold-cells`` fails over the engine's limits of
  230 a lane, 30 on ``raw_data``, and 475 at the top. The derivative keeps
  576 and 658.
- Locked benches. The top benches of both designs and the engine lane's
  lock-step bench join the lock.

The main cause of the raw cells was found in run 074. With the lane's tree
built to 10 ps and no input leaves, the input registers stood at the
register mean at SS and FF, yet the lane took 367 cells, 198 of them on
``raw_data``. The port minimums count from the reference register's early
clock while a register captures on its late one, and on a tree of 203 ps
at SS the two stand 35 ps apart, so the raw inputs missed hold at SS. On
the input branch the input registers stand 23.6 to 28.2 ps ahead of the
lane's mean at SS and 9.6 to 11.4 ps at FF in sign-off's extraction. The
flow's reference register stands 0.3 ps after sign-off's at FF (13.3 ps on
release 1.4's tree), and the shift keeps the derivative's 5 ps, since at
2 ps a scan input missed hold by 0.4 ps (run 072).

The figures of release 1.7 (run 076) are given below beside release 1.5's
(run 068).

=====================================  ================  ================
Figure                                 Release 1.5       Release 1.7
=====================================  ================  ================
Lane setup at SS / hold at FF          +31.4 / +7.4 ps   +29.1 / +6.8 ps
Top setup at SS / hold at FF           +48.0 / +7.1 ps   +53.5 / +9.0 ps
Flat setup at SS / hold at FF          +20.4 / +8.1 ps   +21.9 / +9.2 ps
Port skew figure at SS                 37.7 ps           42.1 ps
Lane hold and delay cells (raw_data)   459 (309)         132 (0)
Top hold and delay cells               452               460
Lane scan lockup latches               4                 22
Lane cell area                         1,927.4 um2       1,926.5 um2
Top cell area, its own cells           3,906.6 um2       3,928.1 um2
Lane power, its capture run            26.17 mW          26.46 mW
Power, whole engine                    230.87 mW         233.29 mW
Placed cells, lane / top               13,084 / 23,676   13,014 / 23,753
IR drop, lane / top                    0.54% / 0.99%     0.55% / 0.91%
Lane insertion, SS / TT / FF           154.3 / 118.1 /   184.3 / 134.3 /
                                       98.8 ps           106.4 ps
Top mutants caught                     26 of 30          28 of 30
=====================================  ================  ================

The lane's insertion is its register mean from the clock pin on the flow's
extraction. Its register to register class grew from 19 to 82 cells on
the hops out of the input branch, and its SRAM pins' class from 11 to 15
on the coefficient bank's write inputs from the control port's registers,
whose hold at the tree stage fell from 12.6 to 9.4 ps, under the 10 ps
margin, on the deeper tree (run 074). At the top the merge inputs and the lanes'
other outputs took 7 cells, because the lanes came earlier at FF and their
``corr_data`` launches earlier against the merge register (hold in flat
timing at FF 21.6 ps before, 9.8 ps after), and the lanes' raw and control
inputs 3.
The port skew figure is the shift mode's item on ``raw_valid[3]``. The
derivative's north band stands 0.5 ps ahead of its lanes at FF in
sign-off, a gap of -7.4 ps against the tree stage where its settings
assume at least 0, so the tree gap check fails at the derivative's top.
This is a listed miss, and the derivative's layouts are kept.

16 Release 1.7.1
================

Release 1.7.1 mends two defects of function and three checks that were
weaker than the requirements ask, in both designs, and rebuilds and signs
off all four levels. No feature is added. The outlines, pins, constraints
other than the lane's shift mode, and the function outside the two
defects are release 1.7's.

- Loop pass and coefficient writes (TIAC Design Review Table, RD-1). A lane
  coefficient write or a commit that reached the control bus between two
  increments of a loop pass aborted it there, and the sums of the gains
  and skews moved. The executor now holds such a request while the loop
  sends a pass's increments, at most eight cycles (Design Specification,
  section 6.6).
- Record complete (RD-2). A second CAPTURE_START in the cycle before the
  old record's last write left STATUS[1] set through the new capture. It
  is now set only by the last write of a record that is no longer being
  captured.
- Reset check of the routed tops (RD-3). ``make xcheck`` runs the routed
  top netlist of each design with its routed lanes, and ``make
  test-xcheck-final`` plants its faults there, both in ``make signoff``.
- SLVT share (RD-4). ``make slvt-final`` reads the final DEF of all four
  levels against 35%, and ``make test-slvt-final`` refuses a copy one cell
  over it.
- Lane shift constraints (RD-5). The shift mode takes the functional port
  maximums, 488 and 438 ps.

The new RTL changed the synthesized netlists throughout (engine lane
12,003 to 11,852 cells, derivative lane 11,602 to 11,216), and the
rebuild met four faults of the flow that release 1.7's netlists had not
shown (run 077). The lane's tree stage now holds the buffers at its ports,
which a later setup repair had removed from 14 ports. The engine top's
tree builder takes leaf clusters of at most 20 registers, since it had
filled them to about 38 and built a main tree 20 ps later at SS with 101
ps of skew. The top's slew repair puts its buffer beside a small inverter
instead of at the middle of its loads. The derivative lane's floorplan
holds its cells at the density that they give in the frozen outline,
42.33%.

The figures of release 1.7.1 (run 078) are given below beside release
1.7's (run 076).

=====================================  ================  ================
Figure                                 Release 1.7       Release 1.7.1
=====================================  ================  ================
Lane setup at SS / hold at FF          +29.1 / +6.8 ps   +29.7 / +8.5 ps
Top setup at SS / hold at FF           +53.5 / +9.0 ps   +56.0 / +8.9 ps
Flat setup at SS / hold at FF          +21.9 / +9.2 ps   +20.4 / +8.9 ps
Port skew figure at SS                 42.1 ps           37.5 ps
Lane hold and delay cells (raw_data)   132 (0)           96 (4)
Top hold and delay cells               460               473
Lane cell area                         1,926.5 um2       1,929.9 um2
Top cell area, its own cells           3,928.1 um2       3,952.0 um2
Lane power, its capture run            26.46 mW          26.57 mW
Power, whole engine                    233.29 mW         234.25 mW
Placed cells, lane / top               13,014 / 23,753   12,863 / 23,719
IR drop, lane / top                    0.55% / 0.91%     0.54% / 0.99%
SLVT share, lane / top, final DEF      0.52% / 6.82%     0.54% / 5.45%
Top mutants caught                     28 of 30          28 of 30
Deep lane setup / hold                 +24.3 / +6.6 ps   +23.3 / +3.2 ps
Deep top setup / hold                  +35.3 / +1.0 ps   +56.2 / +3.3 ps
Deep port skew figure                  39.6 ps           34.9 ps
Deep hold and delay cells, lane / top  108 / 575         350 / 487
=====================================  ================  ================

The engine top's hold and delay cells stand 2 under their limit of 475.
The derivative lane's rose from 108 to 350 (limit 576) in its input
classes, on a tree that came out 14 ps shorter at SS; the held port
buffers are not the cause (run 077), and the mechanism was not read. The
derivative's north band row of the tree gap check fails again (gap -4.2
ps against at least 0), though the band now stands 2.5 ps after the lanes
at FF in sign-off.

17 Release 1.7.2
================

Release 1.7.2 mends one defect of function in both designs and rebuilds
both tops. No feature is added. The lanes, outlines, pins and constraints
are release 1.7.1's, and the lanes' final DEFs equal release 1.7.1's.

- Profile save and loop pass (TIAC Design Review Table, RD-6). A
  PROFILE_SAVE that reached the control bus between two increments of a
  loop pass stored some lanes after the pass and the rest before it, so
  the saved gains and skews did not have the loop's sums. The executor
  now holds a save while the loop sends a pass's increments, as it holds
  a coefficient write, and the save aborts nothing (Design Specification,
  section 6.6).

The derivative top's new netlist maps the loop's 40-bit sum differently,
and its setup slack fell from +56.2 to +30.8 ps on that path, so sign-off's
recorded figures of both tops were renewed (run 079). On the derivative
top every core_clk output now leaves from the north branch or from
cfg_clk, and the tree gap read, which stopped on finding no port register
off that branch, leaves that figure out where the settings do not bound
it. The figures of release 1.7.2 (run 080) are given below beside release
1.7.1's (run 078). The lanes' are unchanged.

=====================================  ================  ================
Figure                                 Release 1.7.1     Release 1.7.2
=====================================  ================  ================
Top setup at SS / hold at FF           +56.0 / +8.9 ps   +55.7 / +9.2 ps
Flat setup at SS / hold at FF          +20.4 / +8.9 ps   +20.4 / +8.9 ps
Port skew figure at SS                 37.5 ps           35.3 ps
Top hold and delay cells               473               471
Top cell area, its own cells           3,952.0 um2       3,919.6 um2
Power, whole engine                    234.25 mW         234.28 mW
Top placed cells                       23,719            23,775
Top IR drop                            0.99%             0.95%
Top SLVT share, final DEF              5.45%             6.13%
Top mutants caught                     28 of 30          28 of 30
Deep top setup / hold                  +56.2 / +3.3 ps   +30.8 / +6.5 ps
Deep port skew figure                  34.9 ps           43.9 ps
Deep top hold and delay cells          487               541
Deep top SLVT share, final DEF         5.05%             7.53%
Power, whole derivative                288.27 mW         288.58 mW
=====================================  ================  ================

The derivative's port skew figure is the shift mode's item on
``u_executor.capture_count[9]``, whose bound in that mode is 500 ps. The
functional mode's is 14.7 ps. The derivative's north band row of the tree
gap check fails again (gap -3.8 ps against at least 0), and stays a listed
miss.


18 Release 1.7.3
================

Release 1.7.3 changes no function and rebuilds the derivative top's
layout. ``make signoff`` now passes at both designs, where release 1.7.2's
failed on the derivative's tree gap check. The engine's final DEFs and
the derivative lane's equal release 1.7.2's.

- North band floor (TIAC Design Review Table, RD-7). The derivative's
  north band moved 3.8 to 7.4 ps toward its lanes at FF from the tree
  stage to sign-off, while the floor of 0 ps assumed no move. The floor is
  now 8 ps after the lanes, which the balance reaches by sizing the north
  hub down to ``BUFx8``, and the tree gap check passes every row.
- Slew ECO (RD-8). The top's slew repair on extracted wires put the
  buffer of a strong driver at its loads' middle, which for a single load
  195 um away left the whole wire on the driver (365 ps at sign-off in a
  trial build). Where the loads' middle stands more than 100 um from the
  driver, the buffer now goes halfway along the wire. The engine's top
  has no such net.
- Run output. The tests that run a check on a planted fault print the
  expected refusals after ``refused as planted:``, not as bare ``FAIL``
  lines (TIAC Verification Plan, section 17).

The derivative top's figures (run 082) are given below beside release
1.7.2's (run 080).

=====================================  ================  ================
Figure                                 Release 1.7.2     Release 1.7.3
=====================================  ================  ================
Deep top setup / hold                  +30.8 / +6.5 ps   +36.5 / +3.4 ps
Deep port skew figure                  43.9 ps           35.2 ps
Deep top hold and delay cells          541               497
Deep top cell area, its own cells      4,242.6 um2       4,239.7 um2
Deep top SLVT share, final DEF         7.53%             8.04%
Power, whole derivative                288.58 mW         288.36 mW
Deep flat setup / hold at SS           +17.7 / +25.2 ps  +17.7 / +22.4 ps
Deep 1.0 GHz bin, setup at SS          +136.3 ps         +141.5 ps
=====================================  ================  ================

