=======================================
047 Release 1.3: Sign-off at 0.888 ns
=======================================

1 Run
=====

One ``make signoff`` in a fresh clone of commit 20d6e3f with an empty build
folder, beside a copy of the locked limits, with ``THREADS=8 CPUS=0-7``.
It built both levels from their sources to GDS, ran the whole sign-off of
each level and then the project's own checks, and exited 0 after 17 minutes
21 seconds.

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tiac_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults

The lane is signed off at 0.888 ns. The top is not: every check that
failed is on ``signoff/pending``, and each failure is the locked bench's
run test=capture,seed=3, whose record locator takes the wrong one of 21
matching cycles at this period (run 046). Every other top check passed,
the record check included. The project's checks of the same run are given
below.

==============================================  ===========================
Check                                           Result
==============================================  ===========================
Floorplan, lane and top                         0 rules broken
Chains of the routed lane                       2,895 scan flops, all on
                                                the 8 chains
Flat timing, SS / FF                            +33.6 / +9.6 ps
Scan shift, lane                                8 chains, 2,895 flops, PASS
Scan shift, top                                 10 chains, 28,918 flops,
                                                PASS
Four-state reset runs                           lane RTL, synthesized and
                                                routed, top RTL and
                                                synthesized: PASS
S1 latch check and its test                     PASS; inverted latch clock
                                                refused
Unit benches and their tests                    9 runs pass; 4 faults
                                                refused
Capture locator and its test                    2 of 2 runs pass; faulty
                                                record refused
Released bench's capture runs                   1 of 2 pass at 0.888 ns
Hold cells by class                             lane 576, top 658, all
                                                levels 5,266
Clock groups                                    written (section 3)
1.0 GHz bin                                     written (section 5)
==============================================  ===========================

The S1 latch check runs the bench's runs at the bench's own default period
of 1.0 ns, as it did in release 1.2. The cell count of all levels was
added to ``make signoff`` after this commit (512a551) and was run on this
build by hand.

2 Timing
========

Setup at SS and hold at FF of both levels, from sign-off's extraction, are
given below with the ADC inputs, which ``make top-adc-window-signoff``
read pin by pin on this build.

================================  ==============  ==============
Figure                            Release 1.2     Release 1.3
                                  (1.0 ns)        (0.888 ns)
================================  ==============  ==============
Lane setup / hold                 +45.5 / +9.5    +40.2 / +10.0
Top setup / hold                  +79.0 / +8.9    +56.1 / +9.4
Flat setup / hold                 +34.4 / +9.7    +33.6 / +9.6
ADC inputs, setup SS, worst       n/a             +56.1
ADC inputs, hold FF, worst        n/a             +11.2
S1 into its latch, setup SS       n/a             +290.6
Latch onward to S2, setup SS      n/a             +421.4
Port skew, core_clk, SS / FF      36.3 / n/a      35.5 / 25.2
  (limit)                         (50)            (44.4)
================================  ==============  ==============

The top's worst setup path is an ADC input. Flat setup reads 6.6 ps below
the lane's own, inside the 9 to 11 ps that the lane's SLVT target allows
for. The lane's SLVT stage found no path under its +15 ps target and swapped
none; the top's swapped 10 cells of the stream unit. At the tree stage the
latest DDC register stood 18.4 ps after the mean at SS and the band 0.4 ps
ahead of the lanes at FF; sign-off put them at 35.5 ps and 10.6 ps after.

3 Clock Groups
==============

The clock arrival by register group, as sign-off's extraction gives it at
SS, is given below (``make top-clock-groups``).

=====================  =====  ========  ========  ==========
Group                  Count  Mean      Max       Max - mean
=====================  =====  ========  ========  ==========
S1 flops               193    89.6 ps   92.9 ps   -302.9 ps
S2 copies              1,629  420.9 ps  430.7 ps  +35.0 ps
Neighbour registers    456    424.3 ps  431.5 ps  +35.7 ps
DDC registers          225    424.5 ps  431.4 ps  +35.6 ps
Control                2,501  416.2 ps  428.7 ps  +33.0 ps
Lane registers         8      407.0 ps  410.2 ps  +14.4 ps
All registers          5,445  395.7 ps
=====================  =====  ========  ========  ==========

