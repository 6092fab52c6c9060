==============================================
013 Lane: Scan Chains, Clock Tree and Routing
==============================================

1 Run
=====

The lane of run 011 (RTL 335a646, TAP_PAIRS 8) was taken from its placed
database to a routed and filled layout, a GDS and its hand-off views by
``make -f Makefile -f flow/backend.mk lane-backend`` at flow commit 4735f20,
in a clean checkout of that commit. Layout runs used 8 threads pinned to
their own cores. The stages and their databases are ``7_stitch.odb`` (scan
chains), ``8_cts.odb`` (tree and repair), ``9_route.odb`` (global route,
repair, detailed route) and ``final.odb`` with ``final.def``, ``final.v``,
``final.spef`` and ``final.gds``, all in ``build/flow/tiac_lane``.

A first pass (013a) ran the same steps on the lane at TAP_PAIRS 6 (RTL
7656fe9) and gave the causes in section 4.

2 Scan Chains
=============

The 2,883 scan flops are cut into eight bands by height, one band a chain,
in the order of the scan_in pins on the west edge. Each chain runs east
along the lower half of its band and back west along the upper half. The
chains are given below, with the scan wire as the sum of the distances
between neighbours.

=====  =====  ==============  ===========
Chain  Flops  Scan wire (um)  Output cell
=====  =====  ==============  ===========
0      362    852.7           buffer
1      360    699.5           buffer
2      360    609.9           buffer
3      360    683.9           buffer
4      360    956.4           buffer
5      360    948.3           buffer
6      360    900.2           buffer
7      361    611.7           inverter
=====  =====  ==============  ===========

The kit's scan flop has only QN, so every stage inverts. Chains are cut to
even lengths, and the one odd chain (7) ends in an inverter in place of its
port buffer, so every chain passes its data from scan_in[k] to scan_out[k]
without inversion. Hold repair later put inverter pairs into some scan
paths, so the polarity of a flop does not follow from its place alone: the
trace of the routed netlist (``make lane-check-chains``) lists every flop
with its place and polarity in ``scan_order.txt``. It found all 2,883 flops
on the eight chains, each chain non-inverting, and ``test-check-chains``
saw it refuse a netlist with one flop fed from another chain's input. The
lane has no synchronizer, so no chain ends on one.

3 Clock Tree and Hold
=====================

The tree is built with its skew bounded to 20 ps and buffers only. The
five SRAM clock pins are taken off before the tree and hung after it on the
nearest leaf that drives registers, which keeps them with the registers
rather than on a tree of their own. The tree figures are given below.

=================================  ==========================
Figure                             Value
=================================  ==========================
Sinks                              2,883 flops, 3 clock gates
Clock buffers                      98, path depth 4 to 5
Latency at SS, estimated           146.3 to 158.7 ps
Tree skew, estimated               12.4 ps
Latency at SS, sign-off            133.7 ps (mean)
Register skew, sign-off            14.7 ps
Port register skew, sign-off       7.1 ps
Largest clock pin slew, TT         50.4 ps
=================================  ==========================

The hold ends that the tree left under the 10 ps margin, at either corner,
are counted below. Ports have a minimum delay of 0 from the mean arrival,
and the SRAMs need 50 ps of hold.

==============================  ====
Hold ends under 10 ps           Ends
==============================  ====
Port inputs into registers      311
SRAM inputs                     165
Scan inputs (shift paths)       248
Register to register            2
==============================  ====

Shift paths are timed with the functional ones during repair (scan_en is
released from case analysis there), at the functional period. Repair added
1,532 hold buffers in all, 10.6% of the cells.

4 Causes and Fixes
==================

4.1 SRAM pins off the M4 tracks
-------------------------------

The first detailed route stopped before it began::

    [ERROR DRT-0073] No access point for u_coef.u_coef_bank.u_sram/rd_out[0]
    (fakeram_32x46). 652 pins have none (fakeram7_128x64/addr_in[0] N: 4, ...
    652 pins of blocks lie on no track of their layer

The SRAMs stand on the row grid (capture banks at y = 3.240 + n x 23.760
um), which puts the centres of their M4 pins 24 nm off the M4 tracks (0.012
+ n x 0.048 um), half a pitch, and the coefficient bank 6 nm off. The
clock tree stage now moves each SRAM by the least step that puts its pins
on tracks (-24 nm for the capture banks, +6 nm for the coefficient bank).
The SRAM grid's vias stay inside the moved 96 nm supply bars, and the grid
check passed at sign-off. The route then closed in six passes, with 1,110,
291, 137, 50, 24 and 0 violations.

4.2 Ports that meet logic
-------------------------

A timing check of 013a failed ``port_buffers`` on ctl_valid, nbr_valid and
raw_valid, which fed gates directly. Every signal port now gets a buffer
of its own beside its pin before the tree (351 ports), so the top also
sees one known cell at each port.

4.3 Clock pin slew
------------------

The full sign-off of 013a failed the clock slew limit::

    fail slew/func/TT: 66.141 ps (at most 60), u_ctrl.rsp_data[44]$_DFF_P_/CLK;
    28 of 2807 pins over

All pins over 55 ps sat on the three leaves that had taken an SRAM clock
pin, whose pin and wire load a leaf about as much as its 30 registers. The
leaf that takes an SRAM is now sized up to BUFx12f_ASAP7_75t_L. The largest
clock pin slew at TT fell to 50.4 ps.

5 Result
========

The figures of both passes are given below, from sign-off where it ran.

================================  ===============  ===============
Figure                            013a (TAP 6)     013b (TAP 8)
================================  ===============  ===============
Setup slack, SS (sign-off)        +54.6 ps         +60.6 ps
Hold slack, FF (sign-off)         +8.1 ps          +8.8 ps
Clock pin slew, TT (sign-off)     66.1 ps          50.4 ps
Cells (taps and fill aside)       14,006           14,384
Hold buffers                      1,706            1,532
Global route overflow             none             none
Router violations                 0                0
Wire length                       76,102 um        76,845 um
Vias                              123,494          126,746
Utilization (cells, taps, SRAMs)  58.00%           57.66%
SLVT share                        7.60%            5.62%
================================  ===============  ===============

Setup and hold of 013b through the flow, at SS and FF, are given below.

=======================  =========  ========
Stage                    Setup, SS  Hold, FF
=======================  =========  ========
After tree and repair    +47.6 ps   +10.0 ps
Global route, repaired   +47.0 ps   +10.0 ps
Extracted, flow          +53.5 ps   +9.3 ps
Sign-off                 +60.6 ps   +8.8 ps
=======================  =========  ========

6 Open and Not Checked
======================

Global routing keeps 25% of every layer back. At 013a and 013b no gcell
edge went over that adjusted capacity. Two trial routes, one before the
port buffers and one with the clock gates held at their RTL size, each left
one gcell edge one track over it, with free tracks. In the first it lay at
the capture bank pins (x 49.6 to 50.2 um, y 71.3 to 71.8 um). Detailed
routing was clean in both.

The SRAM moves belong to the macro placement, which still puts the SRAMs
off track. The tree builder sizes the three clock gates to
ICGx8DC_ASAP7_75t_SL. Held at ICGx1_ASAP7_75t_R they made the tree balance
to their slow branches (226.7 ps of latency and 194 tree buffers), so they
are left free. Shift paths were repaired at the 1.0 ns period, not at the
10 ns shift period. The chains were traced in the netlist and not
simulated here.
