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

The engine is built for core_clk at 1.125 GHz and timed at a period of
0.888 ns (section 3.1). The budgets and rules below are those of release
1.5, which releases 1.7 to 1.7.3 keep. Release 1.7.3 rebuilds every level
from its sources to GDS, and its hand-off views come from its sign-off
run, run 082. Its engine levels and derivative lane equal release
1.7.2's, so a figure of theirs that names run 080 holds for it, and its
lanes equal release 1.7.1's, so a lane figure that names run 078 holds
too. A figure that names run 076 is release 1.7's,
one that names run 068 release 1.5's, and they were not measured again unless the text
says so; one of an earlier run keeps the run that measured it. Where
release 1.4.1's figure helps the reader, it is given in brackets, from run
061. The releases and their runs are listed in the TIAC Release Notes, and
the sign-off status of each level in the README.

Release 1.5 keeps the function, the ports, the packets, the register and
memory maps and the latency of 12 cycles, and every functional port
follows release 1.4.1 cycle for cycle. It holds less cell area. The lane
has 2,427 flops (2,883) and 1,927.4 um2 of cells (2,223.5), and the top's
own cells take 3,906.6 um2 (4,453.8), since the placement's buffers on
the lanes' nets are taken out and the S2 copies' nets into the lanes carry
repeaters planned from their wires' RC (Design Specification, section
12.6). Both outlines are smaller (section 2.1), so the pins, the
S1 strip, the clock balance, the supply pins and the IR figures follow the
new geometry. Scan shift is not cycle-exact against release 1.4.1, because
the chains are shorter (section 7).

Release 1.7 keeps release 1.5's function, RTL, outlines, pins and
constraints. Its lane clocks the input registers from an early branch of
its own tree (section 3.4), so the lane's clock latency is longer and its
hold and delay cells fall from 459 to 132 (section 4.1).

Release 1.7.1 mends two defects of function. A coefficient write or
commit waits while the loop sends a pass's increments, and a lane's
record complete flag is set only by the last write of a record that is no
longer being captured (TIAC Interface Specification, sections 3.2 and 5).
Its ports, pins and outlines are release 1.7's. The lane's mean register
latency is 177.4 ps at SS and 104.3 ps at FF (184.3 and 106.4 in release
1.7), and the lane views written by the release run carry it.

Release 1.7.2 mends one defect of function. A profile save waits while the
loop sends a pass's increments, so it stores a set that the lanes held
together (TIAC Interface Specification, section 5). Its lanes, ports,
pins and outlines are release 1.7.1's, and only the tops are new.

Release 1.7.3 changes no function. The derivative top's north band stands
at least 8 ps after its lanes at FF at the tree stage, and the tops' slew
repair puts the buffer of a long wire halfway along it (TIAC Design Review
Table, section 14). The engine's layouts are release 1.7.2's, and only
the derivative top is new.

The deep-capture derivative ``tiac_deep_top``, whose lanes record 2,048
words on two ``fakeram7_2048x39``, is integrated as section 11 gives.

2 Outline and Pins
==================

2.1 Outline
-----------

The outlines frozen for release 1.5 are given below. They were derived in
run 065 at 54% utilization of the area-recovered netlists (Design
Specification, sections 12.1 and 12.2), and the sign-off goals on the die
area are those of release 1.5.

===========  ====================  ==========  ==========  ===
Level        Die (um)              Area (um2)  Goal (um2)  Run
===========  ====================  ==========  ==========  ===
tiac_top     319.302 x 243.000     77,590.4    <= 81,050   065
tiac_lane    65.070 x 99.360       6,465.4     <= 6,802    065
===========  ====================  ==========  ==========  ===

The top is 21.924 um narrower and 0.270 um lower than in release 1.4.1
(341.226 x 243.270 um, 83,010 um2), and the lane 5.508 um narrower
(70.578 x 99.360 um, 7,012.6 um2). The lane keeps its height, since the
capture column sets it. The core of each level stands 1.08 um inside the
die on every side. Signals of the engine use no layer above M7, and M8 and
M9 carry only its supply mesh.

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
adc_data, adc_valid                       south  x 31.9-287.4     M3
core_clk                                  south  x 156.5-162.8    M3
ddc_data, ddc_valid                       north  x 31.9-287.4     M3
cfg_clk, cfg_rst_n, cfg_in_*, cfg_out_*   west   y 72.9-194.4     M4
core_rst_n                                west   y 48.6-72.9      M4
scan_en, scan_in, scan_out, test_mode     west   y 12.2-48.6      M4
========================================  =====  ===============  =====

The ADC pins keep the converter's bit order, rising from west to east.
``adc_valid`` and sub-ADCs 0 to 3 lie west of core_clk, and sub-ADCs 4 to 7
east of it. The pin placement keeps each half of the ADC bus together, so
the pins do not spread over their whole stretch. In the final layout of
run 068 the ADC pin centres stand from x 144.8 to 151.7 um west of the
core_clk pin (x 156.5 um) and from x 167.3 to 174.1 um east of it, at
most 17.6 um from it (23.3 um in run 061), and the DDC pins from x 93.6 to
203.3 um (89.1 to 222.6 um).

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
mode at 0.888 ns covers the bin. The bin has no sign-off of its own. As
evidence, the final databases of run 076 were timed with core_clk at
1.0 ns and every other constraint as written (``make bin-timing``), on the
flow's extraction. The results are given below beside the flow's own
timing of the same databases at 0.888 ns.

=============================  ==============  ==============
Figure (ps), run 076           Lane            Top
                               0.888 / 1.0 ns  0.888 / 1.0 ns
