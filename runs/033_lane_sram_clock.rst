=========================================
033 Lane: SRAMs Clocked Early on Purpose
=========================================

1 Cause
=======

Both SRAM views require 50 ps of hold on ``we``, ``ce``, ``addr`` and
``wd`` at every corner. In release 1.0 each SRAM's clock pin hung on the
register leaf nearest it, so the SRAM was clocked with its launching
registers (78 to 94 ps after the lane pin at FF). A register's
clock-to-output of about 31 ps at FF, with 8 ps of uncertainty, then misses
the 50 ps by about 27 ps, and run 027 counts 374 hold cells on SRAM pins. A
better balanced tree removes none of them.

2 Tries
=======

Four placements of the SRAM clock were built, each from synthesis with the
rest of the lane unchanged. Arrivals are at the SRAM clock pins at FF, from
the lane pin; the lane's registers sit at about 73 ps.

=====================================  ============  ==========  =========
SRAM clock taken from                  Arrival, FF   SRAM cells  Lane hold
                                                     (quick)     cells
=====================================  ============  ==========  =========
Nearest leaf (run 026)                 78-94 ps      304         1,532
Two levels above the leaf              54-93 ps      193         1,235
Net behind the tree's first buffer     78-103 ps     7           1,790
Own buffer near the first buffer       43-76 ps      125         637
Own buffer beside the SRAM's pin       46-62 ps      6           531
=====================================  ============  ==========  =========

Hung on the upper tree nets directly, the SRAM pins and their long wires
loaded those nets: at the first buffer's net the whole tree slowed and
spread, and every other class grew. A buffer of its own for each SRAM
behind the first tree buffer keeps that net light. Placed near the first
buffer, it drove the SRAM's pin over its long wire with 36 ps of delay and
83 ps of slew at FF, which left bank 3 level with the registers. Placed just
west of the SRAM's clock pin, it leaves the long wire on its own input and
drives the pin in a few ps.

3 Fix
=====

Each SRAM gets a BUFx12f of its own, ``sram_clock_N``, on the net behind the
lane tree's first buffer, placed 2 um west of its clock pin (flow/lane
clock tree stage). The offset is designed in, and its cost is taken at SS
on the write paths.

4 Result
========

The figures below are from the release candidate's routed lane with the
flow's extraction, against run 026.

====================================  ==============  ==============
Figure                                Run 026         Candidate
====================================  ==============  ==============
SRAM clock arrival, SS                130-158 ps      78-100 ps
SRAM clock arrival, FF                78-94 ps        46-62 ps
Lane register mean arrival, FF        about 80 ps     75.3 ps
Worst setup into SRAM inputs, SS      +238.0 ps       +175.2 ps
Worst hold at SRAM inputs, FF         +21.7 ps        +15.6 ps
SRAM-pin hold cells (script)          374             6
====================================  ==============  ==============

The write setup cost at SS is 63 ps out of 238 ps. Reads gain the same
lead, since the SRAMs launch their data earlier. The remaining SRAM-pin
cells protect pins of the coefficient bank, whose clock arrives last of the
five.

5 Not checked
=============

The SRAM views are typical only and derated by 10% each way, so these
figures are estimates. The clock pin slew of the SRAMs at TT is judged by
sign-off's clocks check (run 035).
