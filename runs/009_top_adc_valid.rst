=================================
009 Top: ADC Valid Pin
=================================

1 Cause
=======

With the lane of run 008 the top's worst path at SS came from adc_valid,
which the pin stage left free in the west half of the south edge::

    adc_valid (in)                    650.0 input delay
    max_length8059 ... rebuffer474    three repeaters and two buffers
    u_stream.pin_valid/D              slack 110.1 (MET)

2 Fix
=====

adc_valid heads the ordered group of the west half, next to bit 0 of the
ADC bus and so next to the other pin registers.

3 Result
========

The figures before and after, at RTL 42447fa, are given below.

==============================  ==============  ==============
Figure                          Free            Next to bit 0
==============================  ==============  ==============
adc_valid to pin_valid          +110.1 ps       +171.1 ps
Setup slack, SS                 +110.1 ps       +151.3 ps
Cells (taps aside)              22,159          21,352
==============================  ==============  ==============

The worst top path of this run is in the loop unit (u_loop.rounded[1] to
u_loop.u_coefficient.row[7][4], +151.3 ps). In the final placement with the
lane of run 008b (run 010) adc_valid is the worst path again, at +108.6 ps:
its pin register feeds the valid bits of all eight S2 copies, and its place
in the south band moves from run to run. It is no miss, but it is the
path to watch once the clock tree adds its skew.
