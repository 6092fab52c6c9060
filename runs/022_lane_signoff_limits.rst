================================================
022 Lane: Sign-off Under the Revised Limits
================================================

1 Run
=====

The limits were revised: the lane's planned size is now 25,000 cells,
twice its synthesized count at TAP_PAIRS 8, and the outline of RTL freeze
(7,013 um2) is a goal. The lane bench's capture run was also tightened to
time every capture read. The routed lane, unchanged since run 020, was
signed off whole by ``signoff run signoff/tiac_lane.toml --record -j 4``,
which renewed the lane's rows of ``runs/signoff.csv``.

2 Result
========

The closing lines of the report are::

    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_capture_read_cycles=3 bench_capture_reads_timed=589 bench_capture_words_checked=512 bench_capture_words=512 ...
    SIGNOFF PASS tiac_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given below against run 020.

===============================  ==============  ==============
Figure                           Run 020         Run 022
===============================  ==============  ==============
Verdict                          PASS            PASS
Synthesized cells (limit)        12,141 (50,000) 12,141 (25,000)
Die area (goal 7,013 um2)        7,012.6 um2     7,012.6 um2
Setup slack, SS                  +60.6 ps        +60.6 ps
Hold slack, FF                   +8.8 ps         +8.8 ps
IR drop (limit 1%)               0.82%           0.82%
Power, workload run              37.7 mW         37.7 mW
Capture reads timed at 3 cycles  1               589
Capture words compared           512             512
===============================  ==============  ==============

The capture run now reads back all 512 words of a record, compares each in
full and times every read, the first and last word of each bank and
back-to-back reads across each bank boundary included. Sign-off ran it on
the RTL, the synthesized and the routed netlist (gatesim, 12 of 12 items).
SRAM power and the IR drop are estimates, since the SRAMs have typical
views only.
