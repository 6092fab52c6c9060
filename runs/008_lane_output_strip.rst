===================================
008 Lane: Output Register Strip
===================================

1 Cause
=======

The lane's port budgets assume that each port register stands next to its
pin. The input and window registers were placed along the south edge as
planned (mean height 4.8 and 8.2 um), but the 29 corrected-pair output
registers sat in the middle of the lane (mean height 48.7 um), some 50 um
from their pins on the north edge::

    corr_data[15] (output)   required 370.0   arrival 213.3   slack 156.7

2 Fix
=====

``flow/lane/regions.tcl`` fences the output registers into a strip under
the north edge, west of the capture column. The fence keeps all other
cells out of the strip, so a first strip of 6 um took about 290 um2 of the
lane for 29 registers; it was narrowed to 1.62 um (six rows).

3 Result
========

The figures before and after, at RTL 7bd6823, are given below.

==============================  ===========  ===========  ===========
Figure                          Free         6 um strip   1.62 um strip
==============================  ===========  ===========  ===========
Output register mean height     48.7 um      92.7 um      97.2 um
Register to pin, worst          213.3 ps     146.1 ps     140.9 ps
Into the output registers       +130.1 ps    +120.9 ps    +109.0 ps
Setup slack, SS                 +58.7 ps     +63.5 ps     +60.4 ps
Cells (taps aside)              12,044       11,928       11,937
==============================  ===========  ===========  ===========

The placed lane passes the early sign-off run, check_floorplan, the trial
global route and the equivalence check with the RTL.
