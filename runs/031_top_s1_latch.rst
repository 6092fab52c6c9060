=====================================
031 Top: Latch Stage after S1
=====================================

1 Cause
=======

S1 is clocked from a short branch at the core_clk pin (run 023), 160 ps at
FF to 260 ps at SS ahead of S2 on the main tree. In release 1.0 each S1
output carried a line of HB4 delay cells ending in a buffer before its
eight S2 copies, sized to the functional hold slack at FF: 1,678 cells, and
82 repair cells behind them (1,760 in the class count of run 027). They
toggle with the raw stream every cycle.

2 Fix
=====

Each S1 output passes a latch (``tiac_hold_latch``, the kit's low-transparent
DLL latch) before it fans out to S2, the previous-cycle copy and the valid
registers. The latch is hung on the S1 branch driver of the S1 register that
feeds it, so the two take the same clock edge; a driver now serves 16 S1
registers and their 16 latches and is a BUFx12f. The latch closes at the S1
edge and keeps the old value across S2's edge; it opens at the falling edge.
Latency stays 12 cycles: every run of the released top testbench passes
unchanged on the new RTL, and its workload run reports
``bench_latency_cycles`` 12 and ``bench_samples_per_cycle`` 16.

Before the change was built it was reviewed on its own (design review
table, LR-1 to LR-5). The one medium finding, that S2's hold behind the
latch rests on the high phase, is met by stating a 45% to 55% duty cycle for
core_clk and adding 50 ps to the hold uncertainty from fall to rise in the
functional constraints. The top's synthesis and layout took the latch in as
a sequential cell: the scan swap now counts latches apart and leaves them
plain, and the south band's members include them.

Building it showed a second fault, unrelated to the latch: the synthesis of
the new RTL merged the core reset synchronizer's test-mode bypass into one
OA222 with a redundant term from the raw pin, which ``test_mode`` at 0 no
longer cut in timing. The raw pin then reached the whole reset tree under
its bound of one cycle and missed setup by 91.6 ps at SS. The bypass is now
built from two kit cells (an inverter and an AO22), and the layout's repairs
keep the synchronizers' gates as they are.

3 Result
========

The table gives the hop figures of the release candidate from the flow's
extraction in flat timing (top and lane netlists), against release 1.0.

====================================  ==============  ==============
Figure                                Run 026         Candidate
====================================  ==============  ==============
S1 to S2 cells (class count)          1,760           0
S1 hold latches                       0               193
S1 branch insertion, SS / FF          115.4 / 69.9    101.0 / 61.4 ps
S2 mean arrival, SS / FF              480.1 / 324.7   397.6 / 261.7 ps
S1 into latch, hold SS / FF           n/a             +51.1 / +22.3 ps
S1 into latch, setup SS / FF          n/a             +306.0 / +389.5 ps
Latch into S2, hold SS / FF           n/a             +189.5 / +264.4 ps
Latch into S2, setup SS / FF          n/a             +356.6 / +394.0 ps
====================================  ==============  ==============

The latch-to-S2 hold figures include the 58 ps of hold uncertainty from fall
to rise. The insertion figures are the tree stage's estimates; the S2 mean
moved earlier because the main tree was rebuilt with the other changes of
this release.

4 Not checked
=============

A latch whose clock pin is stuck at 0 passes its bit a cycle early and is
not detected by a zero-delay scan capture (LR-4); it is listed in the
verification plan. The duty cycle of the converter's clock is an
integration requirement, not a check of this design.
