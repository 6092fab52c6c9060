056 Release 1.4 Candidate and Record
====================================

One ``make -k signoff`` ran in a fresh clone with an empty build folder at
commit 7f8df75 (SRAM clock gates, lane hold margin 8 ps, the power goals
cleared from the open list), at 8 threads on cores 0 to 7.

1 First Pass
============

The lane built and signed off with one failure, sign-off's record (power
28.048 mW against the recorded 40.304, timed endpoints 12,096 against
12,427), which a release renews. The top's tree stage stopped::

    north window: DDC 20.6 ps after the register mean at SS (at most 24.4), band -5.8 ps after the lanes at FF (at least -4.0)
    north window: DDC 29.2 ps after the register mean at SS (at most 24.4), band -2.1 ps after the lanes at FF (at least -4.0)
    Error: cts.tcl, 496 the north band is outside its window: DDC 19.7 ps after the mean at SS, band -8.0 ps after the lanes at FF

The rebuilt lane's registers stand later against its clock pin at FF than
release 1.3.1's did, and the balance of the lanes against S2 ended with a
whole buffer step (18.7 ps at SS) that took the lanes from 12.6 ps before
their target to 6.1 ps after it::

    balance tree, round 2 at ss: target 429.6 ps, lane registers 417.0 ps
    balance tree, round 3 at ss: target 429.6 ps, lane registers 435.7 ps

With the lanes that late at FF, the DDC bound at SS and the neighbour floor
at FF lay about 0.2 ps apart even with the finest hub size, so no north
branch could meet both. Commit 866b99f keeps the balance from a lanes'
step that its last step's size says would pass the target, and then sizes
the lanes' hub down a size at a time toward the target, taking back the
first size that passes it::

    lanes' hub BUFx10: lane registers -5.2 ps after the target at ss
    lanes' hub BUFx8: lane registers 2.3 ps after the target at ss
    north window: DDC 12.0 ps after the register mean at SS (at most 24.4), band -0.0 ps after the lanes at FF (at least -4.0)

2 Second Pass and Record
========================

The same clone, at 866b99f, continued from the top's tree (the lane's
stages were reused by their content stamps). Both levels then failed only
on sign-off's record, the top also on its lane's verdict. Sign-off was run
again on the same build with ``--record`` at each level, which wrote
``runs/signoff.csv`` (commit 821bb59) and gave SIGNOFF PASS at both
levels: tiac_lane 28 passed, tiac_top 30 passed. The own checks of ``make
signoff`` ran on the same build and passed: floorplans, the lane's chains,
flat timing (setup +40.0 ps at SS, hold +9.1 ps at FF), scan shift, the
four-state reset runs, the S1 latch check and its test, the unit benches
and their test, the locator probe and its test, the hold cell count, clock
groups, the 1.0 GHz bin and the cell count with its test.

3 Power Before and After
========================

``make power-table`` with run 053's build as before.

Lane:

============================  ============  ===========  =========  ========  =======
figure                        cells before  cells after  mW before  mW after  diff mW
============================  ============  ===========  =========  ========  =======
total                                    -            -     40.304    28.048  -12.256
clock network                            -            -      1.748     1.682   -0.066
sequential                               -            -      6.297     6.289   -0.008
combinational                            -            -      3.962     4.018   +0.057
macro                                    -            -     28.297    16.059  -12.238
internal                                 -            -     22.699    10.490  -12.209
switching                                -            -      4.437     4.384   -0.053
leakage                                  -            -      0.667     0.674   +0.007
instance sum (instances.tsv)         99710        99526     27.804    15.548  -12.256
fixed SRAM figure                        -            -     12.500    12.500   +0.000
============================  ============  ===========  =========  ========  =======

================  ============  ===========  =========  ========  =======
unit              cells before  cells after  mW before  mW after  diff mW
================  ============  ===========  =========  ========  =======
capture SRAMs              133          144     24.897    15.687   -9.211
coefficient SRAM           149          160      3.688     0.649   -3.038
window                     821          869      1.073     1.081   +0.007
derivative                1201         1223      1.013     1.015   +0.002
product                   2647         2663      1.681     1.679   -0.002
correction                1685         1703      1.771     1.798   +0.027
estimator                 4911         4981      3.645     3.657   +0.012
capture                    511          525      0.274     0.273   -0.001
coefficient bank           501          514      0.067     0.072   +0.005
control                    719          771      0.430     0.438   +0.009
clock network               90           99      1.748     1.682   -0.066
spare cells                181          182      0.017     0.018   +0.000
fill and tap             86161        85692      0.000     0.000   +0.000
unassigned                   0            0      0.000     0.000   +0.000
================  ============  ===========  =========  ========  =======

