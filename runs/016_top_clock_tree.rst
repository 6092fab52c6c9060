==========================================
016 Top: Scan Chains and Clock Trees
==========================================

1 Run
=====

The placed top of run 012 (RTL 335a646) was stitched and given its clock
trees by ``make -f Makefile -f flow/backend.mk -f flow/top_backend.mk
top-cts`` (flow/top/stitch.tcl, flow/top/cts.tcl), against the routed lane's
views in ``build/flow/tiac_lane/views``. Runs used 7 threads pinned to cores
8 to 14. Figures are on estimated wires unless named otherwise.

2 Scan Chains
=============

The top's 5,732 scan flops were traced from their clock pins to their clock
port. The 5,220 core_clk flops form chain 8 and the 512 cfg_clk flops chain
9, so no chain changes clock. Each runs in 5.4 um strips from the south edge
up, alternately east and west. A synchronizer's first stage at either end of
a chain changes place with the nearest other flop, and the stitch stops if
one is left there. Chains 0 to 7 pass chain k of u_lane0 to u_lane7 in turn.
The table below gives the record in ``build/flow/tiac_top/scan_chains.rpt``.

=====  =====  ===============  ===========
Chain  Flops  Scan wire (um)   Output cell
=====  =====  ===============  ===========
0      2,896  1,395.6          buffer
1-6    2,880  1,396.7-1,403.0  buffer
7      2,888  1,404.2          buffer
8      5,220  10,071.4         buffer
9      512    1,209.6          buffer
=====  =====  ===============  ===========

Each lane chain passes its data uninverted and eight lanes hold an even
count of flops, so chains 0 to 7 keep the polarity of the top's own cell at
scan_out[k]. Chains 8 and 9 are even. ``make -f Makefile -f
scripts/checks.mk scan-shift-top`` on the routed netlists passed all ten
chains (28,796 flops, 256 bits each). With the faulty description
(``scan_shift.sh top --bad``) it failed exactly chains 0, 1 and 2. The
scan_en net reached every scan flop and lane through 365 buffers from the
placement repair, with 32 loads on its widest net.

3 Clock Trees
=============

3.1 Cause
---------

With the lanes' clock pins left on core_clk, the tree builder balanced the
lanes' published insertion (max_clock_tree_path, 137 ps at SS) inside one
tree from the south pin, 6 to 11 levels deep. The top's registers then spread
over 172 ps, and hold after the tree missed by 66.9 ps at SS. The lines
below are from that trial.

::

    [INFO CTS-0102]  Path depth 6 - 11
    [INFO CTS-0901]  Latency 275.8 - 447.8 ps, skew 172.0 ps, largest slew at a register 33.8 ps
    ss setup 30.46 hold -66.93
    ff setup 153.27 hold -53.11

3.2 Fix
-------

core_clk is carried from its pin up the channel east of lane column 1 to a
root buffer at the die centre (173.0, 125.0 um), and the register trees are
built below it with the lanes' clock pins taken off. The three trunk buffers
are held in place while the trees are built: left free, the tree builder
moved them to the registers' centre, and a root put back afterwards left the
north band 89 ps behind the south band at FF (run 017, trial 017b). The lanes
get an H of their own from the root: a hub in the row channel, an arm between
each pair of columns, and one driver a column in the channel west of it,
halfway between its two lanes' clock pins. A column more than 10 ps ahead of
the latest would get a delay buffer (none was needed), and the earlier of the
two branches gets a buffer at its head until the lanes' registers (pin
arrival plus the view's insertion at the pin's slew) and the top's registers
lie within 12 ps at SS. The lane branch took three.

::

    lane columns, round 0: 0 238.905 1 240.26225 2 241.01225 3 240.82825
    balance tree, round 0 at ss: top registers 424.4 ps, lane registers 376.2 ps
    balance tree, round 3 at ss: top registers 424.0 ps, lane registers 424.6 ps

3.3 Result
----------

The table below compares the trial and the tree kept, before timing repair.

===============================  ============  ============
Figure                           Stock tree    Own tree
===============================  ============  ============
Top registers, mean, SS          414.0 ps      424.0 ps
Lane registers, mean, SS         about 436 ps  424.6 ps
Top registers, mean, FF          254.7 ps      276.1 ps
Lane registers, mean, FF         about 274 ps  264.8 ps
Lane clock pins, SS              295.4-315.2   287.0-289.5
Register skew (tree builder)     172.0 ps      23.6 ps
Hold slack after tree, SS        -66.9 ps      -36.3 ps
Hold slack after tree, FF        -53.1 ps      -34.2 ps
===============================  ============  ============

The stock tree's lane figures are the pin arrivals of u_lane0, 3, 4 and 7
plus the view's insertion. cfg_clk has a tree of 19 buffers in the west band
(95.2 ps at SS, skew 1.2 ps). After repair at both corners the top met setup
by 35.1 ps at SS and hold by 10.0 ps at FF with 1,131 hold cells, against
1,532 in each lane. ``report_clock_skew`` counts the lanes' clock pins as
sinks and reads about 200 ps, which is their intended lead, not skew.

The same stage gives every signal port a buffer of its own (510) and puts
six buffers behind each reset pin's buffer; run 017 gives the reasons.

4 Not Checked
=============

The insertion of the lanes is read from their SS and FF views, not from
their netlists; flat timing (run 018) checks it. The trunk (67 ps at FF
on global routes) is shared by every path and costs no skew, but it makes
the whole tree long, which run 018 finds at the ADC inputs.
