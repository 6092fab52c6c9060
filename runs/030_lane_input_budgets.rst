===================================================
030 Lane: Input Minimum Delays by Launching Register
===================================================

1 Cause
=======

Release 1.0 took a minimum input delay of 0 at the lane's mean clock arrival
on every input, while the top launches ``raw_data`` from S2, ``nbr_data``
from the neighbour register, ``ctl_*`` from the control bus register and
``rst_n`` from the core reset synchronizer. The lane's input registers along
its south edge sit on leaves up to 17 ps after the lane's mean arrival at
FF, so a value that arrives at the mean plus the port buffer (about 14 ps)
missed hold by up to 18 ps, and the lane's repair put two or three cells on
every bit (run 027 counts 536 on ``raw_data``, 113 on ``nbr_data``, 137 on
``ctl_*`` and 2 on ``rst_n``).

The shortest clock-to-output and wire of each launching register was read
at the lane pins in the flat timing of run 026's routed top and lanes at FF
(5% early derate), as the data arrival at the last top cell before the pin
less the launching register's clock arrival:

=================  ===========  ============  ============================
Input group        Pins read    Shortest      Mean
=================  ===========  ============  ============================
raw_data           192          36.1 ps       52.7 ps
raw_valid          8            36.8 ps       54.6 ps
nbr_data           448          37.2 ps       68.9 ps
nbr_valid          8            37.1 ps       63.4 ps
ctl_*              496          50.7 ps       159.2 ps
rst_n              8            39.1 ps       112.3 ps
=================  ===========  ============  ============================

2 Fix
=====

Each group's minimum is its shortest figure, rounded down, less 8 ps:
28 ps for ``raw_*``, 29 ps for ``nbr_*``, 42 ps for ``ctl_*`` and 31 ps for
``rst_n`` (specification, section 12.3). No credit is taken for where the
top's tree puts the launching register against the lanes, so where the top
clocks the lanes after the launching register, its own repair puts hold
cells at the lane pins. The sign-off configuration's port entries of the
lane take the same minimums.

3 Result
========

The lane was rebuilt from synthesis with the new constraints (the first
rebuild also moved the SRAM clocks two tree levels up, run 033). The table
gives the lane input classes, counted by the quick trace of this run for
the first rebuild and by ``scripts/hold_cells.tcl`` for release 1.0 and the
release candidate. The two traces differ in how they follow a cell into
gates (run 027), so only figures of one trace compare exactly.

============================  ==========  ==============  =============
Figure                        Run 026     First rebuild   Candidate
============================  ==========  ==============  =============
raw_data inputs (script)      536         n/a             197
nbr_data inputs (script)      113         n/a             102
ctl inputs (script)           137         n/a             82
rst inputs (script)           2           n/a             0
raw_data inputs (quick)       536         365             n/a
ctl and nbr inputs (quick)    252         10              n/a
Setup, SS                     +53.5 ps    +46.6 ps        +43.8 ps
Hold, SS                      +26.0 ps    +12.3 ps        +11.0 ps
Hold, FF                      +9.3 ps     +8.9 ps         +10.1 ps
============================  ==========  ==============  =============

The figures of the slack rows are the flow's own, on its extraction after
fill. At the top, the candidate's tree clocks the lanes' registers within
11 ps of S2 (ahead at the tree stage), and the top's repair puts 205 hold
cells at lane input pins (run 027 counted 18 there in release 1.0). Over
the eight lanes the lane input classes fall from 6,304 to 3,048 cells, and
with the top's class the sum goes from 6,322 to 3,253. Flat timing of the
candidate holds +7.6 ps at FF into the lanes (release 1.0: +8.0 ps).

4 Not checked
=============

The remaining lane input cells were not traced path by path: most stand on
``raw_data`` bits whose input register sits on a late leaf, where the 28 ps
minimum leaves a few ps under the repair's 10 ps margin.
