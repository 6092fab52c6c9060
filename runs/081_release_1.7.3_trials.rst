081 Release 1.7.3 Trial Builds
==============================

Release 1.7.2's ``make signoff`` exits with 2: the derivative's tree gap
check fails on its north band row, and the run's output holds FAIL lines
of planted faults that the tests expect, which read as failures of the
design. The trials first rebuilt release 1.7.2 at c8a2bf7 on this machine
in an empty build folder, as ``make engine-signoff THREADS=8 CPUS=0-7``
beside ``make VARIANT=deep derivative-signoff THREADS=4 CPUS=8-11``. All
four final DEFs equal run 080's (lane ``6907cfaf``, top ``1c36bb5a``, deep
lane ``45dd733d``, deep top ``e1a6cedf``), every engine check passed, and
the derivative's failed only on the north band row (tree 7.1 ps, sign-off
3.2 ps, gap -3.8 ps against at least 0).

The derivative top was then built twice from the copied stages of that
build, at 4 threads, and signed off on its own beside a copy of the deep
lane's sign-off run, which judged the same GDS.

1 Planted Faults in the Output
==============================

The derivative's part of the run printed, among others:

::

    FAIL  scan chains 6
    FAIL  no utilization rule of the engine
    FAIL  logic density setting 0.54
    FAIL  pins on their sides: {raw_data[0] on bottom, not top} ...
    FAIL  core_clk at its strap gap (36.732 93.393, aim 36.733 90.885)
    FAIL  core_clk -0.432 um clear of the M6 straps (at least 1)
    flat timing: negative slack: hold_slack_ff_ps                     -0.5
    Error: slew_buffer_read.tcl, 172 slew buffer read: slew_buffer035049 60.0 um outside ...

Each is the refusal of a planted fault: the derivative's faulty settings
(``test-check-floorplan``), the clock pin moved onto a strap
(``test-clock-pin``), a negative flat slack (``test-flat-verdict``) and a
moved slew buffer (``test-slew-buffers``). The engine's part printed the
planted tree gap bound and the faulty scan descriptions likewise. The
tests now print these lines after ``refused as planted:``, and
``test-scan-shift`` names each planted fault before its run log. A test
still fails when its expected refusal is missing (commit c106369).

2 North Band Floor
==================

The derivative's settings hold the north band at least 0 ps after the
lanes' register mean at FF at the tree stage, and the tree gap check
bounds the band's gap from the tree stage to sign-off by the same floor
(at least 0 ps). In every release run since release 1.7 the band moved
toward the lanes instead: by 7.4, 4.2 and 3.8 ps (runs 076, 078 and 080),
and in run 076 it stood 0.5 ps ahead of them in sign-off. The floor is now
8 ps, which covers the largest of these, and the bound follows from it
(at least -8 ps). The balance put in two delay buffers ahead of the north
hub, as before, and then sized the hub down until the band cleared the
floor:

::

    north window: DDC 20.4 ps after the register mean at SS (at most 34.4), band 7.1 ps after the lanes at FF (at least 8.0)
    north window: DDC 18.3 ps after the register mean at SS (at most 34.4), band 4.6 ps after the lanes at FF (at least 8.0)
    north window: DDC 18.7 ps after the register mean at SS (at most 34.4), band 4.0 ps after the lanes at FF (at least 8.0)
    north window: DDC 23.5 ps after the register mean at SS (at most 34.4), band 6.5 ps after the lanes at FF (at least 8.0)
    north window: DDC 28.8 ps after the register mean at SS (at most 34.4), band 9.7 ps after the lanes at FF (at least 8.0)
    north branch: hub BUFx8_ASAP7_75t_L

The settings' note that a floor of 5 ps was out of reach dated from run
072's structure and no longer held.

3 Slew ECO (Build a)
====================

Build a, with the new floor alone, failed sign-off on one pin:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 1 pins over; worst slew_eco235079/A 0.3659 ns (at most 0.32)

The net is a control word into lane 2, ``ctl_epoch``, whose planned
repeater stands at the west edge (5.5 um) and whose one load stands in the
row channel 195 um east. The slew ECO first sized that repeater from
``BUFx4`` to ``BUFx24``. After its hold repair the net still read over
300 ps, and the ECO put a buffer at its loads' middle, which for one load
is beside the load, so the whole wire stayed on the driver. In release
1.7.2's build the route stage's slew buffer had stood at the same place
and the net passed sign-off. Where the loads' middle stands more than
100 um from the driver, the ECO now puts the buffer halfway along the wire
(commit 7acced8). In build b it stands at 103.7, 195.2 um in the row
channel, and sign-off's slew items pass. The engine's top built with the
new ECO gives the same final DEF (``1c36bb5a``).

4 Build b
=========

Sign-off with ``--record`` gave SIGNOFF PASS (29 passed), and the recorded
figures were committed in the release commit cc341c9. Every own check of
the derivative passed, the tree gap check among them:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -23.2   -16.2     7.0    -3 to 17     PASS
ddc_after_mean_ss           28.8    26.6      -2.2   <= 10        PASS
north_after_lanes_ff        9.7     4.7       -5.0   >= -8        PASS
s2_after_s1_ss              355.4   349.7     -5.6   <= 54        PASS
==========================  ======  ========  =====  ===========  ======

The derivative top's figures are given below beside release 1.7.2's
(run 080). Its lane is unchanged.

===========================================  ================  ================
Figure                                       Run 080           Run 081, b
===========================================  ================  ================
Setup at SS / hold at FF                     +30.8 / +6.5 ps   +36.5 / +3.4 ps
Cell area, its own cells                     4,242.6 um2       4,239.7 um2
Power, whole derivative                      288.58 mW         288.36 mW
Port skew figure (shift mode)                43.9 ps           35.2 ps
Hold and delay cells                         541               497
Lane input hold cells                        51                10
Placed cells                                 25,870            25,794
IR drop, worse rail                          0.93%             0.92%
SLVT share, final DEF                        7.53%             8.04%
Flat setup / hold at SS                      +17.7 / +25.2 ps  +17.7 / +22.4 ps
Flat setup / hold at FF                      +144.7 / +8.6 ps  +144.0 / +8.6 ps
1.0 GHz bin, setup at SS                     +136.3 ps         +141.5 ps
Mutants caught                               27 of 30          27 of 30
===========================================  ================  ================

Sign-off's worst hold at FF is now the S2 register ``u_stream.raw_data[145]``
into lane 0 (+3.4 ps). The hold cells on the lanes' inputs fell from 51 to
10, and the mechanism was not read.

5 First Release Run
===================

A first release run at 3d096ec, one ``make -k signoff THREADS=8 CPUS=0-7``
in a fresh clone, exited 0 in 35 minutes 39 seconds with SIGNOFF PASS at
all four levels and every own check passing. Its four final DEFs equal
those of run 082. Its output still printed the planted counts of
``test-hold-limits`` as plain verdict lines:

::

    hold-cells: lane 459 over its limit 230
    hold-cells: lane raw_data class 309 over its limit 30
    test-hold-limits: counts over the limits were refused

That test now shows them after ``refused as planted:`` as well (commit
94ab095), and the release commit was made again on top of it (cc341c9),
with the same recorded figures. The clone's sign-off runs had no lock to
compare (lock not applicable), and ``make ci`` in a second clone failed
its lock step for the same reason, because the folder beside the clones
held no copy of the lock. The lock was copied there before run 082, and
the release bars and CI of this run were stopped.
