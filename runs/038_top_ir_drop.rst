=====================================
038 Top: Static Drop at the S1 Branch
=====================================

1 Cause
=======

In run 035 the top's worst static drop was 13.87 mV (1.98%) on VDD at
(170.0, 21.9) and 13.67 mV (1.95%) on VSS at (177.6, 21.1). Both points lie
at the two ends of the short rows in the mouth of the channel between
``u_lane1`` and ``u_lane2``, just north of the south band (whose fence ends
at y = 20.6 um) and 21 um north of the core_clk pin. The maps below were
drawn from sign-off's voltage files of run 026 and run 035, on one scale of
0 to 14 mV (the top's 2%).

.. image:: ir_map_035.png
   :width: 640

.. image:: ir_zoom_026.png
   :width: 640

.. image:: ir_zoom_035.png
   :width: 640

The grid is the same in both releases. The supply nets of the two final
DEFs are identical line by line, the grid script has not changed since run
024, and both floorplans give a west band of 16.416 um with the lanes at
the same places. In the channel mouth (x = 169.75 to 177.85 um between the
lanes' halos) one M5 pair runs north (VDD at x = 174.372, VSS at 174.180).
The band's M5 straps on either side (168.97 and 179.77 um for VDD) end at
y = 20.27 um at the halos, and M6 has only short stubs there from the M5
pair to the M7 straps at 175.648 (VDD) and 174.880 um (VSS). The rows of
the mouth are therefore fed from their middle, and their ends hang on 3.6
to 4.5 um of M1 and M2 rail. No via stack is missing at the pair.

The load changed. The S1 branch drivers are not members of the south band's
fence, so the legalizer may not leave them in the band, and it moved each
to the nearest free rows outside it. Ten of the thirteen group drivers, the
root and both arms ended in the channel mouth over the core_clk pin, up to
36 um from the middle of the registers and latches that they clock (the
other three went to the channel between columns 2 and 3). Release 1.0 had
the same habit with BUFx6f drivers of 16 registers. Release 1.1 drives 32
sinks (a register and its latch) with each BUFx12f, which doubled the
current there.

The instances and their power were read from the routed databases and
sign-off's power per instance.

=============================================  ===========  ===========
Figure                                         Run 026      Run 035
=============================================  ===========  ===========
Cells in the mouth rows (y 20.6 to 24.5 um)    211          272
Their power                                    311 uW       547 uW
S1 drivers there (group, root, arms)           11 BUFx6f,   13 BUFx12f
                                               2 BUFx12f
Power within 4 um of the VDD worst point       357 uW       567 uW
M1 rail segment, highest current, VDD / VSS    20 / 19 uA   31 / 36 uA
V2 to V4 stack at the M5 pair, VDD / VSS       104 / 98 uA  191 / 231 uA
M5 pair in the mouth, VDD / VSS                260 / 321    404 / 448 uA
                                               uA
Drop at the VDD worst point of run 035         6.9 mV       13.87 mV
=============================================  ===========  ===========

The biggest loads at the VDD point in run 035 were the group drivers
``s1_clock_group0`` to ``group7`` (16.5 to 18.0 uW each), the east arm
(23.5 uW), the west arm (12.3 uW), ``core_clk_entry`` (BUFx24, 15.2 uW)
and two buffers of the register tree (19.8 and 12.3 uW). The cause is
therefore the placement of the S1 branch, not the grid, the source points or
the activity.

2 Fix
=====

After the S1 branch is built in ``flow/top/cts.tcl``, each of its drivers
joins the fence of the south band part in which it was put, before
legalization, and the stage stops if one lies outside the south band. The
branch's structure, cells and target places are unchanged. The legalizer
then moved the cells by at most 1.2 um after the branch (50.6 um before),
and they stand at the middle of their groups, at y = 2.2 to 10.3 um in the
band, where M5 and M6 straps cross at 5.4 um.

3 Result
========

The top was rebuilt from the clock tree stage (``make top-final top-gds``)
with the lane views of run 035, which were current. Sign-off's ``grid`` and
``ir`` checks then ran on the new layout with ``--only ir,grid``, after a
full sign-off of the unchanged lane (SIGNOFF PASS) had given the lanes their
power.

.. image:: ir_zoom_038.png
   :width: 640

::

    PASS  grid         7 of 7 items passed, 324 s
    PASS  ir           2 of 2 items passed, 664 s
    drop/VDD: 1.1304 % (at most 2), 7.91 mV at load_slew7593 (170.019, 21.87)
    drop/VSS: 1.1291 % (at most 2), 7.9 mV at u_lane2 (214.137, 69.093)

The VDD worst point is still in the channel mouth, at 7.91 mV against the
lanes' 7.9 mV, and VSS is now worst inside ``u_lane2``. The worst setup
slack at SS moved by 0.6 ps on a loop-unit path (``u_loop.offset_read[0]``
to ``u_coefficient.row[7][5]``) that the change does not touch, and every
slack in the table stays within 2 ps of run 035. The figures are given
below.

=============================================  ===========  ===========
Figure                                         Run 035      Run 038
=============================================  ===========  ===========
Worst drop, VDD                                13.87 mV     7.91 mV
                                               (1.98%)      (1.13%)
Worst drop, VSS                                13.67 mV     7.90 mV
                                               (1.95%)      (1.13%)
Power in the IR run (lanes 37.08 mW each)      317.7 mW     318 mW
Cells in the mouth rows, their power           272, 547 uW  297, 374 uW
Setup slack SS / FF (flow, final)              +111.5 /     +110.9 /
                                               +220.2 ps    +218.3 ps
Hold slack SS / FF (flow, final)               +29.4 /      +27.9 /
                                               +9.7 ps      +10.0 ps
Placed cells                                   24,189       24,413
Hold and delay cells (class count)             856          1,099
Router markers                                 0            0
=============================================  ===========  ===========

4 Not Checked
=============

Only sign-off's ``grid`` and ``ir`` checks ran on the new layout. Its
timing, power, routing, DRC, LVS, port skew and goals were not run, so the
slacks above are the flow's own, and the open DDC port skew was not
measured again. Flat timing and the scan shift runs were not repeated.

The fix costs hold cells. The class count (``make top-hold-cells``) gives
1,099 hold and delay cells at the top against 856. The ADC inputs take 559
against 491, because S1 is clocked later with its root at the pin and its
arms at their groups' middle (106.2 against 99.3 ps at SS and 63.6 against
60.5 ps at FF at the tree stage). The lanes' outputs take 429 against
255: on global routes the merge registers missed hold by 18.3 ps against
13.7 ps, and the repair in the routing stage added 232 buffers against 76.
The top has 24,413 placed cells against its limit of 24,600.

The channel mouth still holds 297 cells of 374 uW: the trunk's entry buffer
``core_clk_entry`` (BUFx24) and the ADC delay, hold and slew buffers that
the repairs put outside the band's fence. They were left where they are,
since the trunk was being changed in the same release (run 037).

A first ``--only ir,grid`` run found no lane sign-off in the build folder
and gave each lane 0 mW, without a note. Its figures (1.13% and 0.99%) were
discarded, and the run was repeated after the lane's full sign-off.

The fix went into the release together with the north branch (run 037).
In the release build of run 040 the worst drop is 9.17 mV (1.31%) on VDD,
at a repair buffer in the same channel mouth (170.2, 25.1 um), and
7.90 mV (1.13%) on VSS inside ``u_lane2``.
