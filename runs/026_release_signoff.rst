===================================================
026 Release: make signoff From a Fresh Clone
===================================================

1 Run
=====

A fresh clone of commit fd283b8, with ``build`` a new empty link, ran
``make signoff``: both levels from their sources to GDS, the sign-off of
the lane and then of the top, and the project's own checks (floorplan of
both levels, flat timing at SS and FF, scan shift of every chain of both
levels and the four-state reset runs). It took 31 minutes from 12:31 to
13:02 and ended with exit status 0. A first attempt from an empty folder,
at commit 6a5f463, stopped in the top's scan stitch stage because the
lane's LEF view was not yet written; the stage now waits for the views.

``make ci``, through ``.ci/run`` in another fresh clone with an empty HOME,
passed all 11 steps at commit db0e534, which adds only the hand-off rules
to fd283b8.

2 Result
========

The closing lines of the two reports are::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tiac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  ir           2 of 2 items passed, 743 s
            note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 32 pin shapes on M9
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tiac_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own checks printed::

    check_floorplan: 0 rules broken             (lane and top; lane channels 8.64, 10.10 um)
    scan_shift lane: PASS (1 s, 8 chains, 2883 flops)
    scan_shift top: PASS (2 s, 10 chains, 28796 flops)
    xcheck lane_rtl, lane_synth, lane_final, top_rtl, top_synth: PASS

The table below sets the figures against runs 018 and 021.

================================  ==================  ==================  ==================
Figure                            Run 018             Run 021             Run 026
================================  ==================  ==================  ==================
Lane verdict                      PASS (run 015)      PASS (run 020)      PASS
Top verdict                       n/a                 FAIL (ir)           PASS
Top setup slack, SS               n/a                 +69.2 ps            +90.2 ps
Top hold slack, FF                n/a                 +0.7 ps             +7.6 ps
ADC from the pin, hold SS / FF    -324.9 / -228.9 ps  not timed           +40.2 / +8.9 ps
                                                                          (run 023)
Flat setup SS / hold FF           +9.1 / +2.8 ps      n/a                 +53.5 / +8.0 ps
Into the lanes, hold FF (flat)    +4.2 ps             n/a                 +8.0 ps
Out of the lanes, hold FF (flat)  +63.7 ps            n/a                 +21.0 ps
IR drop, top, VDD / VSS           n/a                 2.27% / 2.39%       1.06% / 1.15%
IR drop, lane                     n/a                 0.82% (run 020)     0.82%
Power, workload run               n/a                 323.0 mW            324.4 mW
Top placed cells                  24,190              24,188              26,950
Hold cells, top / a lane          1,932 / 1,532       1,932 / 1,532       2,999 / 1,532
S1 delay cells                    0                   0                   1,678
================================  ==================  ==================  ==================

The ADC slacks from the pin are read on the same layout by the flow's own
timing (run 023); sign-off times them inside its slack check, which passes
with S1 listed as registers clocked apart. Power and both IR drops rest on
the SRAM estimates and are estimates.

3 Hold Cells by Class
=====================

The hold and delay cells of each level, by the endpoint they protect,
are given below (traced on the routed databases of runs 022 and 023).

=====================================  ======  ======
Class                                  Lane    Top
=====================================  ======  ======
Lane input ports (raw_data)            536     n/a
Lane input ports (nbr_data, ctl, rst)  252     n/a
SRAM pins                              304     n/a
Scan shift (SI)                        344     962
Register to register (tree skew)       96      714
S1 delay lines                         n/a     1,678
ADC inputs into S1                     n/a     1,107
Lanes' outputs into the top            n/a     110
S1 outputs past the lines              n/a     82
Into the lanes                         n/a     18
Other ports                            n/a     6
In all                                 1,532   4,677
=====================================  ======  ======

Flat timing shows where these can be tightened, which is the next area and
power recovery and is not changed in this release. The lane's raw_data
inputs take 536 cells against a minimum input delay of 0 at the lane's
mean arrival, while the top delivers them from S2 with +8.0 ps of hold to
spare at FF after those cells, so a minimum delay that counts S2's
clock-to-output and wire would drop most of them. The ADC inputs and the
S1 delay lines use the kit's HB4 delay cell, but hold repair is kept to
plain buffers, since the flow bars the kit's xp cells, so each ADC input
takes about six buffers where two or three delay cells would serve. S1 sits in the scan chains among main-tree registers, so the
shift paths out of it need hold delay too (962 against 535 in run 018).
