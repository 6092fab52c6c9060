===================================
001 Lane: First Full Placement
===================================

1 Run
=====

The lane was synthesized, floorplanned, scan-swapped and placed by
``make lane`` from RTL commit 7bd6823 (TAP_PAIRS 6), with the functional
constraints at the SS and FF corners. Clocks are ideal, so hold figures
show the budgets before the clock tree and hold repair. Nothing was routed.

2 Outline
=========

The floorplan stage counts every flop at the size of its scan twin and the
five SRAMs at their full area, and sizes the core to 54% of that. The
capture column (four banks of 21.60 um and five halos of 2.16 um, the 2 um
halo rounded up to whole rows) sets the least core height of 97.20 um, which
is above the square root of the area times the aspect ratio of 1.2, so the
height is column-bound and the width follows from the area.

The figures of the floorplan report are given below.

==============================  ==============
Figure                          Value
==============================  ==============
Cell area, scan flops counted   1,991.6 um2
SRAM area                       1,512.7 um2
Core                            66.798 x 97.200 um
Die                             68.958 x 99.360 um
Utilization at floorplan        53.97%
==============================  ==============

3 Result
========

The placement report (``build/flow/tiac_lane/reports/func.txt``) is
summarized below.

==============================  ==============
Figure                          Value
==============================  ==============
Setup slack, SS                 +58.7 ps
Setup slack, FF                 +258.8 ps
Hold slack, FF (ideal clocks)   -14.6 ps
Cells (taps aside)              12,044
Tap cells                       1,015
SLVT share                      8.47%
Utilization after repair        55.20%
Scan flops                      2,807 (all flops)
==============================  ==============

The worst setup paths at SS are in the estimator accumulators and the gain
products::

    58.7  u_estimator.first_pipe[4]            -> u_estimator.u_sum_c.low_sum[22]
    76.5  u_datapath.u_late.error_pipe[2][1]   -> u_datapath.u_late.u_gain.low_part[17]
    76.8  u_estimator.y0[8]                    -> u_estimator.corr0_high[20]

The early sign-off run on ``placed.def`` gave SIGNOFF PARTIAL, with lock,
placement (taps), sdc, constrained and exceptions passing. The placed
netlist was proved equal to the RTL with scan_en held at 0, and
check_floorplan passed every rule.

4 Not Checked
=============

Hold is negative only on port inputs with a minimum delay of 0 and no
clock tree yet (raw_data, ctl_epoch into their port registers). Clock tree,
hold repair, routing, extraction and IR drop were not run. The lane has
12,044 cells against the 25,000 of the planned size.
