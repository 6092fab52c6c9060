====================================
024 Top: Static Drop and the Grid
====================================

1 Cause
=======

Run 021 failed only on the static IR drop: 2.27% on VDD at u_lane3 and
2.39% on VSS at u_lane6, against 2%. The run's voltage and current files
(``ir/VDD.voltage.csv``, ``ir/VDD.current.csv``) show that sign-off draws
each lane's current, about 50 mA, at its M6 supply straps and reports the
lane's voltage at its middle. The largest currents (6.4 mA) ran in the M8
straps from the M9 strap nearest each lane's middle to the M7 strap beside
it, then down that M7 strap and along the lanes' M6 straps to the middle.

To split the drop by layer, the run's own solver input was repeated on the
same layout with one layer's sheet resistance, or one pair of cut layers,
set near zero, in a scratch folder outside the repository. The drop that
each layer carried is the difference from the whole drop of 15.9 mV.

==========================================  ==========  ===========
Layer held near zero                        Drop (VDD)  Layer's part
==========================================  ==========  ===========
None (run 021)                              15.9 mV     n/a
M6, the lanes' straps between crossings     8.5 mV      7.4 mV
M8 mesh                                     10.9 mV     5.0 mV
M7 straps                                   12.1 mV     3.8 mV
V6 and V7 cuts                              14.8 mV     1.1 mV
M9 and V8 cuts                              15.6 mV     0.3 mV
==========================================  ==========  ===========

2 Fix
=====

The drop lies in how far the current runs along M6, M7 and M8 before it
reaches a feed, not in the cuts or in M9. The M7 straps over the lanes go
from a 10.8 um to a 5.4 um pitch, which halves the run along the lanes' M6
straps and doubles the M7 paths. M8 and M9 carry no signals (the top
routes up to M7), so their pitch goes from 21.6 um to 10.8 um at the same
1.6 um width, which halves the run along M8 and adds a feed strap on M9
every 10.8 um. Cuts per crossing are unchanged. The block is still fed over
its M9 supply pins, as sign-off models a block, with no bump feed points.

3 Result
========

The layout of run 023 was routed with the new grid. At global route and
after detailed routing it showed no overflow and no router markers, with
the M7 straps over the lanes taking 24% of that layer there. The same
scratch solver input on the new layout, with run 021's power per
instance, read 7.45 mV (1.06%) on VDD. Sign-off's own figures on the new
layout are in run 025.

==============================  ==============  ==============
Figure                          Run 021 grid    New grid
==============================  ==============  ==============
M7 pitch over the lanes         10.8 um         5.4 um
M8 and M9 pitch                 21.6 um         10.8 um
M9 feed straps per rail         16              31
Drop, VDD, scratch solver       15.9 mV         7.45 mV
==============================  ==============  ==============
