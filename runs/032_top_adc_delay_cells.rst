========================================
032 Top: ADC Input Delay from Delay Cells
========================================

1 Cause
=======

The ADC inputs are timed from the clock at the core_clk pin with a minimum
delay of 0, and S1 takes them 60 to 70 ps after the pin at FF on its own
branch. Each input therefore needs about 80 ps of delay at FF. In release
1.0 the repair built it from buffers only, because the kit's HB delay cells
fall under the flow's bar on ``*xp*`` cells: 1,107 cells on 193 inputs.

2 Fix
=====

Hold repair alone may now take the kit's HB delay cells (``allow_delay_cells``
in the platform settings, called right before each hold repair at both
levels; setup and electrical repair keep the bar). An HB4 gives about 38 ps
at FF, a BUFx2 about 12. S1's branch, which now drives 386 sinks, keeps the
three levels of run 023 with BUFx12f drivers of 32 sinks, and the ADC delay
is sized by the repair after the branch stands. The minimum input delay
stays 0 from the pin.

3 Result
========

The figures are from the release candidate's flat timing on the flow's
extraction, against run 023 and run 026.

====================================  ==============  ==============
Figure                                Release 1.0     Candidate
====================================  ==============  ==============
ADC input cells (class count)         1,107           433
S1 branch insertion, SS / FF          115.4 / 69.9    101.0 / 61.4 ps
ADC from the pin, setup SS / FF       +91.0 / +206.8  +89.3 / +210.3 ps
ADC from the pin, hold SS / FF        +40.2 / +8.9    +34.1 / +8.7 ps
Router markers after routing          0               0
====================================  ==============  ==============

The router took the delay cells' pins without a marker in the detailed route
and in both routing rounds of the repair on extracted wires. Sign-off's own
figures of the ADC budget are in run 035.

4 Not checked
=============

The delay cells were not compared with a hand-built line of HB4 cells per
input, which might use fewer cells at the cost of a stage of its own.
