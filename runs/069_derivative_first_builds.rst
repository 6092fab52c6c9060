069 Derivative First Builds
===========================

This run record covers the first builds of the deep-capture derivative,
``tiac_deep_lane`` and ``tiac_deep_top``, made with ``make VARIANT=deep`` at
4 threads on cores 0 to 7 beside rebuilds of the engine. It gives what each
build showed, its cause and the fix that went into the next. The engine's
final DEFs were rebuilt after every change to a shared script and stayed
equal to run 068's (lane ``0c46a3db``, top ``a8acd4d7``).

1 Lane
======

The derivative's lane was synthesized, floorplanned, placed and routed on
the first try. Its outline comes from the engine lane's logic density,
measured by ``scripts/logic_density.tcl`` on release 1.5's macro floorplan:

::

    logic density: tiac_lane 1787.81 um2 of cells over 6114.85 um2 of core
    less 1968.75 um2 of macros and halos, 43.12%

With the derivative's 1,899.67 um2 of synthesized cells this gives a die of
73.494 x 173.340 um (12,739.4 um2), which was frozen. The derivative's
synthesis gives 112 um2 more cells than the engine's from nearly the same
RTL (11,602 cells against 12,003), mostly larger AO/OA gates and full
adders. The cause was not found; the cell area stays under its goal.

A full sign-off of the routed lane gave every check but the record (no row
yet):

=====================================  ================
Figure                                 tiac_deep_lane
=====================================  ================
Setup at SS / hold at FF               +23.0 / +2.0 ps
Cell area                              2,061.4 um2
Power, capture run                     33.08 mW
IR drop                                0.64%
Capture words checked, read cycles     2,048, 3
Coverage, mutants                      100/100%, 30/30, 20/20
=====================================  ================

The lane holds 597 hold and delay cells, above the 576 of the engine's
limit (``make VARIANT=deep hold-cells``: raw 193, ctl 122, nbr 112,
reg-to-reg 97, scan 37, SRAM 36). Its clock pin stands on the south edge
and the tree rises 171 um from it, so the control input registers near
the north edge are clocked up to 53 ps after the budgets' reference
register, and their inputs missed hold by up to 18 ps before repair
(``make VARIANT=deep lane-hold-paths``). The engine's lane, clocked from
its west edge, has none there.

2 Top
=====

The top took ten builds. Each row below gives what a build showed, its
cause and the fix in the next build.

====  ==========================================  ==========================================
No.   Seen                                        Cause and fix
====  ==========================================  ==========================================
a     Placement: setup -356.1 ps, responses       The repair put 17 ``BUFx2`` on a 300 um
      from ``u_lane7`` to the west band           net. Planned repeaters (``BUFx4``) on the
                                                  control and response nets: +33.5 ps.
b     Tree: no lanes' hub keeps the north         Lanes 169 ps after their target: legs of
      window; three rounds of column evening      136 um to the south clock pins, a lane 39
      added 74 ps                                 ps later inside, and 28 ps evening steps
                                                  that overshot an 18 ps spread. No evening
                                                  under a whole step.
c     With a 55 ps lead the window was met,       Register steps put S2 610 ps at SS, 531 ps
      but the lockup latch before an S1-band      after S1, past the half period that the
      spare flop missed hold by 136 ps            latches cover. Lane branch fed ahead of
                                                  the root.
d     Fed from the trunk's feed: lanes on         The lanes' legs are wire, which does not
      target, band 19 ps ahead at FF              speed up at FF. SLVT branch cells, 35 ps
                                                  lead (14 ps ahead); floor set to 16 ps.
e     Fed from the entry: band 19 to 30 ps        200 um of wire to the hub; back to the
      ahead at FF                                 feed.
f     Slew repair after routing: buffers up to    Buffers found by name prefix were taken
      272 um from their nets, then a kept port    for earlier ones (``slew_buffer1`` +
      buffer could not be resized                 17227 for ``slew_buffer11``). Found on
                                                  their nets; a kept driver's loads get a
                                                  buffer in front.