=============================  ==============  ==============
Setup at SS                    +21.9 / +133.9  +49.6 / +156.2
Hold at SS                     +24.0 / +24.0   +27.4 / +27.4
Setup at FF                    +272.4 /        +144.5 /
                               +384.4          +256.5
Hold at FF                     +9.7 / +9.7     +9.2 / +9.2
=============================  ==============  ==============

Every setup figure gains up to the 112 ps of period (the top's worst path
at SS in the bin is another than at 0.888 ns and gains 106.6 ps), and
every hold figure is as at 0.888 ns. The flow's extraction differs from
sign-off's, so these figures are not those of section 4.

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
inputs missed hold by 228.9 ps at FF and 324.9 ps at SS (run 018). The
branch was therefore taken from the pin. It is built from SLVT buffers and
clocks S1 about 77 ps after the pin at SS and 49 ps at FF with sign-off's
extraction (section 3.4), and the ADC inputs meet hold at FF with delay
cells. The chip must therefore drive the samples and core_clk from one
edge, with the samples' pin skew inside the budget of section 4.

At 0.888 ns the ADC inputs have 238 ps of the cycle instead of 350 ps. The
setup and hold bounds of each pin are derived with the arrival of its own
S1 register (Design Specification, section 10.1.3). Port buffers that are
legalized into the channel mouth over the core_clk pin, and S1 registers
placed by their loads far from their pins, miss setup at SS (ten pins,
the worst by 19.3 ps, in run 045). S1, its latches, the ADC port buffers
and their hold delay cells therefore stand in a fenced strip of the south
band over the ADC pins, 4 um wider than the pins on each side, from x 140.8
to 178.1 um in run 068 (151.4 to 194.6 um in run 061). The branch's
drivers lie over the strip. Each input is then its local wire, its port
buffer and the delay that hold needs. The figures of the ADC inputs in
run 068, read pin by pin with sign-off's extraction
(``make top-adc-window-signoff``), are given below.

=========================================  ========================  =====
Figure                                     Least / mean / most       Run
=========================================  ========================  =====
Path from the pin to S1                    4.4 / 9.5 / 14.7 um       068
Wire and port buffer, SS                   23.7 / 26.3 / 49.2 ps     068
Hold delay cells, SS                       137.1 / 159.6 / 165.8 ps  068
Setup slack at SS                          +65.9 / +72.8 / +88.3 ps  068
Hold slack at FF                           +11.3 / +15.2 / +19.5 ps  068
S1 into its latch, setup at SS (worst)     +286.2 ps                 068
Latch onward to S2, setup at SS (worst)    +338.7 ps                 068
Latch onward to S2, hold at FF (worst)     +174.5 ps                 068
=========================================  ========================  =====

No pin misses setup or hold. The worst setup is on ``adc_data[155]`` and
the worst hold on ``adc_data[191]``. The inputs carry 386 delay cells, two
on every pin (387 in run 061, where one pin took three). In run 061 setup
at SS was +55.9 / +73.5 / +87.4 ps and hold at FF +10.8 / +14.6 /
+20.7 ps.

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
arrival at the registers, counted from the clock pin, with sign-off's
extraction (run 068). The rows by register group were read at SS and FF
only (``make top-clock-groups``).

==========================================  ===================================  ===
Path                                        SS / TT / FF (ps)                    Run
==========================================  ===================================  ===
core_clk, all the top's registers           389.1 / 298.7 / 246.2                068
core_clk, S1 branch, S1 registers           76.7 / - / 48.5                      068
core_clk, S1 branch, S1 latches             76.7 / - / 48.5                      068
core_clk, S2 registers                      412.6 / - / 264.6                    068
core_clk, north band, neighbour registers   412.1 / - / 252.0                    068
core_clk, north band, merge registers       412.4 / - / 252.5                    068
core_clk, north band, DDC registers         412.4 / - / 252.5                    068
core_clk, control and west band registers   413.3 / - / 262.4                    068
core_clk, lanes' registers                  391.8 / - / 256.2                    068
cfg_clk, top's registers                    94.6 / 70.7 / 57.3                   068
core_clk in tiac_lane, from the lane's pin  153.2 / 117.4 / 98.4                 068
==========================================  ===================================  ===

At SS the lane's own arrival is 11.1 ps later than in run 061 (142.1 ps),
because its tree has one level more for its 2,439 sinks, and the top's
mean is 21.5 ps earlier (410.6 ps). The rows of this table were not read
again for release 1.7, whose lane stands later (below).

A lane register's arrival is the arrival at the lane's clock pin plus the
lane's own latency. The lane's timing views publish that latency as
184.3 / 134.3 / 106.4 ps at SS, TT and FF on the flow's extraction in run
076 (154.3 / 118.1 / 98.8 ps in run 068), and the top's tree stage sets
the lanes against S2 with it (Design Specification, section 12.4). The
lane's tree of release 1.7 is built to a skew bound of 10 ps and holds 140
buffers (94 in run 068). Its input registers, the window registers behind
them and their valid flags hang on an SLVT branch fed from behind the
tree's first buffer, and stand ahead of the lane's mean by 23.6 to 28.2 ps
at SS and 9.6 to 11.4 ps at FF with sign-off's extraction (run 074). Where the
lanes stand more than 5 ps after their target, the balance takes a step on
the registers' side before it sizes the lanes' hub, and the hub sizes start
at ``BUFx16f`` (run 065). Against release 1.7's lane the hub is a
``BUFx12f_ASAP7_75t_SL``, and the lanes stand 1.6 ps ahead of their target
at SS (run 075). Release 1.7.1's lane publishes 177.4 / 130.4 / 104.3 ps,
the top's lanes' hub is a
``BUFx12f_ASAP7_75t_L`` and the lanes stand 0.2 ps ahead of their target
at SS (run 077). On the same lane, release 1.7.2's top takes a
``BUFx6f_ASAP7_75t_SL`` hub and its lanes stand 1.6 ps ahead of their
target at SS (run 080). The groups that the tree stage sets against each
other are given below at SS, at the tree stage on placement wires, after
routing on the flow's extraction and with sign-off's extraction.

