072 Derivative Clock Distribution
=================================

This run record covers the redesign of the derivative's clock distribution
for release 1.6.1: the budgets taken from run 070's layout before any
structure was tried, the structure chosen and why, and the builds a to i
with their figures at the tree stage, on the flow's extraction and in
sign-off. Every build was made with ``make VARIANT=deep`` at 8 threads on
cores 0 to 7. The engine was rebuilt beside them on cores 12 to 14 after
each change to a shared script, and its final DEFs stayed equal to run
068's (lane ``0c46a3db``, top ``a8acd4d7``).

1 Budgets
=========

The budgets were read on run 070's routed layouts with ``make VARIANT=deep
top-clock-budget``, which runs the flat timing session of each corner and
then reads the clock arrival at every register of the flat netlist, on the
flow's extraction. Sign-off's mean, from its own timing tables, counts the
top's 5,456 core_clk register clock pins alone: the S1 registers and
latches and the lockup latches are members, the lanes' registers are not
(Design Specification, section 10.1.3). Flat timing's reference counts
every register, the lanes' 19,608 with them.

=========================================  ===========  ===========
Run 070, flow's extraction                 SS (ps)      FF (ps)
=========================================  ===========  ===========
Top's register mean (sign-off's members)   419.6        277.6
Lanes' register mean                       455.1        314.6
Flat reference                             449.9        308.4
Lanes after the top's mean                 +35.5        +37.0
Lanes after S2                             +4.8         +7.6
Latest DDC register after the top's mean   +40.2        +20.2
Latest S2 register after the top's mean    +53.5        +48.7
S2 after S1                                323.0        229.4
Arrival at the lanes' clock pins           264.4-276.7  194.4-206.5
Lane insertion (register mean less pin)    184.1        113.9
=========================================  ===========  ===========

The lanes hold 78% of the flat netlist's registers, so the flat reference
stands 0.78 of the lanes' offset after the top's mean (30.8 ps at FF here;
the plan's 66 ps was read on run 069). Flat DDC hold missed by 0.5 ps at
FF against that reference, and sign-off's port skew figure, 65.3 ps, was
the shift mode's on an S2 register at SS, 21 ps over 44.4 ps. The budgets
set from this were:

- Lanes against the top's mean at FF: at most +23 ps (at least 14 ps
  earlier than +37.0), and at SS within a few ps of it, so that the flat
  reference follows the top's own. The merge register's hold on corr_data
  (45.5 ps at FF in run 069) is the cost on the other side and must stay
  positive.
- Main tree: S2 within 390 ps of S1 at SS without the two delay buffers
  ahead of S1's root (S1 at 79.3 ps instead of 129.8 ps at the tree stage),
  which puts S2 at most about 470 ps at SS, and every port register,
  S2's included, within 44.4 ps of the top's mean in sign-off.
- Lane path: pins and insertion that move with cells at both corners, so
  that the lanes' offset from S2 is the same at SS and FF.