=======================  ============  ===========  =========  ========  =======
class                    cells before  cells after  mW before  mW after  diff mW
=======================  ============  ===========  =========  ========  =======
clock buffers and gates            90           99      1.748     1.682   -0.066
flops                            2883         2883      6.277     6.266   -0.010
latches                             0            0      0.000     0.000   +0.000
scan lockup latches                 2            4      0.003     0.006   +0.003
hold and delay cells              297          521      0.046     0.089   +0.044
port buffers                      351          351      0.129     0.117   -0.012
repair buffers                    326          381      0.224     0.251   +0.027
spare cells                       180          180      0.017     0.017   -0.000
macros                              5            5     28.297    16.059  -12.238
physical                        86179        85710      0.000     0.000   +0.000
logic                            9397         9392      3.563     3.561   -0.002
=======================  ============  ===========  =========  ========  =======

=====================  ============  ===========  =========  ========  =======
Vt                     cells before  cells after  mW before  mW after  diff mW
=====================  ============  ===========  =========  ========  =======
RVT                               0            0      0.000     0.000   +0.000
LVT                           12669        12302     11.135    10.331   -0.803
SLVT                            875         1527      0.873     1.659   +0.786
fill and tap (all Vt)         86161        85692      0.000     0.000   +0.000
macros                            5            5     28.297    16.059  -12.238
=====================  ============  ===========  =========  ========  =======

Top:

============================  ============  ===========  =========  ========  =======
figure                        cells before  cells after  mW before  mW after  diff mW
============================  ============  ===========  =========  ========  =======
total                                    -            -    346.882   248.990  -97.892
clock network                            -            -      3.663     3.833   +0.170
sequential                               -            -      9.429     9.452   +0.023
combinational                            -            -     11.358    11.319   -0.040
macro                                    -            -    322.432   224.386  -98.046
internal                                 -            -     14.022    14.263   +0.241
switching                                -            -     10.376    10.288   -0.088
leakage                                  -            -      0.052     0.053   +0.001
instance sum (instances.tsv)        662402       661703     24.450    24.604   +0.154
fixed SRAM figure                        -            -      0.000     0.000   +0.000
lanes (8 x lane power_mw)                8            8    322.432   224.386  -98.046
top's own (total - lanes)                -            -     24.450    24.604   +0.154
============================  ============  ===========  =========  ========  =======

==============  ============  ===========  =========  ========  =======
unit            cells before  cells after  mW before  mW after  diff mW
==============  ============  ===========  =========  ========  =======
lanes                   4884         4901    328.498   230.352  -98.147
S1 and latches          1351         1358      1.031     1.043   +0.012
S2 copies               2638         2671      6.551     6.564   +0.013
merge and DDC           2377         2386      4.651     4.732   +0.080
loop                    4759         4782      0.667     0.658   -0.010
executor                1507         1508      0.123     0.124   +0.000
configuration           5444         5429      1.662     1.650   -0.012
clock network            358          315      3.663     3.833   +0.170
spare cells              234          234      0.035     0.035   +0.000
fill and tap          638850       638119      0.000     0.000   +0.000
unassigned                 0            0      0.000     0.000   +0.000
==============  ============  ===========  =========  ========  =======

=======================  ============  ===========  =========  ========  =======
class                    cells before  cells after  mW before  mW after  diff mW
=======================  ============  ===========  =========  ========  =======
clock buffers and gates           358          315      3.663     3.833   +0.170
flops                            5732         5732      9.080     9.096   +0.017
latches                           193          193      0.295     0.307   +0.012
scan lockup latches                 8            6      0.020     0.014   -0.005
hold and delay cells              658          722      0.198     0.149   -0.049
port buffers                      385          408      0.420     0.416   -0.004
repair buffers                   7360         7401      9.294     9.271   -0.023
spare cells                       234          234      0.035     0.035   +0.000
macros                              8            8    322.432   224.386  -98.046
physical                       638852       638121      0.000     0.000   +0.000
logic                            8614         8563      1.446     1.482   +0.036
=======================  ============  ===========  =========  ========  =======

The top's own share rose by 0.154 mW, in its clock network (+0.170 mW),
whose lanes' hub and balance changed. The engine's figure fell by
97.89 mW, all of it in the eight lanes.

4 Hold and Delay Cells
======================

======================  ===========  ===========
Class                   Run 053      Run 056
======================  ===========  ===========
Lane total              576          838
Top: ADC inputs         561          566
Top: lanes' outputs     2            27
Top: scan shift         34           52
Top: register to        9            48
register
Top: other              12           30
Top total               658          723
All levels              5,266        7,427
======================  ===========  ===========

The lane's classes are given in run 055. At the top the lanes now stand
5.2 ps before their target at SS (0.8 ps after it in run 053), so the
paths out of the lanes have less hold, and the lanes' outputs took 25 more
delay cells. The ADC input cells stayed as the per-pin window of run 045
sets them: together with all other hold and delay cells of the top they
draw 0.149 mW. Both counts stand in ``signoff/pending``.
