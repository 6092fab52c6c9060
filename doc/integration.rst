======================
TIAC Integration Notes
======================

1 Design
========

The engine ``tiac_top`` is placed in the chip as one hard block. It holds
the eight hardened lanes ``tiac_lane`` in two rows of four, all in R0, and
the top's own bands, as laid out in the design specification (TIAC Mismatch
Correction Engine: Design Specification, section 12). The chip carries four
engines, one per receive channel.

The figures below come from the top's sign-off run 025 and the lane's run
022, on the layout with the S1 branch of section 3.2 and the grid of
section 6. The sign-off status of each level is given in the README.

2 Outline and Pins
==================

2.1 Outline
-----------

The outlines at RTL freeze are given below. They are sign-off goals on the
die area.

===========  ====================  ==========  ==========  ===
Level        Die (um)              Area (um2)  Goal (um2)  Run
===========  ====================  ==========  ==========  ===
tiac_top     341.226 x 243.270     83,010      <= 83,011   012
tiac_lane    70.578 x 99.360       7,012.6     <= 7,013    011
===========  ====================  ==========  ==========  ===

The core of the top stands 1.08 um inside the die on every side. Signals
of the engine use no layer above M7, and M8 and M9 carry only its supply
mesh.

2.2 Pin sides
-------------

Each group of pins is placed in a stretch of one edge, given below from the
die origin at the south-west corner. Pins on the south and north edges are
on M3, and pins on the west edge on M4. The east edge has no pins, and the
supply pins are given in section 6.1. The exact positions are in the LEF
and DEF of the hand-off (section 8).

========================================  =====  ===============  =====
Pins                                      Edge   Stretch (um)     Layer
========================================  =====  ===============  =====
adc_data, adc_valid                       south  x 34.1-307.1     M3
core_clk                                  south  x 167.2-174.0    M3
ddc_data, ddc_valid                       north  x 34.1-307.1     M3
cfg_clk, cfg_rst_n, cfg_in_*, cfg_out_*   west   y 73.0-194.6     M4
core_rst_n                                west   y 48.7-73.0      M4
scan_en, scan_in, scan_out, test_mode     west   y 12.2-48.7      M4
========================================  =====  ===============  =====

The ADC pins keep the converter's bit order, rising from west to east.
``adc_valid`` and sub-ADCs 0 to 3 lie west of core_clk, and sub-ADCs 4 to 7
east of it.

3 Clocks
========

3.1 core_clk
------------

core_clk runs at 1.0 GHz and enters at the middle of the south edge. From
the pin a trunk runs north to a root at the die centre, from which the
top's register trees and the lanes' branch start. The lanes are balanced to
the top's registers, so S2, the lanes and the merge registers share one
clock target. Two buffers stand beside the pin and load it: the entry of
the trunk and the root of the S1 branch.

3.2 S1 branch
-------------

The converter launches the samples on the core_clk edge that it drives into
the pin, and cannot follow the engine's insertion delay. The ADC budget
therefore counts from the clock at the core_clk pin. S1, the 193 ADC pin
registers in the south band, is clocked from a short branch of its own,
taken from the pin's wire ahead of the trunk. The branch has a root beside
the pin, an arm on each side of it and a driver for each run of up to 16
S1 registers. S1 is clocked well before S2, so the S1-to-S2 hop carries hold
delay on S1's outputs. The latency stays 12 cycles.

On the main tree, S1 stood about 270 ps after the pin at FF and the ADC
inputs missed hold by 228.9 ps at FF and 324.9 ps at SS (run 018). On the
branch S1 stands 115.4 ps after the pin at SS and 69.9 ps at FF, and the
ADC inputs meet hold by 8.9 ps at FF (run 023). The chip must therefore
drive the samples and core_clk from one edge, with the samples' pin skew
inside the budget of section 4.

3.3 cfg_clk
-----------

cfg_clk runs at 250 MHz, enters on the west edge and is asynchronous to
core_clk. The chip needs no phase or frequency relation between the two.
Its tree stands in the west band and clocks the top's 512 cfg_clk flops
(run 016). The only crossings are the command and response FIFOs, with
Gray pointers through two-stage synchronizers, and the reset bridge.

3.4 Insertion delay and slew
----------------------------

The insertion delays at each corner are given below as the mean clock
arrival at the registers, counted from the clock pin. The S1 branch was
measured on the routed layout's extraction at SS and FF only.

