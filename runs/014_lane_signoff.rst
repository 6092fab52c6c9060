==============================
014 Lane: First Full Sign-off
==============================

1 Run
=====

The routed lane of run 013b was judged by ``signoff run
signoff/tiac_lane.toml --record`` with the committed configuration, which
reads ``final.def``, ``final.gds`` and ``synth.v`` from
``build/flow/tiac_lane``. The run took about 12 minutes and wrote the lane's
rows of ``runs/signoff.csv``. An earlier whole run on the lane of 013a
failed the clock slew limit, which section 4.3 of run 013 mends.

2 Verdict
=========

The closing lines of the report are::

    FAIL  structure    5 of 6 items passed, 54 s
            fail unread_input: 2 unread inputs not listed under [[allow]]
            what = "unread_input": ctl_wdata[46], ctl_wdata[47]
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tiac_lane (not signed off): 27 passed; failed: structure;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item is ``structure/unread_input``. The lane's control
write word has 48 bits, and the RTL reads only the low 46, the width of a
coefficient bank word, so bits 46 and 47 stay unread in the netlist. The
layout plays no part in it. It is listed as open.

3 Figures
=========

The main figures of the run are given below.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, SS                 +60.6 ps
Setup slack, FF                 +283.9 ps
Hold slack, FF                  +8.8 ps
Hold slack, SS                  +25.2 ps
Shift mode hold slack, FF       +8.8 ps
Clock latency (mean, SS)        133.7 ps
Register clock skew             14.7 ps
Clock pin slew, TT              50.4 ps
Router violations               0
DRC violations                  0 (11,278 in stock rules)
Power                           37.68 mW
IR drop                         0.82% (5.77 mV)
Die                             70.578 x 99.360 um
Cells (taps and fill aside)     14,384
==============================  ==================

Each other check passed or had nothing to judge: lock, design, bench,
coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and goals.

4 Notes and Not Checked
=======================

The SRAMs have typical timing views only, so paths through them are
estimates, and their power and the IR drop rest on the estimates of the
specification. The SRAMs have no layout and are black boxes in DRC and
LVS. DRC ran on 36 of the die's 80 windows. The rtl check proved all but
379 of 9,097 compare points and covered those by 20,000 random cycles.
Equivalence and rtl compare with scan_en at 0, so the scan outputs are not
compared there. The chains are traced in run 013 and not simulated.
