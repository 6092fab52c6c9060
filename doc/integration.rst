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

From release 1.3 the engine is built for core_clk at 1.125 GHz and timed at
a period of 0.888 ns (section 3.1). The budgets and rules below are those
of release 1.3. Its layout is rebuilt in full and its release run has not
been made yet, so the measured figures below were all taken at 1.0 ns.
They come from run 035, the sign-off of release 1.1 at both levels, unless
another run is named. The figures of release 1.2 come from run 043, the
release run, where it is named, and otherwise from the base's sign-off
(run 041) or the run of the lane's change (run 042). The sign-off status
of each level is given in the README.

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

core_clk runs at 1.125 GHz, the sample clock of an 18 GS/s converter
divided by 16, and is timed at a period of 0.888 ns, 0.9 ps inside
18/16 GHz. It enters at the middle of the south edge. From the pin a trunk runs north to a root at the die centre, from which three
branches start: the register tree of S2 and the west band, the lanes'
branch, and a branch of its own for the merge, DDC and neighbour registers
of the north band (Design Specification, section 12.4). The lanes are set
ahead of S2, and the north band after the lanes and within the port skew
limit of the mean arrival. Two buffers stand beside the pin and load it:
the entry of the trunk and the root of the S1 branch.

The converter must deliver core_clk with a duty cycle of 45% to 55% at the
pin. The latches behind S1 (section 3.2) open on the falling edge, so S2's
hold rests on the high phase, and the constraints allow 50 ps for it, more
than the 44.4 ps of 5% of the period (Design Specification, section 10.1).

The 1.0 GHz grade, for a 16 GS/s converter, is a bin of the same layout,
and the chip may run the engine at either clock. The ADC and DDC delays of
section 4 are absolute and stay the same in the bin, every setup path has
112 ps more of the cycle, and no hold path is worse, so the one functional
mode at 0.888 ns covers the bin. The flow's timing of the final databases
at 1.0 ns at SS and FF is recorded once in the release run of release 1.3
as evidence. The bin has no sign-off of its own.

3.2 S1 branch
-------------

The converter launches the samples on the core_clk edge that it drives into
the pin, and cannot follow the engine's insertion delay. The ADC budget
therefore counts from the clock at the core_clk pin. S1, the 193 ADC pin
registers in the south band, is clocked from a short branch of its own,
taken from the pin's wire ahead of the trunk. The branch has a root beside
the pin, an arm on each side of it and a driver for each run of up to 16
S1 registers, which also clocks the 16 latches behind them. Each S1 output
passes its latch, transparent while the branch clock is low, before it fans
out to S2, so S1's early clock needs no hold delay into S2. The ADC inputs
carry the kit's delay cells, sized after the branch, for their hold at FF.
The latency stays 12 cycles.

On the main tree, S1 stood about 270 ps after the pin at FF and the ADC
inputs missed hold by 228.9 ps at FF and 324.9 ps at SS (run 018). On the
branch, which now drives 193 registers and 193 latches, S1 stands
103 ps after the pin at SS and 61 ps at FF with sign-off's extraction
(run 040), and the ADC inputs meet hold at FF with delay cells (runs 031,
032 and 040). The branch's drivers stand in the south band beside their
registers (run 038). The
chip must therefore drive the samples and core_clk from one edge, with the
samples' pin skew inside the budget of section 4.

At 0.888 ns the ADC inputs have 238 ps of the cycle instead of 350 ps, and
with the branch and placement above the worst pin would miss setup at SS
by about 22 ps. The setup and hold bounds of each pin are therefore
derived with the arrival of its own S1 register (Design Specification,
section 10.1.3), and the S1 registers and their hold delay are placed
again from those windows (run 045). The branch figures above are those of
release 1.1.1 and will be replaced by the release run.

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
arrival at the registers, counted from the clock pin. The rows by register
group were read with sign-off's extraction at SS and FF only.

==========================================  ===================================  ===
Path                                        SS / TT / FF (ps)                    Run
==========================================  ===================================  ===
core_clk, all the top's registers           399.1 / 307.7 / 254.9                040
core_clk, S1 branch, S1 registers           103.0 / - / 61.4                     040
core_clk, S2 registers                      410.5 / - / 258.4                    040
core_clk, north band (merge, DDC)           432.5 / - / 270.2                    040
core_clk, lanes' registers                  399.6 / - / 246.8                    040
cfg_clk, top's registers                    101.7 / 75.4 / 60.4                  040
core_clk in tiac_lane, from the lane's pin  149.4 / 110.7 / 89.0                 040
==========================================  ===================================  ===

