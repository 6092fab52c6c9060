==================================
017 Top: Routing and Final Layout
==================================

1 Run
=====

The top of run 016 was taken to a routed, filled and streamed layout by
``make -f Makefile -f flow/backend.mk -f flow/top_backend.mk top-final
top-gds`` (flow/top/route.tcl, flow/top/slew_eco.tcl, flow/top/finish.tcl,
flow/common/gds_top.py),
with 7 threads pinned to cores 8 to 14. Signals route on M2 to M7 and
clocks on M4 to M7; M8 and M9 carry only the supply mesh. The databases are
``9_route.odb``, ``9_eco.odb`` and ``final.odb`` with ``final.def``, ``final.v``,
``final.spef`` and ``final.gds`` in ``build/flow/tiac_top``. Three trials
came before the layout kept (017a to 017c); their causes and fixes follow.

2 Causes and Fixes
==================

2.1 Buffering on global routes (017a)
-------------------------------------

The lane's routing script runs repair_design on the global routes. At the
top it took most nets into and over the lanes for too near their limits and
buffered them. The repair that followed took back 9,209 of the buffers, and
the incremental route then overflowed.

::

    [INFO RSZ-9914] 11404 nets meet their limits too narrowly for what routing may add.
    [INFO RSZ-9972] Found 6769 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 24400 buffers in 19385 nets.
    [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 91337.

Only 25 nets broke a limit on those routes. The top's routing stage
therefore repairs timing alone on global routes and routes again in full
after it. The few nets that come near the slew limit are buffered by name:
each net over 80% of the kit's 320 ps gets a strong buffer halfway between
its driver and the middle of its loads.

2.2 Hold on global routes (017b)
--------------------------------

The first routed top met timing (setup +72.9 ps at SS, hold +9.4 ps at FF),
but hold repair on global routes added 1,846 cells, most of them on the
lanes' outputs into the merge register. The tree builder had moved the
trunk to the registers' centre and planned its first levels from there.
Put back at the die centre, the root reached the north band through 200 um
of wire, and the merge registers were clocked 89 ps after the S2 registers
at FF. The lines below are from that path on global routes.

::

    24.7   67.3 ^ core_clk_root7310/Y (BUFx24_ASAP7_75t_L)
   109.9  186.9 ^ clkbuf_1_0_0_core_clk_root7295/Y (BUFx24_ASAP7_75t_L)
    85.5  272.4 ^ clkbuf_2_1_0_core_clk_root7295/Y (BUFx10_ASAP7_75t_L)
   ...
   1.4  357.2 ^ u_stream.merge_data[209]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        -39.3   slack (VIOLATED)

The trunk is now held in place while the trees are built. On global routes
the register trees also came out about 40 ps slower at FF than estimated,
so the lane branch is balanced again there at FF, before hold repair.

2.3 Sign-off items of 017b
--------------------------

A first sign-off of 017b, stopped during drc to make room for the kept
layout (run 019), had failed three items by then: port_buffers, hold in the
shift mode and ir. The last is the grid's and stays (run 019). Six cfg_in_data
inputs met logic directly, because setup repair had taken out the repeaters
behind them: every signal port now gets a buffer of its own, kept from the
repairs. In the shift mode the reset pins are timed as data into the
synchronizers' first stages, where the functional mode in which the flow
repairs has no hold check. Three ends missed by up to 49 ps at SS, and six
buffers behind each reset pin's buffer now hold the data back.

3 Result
========

The table below gives the first routed top and the layout kept, from
``reports/final.txt``. Figures are the flow's, on wires extracted from the
routed layout.

===============================  ==============  ==============
Figure                           017b            Kept
===============================  ==============  ==============
Setup slack, SS                  +72.9 ps        +64.2 ps
Hold slack, FF                   +9.4 ps         +2.9 ps
Hold slack, SS                   +25.8 ps        +14.8 ps
Hold cells at the top            3,206           1,932
Cells (taps and fill aside)      25,256          24,190
Cell area                        4,389.5 um2     4,306.0 um2
Nets over the slew limit         6               0
Router markers                   0               0
===============================  ==============  ==============

Global routing left no overflow: 122 gcell edges exceed the 75% capacity
kept for the detailed router, by 127 tracks, with free tracks on all of
them. The lines below are the kept run's global route, its repairs and the
detailed route.

::

    groute_setup_slack_ss_ps     17.1
    groute_hold_slack_ff_ps      -29.7
    balance route, round 3 at ff: top registers 312.7 ps, lane registers 311.2 ps
    repaired_setup_slack_ss_ps   55.7
    repaired_hold_slack_ff_ps    6.2
    slew: 5 nets buffered
    [INFO DRT-0199]   Number of violations = 0.

The hold margin of 10 ps on global routes shrank to 2.9 ps on extracted
wires. After detailed routing, extraction read the slew limit broken on
three nets that global routing had put under it: the top of the scan
enable tree behind a BUFx2, and two nets from strong buffers in the south
band far from the S2 registers of columns 2 and 3 that they feed (up to
63.2 ps over in the flow, 70.8 ps over at SS in sign-off, run 019). A repair
on the extracted wires (flow/top/slew_eco.tcl, stage ``9_eco.odb``) sizes
the weak buffer up to BUFx24 and splits each long net with a buffer at its
loads, with every other cell locked; the six touched nets lose their wires
and are routed again::

    slew eco: 3 nets over the limit
    slew eco: net9, rebuffer9 from BUFx2_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    slew eco: net6018, buffer at 252.954 19.035
    slew eco: net6026, buffer at 255.69 18.855
    slew eco: 6 nets routed anew, 0 router markers

Slacks are unchanged by it, and no net breaks a limit afterwards.

A pass on global routes that took every net over 80% of the limit and put
its buffer halfway to the loads (017c) made it worse: the buffers stood over
the lanes, were legalized far away, and the worst slew rose to 560 ps.

The picture of the routed top is ``runs/top_routed.png``.

4 Not Checked
=============

The flow's timing reads one extraction for both corners, as sign-off does
for ASAP7. The GDS holds the lanes' own GDS and the kit's cells, with the
fakeram macros as black boxes; drc and lvs are sign-off's (run 019).
