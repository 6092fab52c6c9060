=================================
005 Top: Routability at Placement
=================================

1 Cause
=======

The report stage now routes a copy of each placed level globally, with 25%
of every layer kept back. The lane routed (18% of its tracks in use, the
tightest gcell at 101%). The top did not, for two causes found in turn.

First, the lanes' west pins (clock, reset and test, on M4) had no access
point::

    [WARNING GRT-9042] The design will not route: DRT-0073 No access point
    for u_lane0/scan_out[0] (tiac_lane). 160 pins have none ...

The lanes stood on a 2.16 um grid counted from the core, 1.08 um above the
die origin, so their M4 pins fell between the top's M4 tracks (0.048 um
pitch from the die origin). The lane origins were moved onto the grid from
the die origin.

Second, the routes from the lower row to the north band met at the north
mouths of the column channels::

    [WARNING GRT-9042] The design will not route. A first detailed routing
    leaves 15658 violations among 22429 nets ... The tightest area,
    (84.4, 221.2) (86.6, 223.4) um, asks for 265% of what detailed routing
    fills with ease; 2% of the die asks for over 100% ...

About 380 nets crossed that gcell, most of them repeater chains and lane 4
outputs. The lane abstract closed M6 over the whole lane, so the top had
only M7 over the lanes. A north band of 17.28 um in place of 12.96 um made
it worse (353%), which ruled out the band height.

2 Fix
=====

The lane routes signals on M1 to M5 and holds only its supply straps on M6.
The abstract now drops the M6 obstruction and keeps the straps as pins, so
the top can route between them. The lanes stand on a 10.8 um grid from the
die origin, which puts their M6 straps in line with the top's and their M4
pins on the top's tracks. The row channel becomes 8.64 um, the column
channels stay at 10.10 um. check_floorplan holds both grids and the
clearance between the two supplies' M6 straps.

3 Result
========

The figures before and after, at RTL 7bd6823, are given below.

==============================  ===================  ====================
Figure                          M6 closed            M6 open
==============================  ===================  ====================
Trial global route              fails                routes
Setup slack, SS                 +110.7 ps            +110.0 ps
Cells (taps aside)              21,171               22,144
Die                             335.07 x 238.68 um   334.75 x 243.27 um
==============================  ===================  ====================

The trial route judges congestion only. Detailed routing, antennas and the
real layer use of the band-to-lane nets were not checked.