These are the arrivals of release 1.1.1, whose tree release 1.2 kept.
Release 1.3 builds the tree again, with a finer delay step on the north
branch, and its release run gives the new figures.

The mean over all the top's registers includes S1 and its latches, which
pull it about 23 ps (SS) and 15 ps (FF) ahead of the other registers. It is
the reference of every core_clk port budget of section 4, as the hand-off
SDCs give it with ``-reference_pin``. The top's timing model gives only the
shortest and longest clock path from the pin (``min_clock_tree_path`` and
``max_clock_tree_path``). These are extremes over every register, S1 among
them, and their midpoint is not the mean from which the budgets count.

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L``, and the clock
pins too. The chip must drive core_clk and cfg_clk with no larger slew at
the pin than that cell gives into the pin's load. The slew figures are given
below.

======================================  =================================  ===
Figure                                  Value                              Run
======================================  =================================  ===
Slew at the core_clk pin, SS            35.9 ps rise, 31.5 ps fall         023
Slew at the cfg_clk pin, SS             46.3 ps rise, 38.3 ps fall         023
Largest slew at a register clock, TT    58.7 ps (limit 60 ps), a lockup    035
                                        latch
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

The ADC and DDC delays are absolute and are the same at 0.888 ns and in the
1.0 GHz bin. The ADC inputs therefore have 238 ps of the 0.888 ns cycle,
against 350 ps at 1.0 ns. The converter must hold each sample until the
core_clk edge reaches the pin and have the next one at the pin within
0.65 ns of it, at every corner, with its wires to the engine counted in. Outputs were timed
into a load of 10 fF. The reset pins are asynchronous and carry a bound of
one core cycle to their first synchronizer stage, with no hold check, in
the functional mode, and in the shift mode they are timed as scan data.
The timing uses 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.

The latest slacks are given below. They were taken at 1.0 ns, with a port
skew limit of 50 ps. At 0.888 ns every setup slack of this table has
112 ps less to start from, and the port skew limit is 44.4 ps, 5% of the
period. The release run of release 1.3 gives the figures at 0.888 ns.

=====================================  =================================  ===
Figure                                 Value                              Run
=====================================  =================================  ===
Setup slack, functional, SS            +120.6 ps                          040
Hold slack, functional, FF             +9.8 ps                            040
Flat setup / hold, both levels         +42.7 / +9.2 ps                    040
ADC setup from the pin, SS / FF        +120.6 / +221.7 ps                 040
ADC hold from the pin, FF              at least +9.8 ps, the level's      040
                                       worst hold
DDC pin registers after the mean, SS   42.5 ps (sign-off limit 50 ps)     040
Latest port register after the mean    34.6 ps at FF, ``scan_out[8]``'s   040
                                       register (limit 50 ps)
=====================================  =================================  ===

4.1 Lane port budgets
---------------------

The lanes are hardened blocks inside the engine, and the chip does not
time their pins. Their budgets are stated here because the lane's timing
views carry them into any flat timing of the engine. They are given below
at 0.888 ns as external delays, counted from the lane's mean clock arrival
(Design Specification, section 12.3). The lane keeps the time inside that
it had at 1.0 ns, and the top's share is 112 ps shorter.

=========================  ==========  ==========
Ports                      Max (ns)    Min (ns)
=========================  ==========  ==========
raw_data, raw_valid        0.488 in    0.028 in
nbr_data, nbr_valid        0.438 in    0.029 in
ctl_*                      0.438 in    0.042 in
rst_n                      0.438 in    0.031 in
corr_data, corr_valid      0.488 out   0 out
rsp_*                      0.438 out   0 out
scan_in, scan_out          0.20        0
=========================  ==========  ==========

Each input minimum is its launching register's shortest clock-to-output
and wire at FF, less 8 ps, and does not change with the period. The top's
tree clocks the lanes' registers ahead of S2 so that these minimums hold,
and its flat timing with both levels' netlists shows the pair.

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
Power of the engine, workload run  317.7 mW                                035
Current per rail, VDD and VSS      454 mA (317.7 mW at 0.70 V)             035
IR drop, tiac_top (limit 2%)       1.98% VDD, 1.95% VSS                    035
IR drop, tiac_lane (limit 1%)      0.64%, the worse rail                   035
=================================  ======================================  ===

