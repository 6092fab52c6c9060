==============================
007 Top: ADC Pins in Bit Order
==============================

1 Cause
=======

The ADC bus is meant to meet the converter on the south edge in the
converter's bit order, so that its wires do not cross. The pin stage split
it into two halves on either side of core_clk but let the pin placer order
the bits within each half for wire length: the check below,
run on the placed top of run 002a, found 82 bits out of order.

2 Fix
=====

Each half is placed as one ordered group, bits 0 to 95 west of the clock and
96 to 191 east of it, rising from west to east; adc_valid stays in the west
half. check_floorplan holds the order.

3 Result
========

The figures before (run 006, the bit count from run 002a) and after, at RTL
42447fa, are given below.

==============================  ==============  ==============
Figure                          Free order      Bit order
==============================  ==============  ==============
ADC bits out of order           82              0
Setup slack, SS                 +105.4 ps       +151.3 ps
Cells (taps aside)              21,115          21,268
Trial global route              routes          routes
==============================  ==============  ==============

The ordered groups sit at the pin pitch next to the clock (bits 0 to 95
between 153.1 and 160.0 um). The gain in slack is mostly the placer's spread
between runs. The worst path is now adc_valid into its pin register, behind
the input budget of 650 ps. The placed top was proved equal to its RTL
again.
