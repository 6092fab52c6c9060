============================
019 Top: First Full Sign-off
============================

1 Run
=====

The routed top of run 017, before its slew repair on extracted wires, was
signed off whole with ``signoff run build/top_backend/tiac_top.toml --out
build/signoff/tiac_top_full``, pinned to cores 8 to 14 (38 minutes of drc
among 42 in all). The configuration is a copy of ``signoff/tiac_top.toml``
made by ``make ... top-signoff-config``, in which the lane's [[macro]]
names the routed lane's views in ``build/flow/tiac_lane/views`` in place
of its placement abstract. The lane's own full run (run 015) says PASS on
the same GDS, so the check levels passed.

2 Result
========

The verdict was ``SIGNOFF FAIL``: 27 checks passed, and ir, electrical and
record failed. The failed items are given below.

::

    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 24 pins over; worst rebuffer10/A 0.3908 ns (at most 0.32)
          fail slew/func/FF: 4 pins over; worst u_stream.raw_data[733]$_DFF_P_/D 0.3696 ns (at most 0.32)
          (the same in the shift mode and at TT)
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.2653 % (at most 2), 15.9 mV at u_lane3 (294.813, 69.477)
          fail drop/VSS: 2.3943 % (at most 2), 16.8 mV at u_lane6 (214.137, 177.093)
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tiac_top: run once with --record, and commit it
    SIGNOFF FAIL tiac_top (not signed off): 27 passed; failed: ir, electrical, record

Slack, clocks, routing, drc, lvs, macros, grid, crossings, equiv and the
bench passed. The figures of the run were setup +69.1 ps, hold +0.7 ps (FF,
functional mode), power 323.0 mW and 622,730 um of signal wire.

3 Causes and Fixes
==================

**electrical.** At SS, 19 pins of the scan enable tree broke the slew limit
behind one BUFx2 that the placement repair had left near its top, and two
nets from strong buffers in the south band reached five S2 registers of
lane columns 2 and 3 over about 200 um. Global routes had put both under the
limit. A repair on extracted wires (flow/top/slew_eco.tcl) now sizes that
buffer up to BUFx24, splits the two long nets at their loads and routes the
six touched nets again, with no router marker. On the repaired layout,
``signoff run build/top_backend/tiac_top_l2.toml --only electrical,slack``
passed both checks (13 of 13 and 36 of 36 items; setup +69.2 ps, hold
+0.7 ps). The repaired layout has not had a whole sign-off run.

**ir.** Sign-off feeds each rail over its 16 M9 straps along their whole
length, so the feed is already ideal; the drop arises below M9, at the
lanes, on the way down through the M8 mesh and the M7 straps over the lanes
to their M6 supply pins. It needs a denser or wider M7 and M8 over the
lanes in the top's grid, which is outside this run.

**record.** ``runs/signoff.csv`` has no row for tiac_top yet. It is written
by a whole run with ``--record``, which was not made.

4 Not Checked
=============

The repaired layout of run 017 went through electrical and slack alone. The
hold figure of +0.7 ps leaves no margin at FF.