The top's worst point on both rails lies in the south band beside the
core_clk pin (170, 22 um), among the S1 branch and the ADC delay cells,
where that of release 1.0 (1.15%) lay inside the lanes. Its cause, the S1
branch drivers moved out of the band's fence into the channel mouth, was
traced and fixed in run 038. In release 1.2 the drops are 1.30% at the
top and 0.64% in the lane, with 320.07 mW for the engine (run 043).

At 1.125 GHz the power goals are 40.83 mW a lane and 352.47 mW for the
engine, release 1.0's energy per sample with the SRAMs' fixed figures kept
out of the scaling (Design Specification, section 13). The shares of 1% and
2% do not change. The drops are expected to rise with the power, to about
0.70% and 1.45%, and the current per rail with them. The release run of
release 1.3 measures both on the workload run.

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

The engine has full scan of its flops with ten chains, given below. Chains
0 to 7 thread chain k of ``u_lane0`` to ``u_lane7`` in turn, and chains 8
and 9 hold the top's own flops, so that no chain changes clock domain. The
193 hold latches behind S1 are not scan cells; they are transparent half of
every cycle in both modes.

=====  ===================  ========  ============  ===
Chain  Ports                Clock     Flops         Run
=====  ===================  ========  ============  ===
0-6    scan_in/out[0]-[6]   core_clk  2,896 each    041
7      scan_in/out[7]       core_clk  2,888         041
8      scan_in/out[8]       core_clk  5,220         035
9      scan_in/out[9]       cfg_clk   512           035
=====  ===================  ========  ============  ===

Each lane's chains hold 362 flops, and chain 7 holds 361. With the lane's
12 spare flops (section 9.2) that makes 2,895 scan flops a lane (run 041).
Chains 8 and 9 are given as in release 1.1. In the base they also hold the
top's 26 spare flops, and their lengths with them are not recorded here.

