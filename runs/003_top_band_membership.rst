=======================================
003 Top: Band Membership by Data Flow
=======================================

1 Cause
=======

With the first band fences (RTL 02cc659) only named registers went to the
south and north bands, and every other cell, gates included, to the west
band. The top grew from 14,261 synthesized cells to 31,412 placed, with 25.5%
SLVT. Tracing the repair buffers back to their drivers showed that most
started at inverters behind the S2 and neighbour registers::

    141  u_stream.raw_data[]  -> inverter -> 1 sink, u_laneN/raw_data[]
    132  u_stream.nbr_data[]  -> inverter -> 1 sink, u_laneN/nbr_data[]

These inverters restore the polarity of the flops' QN outputs. Fenced into
the west band, each sent its wire from the band register to the west edge
and back to its lane, over 200 um.

Estimating the top's signal wires with M6 and M7 values, where its long
nets are routed over the lanes, removed the SLVT but not the buffers, so the
cause was the fences and not the wire model.

2 Fix
=====

Gates now take the band of most of the cells that they share nets with,
over nets of up to 24 pins, in repeated passes; clock, scan enable and
reset nets are not followed.

3 Result
========

The figures of the three runs are given below.

==============================  ===========  ===========  ===========
Figure                          By name      M6/M7 wires  By data flow
==============================  ===========  ===========  ===========
Setup slack, SS                 +35.2 ps     +6.6 ps      +81.5 ps
Cells (taps aside)              31,412       31,620       21,623
SLVT share                      25.52%       0.85%        3.94%
==============================  ===========  ===========  ===========

The M6/M7 wire values were kept for the top, since its band-to-lane nets
run 100 um and more over the lanes.