==========================================  ===================================  ===
Path                                        SS / TT / FF (ps)                    Run
==========================================  ===================================  ===
core_clk, all the top's registers           415.4 / 321.9 / 268.2                025
core_clk, S1 branch, S1 registers           115.4 / - / 69.9                     023
core_clk, S2 registers                      449.0 / - / 300.7                    023
cfg_clk, top's registers                    90.6 / 66.1 / 52.4                   025
core_clk in tiac_lane, from the lane's pin  133.7 / 99.9 / 80.6                  015
==========================================  ===================================  ===

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L``, and the clock
pins too. The chip must drive core_clk and cfg_clk with no larger slew at
the pin than that cell gives into the pin's load. The slew figures are given
below.

======================================  =================================  ===
Figure                                  Value                              Run
======================================  =================================  ===
Slew at the core_clk pin, SS            35.9 ps rise, 31.5 ps fall         023
Slew at the cfg_clk pin, SS             46.3 ps rise, 38.3 ps fall         023
Largest slew at a register clock, TT    46.9 ps (limit 60 ps)              025
======================================  =================================  ===

4 Port Budgets
==============

The budgets below are external delays at the engine's pins, as the
constraints of both modes give them. The ADC inputs count from the core_clk
edge at the pin. Every other budget counts from the mean clock arrival at
the top's registers, so it holds only where the chip clocks its DDC and its
configuration fabric with the insertion delay of section 3.4. A minimum of 0
means that data may change at the edge but not before it.

===========================================  ========  ==========  ==========
Ports                                        Clock     In (ns)     Out (ns)
===========================================  ========  ==========  ==========
adc_data, adc_valid                          core_clk  0 to 0.65   -
ddc_data, ddc_valid                          core_clk  -           0 to 0.40
cfg_in_data, cfg_in_valid, cfg_out_ready     cfg_clk   0 to 1.8    -
cfg_in_ready, cfg_out_data, cfg_out_valid    cfg_clk   -           0 to 1.8
scan_in[8:0], scan_out[8:0], functional      core_clk  0 to 0.2    0 to 0.2
scan_in[9], scan_out[9], functional          cfg_clk   0 to 0.8    0 to 0.8
scan_in, scan_out, shift                     both      0 to 2.0    0 to 2.0
core_rst_n, cfg_rst_n, shift                 core_clk  0 to 2.0    -
===========================================  ========  ==========  ==========

The converter must therefore hold each sample until the core_clk edge
reaches the pin and have the next one at the pin within 0.65 ns of it, at
every corner, with its wires to the engine counted in. Outputs were timed
into a load of 10 fF. The reset pins are asynchronous and carry a bound of
one core cycle to their first synchronizer stage, with no hold check, in
the functional mode, and in the shift mode they are timed as scan data.
The timing uses 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.

The latest slacks are given below.

=====================================  =================================  ===
Figure                                 Value                              Run
=====================================  =================================  ===
Setup slack, functional, SS            +90.2 ps                           025
Hold slack, functional, FF             +7.6 ps                            025
Flat setup / hold, both levels         +53.5 / +8.0 ps                    023
ADC setup from the pin, SS / FF        +91.0 / +206.8 ps                  023
ADC hold from the pin, SS / FF         +40.2 / +8.9 ps                    023
=====================================  =================================  ===

5 Resets
========

Both reset pins are active low and asynchronous at the pin. Each is taken
into core_clk and into cfg_clk by three-stage synchronizers, and every flop
behind them has a synchronous reset. Both clocks must therefore run while a
pin is low. The pins are given below.

==========  =========  =========  ============
Pin         Edge       Domains    Minimum low
==========  =========  =========  ============
core_rst_n  west       both       40 ns
cfg_rst_n   west       both       40 ns
==========  =========  =========  ============

The pins may be asserted and released in any order, alone or together,
and every assertion must last at least 40 ns. After power-up both
must be asserted, because each clears only its own part of the engine
(Design Specification, sections 10.2 to 10.4). ``cfg_in_ready`` stays low
while either domain is in reset, so the host must wait for it before it
sends the first beat. In ``test_mode`` the pins drive the synchronized
resets directly.

6 Power
=======

6.1 Supply pins and layers
--------------------------

The supply pins of each level are given below. The VDD and VSS straps of
one pitch stand 2.6 um apart, centre to centre.

=========  =====  ==========  ==========  ==========  ===============  ===
Level      Layer  Direction   Width (um)  Pitch (um)  Straps per rail  Run
=========  =====  ==========  ==========  ==========  ===============  ===
tiac_top   M9     vertical    1.600       10.80       31 (VSS 32)      025
tiac_lane  M6     horizontal  0.288       5.40        18               015
=========  =====  ==========  ==========  ==========  ===============  ===

At the top, M1 and M2 rails and M5 and M6 straps feed the bands, M7 straps
at 5.4 um cross the lanes' M6 pins (10.8 um over the bands), and an M8
mesh at 10.8 um joins M7 to the M9 pins (run 024).