4 Cells, Power and Drop
=======================

The table below gives the level figures that the release's goals hold.

==============================  ============  ============  ============
Figure                          Lane          Top           Goal
==============================  ============  ============  ============
Placed cells                    13,544        23,544        14,100 and
                                                            25,400
Synthesized cells               12,355        14,553        25,000 and
                                                            24,000
Power, workload run (TT)        40.30 mW      346.88 mW     40.83 and
                                                            352.47 mW
IR drop, worse rail             0.71%         1.23%         1% and 2%
SLVT share                      6.46%         1.14%         35%
Die area                        7,012.6 um2   83,010 um2    7,013 and
                                                            83,011 um2
==============================  ============  ============  ============

Neither level's drop passed 90% of its share, so the drop maps were not
drawn. The cells of all levels without buffers and delay cells are
115,714 (a lane 12,619, the top 14,762), against 114,185 counted the same
way on release 1.2's layout.

The hold and delay cells by class, counted by ``make hold-cells``, are
given below with release 1.2's.

==============================  ===========  ===========
Class                           Release 1.2  Release 1.3
==============================  ===========  ===========
Lane: raw_data inputs           0            215
Lane: nbr_data inputs           112          120
Lane: ctl inputs                43           42
Lane: rst inputs                0            1
Lane: SRAM pins                 8            16
Lane: scan shift                67           73
Lane: register to register      114          109
Lane total                      344          576
Top: ADC inputs                 462          561
Top: lanes' other input pins    0            38
Top: merge inputs (corr_data)   197          2
Top: lanes' other outputs       111          2
Top: scan shift                 35           34
Top: register to register       10           9
Top: other                      42           12
Top total                       857          658
All levels                      3,609        5,266
Lane scan lockup latches        1            2
Top scan lockup latches         7            8
==============================  ===========  ===========

The hold repair on the lane's global routes (12 ps margin) resized 186 of
the 192 raw_data port buffers into HB delay cells, where release 1.2's
lane met its margin with plain buffers. The ADC inputs took 99 more delay
cells, since their wire in the S1 strip no longer adds hold delay (run
045). Both lane lockup latches went in on hops of 12.8 and 14.4 ps behind
flops that were SLVT when the chains were ordered (``8_vt.odb``), under
the LVT bound of 15 ps. The repair later in the same stage sized both
flops up to LVT cells, so in the final layout the two latches stand behind
LVT flops, where no latch was needed. The converse, an LVT flop made SLVT
by the repair after ordering on a hop of 11 to 15 ps with no latch, is left
to the hold repair of the shift paths, which runs with ``scan_en`` free.

5 1.0 GHz Bin
=============

``make bin-timing`` timed the final databases with core_clk at 1.0 ns and
every other constraint as written, on the flow's extraction. It is a
record of the bin, not a sign-off.

=============================  ============  ============
Figure                         Lane          Top
=============================  ============  ============
Setup at SS, 1.0 ns            +145.6 ps     +165.9 ps
Hold at SS, 1.0 ns             +14.1 ps      +26.7 ps
Setup at FF, 1.0 ns            +374.2 ps     +250.3 ps
Hold at FF, 1.0 ns             +8.6 ps       +9.6 ps
=============================  ============  ============

Every setup figure gains the 112 ps of period, and the hold figures equal
those at 0.888 ns, as the specification's reasoning for the bin expects.

6 Not Run
=========

The top's coverage and mutant checks did not judge: both need every bench
run to pass first. The drop maps were not drawn. The hand-off views were
built from this run's clean clone afterwards (section 7 of the README's
status, ``make handoff handoff-model-ports``).
