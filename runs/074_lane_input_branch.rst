074 Engine Lane Input Branch
============================

This run built the engine lane from its sources to GDS several times to
find why its raw inputs took 309 of its 459 hold and delay cells in
release 1.5 (run 068, repeated byte for byte by run 073), and to mend it
by the structure of the lane's clock tree. Builds A and F ran at
``THREADS=8 CPUS=0-7``, as the release run does; the tries between them
ran at four threads side by side, so their figures are for comparison
only. Every build started from run 073's lane folder with the changed
scripts, so every stage from the floorplan on was redone.

1 Cause
=======

Build A built the tree to 10 ps, as the derivative's lane does, without
input leaves and with the route stage's minimum input delays 5 ps shorter.
Its input registers then stood at the register mean (SS 203.5 against
203.0 ps, FF 115.1 against 115.5 ps on placement wires), and only 34
stood more than 2 ps after the budgets' reference at FF, against 201 in
release 1.5. Yet it took 367 hold and delay cells, 198 on the raw inputs.

The hold probe (``make lane-hold-paths``) on its tree-stage database put
all 192 raw misses at SS and none at FF. The port minimums count from the
reference register's early clock, and the input register captures on its
late clock. With the 0.95 and 1.05 derates on a tree of 203 ps these stand
35 ps apart at SS, so a register at the mean misses the margin:

::

    Startpoint: raw_data[40] (input port clocked by core_clk)
    Endpoint: u_datapath.input_word[40]$_DFF_P_
    Corner: ss
                   186.3  186.3   clock network delay (propagated)
                    28.0  214.3 v input external delay
                    20.3  235.7 v port_buffer_raw_data_40_/Y (BUFx2_ASAP7_75t_L)
                   221.6  221.6   clock network delay (propagated)
                     8.0  229.6   clock uncertainty
                     7.4  237.0   library hold time
                          -1.3   slack (VIOLATED)

The same probe on the derivative lane finds no raw miss: its raw
registers stand 14.6 ps before its register mean at SS (162.3 against
176.9 ps) and 15.7 ps at FF, and raw_data[40] has +26.9 ps. The engine's
input leaves of release 1.5 put its input registers later, not earlier
(input mean at FF 121.9 to 123.3 ps against a reference of 115.6 ps).

2 Input Branch
==============

The input registers must stand ahead of the reference at SS without
standing so far ahead at FF that the copy into the window registers (17 ps
of hold at FF) needs cells. The tries below moved the 309 input registers
onto leaves of their own and chose the chain in front of them at the tree
stage.

=====  =======================================================  ==========================================  =====  ===
Build  Structure                                                Chain chosen, input mean FF / SS (ps)       Cells  Raw
=====  =======================================================  ==========================================  =====  ===
A      tree to 10 ps, no input leaves                           none, 115.1 / 203.5 (at the mean)           367    198
B1     input registers only, LVT leaves off the level-2 net     BUFx4, 126.3 / 219.5                        283    189
C1     B1 with the window registers in the same runs            BUFx2, 130.3 / --                           304    193
B3     LVT hub for each edge off the tree's root net            BUFx4, 126.1 / 221.8                        n/c    n/c
B4     SLVT hub, leaves and chain, window registers following   BUFx2 SLVT, 112.8 / 190.6                   132    0
C4     B4 without the window registers                          2 x BUFx4 SLVT, 128.9 / 215.0               445    279
E      B4 at eight threads, chooser on the ends alone           BUFx4 SLVT, 118.4 / 199.2                   169    50
F      E, keeping no input end under the route margin           BUFx2 SLVT, 112.8 / 190.6                   132    0
=====  =======================================================  ==========================================  =====  ===

Cells and Raw count the routed lane's hold and delay cells and its raw
class; n/c marks a try whose routed count was not read. The means are the
chooser's, on placement wires.

An LVT branch scales with the LVT tree, so any chain that puts the input
registers ahead at SS puts them as far ahead at FF: with no chain in B1
they stood 13 ps ahead at FF, and the window registers' copy missed at
224 ends before repair. An SLVT branch stands earlier against the LVT tree
at SS than at FF (SS to FF ratio 1.67 against 1.77), and the window
registers on the same leaves keep the copy inside one branch. Without
them (C4) the chooser had to keep the input registers late.

