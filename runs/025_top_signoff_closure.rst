==========================================
025 Top: Sign-off With the S1 Branch
==========================================

1 Run
=====

The top of run 023, on the grid of run 024, was signed off whole by
``signoff run signoff/tiac_top.toml --record -j 8`` after the lane's run
022, which renewed the top's rows of ``runs/signoff.csv``. It took 25
minutes.

2 Result
========

The closing lines of the report are::

    FAIL  ir           2 of 4 items passed, 720 s
            fail pending/drop/VDD: nothing fails under the pending row tiac_top:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row tiac_top:ir:drop/VSS: remove the row
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL tiac_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop itself passed on both rails. The run failed only because the
pending list still named the two drops, which is refused once nothing fails
under a row. The rows were removed after the run, together with the row of
the ADC pin check, which sign-off now makes itself (clocks: 193 listed
registers are not held to the mean arrival; slack passes).

The figures are given below against run 021.

==============================  ==================  ==================
Figure                          Run 021             Run 025
==============================  ==================  ==================
Failed checks                   ir                  ir (pending rows)
Setup slack, SS                 +69.2 ps            +90.2 ps
Hold slack, FF                  +0.7 ps             +7.6 ps
ADC inputs from the pin, hold   -228.9 ps (FF)      +8.9 ps (FF)
IR drop, VDD (limit 2%)         2.27%               1.06%
IR drop, VSS (limit 2%)         2.39%               1.15%
Placed cells                    24,188              26,950
Power, workload run             323.0 mW            324.4 mW
Bench latency / throughput      12 / 16             12 / 16
==============================  ==================  ==================

Power and the IR drop are estimates: the SRAMs inside the lanes have
typical views only and count with the power their Liberty states.