=============================  ==========  ==========  ==========
Group at SS, run 068 (ps)      Tree stage  Routed      Sign-off
=============================  ==========  ==========  ==========
S1 registers                   78.9        77.2        76.7
S2 registers                   428.3       406.1       412.6
Neighbour registers            409.1       409.7       412.1
DDC registers                  409.5       410.1       412.4
Lanes' registers               394.5       388.7       391.8
All the top's registers        397.9       385.0       389.0
=============================  ==========  ==========  ==========

The mean over all the top's registers includes S1 and its latches, which
pull it about 24 ps (SS) and 15 ps (FF) ahead of the other registers in
run 068. It is the reference of every core_clk port budget of section 4,
as the hand-off SDCs give it with ``-reference_pin``. The top's timing model gives only the
shortest and longest clock path from the pin (``min_clock_tree_path`` and
``max_clock_tree_path``). These are extremes over every register, S1 among
them, and their midpoint is not the mean from which the budgets count.

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L``, and the clock
pins too. The chip must drive core_clk and cfg_clk with no larger slew at
the pin than that cell gives into the pin's load. The slew figures are given
below. The slews at the pins were last measured in run 023.

======================================  =================================  ===
Figure                                  Value                              Run
======================================  =================================  ===
Slew at the core_clk pin, SS            35.9 ps rise, 31.5 ps fall         023
Slew at the cfg_clk pin, SS             46.3 ps rise, 38.3 ps fall         023
Largest slew at a register clock, TT,   39.9 ps (limit 60 ps), the lockup  068
top                                     latch ``scan_lockup_4``
Largest slew at a register clock, TT,   28.1 ps (limit 60 ps)              068
lane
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
The timing uses 30 ps of setup and 8 ps of hold uncertainty, 5% OCV and a
port skew limit of 44.4 ps, 5% of the period.

The worst slacks of the top are given below, at 0.888 ns with sign-off's
extraction, and flat timing on the flow's.

=====================================  =================================  ===
Figure                                 Value                              Run
=====================================  =================================  ===
Setup slack, functional, SS            +53.5 ps                           076
Hold slack, functional, FF             +9.0 ps                            076
Flat setup at SS / hold at FF          +21.9 / +9.2 ps                    076
ADC setup from the pin, SS / FF        +65.9 / +145.5 ps                  068
                                       (``adc_data[155]``)
ADC hold from the pin, FF              +11.3 ps (``adc_data[191]``)       068
DDC output setup, SS                   +134.8 ps (``ddc_data[92]``)       068
Port skew figure, SS                   42.1 ps in the shift mode          076
                                       (``raw_valid[3]``, bound 500 ps),
                                       29.5 ps in the functional mode
                                       (``ddc_data[14]``, bound 44.4 ps)
Latest port register after the mean,   15.4 ps, the last flop of chain 8  068
FF                                     (limit 44.4 ps)
=====================================  =================================  ===

In run 068 the top had +48.0 ps of setup at SS, on a register of the loop
unit (``u_loop.total[35]``), and +7.1 ps of hold at FF, on a neighbour
return into lane 5 (``u_lane5/nbr_data[37]``), flat timing gave +20.4 ps
at SS and +8.1 ps at FF, and sign-off's port skew was 37.7 ps at SS. The
endpoints of run 076's worst slacks are not given here. The ADC and DDC
figures and the latest port register are release 1.5's and were not read
again.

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

In run 076 the lane meets them with +29.1 ps of setup at SS and +6.8 ps
of hold at FF with sign-off's extraction (+31.4 and +7.4 ps in run 068),
since its Vt recovery returns SLVT cells to LVT down to +15 ps at SS. Its
worst hold is a scan input (``scan_in[7]`` into
``u_datapath.input_word[141]``). The route stage's hold repair times the
lane's minimum input delays 5 ps shorter than the budgets, as in the
derivative. The flow's reference register stands 0.3 ps after sign-off's
at FF (run 074).
In run 068 the port registers stood within 13.3 ps of the lane's mean
clock arrival at SS, 12.2 ps at TT and 11.5 ps at FF (limit 44.4 ps). In
release 1.7 the input registers stand ahead of it on the input branch
(section 3.4). The paths that cross the lanes' pins in flat timing are
given below, on the flow's extraction. Their setup was not read again for
release 1.7.

=====================================  ===============  ===============  ===============
Paths in flat timing                   Setup at SS,     Hold at FF,      Hold at FF,
                                       run 068          run 068          run 076
=====================================  ===============  ===============  ===============
S2 into the lanes' inputs              +347.4 ps        +17.6 ps         +20.0 ps
Neighbour registers into the lanes     +255.2 ps        +10.0 ps         +19.3 ps
Lanes' outputs into the top            +410.0 ps        +21.6 ps         +9.8 ps
=====================================  ===============  ===============  ===============

The worst hold of flat timing at FF is +9.2 ps in run 076. In run 068 it
was +8.1 ps, inside the lanes, on the same path as in the lane alone
(``u_datapath.input_word[180]`` into
``u_datapath.u_late.u_derivative.scaled[4]``). Of the paths that cross
the lanes' pins, the lanes' outputs into the merge register now have the
least hold, because the lanes came earlier against the top at FF.