g     234 response nets over the slew limit as    ``BUFx4`` stages of 188.6 um among the
      extracted (up to 574 ps)                    north band's registers; response stages
                                                  of 110 um.
h     Placement moved the main tree 55 ps:        S1 held within 390 ps of S2 by delay
      S2 466 ps after S1; band 30 ps ahead at     buffers ahead of its root; north floor
      FF                                          35 ps, neighbour nets padded by the hold
                                                  repair.
i     Sign-off: slew on the test-mode net         The functional mode holds ``test_mode``
      (454 ps), a lockup latch after a            constant, so the flow's repair did not
      synchronizer stage                          read it; it reads it now. The stitch's
                                                  pattern for a synchronizer's first stage
                                                  never matched the database's escaped
                                                  names; matched without the escapes, the
                                                  stage moves inside its leaf's run.
j     Flat timing: DDC hold at FF -5.4 ps, then   Flat timing's reference, the mean over
      -0.5 ps after build i's stitch              every register with the lanes' own,
                                                  stands 66 ps after the top's at FF (331
                                                  against 265 ps). Hold margins of 10, 40
                                                  and 80 ps on the DDC ports in the hold
                                                  repair changed nothing, since it pads no
                                                  output port; taken out again, and the
                                                  miss is open.
====  ==========================================  ==========================================

Every fix stands behind a setting of the derivative's top
(``flow/deep_top/settings.tcl``) or changes nothing in the engine's
build. The lookup of slew buffers by name prefix is kept for the engine,
whose layouts were built with it; whether it misplaced any of the
engine's 20 slew buffers was not checked.

The last build gave SS setup +21.3 ps and FF hold +9.1 ps on the flow's
extraction. A whole sign-off of it with ``--record`` passed 29 checks, all
but levels, which waited for the lane's own run; with that run beside it,
levels and the power of the whole derivative (289.63 mW) passed with
``--only``. Its mutant check caught 27 of 30 (control 20 of 20). The top
holds 833 hold and delay cells, above the 658 of the engine's limit: 579
on the ADC inputs (two delay buffers put S1 55 ps later at SS, from 435.8
to 380.9 ps before S2), 54 on the neighbour nets into the lanes, 146
register to register and 30 on the scan chains (``make VARIANT=deep
hold-cells``). Flat timing gave SS setup +17.5 ps and hold +24.0 ps, and
FF setup +126.3 ps and hold -0.5 ps on ``ddc_data[97]`` and ``[71]``.

The repeater groups of the last build at placement and on the routed
layout (``make VARIANT=deep top-repeater-groups``) are given below. The
arrival is the earliest data arrival at FF at the group's lane pins and
register inputs, counted from the launching clock edge at the port.

::

    group         nets planned  repair area_um2 arrival_ff   hold_ff  setup_ss
    routed, build's extraction, propagated clocks
    raw           1544    1500      44    162.6     311.1      13.9     393.6
    nbr            456       0     496     76.0     305.5       9.7     219.7
    corr           232       0     259     20.4     360.2      45.5     283.5
    ctl             81     982    1402    316.7     305.4       9.5     216.2
    rsp            552    1152      19    119.0     350.5      63.1     210.2
    placement, ideal clocks
    raw           1544    1504      44    163.0      33.4      76.2     534.8
    ctl             73     983    1402    200.4      40.0      77.7     109.3
    rsp            552    1152      19    119.0      84.5      77.4     362.1

Each crossing of the raw broadcast to the upper row is one ``BUFx4`` stage
of up to 188.6 um, and every group keeps its setup slack at SS and hold
slack at FF on the routed layout.

3 Not Checked
=============

The derivative's main tree latency still depends on the placement, and a
placement that puts S2 beyond 390 ps after S1 costs ADC hold cells; the
window was not explored beyond the builds above. The north band's 35 ps
floor leans on the hold repair of the neighbour nets, which flat timing
checks (``make VARIANT=deep top-flat-timing``).
