===================================================
027 Hold and Delay Cells by Class, Release 1.0
===================================================

1 Run
=====

The routed databases of release 1.0 (run 026, ``final.odb`` of the lane and
of the top) were counted with ``make hold-cells`` at commit 7738a89, which
adds ``scripts/hold_cells.tcl``, its make include ``scripts/hold_cells.mk``
and the test case ``tests/cases/hold_cells_floating.tcl``. The top was read
with the routed lane's LEF view. Each level took under two seconds on two
cores. ``make test-hold-cells`` passed: the count stopped on both bad
inputs, with these messages::

    hold_cells: input of delay_floating is left floating
    hold_cells: build/flow/tiac_lane/final.odb holds tiac_lane, not the top level

The include is not yet read by the Makefile, so the targets were run from a
makefile that includes the Makefile and ``scripts/hold_cells.mk``.

2 Method
========

A cell is counted when its name starts with ``hold`` (hold repair), when it
carries one of the flow's delay stage names (``s1_delay_*``,
``reset_delay_*`` or any other ``*_delay_*``), or when its master is one of
the kit's HB delay cells. A cell on a clock net, or named as a tree cell, is
never counted. This keeps out the top's ``lane_clock_delay_tree*`` buffers,
which match the delay stage pattern. Latches (DLL and DHL masters) are
counted on lines of their own, as scan lockup latches when they drive only
scan inputs.

Each cell is traced up through buffers and delay cells to its origin (a
port, a register, an SRAM, a lane pin or a logic gate) and down through
buffers, delay cells and logic gates to its endpoints (register D or SI
pins, SRAM pins, lane pins and output ports). The first rule that matches
gives the class, in the order of the table below.

====  =====================================  =====================================
Rule  Lane                                   Top
====  =====================================  =====================================
1     scan inputs only: scan shift           name ``s1_delay_*``: S1 to S2
2     origin an input port: its group        scan inputs only: scan shift
3     an SRAM pin among the ends: SRAM pins  origin an ``adc_*`` port: ADC inputs
4     a register input among the ends:       origin an S1 register: S1 to S2
      register to register
5     an output port among the ends: other   a lane pin among the ends: lanes'
                                             inputs
6                                            origin a lane output: lanes' outputs
7                                            origin any other port: other
8                                            a register input among the ends:
                                             register to register
9                                            an output port among the ends: other
====  =====================================  =====================================

The lane's input groups are raw_data (with raw_valid), nbr_data (with
nbr_valid), ctl (``ctl_*``) and rst (``rst_n``). scan_en and test_mode go
to other. A cell that no rule takes, an input port of the lane outside
these groups, a floating input, a database that cannot be read and a level
other than lane or top all stop the count with a message.

3 Result
========

The lane's report reads as given below, next to the classes traced by
hand for release 1.0.

=====================  ============  ==========
Class                  Hand-traced   Counted
=====================  ============  ==========
raw_data inputs        536           536
nbr_data inputs                      113
ctl inputs                           137
rst inputs                           2
Other lane inputs      252           252
SRAM pins              304           374
Scan shift             344           342
Register to register   96            28
Other                  0             0
Latches                0             0
In all                 1,532         1,532
=====================  ============  ==========

The top's report reads as given below.

==============================  ============  ==========
Class                           Hand-traced   Counted
==============================  ============  ==========
ADC inputs (into S1)            1,107         1,107
S1 to S2                        1,760         1,760
Lanes' inputs                   18            18
Lanes' outputs                  110           110
Scan shift                      962           950
Register to register            714           729
Other                           6             15
Latches                         0             0
In all                          4,677         4,689
==============================  ============  ==========

The hand trace gave S1 to S2 as 1,678 cells of the delay lines and 82 hold
cells behind S1 outputs, and its 24 other cells as 18 into the lanes and 6
at ports. Over all levels the count is 8 x 1,532 + 4,689 = 16,945 cells,
against 16,933 by hand. The report file of the top ends with::

    other                        15
    latches_scan_lockup          0
    latches_other                0
    hold_delay_cells             4689

4 Differences From the Hand Trace
=================================

The hand trace classed a cell by its direct loads and left out the reset
delay buffers. Four differences follow from the rules above:

- The top counts 12 more cells, the six ``reset_delay_*`` buffers behind
  each of core_rst_n and cfg_rst_n. They are the flow's own delay stage,
  so they are counted, as other (reset pins).
- 70 lane cells stand in front of logic gates whose fan-out reaches SRAM
  pins (address, write enable and data logic of the capture banks). The
  hand trace stopped at the gates and put them under register to register,
  and the script puts them under SRAM pins.
- 2 lane cells and 12 top cells drive a scan input directly and, through
  a gate, register D pins (5 of the top ones an output port too). Only
  cells that end at scan inputs alone count as scan shift, so these go to
  register to register.
- 3 top cells reach both a register input and an output port through
  gates. Register to register comes first, so they leave other.

With these, the lane's 96 register to register cells become 96 - 70 + 2 =
28, and the top's 714 become 714 + 12 + 3 = 729.

5 Not Decided
=============

The script classes a cell by the structure around it and does not time any
path, so it cannot tell which of several endpoints a cell was put in for. A
cell in front of a gate takes every endpoint of the gate's fan-out, which
can be wider than the path that missed hold. Inverters are not passed
upstream, so a cell behind one has a gate as its origin. A path from an
SRAM output into a register is counted as register to register. A cell
that reaches only a clock pin would stop the count, and none was found.
Release 1.0 has no latches, so the latch lines have been seen only at 0.
The S1 register names (``u_stream.pin_*``) and the lane master
(``tiac_lane``) are fixed in the script. The counts of this run are not
entered in the runs table.
