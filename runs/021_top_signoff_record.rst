=====================================
021 Top: Sign-off After Slew Repair
=====================================

1 Run
=====

The top of run 017, with the slew repair on extracted wires of run 019,
was signed off whole by ``signoff run signoff/tiac_top.toml --record``,
with the lane's routed views named through the configuration's
``lane_views`` variable. The run wrote the top's rows of
``runs/signoff.csv``. The pending list was not yet in place when it started,
so the verdict reads FAIL rather than OPEN.

2 Result
========

The closing lines of the report are::

    FAIL  ir           0 of 2 items passed, 826 s
            fail drop/VDD: 2.2653 % (at most 2), 15.9 mV at u_lane3 (294.813, 69.477)
            fail drop/VSS: 2.3943 % (at most 2), 16.8 mV at u_lane6 (214.137, 177.093)
    SIGNOFF FAIL tiac_top (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The figures before and after the repair are given below.

==============================  ==================  ==================
Figure                          Run 019             Run 021
==============================  ==================  ==================
Failed checks                   ir, electrical,     ir
                                record
Slew pins over the limit, SS    24                  0
Setup slack, SS                 +69.1 ps            +69.2 ps
Hold slack, FF                  +0.7 ps             +0.7 ps
IR drop, VSS (limit 2%)         2.39%               2.39%
Power, workload run             323.0 mW            323.0 mW
Bench latency / throughput      12 / 16             12 / 16
==============================  ==================  ==================

3 Open
======

The IR drop stays open in the pending list: the drop lies below M9, in the
M8 mesh and the M7 straps over the lanes, and the top's grid needs to be
denser there. The feed is still over the whole M9 straps, not bump feed
points, which will raise the drop further once set. Hold at FF has +0.7 ps
of margin only.