Hold at the lanes' inputs is met by delay cells inside the lane, behind
its input pins, and at the top, in front of them. The cells of both levels
are given below by class, as ``make hold-cells`` counts them on the final
layouts of run 076, with run 068's count in brackets. The top counts a
cell at the lanes' inputs by the lane pins that it reaches. Latches are
listed but not counted, and the spare buffers of section 9.2 are not
counted.

==================================  ============  ============
Class                               tiac_lane     tiac_top
==================================  ============  ============
ADC inputs                          -             386 (386)
Lanes' raw_data inputs              0 (309)       -
Lanes' nbr_data inputs              0 (75)        0 (2)
Lanes' ctl inputs                   0 (0)         -
Lanes' rst_n input                  1 (1)         -
Lanes' inputs but nbr_data          -             4 (1)
Merge inputs (``corr_data``)        -             5 (0)
Lanes' other outputs                -             3 (1)
SRAM pins                           15 (11)       -
Scan shift                          34 (43)       45 (45)
Register to register                82 (19)       5 (5)
Other                               0 (1)         12 (12)
Hold and delay cells                132 (459)     460 (452)
Limit                               230           475
Limit on raw_data inputs            30            -
Scan lockup latches, not counted    22 (4)        8 (8)
S1 hold latches, not counted        -             193 (193)
==================================  ============  ============

All levels hold 1,516 hold and delay cells (4,124), the lane's counted
eight times. The lane's input cells are gone, because its input registers
now stand ahead of the reference register of the minimums on the input
branch (section 3.4). Its register to register class grew on the hops out
of that branch: the window registers into ``raw_pipe[0]`` and the input
and window registers' short paths into the datapath. At the top the merge
register and the lanes' other outputs took 7 cells, because the lanes
came earlier at FF and launch ``corr_data`` earlier against the merge
register, and the lanes' raw and control inputs took 3.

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

The supply pins of each level are given below, as the final DEFs of run
068 hold them. The VDD and VSS straps of one pitch stand 2.6 um apart,
centre to centre, at the top and 0.384 um apart in the lane.

=========  =====  ==========  ==========  ==========  ===============  ===
Level      Layer  Direction   Width (um)  Pitch (um)  Straps per rail  Run
=========  =====  ==========  ==========  ==========  ===============  ===
tiac_top   M9     vertical    1.600       10.80       29 (VSS 30)      068
tiac_lane  M6     horizontal  0.288       5.40        18               068
=========  =====  ==========  ==========  ==========  ===============  ===

At the top, M1 and M2 rails and M5 and M6 straps feed the bands, M7 straps
at 5.4 um cross the lanes' M6 pins (10.8 um over the bands), and an M8
mesh at 10.8 um joins M7 to the M9 pins (run 024).

The top's narrower die holds two straps fewer on each rail than in
release 1.4.1 (31 VDD and 32 VSS). The lane's straps are 62.910 um long,
the width of its core. The IR analysis of run 068 fed the same pins, 29 VDD
and 30 VSS shapes on M9 at the top and 18 of each on M6 in the lane.

6.2 Current and IR drop
-----------------------

The static IR drop limit of 3% per rail is shared out as 2% at the top and
1% in the lane, since the drops of the two levels add. The figures of
run 068 are given below, on the workload run at TT with core_clk at
0.888 ns, with run 061's in brackets. All of them rest on the SRAM
estimates of section 6.3 and are therefore estimates.

=================================  ======================================  ===
Figure                             Value                                   Run
=================================  ======================================  ===
Power of the engine, workload run  230.87 mW, goal 254.2 mW (249.22)       068
Power of a lane, its capture run   26.17 mW, goal 28.6 mW (28.02)          068
Top's own power                    21.54 mW, engine less lanes (25.05)     068
Current per rail, VDD and VSS      330 mA (230.87 mW at 0.70 V)            068
IR drop, tiac_top (limit 2%)       0.90% VDD, 0.99% VSS (1.20%, 1.08%)     068
IR drop, tiac_lane (limit 1%)      0.42% VDD, 0.54% VSS (0.52%, 0.47%)     068
=================================  ======================================  ===

The goals are release 1.4.1's figures on the same runs plus 2% (Design
Specification, section 13). The engine's figure counts each lane at its
own run's 26.17 mW. SRAM clocks are gated by their chip enables, so the
SRAM views' power counts only in enabled cycles (section 6.4). Neither
drop reached 90% of its share, so the drop maps were not drawn.

The top's worst points lie in the north band. On VDD it is a leaf driver
of the north branch (``north_clock_leaf36``, at 172.0, 233.0 um), and on
VSS a DDC port buffer (166.7, 229.5 um). In run 061 both lay in the south
band beside the core_clk pin, among the S1 branch and the repair buffers
of the raw stream. The lane's worst point on VDD is the root buffer of its
clock tree beside its clock pin (8.5, 46.7 um in the lane), and on VSS a
port buffer of ``ctl_wdata`` at the north edge (39.5, 96.1 um). In run 061
both lay at the control port's request registers.

In release 1.1 the top's drop reached 1.98% in the channel mouth beside the core_clk
pin (run 035), because the S1 branch drivers had left the band's fence, which
run 038 traced and fixed.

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

6.4 SRAM enables and the power runs
------------------------------------

Each SRAM is clocked only in cycles with its chip enable set. Sign-off
counts an SRAM twice over: a fixed figure of 3.0 mW for each 128x64 and
0.5 mW for each 32x46 in every cycle, and the power of its Liberty view,
which charges the clock pin on every edge. The gate removes
the second in idle cycles and leaves the first. The engine's figure still
holds the full 100 mW of fixed figures.

