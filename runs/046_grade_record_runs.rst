=========================================
046 The 1.125 GHz Grade: Whole Sign-off
=========================================

1 Runs
======

Each run below built both levels from an empty build folder and ran the
whole sign-off of each level with ``--record``, the top after the lane.
Two of them found faults, which the next commits fixed or listed.

======  =======  ===========================================================
Run     Commit   Result
======  =======  ===========================================================
046a    11c4495  lane FAIL goals (die area 7,060.9 um2 against 7,013) and
                 structure (no lockup latch found to match the listed name)
046b    fccc5cf  lane PASS; top FAIL bench, gatesim, coverage, mutants on
                 the bench's run test=capture,seed=3
046c    c3466d7  lane PASS; top FAIL as 046b (listed afterwards); figures
                 recorded in ``runs/signoff.csv``
======  =======  ===========================================================

2 Lane Outline (046a)
=====================

The lane's floorplan stage sized the core from the synthesized cell area
at 54% utilization. Synthesized for 0.888 ns, the lane's cells take
2,103.2 um2 against 2,075.7 in release 1.2, so the core grew from 68.418 to
68.904 um in width and the die to 7,060.9 um2, over the 7,013 um2 frozen
at RTL freeze:

::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 7060.9 (at most 7013)

Run 044 had the same wider lane, which also took 1.9 um from the top's
west band. The lane now takes its frozen die of 70.578 x 99.360 um, and the
floorplan stage stops unless the cells fill the core to within half a
point of 54% (they fill 54.37%). The top's west band bound went back to
50% (commit fccc5cf). In the wider lane no chain hop needed a lockup
latch, so the listed ``scan_lockup_*`` matched nothing; on the frozen
outline the lane has one again, and the listing stands.

3 Locked Bench at 0.888 ns (046b)
=================================

The top's bench failed one of its eleven runs on the RTL, and with it the
gate-level runs of that test and the coverage and mutant checks, which need
every run to pass:

::

    FAIL  bench        14 of 15 items passed, 113 s
            fail run/test=capture,seed=3: BENCH FAIL (40 errors), after: [40303250] MISMATCH cycle 45387:
            clamp edge, lane 0 rounded -8191, row 1 (form 0): raw 0x79a800 corr -8191/-202 valid 1 sat 0,
            expected raw 0x7af800 corr -8191/-160 valid 1 sat 0

The bench finds each new capture record by the one adc cycle whose raw
pairs match word 0 of every lane, searched from 20 cycles before the start
command was taken to 5 after it was answered. In its clamp edge stream,
every third cycle carries the same word in every lane (form 2 of the
stream), so a record that starts on such a cycle matches many cycles, and
the bench takes the first:

::

    [36247250] cycle 40819: capture word 0 matches 21 adc cycles, first taken

The rows that it then checks are 21 cycles off. Which cycle a record starts
on follows from when the start command crosses from cfg_clk, so it moves
with the core_clk period. The same bench binary passes this run at 1.0 ns
and 0.95 ns and fails it at 0.9 ns and 0.888 ns, and the simulator of the
project's own checks gives the same result. The bench is locked for the
release, so the run, its gate-level runs and the coverage and mutant checks
stand in ``signoff/pending``, and the top is not signed off.

``make capture-locator`` runs the bench's two capture runs at the
configured period with a copy of the bench whose locator matches words 0
to 2 and requires exactly one match (``tests/capture_locator``): both pass
on the RTL at 0.888 ns, so the record that the RTL writes is the one that
the bench expects. ``make test-capture-locator`` shows the copy refusing a
capture RTL with one raw bit inverted, and ``make capture-locator-locked``
runs the released bench on the same runs (one of two passes).

4 Figures (046c)
================

Run 046c has the S1 strip over the ADC pins (run 045) and the lane on its
frozen outline. Its figures are the record that the release run is held
to. The table below gives them with the same figures of release 1.2.

=============================  ===========  ===========  ===========  ===========
Figure                         Lane 1.2     Lane 046c    Top 1.2      Top 046c
=============================  ===========  ===========  ===========  ===========
Period                         1.0 ns       0.888 ns     1.0 ns       0.888 ns
Setup at SS                    +45.5 ps     +40.2 ps     +79.0 ps     +56.1 ps
Hold at FF                     +9.5 ps      +10.0 ps     +8.9 ps      +9.4 ps
Power, workload run            37.22 mW     40.30 mW     320.07 mW    346.88 mW
Power goal                     37.68 mW     40.83 mW     324.42 mW    352.47 mW
Synthesized cells              12,113       12,355       14,451       14,553
Verdict                        PASS         PASS         PASS         FAIL (bench)
=============================  ===========  ===========  ===========  ===========

The power of both levels lies within 1.6% of its goal, as the review's
scaling of release 1.2 predicted (40.31 and 347.58 mW).