6.2 Current and IR drop
-----------------------

The static IR drop limit of 3% per rail is shared out as 2% at the top and
1% in the lane, since the drops of the two levels add. The figures are
given below. All of them rest on the SRAM estimates of section 6.3 and are
therefore estimates.

=================================  ======================================  ===
Figure                             Value                                   Run
=================================  ======================================  ===
Power of the engine, workload run  324.4 mW                                025
Current per rail, VDD and VSS      463 mA (324.4 mW at 0.70 V)             025
IR drop, tiac_top (limit 2%)       1.06% VDD, 1.15% VSS                    025
IR drop, tiac_lane (limit 1%)      0.82%, the worse rail                   022
=================================  ======================================  ===

The engine is fed over its M9 supply pins, as sign-off models a block. The
IR analysis holds each rail's M9 straps at the supply along their whole
length, and no bump feed points were modelled (run 025). The chip's bump
pitch over these pins is an integration assumption. The figures above hold
only where the chip's bumps and grid keep every M9 strap at the supply
along its length, and the drop from the bumps down to the M9 pins comes on
top of the engine's 3%.

6.3 SRAM estimates
------------------

For IR analysis each ``fakeram7_128x64`` counts 3 mW and each
``fakeram_32x46`` 0.5 mW, which gives 12.5 mW a lane and 100 mW for the 40
macros of the engine. Both figures are estimates. The SRAMs have
typical-only timing views, derated by 10% each way in the constraints, so
every path through them, their power and every IR figure are estimates as
well. They have no layout and stand as black boxes in the GDS, DRC and LVS
(runs 014 and 017).

7 Test
======

The engine has full scan with ten chains, given below. Chains 0 to 7 thread
chain k of ``u_lane0`` to ``u_lane7`` in turn, and chains 8 and 9 hold the
top's own flops, so that no chain changes clock.

=====  ===================  ========  ============  ===
Chain  Ports                Clock     Flops         Run
=====  ===================  ========  ============  ===
0      scan_in/out[0]       core_clk  2,896         016
1-6    scan_in/out[1]-[6]   core_clk  2,880 each    016
7      scan_in/out[7]       core_clk  2,888         016
8      scan_in/out[8]       core_clk  5,220         016
9      scan_in/out[9]       cfg_clk   512           016
=====  ===================  ========  ============  ===

Scan shift runs with ``scan_en`` and ``test_mode`` high and both clocks at
10 ns (100 MHz). ``scan_en`` is also the test enable of every clock gate.
``test_mode`` holds the SRAM enables off, so that patterns never write the
macros, and lets the reset pins drive the synchronized resets. Every chain
passes its data from scan_in[k] to scan_out[k] uninverted, and none ends on
the first stage of a synchronizer. The scan shift simulation on the routed
netlists passed all ten chains with 28,796 flops (run 016). Only the shift
is a timed test mode. Capture cycles with ``scan_en`` low and ``test_mode``
high have no constraints of their own.

8 Hand-off Views
================

``make handoff`` builds the views of each level from its routed database
into ``build/handoff/tiac_top/`` and ``build/handoff/tiac_lane/``. The views
of one level are given below.

==========================  ==================================================
View                        Content
==========================  ==================================================
Database and DEF            routed and filled layout
GDS                         layout with the kit's cells, SRAMs as black boxes
LEF                         outline, pins and obstructions
Liberty SS, TT, FF          timing model at each corner
Verilog                     routed netlist
SPEF SS, TT, FF             extracted parasitics at each corner
SDC                         constraints of the functional and shift modes
Manifest                    the files of the level
==========================  ==================================================

The chip places the engine from the views of ``tiac_top``. Its LEF and
Liberty are views of the whole engine with the eight lanes inside, and the
top's GDS holds the lanes' own GDS. The top's netlist and SPEF hold the
top's own cells and nets, with the lanes as instances of ``tiac_lane``. The
netlist and SPEF of ``tiac_lane`` complete them for flat timing, as in
run 023.

The top's timing model is written without the FIFO exceptions that end on
a clock (``set_max_delay`` and ``set_false_path -to [get_clocks ...]``),
which the model writer drops with a warning, so a port path under such an
exception is modelled tighter than its constraint. Both SDCs of each level
source the sign-off command's helper ``/opt/signoff/sdc.tcl`` for the mean
clock arrival, which the chip's timing must provide as well.

9 Placement in the Chip
=======================

The four engines of the chip are placed as four instances of ``tiac_top``.
Nothing in the specification fixes where they stand or how they are
oriented. The views are for R0, and any mirrored or rotated placement is
the chip's choice.