The chip gains more than sign-off counts. In the lane's capture run the
capture banks are enabled in 23 to 27% of the cycles and the coefficient
bank in 0.06% (run 054). Outside a capture and its readback the capture
banks are not enabled at all, and the coefficient bank only for profile
loads, saves and bank accesses. If an SRAM draws its fixed figure only in
enabled cycles, a lane's 12.5 mW becomes about 3 mW during a capture and
close to nothing while the stream runs alone, and the engine's 100 mW
becomes about 25 mW and close to nothing. These figures scale the
specification's SRAM estimates by the enabled shares. They are estimates
that the chip's SRAM models must confirm, and the IR analysis keeps the
full fixed figures.

The engine's figure counts each lane at the activity of the lane's own
power run, its bench's run test=capture, in which the capture path is
busy in 79% of the cycles, and not at the lanes' activity in the top's
workload run. Sign-off adds each hardened lane at that figure. A chip
budget for the stream alone therefore lies below the engine's figure by
the capture path's share.

7 Test
======

The engine has full scan of its flops with ten chains, given below. Chains
0 to 7 thread chain k of ``u_lane0`` to ``u_lane7`` in turn, and chains 8
and 9 hold the top's own flops, so that no chain changes clock domain. The
193 hold latches behind S1 are not scan cells; they are transparent half of
every cycle in both modes.

Scan shift is not cycle-exact against earlier releases, because the chain
lengths follow the flop count. The lengths of each release are published
here and in the hand-off (section 8), as the scan shift check reads them
from the stitched netlist and confirms them by shifting through it. The
lengths below were confirmed on the routed netlists of run 068.

=====  ===================  ========  ============  ===
Chain  Ports                Clock     Flops         Run
=====  ===================  ========  ============  ===
0-2    scan_in/out[0]-[2]   core_clk  2,448 each    068
3-6    scan_in/out[3]-[6]   core_clk  2,432 each    068
7      scan_in/out[7]       core_clk  2,440         068
8      scan_in/out[8]       core_clk  5,244         068
9      scan_in/out[9]       cfg_clk   514           068
=====  ===================  ========  ============  ===

The lane's own chains are given below.

=====  ===================  =====  =====
Chain  Ports                Flops  Run
=====  ===================  =====  =====
0-2    scan_in/out[0]-[2]   306    068
3-6    scan_in/out[3]-[6]   304    068
7      scan_in/out[7]       305    068
=====  ===================  =====  =====

With the lane's 12 spare flops (section 9.2) the lane has 2,439 scan flops,
against 2,895 in release 1.4.1, where each chain held 362 flops and chain 7
held 361 (run 061). Chains 8 and 9 hold the top's own 5,758 flops, its 26
spare flops among them, as in release 1.4.1. The engine has 25,270 scan
flops, all on the chains, against 28,918. Chains 0 to 7 are therefore 448
to 464 shift cycles shorter than in release 1.4.1.