The chains are ordered after the clock tree, so that flops of one clock
leaf follow each other (run 029). In chain 8 the S1 registers form one
segment of their own on the S1 branch. Where a chain passes from the S1
branch to the main tree, or to a leaf clocked more than 15 ps after the one
before, a lockup latch (``scan_lockup_*``, the kit's ``DLLx1_ASAP7_75t_L``)
clocked from the leaf before stands in the chain. The top of release 1.1
holds 9 of them. Since the spare flops joined the lane's chains, lane chain
1 passes once to a leaf clocked 17.3 ps later, and one lockup latch
(``scan_lockup_0``) stands there (run 041). The lane's sign-off
configuration lists it as an allowed latch. A lockup latch passes data
uninverted and adds no shift cycle.

From release 1.3 the chains are ordered and the lockup latches placed after
the Vt swap, and the threshold of a hop depends on the flop that launches
it: 15 ps behind an LVT flop and about 11 ps behind an SLVT flop, whose
clock-to-output at FF is 3.6 to 6 ps shorter (Design Specification,
section 11). The chains and lockup latches of the rebuilt layout are given
by its release run.

Scan shift runs with ``scan_en`` and ``test_mode`` high and both clocks at
10 ns (100 MHz). ``scan_en`` is also the test enable of every clock gate.
``test_mode`` holds the SRAM enables off, so that patterns never write the
macros, and lets the reset pins drive the synchronized resets. Every chain
passes its data from scan_in[k] to scan_out[k] uninverted, and none ends on
the first stage of a synchronizer. The scan shift simulation on the routed
netlists passed all ten chains with 28,796 flops (run 035). Only the shift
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
SDC                         constraints of the functional and shift modes, plain SDC
Manifest                    the files of the level
==========================  ==================================================

The chip places the engine from the views of ``tiac_top``. Its LEF and
Liberty are views of the whole engine with the eight lanes inside, and the
top's GDS holds the lanes' own GDS. The top's netlist and SPEF hold the
top's own cells and nets, with the lanes as instances of ``tiac_lane``. The
netlist and SPEF of ``tiac_lane`` complete them for flat timing, as in
run 023.

8.1 Constraints
---------------

The project's own SDCs count the port budgets from the mean clock arrival
at the registers through a helper of the project's sign-off, which a chip's
timing tool does not have. The hand-off SDCs are therefore written anew by
``make handoff`` for each level and mode (``tiac_lane_func.sdc``,
``tiac_lane_shift.sdc``, ``tiac_top_func.sdc``, ``tiac_top_shift.sdc``).
Each is written with ``write_sdc`` from a timing session of the routed
netlist with the extraction of SS, TT and FF, after the project's SDC has
been read on the built clock tree and the clocks propagated. The SDCs in
``constraints/`` are unchanged and stay the project's own.

From release 1.3 the functional SDCs in ``constraints/`` give core_clk a
period of 888 ps, so the functional hand-off SDCs of both levels carry that
period and the lane budgets of section 4.1. The ADC and DDC delays, the
cfg_clk period of 4,000 ps and the shift mode's 10,000 ps keep their
values. A chip that runs the engine in the 1.0 GHz bin may time it with the
period set to 1,000 ps and every other line as handed off.

The port budgets keep their values and name as ``-reference_pin`` the
clock pin of the register that the mean arrival picks, the register nearest
the mean at all three corners. One file then serves every corner, and the
budgets follow the clock tree in the chip's timing as in the project's own.
Sign-off times one corner a session and may pick another register near the
mean at each corner, so its port slacks can differ from these by that
register's distance from the one named here.
Resolved figures were not chosen because they would fix each budget to
one corner's clock arrival and need a file per corner. The reference
registers of the routed layout of release 1.0 are given below. The shift
mode holds the clock gates open, which moves the mean arrival, so its
registers differ. Release 1.3 rebuilds both layouts, and its hand-off
names the reference registers again in its SDCs.

=========  =====  ========  ======================================================
Level      Mode   Clock     Reference register (clock pin ``CLK``)
=========  =====  ========  ======================================================
tiac_lane  func   core_clk  ``u_estimator.power1_high[6]$_DFF_P_``
tiac_lane  shift  core_clk  ``u_datapath.u_early.u_gain.high_part[4]$_DFF_P_``
tiac_top   func   core_clk  ``u_executor.result[2]$_DFF_P_``
tiac_top   shift  core_clk  ``u_stream.merge_data[6]$_DFF_P_``
tiac_top   both   cfg_clk   ``u_decoder.data_low[13]$_DFFE_PP_``
=========  =====  ========  ======================================================

The ADC inputs of the top keep their budget from the core_clk pin and have
no reference pin. Every port is driven by ``BUFx4_ASAP7_75t_L`` in the
hand-off SDCs, as in sign-off. The chip must read the reference pin's
clock arrival late for setup and early for hold, as OpenSTA does. A timer
that reads it the other way round for outputs gives about 19 ps less slack
on the lane's outputs.

8.2 Check of the Constraints
----------------------------

``make handoff`` times each hand-off SDC again in a clean OpenSTA session
that reads only the kit's Liberty, the lane's hand-off Liberty at the top,
and the level's hand-off netlist and SPEF, at SS and FF. The worst setup
and hold slack of each port group must equal that of the routed session
within 1 ps, and a warning on a line of the SDC or SPEF fails the check.
The groups are the ADC, DDC, configuration, scan and reset ports of the
top and the raw, neighbour, control, reset, corrected, response and scan
ports of the lane. All 120 figures of both levels and modes were equal to
the 0.01 ps printed in run 028, and all 120 within 1 ps in the hand-off of
release 1.2 (run 043). The functional figures of run 028 are given below.
They were taken at 1.0 ns, and the check of release 1.3 runs on the
hand-off at 888 ps.

=========  ==========  =====================  =====================
Level      Group       Setup SS (ps)          Hold FF (ps)
                       routed / clean         routed / clean
=========  ==========  =====================  =====================
tiac_top   adc_in      +90.97 / +90.97        +8.92 / +8.92
tiac_top   ddc_out     +223.35 / +223.35      +69.58 / +69.58
tiac_top   cfg_in      +1650.11 / +1650.11    +12.78 / +12.78
tiac_top   cfg_out     +1723.54 / +1723.54    +55.51 / +55.51
tiac_top   scan_in     +284.04 / +284.04      +29.55 / +29.55
tiac_top   scan_out    +338.21 / +338.21      +111.43 / +111.43
tiac_top   rst_in      +333.90 / +333.90      not timed / not timed
tiac_lane  raw_in      +210.86 / +210.86      +13.96 / +13.96
tiac_lane  nbr_in      +274.42 / +274.42      +13.88 / +13.88
tiac_lane  ctl_in      +271.82 / +271.82      +12.42 / +12.42
tiac_lane  rst_in      +293.98 / +293.98      +14.93 / +14.93
tiac_lane  scan_in     +635.02 / +635.02      +10.32 / +10.32
tiac_lane  corr_out    +185.14 / +185.14      +56.96 / +56.96
tiac_lane  rsp_out     +246.65 / +246.65      +37.89 / +37.89
tiac_lane  scan_out    +579.89 / +579.89      +44.60 / +44.60
=========  ==========  =====================  =====================

A hand-off that fails the check writes no manifest. The shift mode's
figures are in run 028. TT is not checked.

The top's netlist and SPEF must be read together. Read with the routed DEF
instead, the SPEF leaves the nets of the two kept reset synchronizers
unannotated (936 warnings over the three corners' files in run 028),
because their cell names hold a slash that the SPEF reader takes for a
level of hierarchy.

8.3 Timing Model and the FIFO Exceptions
----------------------------------------

The top's timing model is written without the FIFO exceptions that end on
a clock (``set_max_delay`` and ``set_false_path -hold`` to
``[get_clocks ...]``), which the model writer drops. Every one of them
starts at a FIFO register (``u_cmd_fifo`` or ``u_resp_fifo``), and no timed
path leads from any of these registers to an output port, while an input
path starts at its port and is never under them. The dropped exceptions
therefore make no port path of the model tighter than its constraint, and
the chip needs no exception of its own for the model.

This was measured with ``make handoff-model-ports``, which times the
top's hand-off Liberty in a wrapper of its ports and the routed netlist
with its SPEF, both under the functional hand-off SDC with the budgets
counted from the clock pins, since the model has no register to refer to.
The model session leaves out the exceptions on inner cells and the
derates, which the model's arcs already hold. The figures are therefore
for comparing the two views, not sign-off slacks. None of the 12 searches
(six exceptions, setup and hold) found a path to an output at SS or FF.

The model is tighter than the netlist by more than 1 ps on 191 port
checks, all of them inputs and none under a FIFO exception. They come from
the model's lumped setup and hold arcs. The largest for each group are
given below (run 028).

==============  ======  ======  =========  ============  ==============
Ports           Corner  Check   Checks     Largest (ps)  Port
==============  ======  ======  =========  ============  ==============
adc_data        SS      setup   72         4.57          adc_data[107]
adc_data        FF      setup   76         3.64          adc_data[18]
cfg_in_data     SS      setup   10         5.98          cfg_in_data[31]
cfg_in_data     SS      hold    5          7.97          cfg_in_data[30]
cfg_in_data     FF      setup   13         3.95          cfg_in_data[31]
cfg_in_data     FF      hold    3          3.75          cfg_in_data[28]
cfg_in_valid    SS, FF  both    4          4.17          cfg_in_valid
scan_in         SS, FF  setup   8          2.63          scan_in[8]
==============  ======  ======  =========  ============  ==============

For the group as a whole the model gives the ADC inputs 1.1 ps less setup
slack at SS (89.84 against 90.97 ps in this comparison) and 3.0 ps less at
FF, and the configuration inputs 6.0 ps less setup slack at SS and 0.1 ps
less hold slack at FF. Every one of these is smaller than the slack of its
group at that corner under the hand-off budgets (section 8.2 and run 028),
so the model shows no false violation. The reset
and output groups are looser in the model than in the netlist.

9 Spare Cells and Metal-Only Changes
====================================

From release 1.2 both levels hold spare cells in their base layers, so that
a change of function can be made in metal and vias alone. The base of
release 1.2 holds the function of release 1.1.1, with the spares added
after placement and the top's slew repair given below, and its sign-off is
run 041. Release 1.2 was the first change made on it (section 9.3). Its
release flow built the base from the base's commit and signed off the
changed lane with a ``[frozen]`` table against it.

Release 1.3 rebuilds both levels in full from its own RTL, in which the
symmetric clamp of release 1.2 is synthesized. The spare stage places the
clusters of section 9.1 again with the same counts, and every spare is free
again, the 18 that release 1.2 used among them. The spare flops' scan
inputs are tied with D until the chains are stitched, so no input of the
placed design is open and the landing check passes on the commit itself.
From release 1.3 the base build and the ``[frozen]`` table leave the
release flow. They come back for the next metal-only change, on release
1.3's layout (section 9.4).

The top's slew repair on extracted wires runs twice in the base, before and
after the last hold repair, and repairs from 300 ps, 20 ps under the kit's
limit of 320 ps. Sign-off of the base had found 11 pins over the limit at
SS and 16 at FF (run 041). They were the long wire from a delay cell of the
last hold repair to a merge register, at 342 ps, and DDC scan enable pins
at 325 ps at FF.

9.1 Clusters
------------

The spares are placed by a stage of their own after placement
(``flow/common/spares.tcl``, output ``6_spares.odb``). Each cluster stands
beside the registers that the level's settings name, found by query on the
placed design, and its anchor is the median point of those registers. The
cells start in a block of four rows around the anchor and are then
legalized onto free sites. At the top each cluster joins the fence group of
its band. ``make spare-map`` draws the clusters of both levels in
``runs/spare_map.png``, with the spares used by release 1.2 in blue
(drawn from run 043).

.. image:: ../runs/spare_map.png
   :width: 640

The clusters are given below with their anchors in the base placement
(run 041). The rebuild of release 1.3 places them by the same rule, and its
anchors move with its placement.

=========  =========  ================  ======================================  =====
Level      Cluster    Anchor (um)       Place                                   Cells
=========  =========  ================  ======================================  =====
tiac_lane  late       20.55, 97.33      north edge, beside the stage-10         40
                                        registers of the late sample
tiac_lane  early      25.35, 97.61      north edge, beside the stage-10         40
                                        registers of the early sample and
                                        ``corr_sat``
tiac_lane  datapath   29.73, 21.20      correction datapath                     25
tiac_lane  estimator  19.63, 69.80      estimator                               25
tiac_lane  capture    48.03, 67.64      capture strip, west of the bank column  25
tiac_lane  control    45.55, 81.94      beside the control port logic           25
tiac_top   north0     69.36, 231.53     north band, beside the merge and DDC    18
                                        registers
tiac_top   north1     125.95, 233.69    north band, merge and DDC registers     18
tiac_top   north2     244.59, 231.79    north band, merge and DDC registers     18
tiac_top   s2_0       52.35, 17.68      south band, beside the S2 copies of     18
                                        lane column 0
tiac_top   s2_1       122.01, 17.68     south band, S2 copies of column 1       18
tiac_top   s2_2       200.10, 17.68     south band, S2 copies of column 2       18
tiac_top   s2_3       277.05, 17.41     south band, S2 copies of column 3       18
tiac_top   s1_0       161.27, 5.54      south band column 1, beside S1          18
tiac_top   s1_1       174.50, 4.46      south band column 1, beside S1          18
tiac_top   decoder    3.54, 118.39      west band, configuration decoder        18
tiac_top   executor   9.80, 151.60      west band, executor                     18
tiac_top   loop       8.67, 55.48       west band, loop unit                    18
tiac_top   control    14.28, 180.22     west band, control bus                  18
=========  =========  ================  ======================================  =====

A lane holds 180 spares in 6 clusters, 1,440 in the eight lanes, and the
top holds 234 in 13 clusters.

9.2 Cell mix and connections
----------------------------

Every spare is an LVT cell of the kit (``_ASAP7_75t_L``). The lane's early
and late clusters hold the output mix, which can build an equality compare
on a 14-bit result and its merge into bit 0 and the clamp flag in two ways:
as OR trees, or in three levels of NOR3, NAND3 and OAI21 or OAI221. The
other clusters hold a logic mix from which a compare, a mux or a flop stage
can be built. The mixes are given below, in cells a cluster.

=========  ===========  ==========  =========
Cell       Lane output  Lane logic  Top logic
=========  ===========  ==========  =========
INVx1      4            2           2
INVx3      1            1           1
BUFx2      1            1           1
BUFx4      1            1           1
NAND2x1    2            2           1
NAND3x1    2            -           -
NOR2x1     2            2           1
NOR3x1     5            -           -
AND3x1     -            1           1
AND4x1     1            1           -
AND5x1     -            1           -
OR3x1      2            1           1
OR4x1      3            1           1
OR5x1      -            1           -
AOI21x1    1            1           1
AOI22x1    1            -           -
OAI21x1    2            1           1
OAI22x1    1            -           -
OAI221xp5  1            -           -
XOR2x1     1            1           1
XNOR2x1    1            1           1
SDFHx1     2            2           2
TIELOx1    6            4           2
Total      40           25          18
=========  ===========  ==========  =========

Every gate input is tied low, by one ``TIELOx1`` for each 16 tied inputs,
and every output is left open. Gates and tie cells are set dont_touch. The
spare flops are scan flops with D tied. Each takes the clock net of the
nearest register that is clocked straight from a clock port, so that no
clock gate stands in front of it, and the scan enable of the nearest scan
flop. The stitch stage puts them into the chains by the existing rule, 12
in each lane and 26 at the top (section 7). The north band's spare flops
hang on the north branch of the clock tree as north band registers.

Spare buffers are BUFx2 and BUFx4, not the kit's HB cells, and are named
``spare_*``, so the hold and delay cell count does not take them in. The
flow build of the base (run 041) holds 344 hold and delay cells in the lane
and 857 at the top.

9.3 Release 1.2
---------------

Release 1.2 made the output clamp symmetric (-8191 to 8191, Design
Specification, section 3.1) in the lane's metal and vias alone. The change
is the stage ``flow/lane/eco.tcl`` (``make lane-eco``) of release 1.2's
commit (b9d07e4). It reads the base's
routed lane (``final.odb`` and ``final.spef``), maps the patch onto the
nearest free spares, reconnects them, destroys the wires of every touched
net and routes those nets incrementally. The lane's usual finish stage then
writes the database, DEF, netlist and extraction, and the views and GDS are
made from them as before. The top kept the base's layout, which its stage
``9_base`` copies, and took the changed lane's views and GDS. No fix was
needed at the top. Its DEF and netlist are the base's byte for byte, which
``make top-unchanged`` checks, since sign-off's frozen check refuses a start
that equals the final layout.

The patch is written at named points, the D pins of the stage-10 registers
``u_datapath.corr_data[0]`` to ``[27]`` and ``u_datapath.corr_sat``. For
each sample, a detect is high when the sample's 14 D bits are exactly
0x2000 (bit 13 high and bits 12 to 0 low). Bit 0 becomes bit 0 OR detect,
and that detect may ignore bit 0, since 0x2001 OR 1 is 0x2001. The clamp
flag becomes the old flag OR both samples' detects. There the detect must
include bit 0 low, because -8191 (0x2001) is a valid result and not a
clamp.

The gates of the mapping are given below. The first five rows, eight gates,
are made once for each sample and the last two once for the flag, 18 spares
in all, with three stages on the critical path.

==============  =========  =====================================================
Gate            Cell       Inputs
==============  =========  =====================================================
n1 to n4        NOR3x1     bits 1 to 3, 4 to 6, 7 to 9 and 10 to 12, one triple
                           each
not0            INVx1      bit 0
upper           NAND3x1    bit 13, n1, n2
lower           NAND3x1    n3, n4, not0
bit 0           OAI21x1    A1 upper, A2 lower, B not0
notflag         INVx1      old flag
flag            OAI221xp5  A1 and A2 upper and lower of the early sample, B1
                           and B2 those of the late sample, C notflag
==============  =========  =====================================================

Release 1.2 uses 18 of the 80 cells of the early and late clusters (run
042). The early cluster gives 10 (NOR3x1 4, INVx1 2, NAND3x1 2, OAI21x1
and OAI221xp5), the flag's two gates among them, and the late cluster
gives 8 (NOR3x1 4, INVx1, NAND3x1 2 and OAI21x1). The other 162 spares of
the lane and all 234 of the top are free.

The slacks of the changed endpoints are given below with the flow's
extraction, setup at SS and hold at the worst corner (run 042). Bit 14 is
the late sample's bit 0.

=================  ==========  ==========  ============  ==========  ============
Endpoint           Setup base  Setup OR    Setup         Hold base   Hold
                   (ps)        trees (ps)  release (ps)  (ps)        release (ps)
=================  ==========  ==========  ============  ==========  ============
``corr_data[0]``   +133.8      +15.9       +58.2         +44.7       +59.9
``corr_data[14]``  +151.8      +13.9       +51.7         +51.3       +66.8
``corr_sat``       +141.6      -10.0       +34.5         +61.2       +66.9
=================  ==========  ==========  ============  ==========  ============

The OR-tree mapping first planned (OR4, OR3 and OAI21 for bit 0, NOR3 and
OR3 for the flag) is five to six stages deep and missed setup on the flag,
so the logic was mapped again in three levels. A first three-level mapping
whose flag detect ignored bit 0 was refused by sign-off's equivalence check
(``u_datapath.corr_sat`` differs) and by the bench on the routed netlist
(the sat bit of a capture row). Its flag detect now includes bit 0 low, as
above.

Incremental routing can move the lane's clock wires, which the frozen clock
tree item of sign-off does not see. The lane's published clock latency and
the flat hold on ``corr_data`` were therefore compared before and after the
change. They are given below with the other figures of the change (run
042). The cell and net counts are those of sign-off's frozen check.

==============================================  =====================  =====================
Figure                                          Base                   Release 1.2
==============================================  =====================  =====================
Cells added, removed, resized, moved            -                      0, 0, 0, 0
Nets routed again                               -                      53
Router markers after the change                 -                      0
Lane clock latency, SS / TT / FF (ps)           142.59 / 106.00 /      142.60 / 106.00 /
                                                85.67                  85.67
Flat hold at FF, ``corr_data`` into the merge   +14.5 ps               +14.6 ps
register
==============================================  =====================  =====================

9.4 The next metal-only change
------------------------------

A later change of function is made on the layout that the chip holds,
which from release 1.3 is release 1.3's own. Release 1.3 is a full
rebuild and holds no change on a base of its own, so its commit builds
its layout in one step and no nested base build is needed. The change
brings back the base build and the ``[frozen]`` table as release 1.2 had
them (commit b9d07e4). The steps are given below.

1. Release 1.3's commit is named once, as ``BASE_COMMIT`` in
   ``flow/base.mk``, which the Makefile includes. ``make base`` takes it
   out with ``git archive`` into ``build/base`` and builds it there with
   its own flow, RTL and tests, since the tree's own RTL and vectors
   already hold the change. The tree is taken out again only when the
   commit changes. The targets that ``flow/base.mk`` calls in the base's
   tree (in release 1.2 ``lane-backend``, ``lane-check-chains``,
   ``top-final`` and ``top-gds``) must exist in release 1.3's commit, and
   the floorplan checks of the base run in that tree too. The spare flops
   of release 1.3 have their scan inputs tied with D until stitching, so
   the base's commit passes its own landing check, which the base of
   release 1.2 did not.
2. The change is a stage script on the routed database of the base,
   written after ``flow/lane/eco.tcl`` of release 1.2. Its procedures
   serve again: ``take_spare`` finds the nearest free spare of
   a cell to a point, ``gate`` moves a spare's inputs off their tie nets
   and drives a new net from its output, ``redirect`` moves a register's D
   pin to a patched net, and ``touch`` records every net that gains or
   loses a pin. The wires of the touched nets are destroyed and routed
   incrementally. A level whose layout stays the base's copies it, as the
   top's ``9_base`` stage did in release 1.2.
3. Free spares are found by query. A spare is free while its output is
   open, so no list of them is kept. In release 1.3 every spare is free.
   The patch is written at named register pins, and the setup slack of
   those pins at 0.888 ns is read before mapping. Where a mapping misses
   setup, the logic is mapped again and no constraint is changed.
4. The sign-off configuration of each level whose layout changes has a
   ``[frozen]`` table with the base's final DEF as start, keeping
   ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
   ``clock_tree``. The base layers are every cell in place, fill included,
   so a change may touch only wires and vias, of M1 to M5 in the lane and
   of M2 to M7 at the top. Sign-off refuses a start that equals the final
   layout, so a level whose layout stays the base's byte for byte has no
   such table, and ``make top-unchanged`` compares its DEF and netlist
   with the base's, as for the top in release 1.2.
5. The equivalence check of a level whose logic changes takes a synthesis of
   the changed RTL as its reference netlist. A level whose logic stays takes
   the base's own synthesis, as the top did in release 1.2.
6. The lane's published clock latency and the flat hold on the changed
   outputs are compared before and after the change.

10 Placement in the Chip
========================

The four engines of the chip are placed as four instances of ``tiac_top``.
Nothing in the specification fixes where they stand or how they are
oriented. The views are for R0, and any mirrored or rotated placement is
the chip's choice.