Two faults of the first chooser were found and mended on the way. It
counted scan hops, which the leaf stitch orders again after it, and it
timed the inputs against the reference register that the constraints had
named before the branch existed, one of the input registers itself: raw
ends then showed 0 ps of slack whatever the chain. The chooser reads the
constraints again after each trial, leaves out scan pins, times the input
ends to the route stage's margin (8 ps and the 5 ps shift) and keeps the
chain with no input end and the fewest other ends under the margins. Build
F's trials:

::

    chain {}                      186 ends under margin (inputs 0 after 85 other 101), input mean at FF 103.9 ps, at SS 174.1 ps
    chain {BUFx2_ASAP7_75t_SL}     99 ends under margin (inputs 0 after 39 other 60),  input mean at FF 112.8 ps, at SS 190.6 ps
    chain {BUFx4_ASAP7_75t_SL}     85 ends under margin (inputs 23 after 20 other 42), input mean at FF 118.4 ps, at SS 199.2 ps
    input branch chain {BUFx2_ASAP7_75t_SL}

With BUFx4 kept (build E), the route stage took 50 raw cells, since the
input registers' lead at FF shrank from the tree stage's estimates to the
extraction.

3 Reference Gap and Shift
=========================

The route stage times every minimum input delay shorter by the gap between
sign-off's reference register and the flow's, 14 ps in release 1.5 (run
058). On build F the route stage's reference register is
``u_datapath.u_late.u_derivative.g_product[4].product_kept[7]``, sign-off's
``u_datapath.result_pair[4]``. In sign-off's FF extraction their early
clocks are 96.61 and 96.29 ps, so sign-off's stands 0.3 ps earlier; on the
flow's own extraction 0.25 ps earlier. The shift is kept at 5 ps, the
derivative's, since at 2 ps a scan input of the derivative missed hold by
0.4 ps in sign-off (run 072). Sign-off's worst hold at FF is a scan input,
``scan_in[7]`` to ``u_datapath.input_word[141]/SI`` at +6.8 ps.

At the tree stage, on placement wires, build F's input registers stood
12.3 ps ahead of the chooser's reference register at FF (112.8 against
125.1 ps, late clocks). In sign-off's extraction they stand ahead of the
lane's register mean as follows.

=========  ==============  ==============
Registers  FF, ahead (ps)  SS, ahead (ps)
=========  ==============  ==============
raw        11.4            23.6
nbr        11.0            28.2
ctl        9.6             26.0
=========  ==============  ==============

4 Results
=========

The table gives build F's hold and delay cells by class against run 068's.

======================  =======  =======
Class                   Run 068  Build F
======================  =======  =======
raw_data_inputs         309      0
nbr_data_inputs         75       0
ctl_inputs              0        0
rst_inputs              1        1
sram_pins               11       15
scan_shift              43       34
register_to_register    19       82
other                   1        0
Total                   459      132
scan lockup latches     4        22
======================  =======  =======

The register-to-register class grew by the hops out of the branch: the
window registers' copy into ``raw_pipe[0]`` and the short paths from the
input and window registers into the datapath, 51 ends under 10 ps at FF
before repair. The lockup latches stand where scan hops pass between the
branch's leaves and the tree's. The SRAM pins' class grew on the
coefficient bank's write inputs from the control port's registers
(``u_ctrl.request_wdata`` and ``request_addr``): the tree stage's SRAM gate
choice left the bank 9.4 ps of hold at FF, against 12.6 ps in run 073,
under the 10 ps margin, while the capture banks gained (22.5 to 41.5 ps
against 13.4 to 21.4 ps).

Build F's lane gives SIGNOFF PASS (29 passed) with setup +29.1 ps and hold
+6.8 ps, cell area 1,926.5 um2 and 26.46 mW (run 073: 1,927.4 um2,
26.17 mW). The tree has 140 buffers against 94, and the lane's register
insertion rose from 98.8 to 106.4 ps at FF and from 154.3 to 184.3 ps at
SS, which the top's balance takes up (run 075). The lane's one
route-stage design repair buffer stands inside the box of its nets.

Not done: the chain is chosen among six on placement estimates, and the
reference gap was measured on this one build.