The chains are ordered after the clock tree and the Vt swap, so that flops
of one clock leaf follow each other (run 029). The lockup latches go in
after the tree stage's hold repair, by the launching flop's Vt at that
time. In chain 8 the S1 registers form one segment of their own on the S1
branch. A lockup latch
(``scan_lockup_*``, the kit's ``DLLx1_ASAP7_75t_L``) clocked from the leaf
before stands where a chain passes from the S1 branch to the main tree, or
to a leaf clocked later than the threshold of the launching flop allows.
That threshold is 15 ps behind an LVT flop and about 11 ps behind an SLVT
flop, whose clock-to-output at FF is 3.6 to 6 ps shorter (Design
Specification, section 11). A lockup latch passes data uninverted and adds
no shift cycle. The lockup latches of run 068 are given below, read from
each level's ``scan_lockups.rpt``.

=========  =====  ======  ==================================================
Level      Chain  Number  Hop (clock skew at the tree stage)
=========  =====  ======  ==================================================
tiac_lane  0, 1   2       11.8 and 11.9 ps, from SLVT estimator flops
tiac_lane  5      1       27.2 ps, from an LVT flop of the skew product
tiac_lane  7      1       15.8 ps, from an LVT input register
tiac_top   8      1       S1 branch to the main tree (357.5 ps)
tiac_top   8      7       15.3 to 19.5 ps, from LVT flops of the stream
                          unit (six) and the loop unit (one)
=========  =====  ======  ==================================================

The lane has 4 lockup latches (8 in release 1.4.1) and the top 8 (11).
Another 10 hops of the lane (12.1 to 14.4 ps) start at LVT flops and stay
under their threshold, so they need no latch. The lane's sign-off
configuration lists its lockup latches as allowed.

In release 1.7 the lane holds 22 lockup latches and the top 8, and the
lane's chains keep the lengths above (run 076). Every lane latch follows
an input or window register on the input branch (section 3.4), on chains
0, 1 and 5 to 7, at hops of 22.1 to 38.3 ps at the tree stage. In release
1.7.1 the lane holds 18 and the top 17 (run 077), and in release 1.7.2
the top holds 14 (run 080).

Scan shift runs with ``scan_en`` and ``test_mode`` high and both clocks at
10 ns (100 MHz). ``scan_en`` is also the test enable of every clock gate.
``test_mode`` holds the SRAM enables off, so that patterns never write the
macros, and lets the reset pins drive the synchronized resets. Every chain
passes its data from scan_in[k] to scan_out[k] uninverted, and none ends on
the first stage of a synchronizer. The scan shift simulation on the routed
netlists of run 068 passed all ten chains of the top with 25,270 flops and
the eight chains of the lane with 2,439 (28,918 and 2,895 in run 061). Only the shift is a timed test mode. Capture cycles with
``scan_en`` low and ``test_mode`` high have no constraints of their own.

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
Scan chains                 length, ports and polarity of each chain (section 7)
Manifest                    the files of the level
==========================  ==================================================

The chip places the engine from the views of ``tiac_top``. Its LEF and
Liberty are views of the whole engine with the eight lanes inside, and the
top's GDS holds the lanes' own GDS. The top's netlist and SPEF hold the
top's own cells and nets, with the lanes as instances of ``tiac_lane``. The
netlist and SPEF of ``tiac_lane`` complete them for flat timing, as in
run 023. The hand-off LEF of the top made from run 068 has a size of
319.302 x 243 um and 514 pins, the supply pins among them, and the lane's
65.07 x 99.36 um.

The scan chain files (``tiac_top_scan_chains.txt`` and
``tiac_lane_scan_chains.txt``) are the reports of the scan shift check,
each holding the hash of the netlist that it shifted through. The hand-off
stops if a report is missing, names another netlist or is older than it.
The chain lengths of release 1.5 are given in section 7.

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

The functional SDCs in ``constraints/`` give core_clk a period of 888 ps,
so the functional hand-off SDCs of both levels carry that period and the
lane budgets of section 4.1. The ADC and DDC delays, the cfg_clk period of
4,000 ps and the shift mode's 10,000 ps keep their values. A chip that runs the engine in the 1.0 GHz bin may time it with the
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
registers of the hand-off made from run 068 are given below. The shift mode holds
the clock gates open, which moves the mean arrival, so its register may
differ from the functional one, as it does in the lane.

=========  =====  ========  ======================================================
Level      Mode   Clock     Reference register (clock pin ``CLK``)
=========  =====  ========  ======================================================
tiac_lane  func   core_clk  ``u_datapath.input_word[183]$_DFF_P_``
tiac_lane  shift  core_clk  ``u_ctrl.rsp_src$_DFF_P_``
tiac_top   both   core_clk  ``u_stream.raw_data[1290]$_DFF_P_``
tiac_top   both   cfg_clk   ``u_cmd_fifo.entry[3][61]$_DFFE_PP_``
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
ports of the lane. In the hand-off made from the routed databases of run
068, all 120 figures of both levels and modes (64 of the lane, 56 of the
top) in the clean session equalled the routed session's to the 0.01 ps
printed, and both manifests were written, naming 8b8a7b2. The hand-offs of releases 1.4.1
and 1.4 (runs 061 and 057) agreed in the same way, and so did release
1.7.2's and release 1.7.3's, made from the builds of runs 080 and 082 for both
designs, whose manifests name 363487e and cc341c9. The functional figures
are given below. The reset inputs of the top have no hold check.

=========  ==========  =============  =============  =============  =============
Level      Group       Setup SS (ps)  Hold SS (ps)   Setup FF (ps)  Hold FF (ps)
=========  ==========  =============  =============  =============  =============
tiac_top   adc_in      +63.19         +38.11         +144.44        +11.53
tiac_top   ddc_out     +130.22        +116.25        +293.55        +48.06
tiac_top   cfg_in      +1477.73       +31.69         +1797.02       +13.41
tiac_top   cfg_out     +1894.91       +102.62        +2022.65       +55.02
tiac_top   scan_in     +107.68        +189.15        +317.42        +97.73
tiac_top   scan_out    +210.16        +206.51        +388.86        +105.48
tiac_top   rst_in      +181.62        not timed      +468.36        not timed
tiac_lane  raw_in      +229.25        +29.27         +295.14        +16.96
tiac_lane  nbr_in      +299.37        +11.64         +351.01        +12.31
tiac_lane  ctl_in      +305.90        +15.64         +353.78        +18.77
tiac_lane  rst_in      +311.27        +33.51         +358.98        +23.02
tiac_lane  scan_in     +458.76        +34.37         +550.60        +12.81
tiac_lane  corr_out    +197.08        +125.99        +284.71        +58.21
tiac_lane  rsp_out     +237.48        +85.36         +331.85        +39.33
tiac_lane  scan_out    +492.40        +87.96         +570.56        +38.66
=========  ==========  =============  =============  =============  =============

These figures come from the hand-off's own SPEF and count from the
reference registers, so they can differ from sign-off's figures of
section 4.

A hand-off that fails the check writes no manifest. The shift mode's
figures are not repeated here. TT is not checked.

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
for comparing the two views, not sign-off slacks. The comparison was run
on the hand-off made from run 068. None of the 24 searches (six
exceptions, setup and hold, at SS and FF) found a path to an output.

The model is tighter than the netlist by more than 1 ps on 53 port checks,
all of them configuration and scan inputs, none under a FIFO exception and
none an ADC input. They come from the model's lumped setup and hold arcs.
The largest for each group are given below (run 068).

==============  ======  ======  =========  ============  ==================
Ports           Corner  Check   Checks     Largest (ps)  Port
==============  ======  ======  =========  ============  ==================
cfg_in_data     SS      setup   15         4.60          cfg_in_data[24]
cfg_in_data     SS      hold    2          8.43          cfg_in_data[8]
cfg_in_data     FF      setup   16         3.59          cfg_in_data[24]
cfg_in_data     FF      hold    2          5.80          cfg_in_data[8]
cfg_in_valid    SS      setup   1          3.56          cfg_in_valid
cfg_in_valid    FF      setup   1          2.85          cfg_in_valid
cfg_in_valid    FF      hold    1          1.23          cfg_in_valid
cfg_out_ready   SS      setup   1          5.65          cfg_out_ready
cfg_out_ready   FF      setup   1          3.30          cfg_out_ready
scan_in         SS      setup   5          4.18          scan_in[9]
scan_in         FF      setup   8          3.19          scan_in[9]
==============  ======  ======  =========  ============  ==================

For the group as a whole the model gives the configuration inputs 2.8 ps
less setup slack at SS and 2.7 ps less at FF, and 0.2 and 0.1 ps less hold
slack, the scan inputs 1.4 and 2.2 ps less setup slack, and the ADC inputs
0.1 ps less hold slack at FF, while their setup is looser in the model.
Every one of these, and every port above, is smaller than the slack of its
group at that corner under the hand-off budgets (section 8.2), so the
model shows no false violation. The reset and output groups are looser in
the model than in the netlist. In run 028 (release 1.1) the model was
tighter on 191 port checks, 148 of them on ADC inputs.

9 Spare Cells and Metal-Only Changes
====================================

From release 1.2 both levels hold spare cells in their base layers, so that
a change of function can be made in metal and vias alone. The base of
release 1.2 holds the function of release 1.1.1, with the spares added
after placement and the top's slew repair given below, and its sign-off is
run 041. Release 1.2 was the first change made on it (section 9.3). Its
release flow built the base from the base's commit and signed off the
changed lane with a ``[frozen]`` table against it.

Every release from 1.3 on rebuilds both levels in full from its own RTL,
in which the symmetric clamp of release 1.2 is synthesized. The spare stage
places the clusters of section 9.1 with the same counts, 180 spares in the
lane and 234 at the top in run 068, and every spare is free. The spare
flops' scan
inputs are tied with D until the chains are stitched, so no input of the
placed design is open and the landing check passes on the commit itself.
The base build and the ``[frozen]`` table are not part of the release
flow. They come back for the next metal-only change, on release 1.7.3's
layout (section 9.4).

The top's slew repair on extracted wires runs twice in the base, before and
after the last hold repair, and repairs from 300 ps, 20 ps under the kit's
limit of 320 ps. The buffer for a driver whose loads' middle stands more
than 100 um away goes halfway along the wire (TIAC Design Review Table,
RD-8). Sign-off of the base had found 11 pins over the limit at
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
``runs/spare_map.png``, with the spares used by release 1.2 in blue. The
map was drawn from release 1.2's layout (run 043) and not again since, so
it shows the outlines of release 1.2.

.. image:: ../runs/spare_map.png
   :width: 640

The clusters are given below with their anchors in the placement of
run 068.

=========  =========  ================  ======================================  =====
Level      Cluster    Anchor (um)       Place                                   Cells
=========  =========  ================  ======================================  =====
tiac_lane  late       24.70, 97.33      north edge, beside the stage-10         40
                                        registers of the late sample
tiac_lane  early      16.34, 97.06      north edge, beside the stage-10         40
                                        registers of the early sample and
                                        ``corr_sat``
tiac_lane  datapath   27.19, 20.93      correction datapath                     25
tiac_lane  estimator  15.79, 70.06      estimator                               25
tiac_lane  capture    39.66, 67.64      capture strip, west of the bank column  25
tiac_lane  control    40.26, 76.28      beside the control port logic           25
tiac_top   north0     82.65, 231.53     north band, beside the merge and DDC    18
                                        registers
tiac_top   north1     116.88, 233.69    north band, merge and DDC registers     18
tiac_top   north2     214.89, 231.79    north band, merge and DDC registers     18
tiac_top   s2_0       52.03, 17.41      south band, beside the S2 copies of     18
                                        lane column 0
tiac_top   s2_1       111.81, 16.88     south band, S2 copies of column 1       18
tiac_top   s2_2       192.91, 16.61     south band, S2 copies of column 2       18
tiac_top   s2_3       258.15, 16.88     south band, S2 copies of column 3       18
tiac_top   s1_0       148.09, 5.54      S1 strip of the south band, beside S1   18
tiac_top   s1_1       171.37, 5.26      S1 strip of the south band, beside S1   18
tiac_top   decoder    2.29, 128.38      west band, configuration decoder        18
tiac_top   executor   9.37, 148.63      west band, executor                     18
tiac_top   loop       8.23, 56.02       west band, loop unit                    18
tiac_top   control    14.34, 162.94     west band, control bus                  18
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
count of run 076 gives 132 hold and delay cells in the lane and 460 at the
top, 1,516 over all levels (section 4.1), against limits of 230 and 475.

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
release 1.7.3's. Release 1.7.3 is a full rebuild and holds no change on a
base of its own, so its commit builds its layout in one step and no nested
base build is needed. The change
brings back the base build and the ``[frozen]`` table as release 1.2 had
them (commit b9d07e4). The steps are given below.

1. Release 1.7.3's commit is named once, as ``BASE_COMMIT`` in
   ``flow/base.mk``, which the Makefile includes. ``make base`` takes it
   out with ``git archive`` into ``build/base`` and builds it there with
   its own flow, RTL and tests, since the tree's own RTL and vectors
   already hold the change. The tree is taken out again only when the
   commit changes. The targets that ``flow/base.mk`` calls in the base's
   tree (in release 1.2 ``lane-backend``, ``lane-check-chains``,
   ``top-final`` and ``top-gds``) must exist in release 1.7.3's commit, and
   the floorplan checks of the base run in that tree too. The spare flops
   have their scan inputs tied with D until stitching, so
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
   open, so no list of them is kept. In release 1.7.3 every spare is free.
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

11 Deep-Capture Derivative
==========================

11.1 Levels and views
---------------------

The deep-capture derivative ``tiac_deep_top`` is placed in the chip as one
hard block, in place of ``tiac_top`` where a receive channel needs records
of 4,096 samples of each sub-ADC. It holds eight hardened lanes
``tiac_deep_lane`` (``u_lane0`` to ``u_lane7``) in two rows of four, all in
R0 (Design Specification, sections 15 to 17). Its ports, port budgets,
packets, register map, clocks, resets, latency and test ports are the
engine's, so the rules of sections 3 to 5 and 7 apply to it, with the
differences given in the interface document (TIAC Interface
Specification, section 6.1). The measured figures of those sections are
the engine's, and the derivative's come from its own runs.

``make VARIANT=deep handoff`` builds the derivative's views beside the
engine's, into ``build/handoff/tiac_deep_top/`` and
``build/handoff/tiac_deep_lane/``, while ``make handoff`` still builds the
engine's alone. Each folder holds the views of section 8 under the
derivative's names (``tiac_deep_lane_func.sdc``,
``tiac_deep_top_scan_chains.txt`` and so on), with the hand-off SDCs, the
check of the constraints and the manifest made as for the engine. The scan
chain files are the reports of the derivative's own scan shift check, and
the hand-off stops without them as it does for the engine. The chip
places the derivative from the views of ``tiac_deep_top``, whose LEF and
Liberty hold the eight lanes, and the netlist and SPEF of
``tiac_deep_lane`` complete the top's for flat timing.