- Raw inputs: the flat hop into the lanes' raw inputs keeps positive hold
  at FF with no more cells on the 1,544 raw nets than the planned
  repeaters (13.9 ps in run 069, 13.2 ps in run 070's flat timing).

2 Structure
===========

The lane's clock pin went inside the lane, over the middle of its logic
region, on M5 under an M6 strap gap (Design Specification, section 16.1).
The tree then reaches both ends of the 166 um logic region from its middle
instead of rising 171 um from the south edge. A pin on M6 was tried first
(build a): the lane routed and its hold cells fell to 223, but sign-off's
routing check refused a net above the lane's top signal layer, M5
(``fail top_layer: 1 nets above M5: core_clk on M6``), and the pin moved
to M5.

At the top each lane's pin is reached by a leg driver of its own in the
channel west of the lane, level with the pin, about 40 um from it, behind
the column driver, so that the lane path is six cells from the port and
no wire longer than about 100 um. The main tree was the tree builder's
from the die centre, whose S2 registers stood 40 ps earlier as extracted
than at the tree stage and whose latency moved 55 ps between placements
(run 069). It is now of fixed structure: the root feeds a hub on the south
band and one on the west band through a repeater each, each hub feeds
three (south) or four (west) taps through a repeater each, and each tap a
tree of branch drivers for eight leaves and leaf drivers for 16 registers.
The top's six clock gates are fed beside the taps. The tree builder builds
only cfg_clk's tree. Taps and gates are evened at SS by buffers and then
by their own size, each counting its own bias: how much later it stood in
sign-off than at the tree stage in build h.

3 Builds
========

Each row gives what the build showed and the change in the next.

====  ==========================================  ==========================================
No.   Seen                                        Cause and change
====  ==========================================  ==========================================
a     Lane, pin on M6: 223 hold cells; sign-off   Pin on M5, the lane's top signal layer,
      refused the net above M5. Top: flat SS      with M5 kept clear around it.
      setup -18.0 ps in u_loop, launch clock
      205 ps after capture; top hold cells 838    The tree builder built the gates' trees
                                                  from ICGx1 cells hung on the taps' local
                                                  trees; gates fed beside the taps instead.
b     Tree stage: one south tap 76 ps after the   The tree builder gave that tap's local
      other                                       tree one level more; local trees of
                                                  fixed branch and leaf drivers instead.
c     Top: flat SS +21.1 ps, FF hold +4.3 ps;     Lane: 119 input registers after the
      top 459 hold cells; sign-off port skew      budgets' reference at FF; their own
      45.8 ps (shift, a west-band register);      leaves put them later, not earlier.
      slew 322.5 ps on a slew buffer moved onto   Tree bound 10 ps for the derivative and
      a lane. Lane: 590 hold cells                no input leaves; slew buffers kept off
                                                  the lanes and inside their bands.
d     Lane 106 hold cells; sign-off hold -0.4 ps  Input reference shift 2 to 5 ps. Top:
      on a scan input (input reference shift 2    west band 23 ps later against S2 in
      ps). Top: hubs, 3 + 4 taps; 715 hold        sign-off than at the tree stage; biased.
      cells, 198 on the neighbour nets; sign-off  North band held after the lanes at FF.
      port skew 51.7 ps (functional, ctl_bus)
e, f  Tree stage stopped: the north band could    Floor 0 ps (band not ahead of the lanes
      not stand 5 ps after the lanes at FF with   at FF); DDC tree-to-sign-off gap 10 ps
      the DDC within its SS bound                 as measured, for the engine's 20.
g     Top 607 hold cells (neighbour 106); flat    A logic cell driving 98 um to a slew
      SS +18.4, FF hold +8.2 ps; sign-off port    buffer at its loads' middle; the buffer
      skew 43.7 ps; slew 343 ps on that buffer    goes beside such a driver.
h     Sign-off port skew 45.9 ps (shift, S2's     South taps 16 ps apart in sign-off that
      last_valid)                                 the tree stage had within 2 ps; each tap
                                                  and gate biased by its own gap.
i     Every target met (below)
====  ==========================================  ==========================================

Tree-stage figures (SS, ps) beside those of the flat session on the
flow's extraction and of sign-off are given below for builds c, d and i.
"Lanes" is the lanes' register mean, "top" the top's register mean with
sign-off's members.

=====  ==========================  ==========================  ===============================
No.    Tree stage                  Flow's extraction           Sign-off
=====  ==========================  ==========================  ===============================
c      S2 428.2, lanes 410.5,      S2 407.2, lanes 397.7,      port skew 32.0 (func),
       top 392.4, DDC +8.1         top 385.0, DDC +12.1        45.8 (shift)
d      S2 448.1, lanes 425.5,      S2 436.8, lanes 413.1,      port skew 51.7 (func),
       top 416.4, DDC +3.3         top 414.9, DDC +2.5         58.6 (shift); DDC +1.8
i      S2 450.8, lanes 433.2,      S2 443.6, lanes 423.8,      port skew 26.7 (func),
       top 417.6, DDC +26.9        top 415.6, DDC +20.1        39.6 (shift); DDC +17.5
=====  ==========================  ==========================  ===============================

The derivative's gap between the tree stage and sign-off differs by band:
the DDC registers stood 1.5 ps nearer the mean in sign-off in build d
(the engine's 13 to 17 ps later, for which the balance keeps 20 ps), the
west band 23 ps later against S2, and the south taps up to 16 ps apart.
The tree stage's DDC bound now keeps 10 ps, and each tap and gate its own
bias (``flow/deep_top/settings.tcl``).

4 Build i
=========

Build i is the structure of the release. Its figures are given below.

=================================================  ================  ================
Figure                                             Run 070           Build i
=================================================  ================  ================
Lane hold and delay cells (limit 576)              597               108
Top hold and delay cells (limit 658)               833               575
Flat timing SS setup / hold                        +17.5 / +24.0     +18.4 / +12.4
Flat timing FF setup / hold                        +126.3 / -0.5     +144.9 / +8.2
Port skew in sign-off, func / shift, SS            31.5 / 65.3       26.7 / 39.6
Lanes after the top's mean, SS / FF (flow)         +35.5 / +37.0     +8.2 / +9.7
Lanes after S2, SS / FF (flow)                     +4.8 / +7.6       -19.8 / -4.6
S2 after S1 at SS, tree stage / sign-off           380.9 / 345.9     371.2 / 372.2
Delay buffers ahead of S1's root                   2                 0
Merge register's hold on corr_data at FF (flat)    46.0              13.1
Raw inputs' hold at FF (flat)                      13.2              12.3
=================================================  ================  ================

The raw group (the S2 copies into the lanes' ``raw_*`` pins, 1,544 nets)
was read with ``scripts/repeater_groups.tcl`` before routing, on the tree
stage's database with propagated clocks and placement wires, and on the
routed layout with the flow's extraction. Its earliest data arrival at FF
at the lanes' pins and its hold slack at FF were:

::

    group         nets planned  repair area_um2 arrival_ff   hold_ff  setup_ss
    tree stage, placement wires, propagated clocks
    raw           1544    1501      46    163.3     295.3      19.2     387.0
    routed, flow's extraction, propagated clocks
    raw           1544    1498      46    163.0     292.1      12.2     388.0

The raw nets kept their planned repeaters and took no hold cell at the
top, and their hold at FF fell from 19.2 ps before routing to 12.2 ps as
extracted (13.9 ps in run 069).

The hold and delay cells by class were, in the lane, raw 0, neighbour 57,
control 0, SRAM 10, scan 15, register to register 26 (108), and at the
top, ADC 386, neighbour nets 68, merge 7, scan 56, register to register
45, other 13 (575). The ADC inputs take two cells a pin now that S1 is not
delayed.

5 Not Checked
=============

The biases of section 3 were measured on build h and are kept in the
settings, so they hold for this netlist and placement; a change that moves
the placement needs them measured again. The tree stage's own figures of
build i are not given against sign-off tap by tap. The raw inputs' hold
at FF was read in flat timing after routing, not before the route stage's
repair. The merge register's hold on corr_data fell from 46.0 to 13.1 ps
at FF, as the budget foresaw.
