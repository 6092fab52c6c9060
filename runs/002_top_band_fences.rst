=================================
002 Top: Band Fences
=================================

1 Cause
=======

The first top placement (RTL 7bd6823) placed the lanes as planned, but the
placer pulled the configuration decoder, FIFOs, executor, loop and control
bus out of the west band toward the lanes' control ports. The layout
picture showed the west band nearly empty, and logic filling the channel
between the rows and the channels west of the two middle columns. The channels are 9.99 um
(columns) and 10.80 um (rows) wide and are meant for repeaters and the wires
that cross between the rows.

2 Fix
=====

``flow/top/regions.tcl`` fences the top's own logic into the bands before
global placement. Registers are placed by name: the stream's pin and S2
registers in the south band, the merge, DDC and neighbour registers in the
north band, all others in the west band. The south band is cut into one
part for each lane column, and each S2 register goes to the column of the
lanes that it drives. Gates take the band of most of the cells that they
share nets with, which run 003 showed to be needed.

3 Result
========

The figures before and after are given below (``reports/func.txt`` of each
run).

==============================  ==============  ==============
Figure                          No fences       Band fences
==============================  ==============  ==============
Setup slack, SS                 +71.1 ps        +74.7 ps
Hold slack, FF (ideal clocks)   -9.9 ps         -9.8 ps
Cells (taps aside)              21,397          21,007
Repair buffers                  7,061           6,675
Utilization                     74.98%          75.47%
==============================  ==============  ==============

Timing is about the same. The picture (``runs/top_placed.png``) now shows the
west band full, the S2 copies under their columns and only repeaters in the
channels. Congestion was not measured, since no global route was run.