11.2 Outline and pins
---------------------

The derivative's outlines are larger than the engine's, because each lane
stands as tall as a 2048x39 macro. The goals on the die area are given
below with the outlines that the specification derives before layout
(Design Specification, sections 16.2 and 16.3). The frozen outlines are
those of the hand-off LEF.

================  ============================  ==============
Level             Derived die (um)              Goal (um2)
================  ============================  ==============
tiac_deep_top     about 342.1 x 392.6           <= 138,500
tiac_deep_lane    about 71.9 x 173.3            <= 12,900
================  ============================  ==============

The top's pins keep the engine's edges and layers (section 2.2). Their
stretches follow the derivative's die by the same rules, and the exact
positions are in its hand-off LEF and DEF. Signals use no layer above M7,
and M8 and M9 carry only the supply mesh, as in the engine.

In the lane the reset and test pins (``rst_n``, ``scan_en``, ``scan_in``,
``scan_out`` and ``test_mode``) stand on the south edge between the two
macros, beside the raw inputs, and not on the west edge, which the west
macro covers. The corrected pair, neighbours, control and response pins
stand on the north edge between the macros. From release 1.6.1
``core_clk`` is a pin inside the lane, on M5 at (36.732, 90.885) um, under
a gap between the lane's M6 straps, and the lane's LEF leaves a window of
0.5 um around it open in its M5 obstruction, where the top lands on it from
M6 (Design Specification, section 16.1). The lanes are hardened inside the
derivative, so these pins matter to the chip only through the lane's views
in flat timing.

