=====================================================
023 Top: S1 on a Branch at the Pin, and Hold into S2
=====================================================

1 Cause
=======

The revised limits time the ADC inputs from the core_clk edge at the pin,
as the converter launches them, with the budget of 0 to 0.65 ns unchanged.
With S1 on the main tree (about 400 ps at SS and 260 ps at FF) the inputs
missed hold by 324.9 ps at SS and 228.9 ps at FF on all 193 S1 registers
(run 018), and no delay on the input paths fits both corners.

2 Fix
=====

S1 is taken off the main tree before the tree is built and gets a branch of
its own from the core_clk port, ahead of the trunk: a root beside the pin,
an arm on each side, and one driver for each run of 16 S1 registers along
the south edge (flow/top/cts.tcl). sign-off lists S1 under
``[[timing.offset]]``, so it is not held to the mean arrival.

S1 then launches about 230 ps at FF ahead of S2. Each S1 output gets a line
of delay cells before it fans out to its eight S2 copies, grown in rounds to
the hold slack of its functional paths at FF, and ending in a buffer that
drives the wire to the copies. S2 stays on the main tree, because the lanes,
which S2 feeds, sit there too. The lanes are balanced against the middle of
S2 and the merge register, hold is no longer repaired on global routes, and
the last hold misses are repaired on extracted wires in the ECO stage.
Latency stays 12 cycles.

3 Attempts
==========

Each attempt below ran from the clock tree stage to the routed layout in
about four minutes; the figures are the flow's own on extracted wires.

=====  =============================================  ==========  =========  ======
Try    Change                                         Setup, SS   Hold, FF   Hold
                                                                             cells
=====  =============================================  ==========  =========  ======
a      S1 branch, hold left to the repairs            -45.4 ps    -6.1 ps    9,558
b      delay line at each S1 output, scan input too    -79.3 ps    -8.1 ps    3,374
c      scan input kept off the line; lanes balanced   -374.2 ps   -35.9 ps   2,925
       against the merge register
d      line sized on functional paths only; lanes     stopped     n/a        n/a
       balanced to S2 and merge; ECO hold repair
e      line cells free of dont_touch                  -106.1 ps   -4.8 ps    4,461
f      line ends in a buffer; ECO margin 8 ps         -18.5 ps    +8.3 ps    5,237
g      no hold repair on global routes                +74.1 ps    +8.1 ps    2,999
=====  =============================================  ==========  =========  ======

In a, repair put 6,200 buffers on the S2 loads and stacked them into chains
that broke setup at SS. In b, the delay also slowed the scan path between
S1 registers, which the flow times at the functional period. In c, the
line grew to its limit of 16 cells on pin_valid, whose worst path ended on
a scan input that the line did not feed. Run d stopped in hold repair on a
dont_touch net of the line. In e, the last delay cell drove the long wire
to the S2 copies (347 ps of slew at SS). In f, hold buffers added on global
routes, whose register-tree latency read about 70 ps over extraction at FF,
came on top of the line. Run g is the layout of the closure run 025.

4 Result
========

The insertion delays below are the mean clock arrival of each group on the
routed layout's extraction, before (the flow of run 017, built again) and
after.

=====================================  ==============  ==============
Mean clock arrival                     Before, SS/FF   After, SS/FF
=====================================  ==============  ==============
S1 (193 registers)                     397.3 / 259.5   115.4 / 69.9
S2 (1,544 registers)                   396.3 / 258.2   449.0 / 300.7
Lanes' clock pins                      333.8 / 207.6   306.7 / 190.5
Lanes' registers (pin plus view)       466.0 / 288.1   439.4 / 271.3
Merge register                         412.5 / 267.3   421.2 / 274.8
=====================================  ==============  ==============

The ADC inputs, timed from the clock at the pin, are given below. Before,
the project's own pin-timing check gave them; after, sign-off's own timing
does, and the figures are read from the routed layout's extraction.

=====================================  ==============  ==============
ADC inputs from the pin                Before          After
=====================================  ==============  ==============
Setup slack, SS / FF                   +495.1 / +454.6 +91.0 / +206.8
Hold slack, SS / FF                    -324.9 / -228.9 +40.2 / +8.9
=====================================  ==============  ==============

The hold cells of the top, by what they protect, are given below.

======================================  ======  ======
Hold-repaired endpoints                 Before  After
======================================  ======  ======
S1 delay lines (193 outputs)            0       1,678
ADC inputs into S1                      697     1,107
Scan shift paths (SI)                   535     962
Register to register (tree skew)        128     714
Lanes' outputs into the top             561     110
S1 outputs past the lines               0       82
Into the lanes                          10      18
Output ports                            0       5
Configuration inputs                    1       1
In all                                  1,932   4,677
======================================  ======  ======

The S1 registers sit in the scan chains beside main-tree registers, so the
shift paths out of S1 now need hold delay as well, and so do paths from
S1 through logic (pin_valid into the valid bits), counted under register
to register. The ADC inputs need about six buffers each to cover S1's
70 ps at FF, because the repair uses plain buffers and the kit's delay
cells are kept out of it. The hold cells behind the lanes' outputs fell
from 561 to 110 with the new balance and the repair on extracted wires;
which of the two made the difference was not run apart.
