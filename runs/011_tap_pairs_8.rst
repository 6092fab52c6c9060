==================================
011 Lane and Top at TAP_PAIRS 8
==================================

1 Cause
=======

The first synthesis gave the lane about 12,000 cells at TAP_PAIRS 6, less
than half of the 25,000 planned. The datapath alone was synthesized at each
allowed value, with the counts below (synthesis at SS, 1.0 ns, before scan).

==========  =========  =====  ==========
TAP_PAIRS   Cells      Flops  SLVT share
==========  =========  =====  ==========
4           4,878      1,224  11.7%
6           5,235      1,306  11.9%
8           5,583      1,370  10.5%
==========  =========  =====  ==========

No allowed value reaches the planned size, and 8 comes nearest to it. The
build value was therefore set to 8, with the lane, the ID register, both
benches and the loop vectors changed together (commit 335a646).

2 Result
========

Both levels were built again through placement by ``make lane top``. The
figures before and after are given below.

==============================  ==================  ==================
Figure                          TAP_PAIRS 6         TAP_PAIRS 8
==============================  ==================  ==================
Lane cells (taps aside)         11,937              12,491
Lane cell area                  2,059.8 um2         2,144.3 um2
Lane die                        68.958 x 99.360     70.578 x 99.360
Lane utilization                55.02%              54.99%
Lane setup slack, SS            +60.4 ps            +64.1 ps
Lane SLVT share                 8.96%               6.01%
Top cells (taps aside)          21,905              21,179
Top die                         334.746 x 243.27    341.226 x 243.27
Top setup slack, SS             +108.6 ps           +88.0 ps
==============================  ==================  ==================

The lane is 6 cells wider in its 1.62 um cell grid, and the top grows with
it. The top's worst path is still ``adc_valid`` into its pin register, which
feeds the valid bits of all eight lanes.

3 Not Checked
=============

Clocks are ideal. The top reports 8 unconstrained endpoints, the lanes'
scan outputs, which have no path until the chains are stitched.