11.3 Clocks
-----------

core_clk and cfg_clk are the engine's, with the 0.888 ns period, the
1.0 GHz bin and the duty cycle of section 3.1. The core_clk tree of the
derivative reaches each lane's inner clock pin from a leg driver in the
channel west of the lane, and its main tree is of fixed structure (Design
Specification, section 16.5). Its insertion delays, the lane's published
clock latency and the hand-off SDCs' reference registers are the
derivative's own, and are read from its hand-off views, not from section
3.4 or 8.1.

11.4 Power and SRAM estimates
-----------------------------

For IR analysis each ``fakeram7_2048x39`` counts 7.5 mW and each
``fakeram_32x46`` 0.5 mW, which gives 15.5 mW a lane against the engine's
12.5 mW, and 124 mW for the derivative's 24 macros against the engine's
100 mW for 40. Both figures are estimates, as in section 6.3, and the IR
shares stay 2% at the top and 1% in the lane. The derivative's power is
measured on the engine's power runs and reported beside the engine's
figures, and it has no power goal.

The SRAM enables gate each macro's clock as in the engine (section 6.4).
A capture enables both macros of a lane in every one of its 2,048 cycles,
where the engine enables one of its four banks. If an SRAM draws its fixed
figure only in enabled cycles, a lane's SRAM estimate is about 15 mW during
a capture and close to nothing while the stream runs alone. These figures
scale the specification's estimates by the enabled shares and must be
confirmed by the chip's SRAM models. The IR analysis keeps the full fixed
figures.

11.5 Capture readback
---------------------

A record of the derivative holds 2,048 words of each lane, word addresses
0 to 2,047 (TIAC Memory Map, section 5). The ID register tells host
software which design it talks to and how deep the record is. Its bits
[11:8] give the depth as 512 << field words, 0x7AC10208 on the derivative
and 0x7AC10008, which reads as 512 words, on the engine. Software must
size its readback from the ID, because an engine answers a read of word
512 or above with status OK and a word of its own 512-word record. A
capture keeps the derivative busy for 2,056 cycles from its start, about
1.83 us at 1.125 GHz, and a CAPTURE_START in that time is answered with
BUSY. A CAPTURE_READ is answered with BUSY for the 2,049 cycles in which
the lanes refuse it.

11.6 Test
---------

The derivative's chains are built as the engine's (section 7). Chains 0 to
7 thread chain k of ``u_lane0`` to ``u_lane7`` in turn, and chains 8 and 9
hold the top's own core_clk and cfg_clk flops. Their lengths are read from
the stitched netlists and confirmed by the scan shift check, and the
hand-off carries them in its scan chain files, as for the engine.
In run 070 the check confirmed 8 lane chains of 304 to 306 flops (2,443
scan flops in the lane) and 10 top chains (25,306 scan flops).
