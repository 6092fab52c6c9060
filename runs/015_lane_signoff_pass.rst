=================================
015 Lane: Sign-off Pass
=================================

1 Cause and Fix
===============

The first full run of the routed lane (run 014) failed one item,
``structure/unread_input``, on ``ctl_wdata[46]`` and ``ctl_wdata[47]``. No
lane request uses these two bits of the 48-bit control write word. The
interface now marks them reserved, and ``signoff/tiac_lane.toml`` lists them
under ``[[allow]]`` with that reason. The layout was not changed.

2 Result
========

``make lane-signoff`` at commit a3e31e4 judged the same routed lane. The
closing lines of the report are::

    PASS  gatesim      12 of 12 items passed, 339 s
    PASS  mutants      2 of 2 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 369 s
            note: not a full proof: 379 of 9097 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 396 s
    PASS  drc          3 of 3 items passed, 419 s
            note: the deck ran on 36 of the die's 80 windows; --seed draws others
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures before and after are given below.

==============================  ==================  ==================
Figure                          Run 014             Run 015
==============================  ==================  ==================
Verdict                         FAIL (structure)    PASS
Setup slack, SS / FF            +60.6 / +283.9 ps   +60.6 / +283.9 ps
Hold slack, FF / SS             +8.8 / +25.2 ps     +8.8 / +25.2 ps
Capture read on routed netlist  3 cycles            3 cycles
Power, workload run             37.68 mW            37.68 mW
IR drop (limit 1%)              0.82%               0.82%
==============================  ==================  ==================

The gate-level runs of the bench on the routed netlist print
``FIGURE capture_read_cycles 3`` and ``FIGURE capture_words 512`` from every
start state, which shows the full 1,024-sample record per sub-ADC held and
read back at the 3-cycle latency.

3 Not Checked
=============

The SRAMs have typical-only timing views and no layout, so paths through
them, their power and the IR drop are estimates, and DRC and LVS take them as
black boxes. The equivalence with the RTL rests on random cycles for 379 of
9,097 points. DRC ran on 36 of 80 windows. Scan shift was checked by the
project's own simulation, not by sign-off.
