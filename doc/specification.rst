=====================================================
TIAC Mismatch Correction Engine: Design Specification
=====================================================

1 Design
========

The engine corrects the offset, gain and sample-time skew mismatches of a
time-interleaved ADC built from eight sub-ADCs, at 18 GS/s with core_clk at
1.125 GHz, or at 16 GS/s in the 1.0 GHz bin of the same layout (section
10.1). Every core_clk cycle it takes 16 raw 12-bit samples and delivers 16
corrected 14-bit samples to the DDC, with no stalls and a fixed latency of 12 cycles. A
background loop estimates the mismatches from the traffic and updates the
coefficients while the stream runs. A capture buffer in each lane records
1,024 raw and corrected samples of its sub-ADC for readback over the
configuration interface.

The design has two levels. The lane partition ``tiac_lane`` is hardened once
and placed eight times as ``u_lane0`` to ``u_lane7``. The top ``tiac_top``
holds the stream retiming and broadcast, the output merge and the return of
corrected neighbours, the configuration decoder with its clock-domain
crossing, the command executor and control bus, the coefficient-update loop
and the capture sequencer.

The SRAMs are the kit's ``fakeram7_128x64`` (capture, four per lane) and
``fakeram_32x46`` (coefficient bank, one per lane), 40 macros in all. The
256x64 shape of the earlier memory release is not used.

The ports, registers, packet formats and the outcome of every pair of
requests that can meet are given in the interface document (TIAC Interface
Specification). The memory layouts are in the memory map (TIAC Memory Map).

A deep-capture derivative of the engine, with records of 4,096 samples of
each sub-ADC on two ``fakeram7_2048x39`` a lane, is specified in sections
15 to 17.

2 Sample Order and Lane Alignment
=================================

2.1 Sample order
----------------

Samples are 12-bit two's complement. Sub-ADC m (0 to 7) drives
``adc_data[24m+23:24m]``. The low 12 bits hold its earlier sample, which is
slot m of the cycle in time order, and the high 12 bits its later sample,
slot m+8. The sample of slot s in cycle c has time index n = 16c + s.

The DDC receives time order: slot s on ``ddc_data[14s+13:14s]``.

2.2 Local word
--------------

Every lane is the same hardened design, so the top aligns the stream for each
lane by wiring. In cycle c lane m receives a local word of 16 samples at
positions p = 0 to 15, position p on ``raw_data[12p+11:12p]``. Position p
holds the sample of time 16c + m - 7 + p. Times below 16c belong to the
previous cycle and come from a copy of that cycle held in the top's broadcast
stage.

The lane's own samples then always sit at positions 7 (slot m) and 15
(slot m+8), so no lane needs its index. The lane holds the next local word as
look-ahead, so the taps of position 15 that reach past the word come from the
following word. With TAP_PAIRS at 8, position 7 also needs position 15 of the
previous word, which the lane keeps in one 12-bit register.

The word is valid (``raw_valid``) when every sample in it is valid. For lanes
0 to 6 that is ``adc_valid`` of cycles c and c-1, and for lane 7, whose word
lies wholly in cycle c, ``adc_valid`` of cycle c alone.

3 Correction
============

3.1 Arithmetic
--------------

Each lane corrects its two samples in parallel and with the same arithmetic.
For a sample x[n] with the active offset O, gain G and skew C of the lane, the
steps below are exact integer operations. ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity.

.. code-block:: text

   e    = x[n] - O                                   13 bits signed
   d    = sum over k = 1..TAP_PAIRS of H[k] * (x[n+k] - x[n-k])
                                                     23 bits signed
   dt   = d >>> 5                                    18 bits signed
   gp   = G * e                                      29 bits signed
   sp   = C * dt                                     34 bits signed
   s    = 4 * gp + sp                                36 bits signed
   y[n] = sat14((s + 2^15) >>> 16)                   14 bits signed

The rounding is to nearest, with halves rounded up. ``sat14`` clamps the
rounded value v to the symmetric range -8191 to 8191, as given below.

.. code-block:: text

   sat14(v) = 8191                for v > 8191
            = v                   for -8191 <= v <= 8191
            = -8191               for v < -8191

A sample is clamped when v lies outside -8191 to 8191, so a rounded value of
exactly -8192 gives -8191 and counts as clamped. The code -8192 has no
positive twin, and a DDC that negates samples (spectral inversion, or the
negative sine term of a complex mixer) would overflow on it. It therefore
never appears on ``corr_data``, ``nbr_data`` or ``ddc_data``, in the
corrected fields of a capture record or in the estimator's sums. The lane
flags every pair in which either sample was clamped, and the capture tag
keeps the flag (TIAC Memory Map, section 2.2). Releases up to 1.1.1 clamped
to -8192 to 8191.

The formats are given in the table below, with each value's weight in units
of the input LSB.

================  =========================  ==================
Value             Format                     Weight of one unit
================  =========================  ==================
x, O              12 bits signed             1
G                 16 bits unsigned           2^-15 (1.0 = 0x8000)
C                 16 bits signed             2^-15 of dt
d                 23 bits signed             2^-7
dt                18 bits signed             2^-2
y                 14 bits signed             2^-1
================  =========================  ==================

With the reset coefficients (O = 0, G = 0x8000, C = 0) the output is
y = 2x, so a full-scale input uses the output range with one bit of headroom
for gain above 1.0.

3.2 Derivative taps
-------------------

The taps H[k] are fixed constants of an antisymmetric derivative FIR, an ideal
differentiator tapered by a cosine window:

.. code-block:: text

   H[k] = round(128 * (-1)^(k+1) / k * cos(pi * k / (2 * (TAP_PAIRS + 1))))

They are implemented as shift-add products after the pre-add
x[n+k] - x[n-k]. The table below gives the values for each allowed
TAP_PAIRS. The build value is 8.

==========  ================================================
TAP_PAIRS   H[1] .. H[TAP_PAIRS]
==========  ================================================
4           122, -52, 25, -10
5           124, -55, 30, -16, 7
6           125, -58, 33, -20, 11, -5
7           126, -59, 35, -23, 14, -8, 4
8           126, -60, 37, -25, 16, -11, 6, -3
==========  ================================================

The largest sum of tap magnitudes (284 at TAP_PAIRS = 8) times the largest
pre-add (4095) is below 2^21, so d fits in 22 bits. It is kept at 23 bits,
and dt at 18, which leaves one spare bit at every TAP_PAIRS value.

3.3 One coefficient set per sample
----------------------------------

The active coefficient set (O, G, C) is sampled once per word, in stage 5
of section 4, and each field travels down the pipeline with its word to the
stage that uses it and no further. No coefficient value is held anywhere
else. Both samples of a lane's word are therefore corrected with one set,
even when a new set becomes active while the word is in flight. Stage 5
takes the set held by the active registers in the cycle that its word is in
the look-ahead window register, two cycles after the word was on
``raw_data``. The pair on ``corr_data`` in cycle T is therefore corrected
with the set of cycle T - 6, and a change never applies to part of a word.
A coefficient write, ``INCREMENT`` or ``COMMIT`` on the lane's control port
in cycle t is held by the active registers from cycle t + 2, so the pair on
``corr_data`` in cycle t + 8 is the first corrected with it.

3.4 Validity
------------

A corrected pair is valid (``corr_valid``) only when the lane's local words
c-1, c and c+1 were all valid. The samples next to a gap in ``adc_valid``, or
just after a reset, are therefore flagged invalid, and no tap value from an
invalid word reaches a valid output. ``ddc_valid`` is the AND of the eight
lanes' ``corr_valid``. For ADC cycle c it follows that ``ddc_valid`` is high
exactly when ``adc_valid`` was high in cycles c-2, c-1, c and c+1.

Data bits of an invalid word are not specified. Only valid words are
compared by the testbench, used by the estimator and marked valid in the
capture tag.

4 Pipeline and Latency
======================

The table below gives the register stages from ADC pin to DDC pin. The
latency is fixed at 12 cycles for every sample, in every lane and every mode
of the loop. A sample on ``adc_data`` in cycle n appears on ``ddc_data`` in
cycle n + 12. The limit is 18 cycles, so 6 cycles of margin remain.

====  ============================================  =======  ======
No.   Stage                                         Level    Cycles
====  ============================================  =======  ======
1     Pin register S1, south band                   top      1
2     Broadcast register S2, one copy per lane      top      1
3     Lane input register                           lane     1
4     Look-ahead window register                    lane     1
5     Pre-add and constant products                 lane     1
6     Adder tree into dt                            lane     1
7     Offset subtraction                            lane     1
8     Skew and gain partial products                lane     1
9     Sum, round and saturate                       lane     1
10    Output register ``corr_data``                 lane     1
11    Merge register                                top      1
12    DDC pin register, north band                  top      1
====  ============================================  =======  ======

The lane's own latency from ``raw_data`` to ``corr_data`` is 8 cycles: the
pair of the local word on ``raw_data`` in cycle t is on ``corr_data`` in
cycle t + 8.

Each S1 output passes a latch before it reaches S2 (section 10.1). The latch
is transparent while the clock is low and holds through the high phase, so
S2 still takes in cycle n + 1 what S1 took in cycle n, and the latch adds no
cycle.

4.1 Lane registers
------------------

At each stage boundary the lane's correction path registers only what the
later stages read, and every path from ``raw_data`` to ``corr_data`` and to
the capture record passes the same number of registers. The table below
gives the bits that each boundary holds for one sample and for the shared
coefficient fields, at TAP_PAIRS 8.

=====  ==============================================  ==========  ===========
After  Contents                                        Per sample  Shared
=====  ==============================================  ==========  ===========
5      Each tap's product H[k] * (x[n+k] - x[n-k])     104         O, G, C (44)
       from bit 5 up, and the carry of the bits below
6      dt                                              17          O, G, C (44)
7      dt and e                                        30          G, C (32)
8      Gain and skew products, each in two parts       95
9      Saturated result                                14          Clamp flag
10     ``corr_data``                                   14          Clamp flag
=====  ==============================================  ==========  ===========

The raw pair (24 bits) is held after every stage from 5 to 10, since the
capture record stores it beside its corrected pair. Stage 7 forms e from
that raw sample and the offset that travelled with it. A tap product needs
the width of the magnitude of H[k] times 4095 (15 to 20 bits), and only its
bits from bit 5 upward are stored (10 to 15 bits). The bits below are added
across the taps in stage 5, and their 3-bit carry is stored. dt fits 17 bits
at every TAP_PAIRS value (36,343 at most), and the 18-bit format of section
3.1 is its sign extension.

5 Estimator
===========

5.1 Sums
--------

Each lane accumulates three sums over a window of 2^K cycles, with K from the
lane register ``WINDOW_LOG2`` (8 to 16). For its samples y0 (slot m) and y1
(slot m+8) of one word and the corrected neighbours returned by the top,
y[m-1], y[m+1], y[m+7] and y[m+9], the contributions of one cycle are:

.. code-block:: text

   sy = y0 + y1
   sp = y0 * y0 + y1 * y1
   sc = y0 * (y[m+1] - y[m-1]) + y1 * (y[m+9] - y[m+7])

The neighbours are corrected samples of the adjacent sub-ADCs, so the loop
settles only when every lane has the same residual skew. A cycle contributes
only when ``nbr_valid`` and the lane's own delayed ``corr_valid`` are both
high. ``nbr_valid`` is common to all lanes, so every lane accumulates over the
same words.

5.2 Window and snapshot
-----------------------

A window lasts 2^K cycles. After a restart that acts in cycle r, the
window's first cycle at the estimator input is r + 17. The 16 settling
cycles before it let the words computed with the coefficients in force before
the restart leave the pipeline and the neighbour return, so a window never
mixes two coefficient sets. A restart acts in the cycle that its request is
in the lane's port register. The cycles are counted at the estimator input,
where the own pair, four cycles after it was on ``corr_data``, meets the
registered ``nbr_data``. At the end of a window the lane stores the snapshot
below, clears the sums and starts the next window at once. The snapshot
registers and ``rsp_window``, which toggles, change 7 cycles after the last
cycle of the window. A restart that acts 1 to 5 cycles after a window's last
cycle drops that window's snapshot and its ``rsp_window`` toggle, and one
that acts 6 or more cycles after it leaves both.

.. code-block:: text

   SUM_Y = (sum of sy) >>> K       32 bits signed
   SUM_P = (sum of sp) >>> K       32 bits unsigned
   SUM_C = (sum of sc) >>> K       32 bits signed

A restart clears the sums and the cycle count without a snapshot. It happens
on a core reset, a commit, a ``WINDOW_RESTART`` request, a write of any
coefficient register and a write of ``WINDOW_LOG2``.

Where the input is periodic and its period in cycles divides 2^K, every
window of one coefficient set gives the same snapshot, whatever its start.
The reference model and the testbench use this to predict the loop exactly.

5.3 Accumulator widths
----------------------

The estimator meets the own pair and its neighbours four cycles after the
pair was on ``corr_data``. Its products are split at bit 7 of the own
sample (y = 128 * yh + yl, yh signed and yl unsigned), and the parts of the
two samples are added before each register, which is exact because every
stage keeps all bits that reach its 28-bit or 29-bit term. The square is
taken from the parts, y^2 = 2^14 * yh^2 + 2^8 * yh * yl + yl^2.

The widths follow from the largest contributions of one cycle and the
longest window, 2^16 cycles. A corrected sample never reaches -8192 (section
3.1), and a neighbour slope lies within -16,383 to 16,383 for any 14-bit
neighbours. The table below gives the bounds and the widths that follow.

=====  ==========================  ========  ===========  ===========
Sum    Largest contribution        Term      Window sum   Accumulator
=====  ==========================  ========  ===========  ===========
sy     2 * 8,191 = 16,382          15 bits   below 2^30   31 bits
sp     2 * 8,191^2 < 2^27          28 bits   below 2^43   44 bits
sc     2 * 8,191 * 16,383 < 2^28   29 bits   below 2^44   45 bits
=====  ==========================  ========  ===========  ===========

The terms are signed except sp, and sp keeps one spare bit. Each
accumulator adds its low half (16, 22 and 23 bits) in one cycle and the high
half, with the low half's carry, in the next. Only the addend bits above
the low half (the sign of sy, and 6 bits of sp and of sc) wait for the high
half. The snapshot reads the sum from bit K upward, and K is at least 8, so
bits 7 to 0 are never stored in the window total. At the end of a window
only the low half is stored, because the high half holds its final value
in the next cycle, when the snapshot is taken. A window of 2^K cycles sums
to less than 2^K times the largest contribution, so the 32-bit snapshot
holds every result in full for every K from 8 to 16.

6 Coefficient-Update Loop
=========================

6.1 Pass
--------

One arithmetic unit at the top serves the eight lanes in turn. While the
loop is enabled (``LOOP_CTRL.enable``) it runs one pass per window:

1. It waits until the ``rsp_window`` output of every lane has toggled since
   the answer to its last restart arrived. Each lane's toggle is held in a
   flag of its own, so a lane whose window ended twice is not missed.
2. It reads ``SUM_Y``, ``SUM_P``, ``SUM_C``, ``OFFSET`` and ``GAIN_SKEW`` of
   each lane over the control bus, in lane order from 0 to 7.
3. It computes the increments below and sends each lane one ``INCREMENT``
   request, in the same lane order, which the lane adds to its own active
   registers in one cycle.
4. It sends a broadcast ``WINDOW_RESTART``, so the next window is measured
   wholly with the new coefficients.

When the loop is enabled it first sends a broadcast ``WINDOW_RESTART``. The
step shifts and the choice of coarse or fine are taken once, just before a
pass starts. A pass is complete when its eighth increment is taken by the bus,
and ``PASS_COUNT``, the coarse pass count and the rotation pointers move in
the next cycle. The enable is read only between passes, so clearing it stops
the loop after the pass in progress has sent all its increments and its
restart. A 1 written while the loop runs changes nothing, and a 0 followed by
a 1 within one pass is not seen, so only an enable after the loop has stopped
restarts the coarse pass count. The loop never stalls the stream. The control
bus carries at most one request a cycle, and the command executor has
priority, except that a coefficient write, a profile save or a commit waits
while the loop sends the increments of a pass (section 6.6).

6.2 Steps
---------

The computation is exact integer arithmetic on 40-bit signed values. ``rnd``
rounds to nearest with halves up:

.. code-block:: text

   rnd(a, s) = a                          for s = 0
             = (a + 2^(s-1)) >>> s        for s = 1..31

   Pavg  = (SUM_P[0] + .. + SUM_P[7]) >>> 3
   Cavg  = (SUM_C[0] + .. + SUM_C[7]) >>> 3
   do[m] = rnd(SUM_Y[m], so)
   dg[m] = rnd(Pavg - SUM_P[m], sg)
   dc[m] = rnd(Cavg - SUM_C[m], sc)

The shifts (so, sg, sc) are the coarse ones of ``STEP_COARSE`` until
``COARSE_PASSES`` passes have completed since the loop was enabled or the
last commit, and the fine ones of ``STEP_FINE`` after that. A positive mean
raises the offset, which is subtracted, and a lane whose power is below the
average gets more gain. The sign of the skew step was chosen with the
reference model, as section 6.5 records.

6.3 Zero-sum rule
-----------------

The gain steps and the skew steps must each sum to exactly zero, so that the
average gain and skew never drift. Rounding alone does not give that, and
integer steps cannot have a fractional mean removed, so the remainder is
spread as single-LSB steps over the lanes in rotation. For the gain steps,
and in the same way for the skew steps with their own pointer:

.. code-block:: text

   T = dg[0] + .. + dg[7]
   q = T >>> 3                     (so that r = T - 8q is 0..7)
   dg[m] = dg[m] - q               for every lane
   dg[(ptr + i) mod 8] -= 1        for i = 0 .. r-1
   ptr = (ptr + r) mod 8

The sum is then T - 8q - r = 0. ``ptr`` starts at 0 after a core reset.

6.4 Range rule
--------------

If the new gain G[m] + dg[m] of any lane would leave 0 to 65535, no lane's
gain changes in this pass and the gain pointer does not move. The same holds
for the skew (range -32768 to 32767). The offset has no zero-sum rule, so a
lane whose new offset would leave -2048 to 2047 keeps its offset alone. The
lane adds the increments modulo the register width, so after these rules no
register can wrap.

6.5 Skew sign
-------------

A sub-ADC that samples late by tau gives x[n] close to s(nT) + tau s'(nT),
and its correlation sc is larger than the average. The derivative d has the
sign of s', so the correction C d must be negative to cancel the error, and
such a lane needs a smaller C. dc is therefore the rounded difference
Cavg - SUM_C, as written above. The reference model shows the sign by a run
with skew on one sub-ADC only.

6.6 Abort
---------

A commit or a direct write of a lane coefficient register (OFFSET, GAIN or
SKEW, in one lane or in all) ends the loop's current pass. The executor holds
such a request while the loop sends the increments of a pass, at most eight
cycles, so a pass applies all eight of its gain and skew steps or none of
them, and the steps that it applies sum to zero. A request that reaches the
control bus before the first increment of a pass ends the pass at once. The
loop drops the snapshots that it has read and the increments that it has not
sent, sends a broadcast ``WINDOW_RESTART`` and waits for the next window. An
aborted pass moves neither ``PASS_COUNT`` nor the pointers. A request held
behind the increments goes to the lanes after the last of them, so that pass
is complete, and the abort then comes while the loop's restart is on its way.
Increments on the control bus are ahead of the commit or write and are
therefore applied before it, so a committed profile becomes active exactly as
stored, and a written coefficient holds exactly the written value. A commit
also restarts the coarse pass count. An abort that comes while the loop waits
for a window or for the answer to a restart also sends a new restart, after
that answer, so that no window mixes two sets.

A ``PROFILE_SAVE`` is held in the same way but aborts nothing. It stores the
sets that the lanes hold before the pass or after its last increment, so the
saved gains and skews have the loop's sums, and a later load of the profile
keeps them.

7 Capture Buffer
================

Each lane holds four ``fakeram7_128x64`` banks, 512 words of 64 bits. The word
layout, bank and row mapping and the tag bits are in the memory map. Word w
goes to bank w[8:7], row w[6:0].

A capture writes one word every cycle for 512 cycles, so only one bank is
enabled at a time. The raw pair is delayed in the lane so that it is stored
with its own corrected pair. Word 0 holds the pair that is on ``corr_data``
two cycles after the ``CAPTURE_START`` request is on the lane's control port.
The executor sends ``CAPTURE_START`` to all eight lanes in one cycle, so the
eight records start on the same ADC cycle. A record holds 1,024 samples of
each sub-ADC.

A read request at the lane's control port returns registered data three
cycles later: the port register, the SRAM access, then the 4:1 bank select
into the read-data register. The bank select uses the registered bank bits
and shares the cycle of the SRAM's clock-to-output. A read that arrives while
a capture is running is refused with an error response, because the capture
can never be stalled. The control port takes one request a cycle, so a
capture start always reaches the banks after every read accepted before it,
and the executor sends a capture start only when its previous request has
been answered. The executor counts a capture as running for 520 cycles from
its start. Over that count it refuses ``CAPTURE_START`` with BUSY and sets
bit 0 of the top's STATUS register. A ``CAPTURE_READ`` is sent to its lane
and is answered BUSY, mask 0xFF, while the lane refuses it, which is for 513
cycles from the cycle after the lane decodes the start.

8 Coefficient Bank and Profiles
===============================

Each lane holds one ``fakeram_32x46`` with 32 profiles of offset, gain and
skew with two parity bits. The datapath always uses the active coefficient
registers, never the SRAM directly.

A profile load has two phases. The executor first sends ``PROFILE_STAGE``
with the profile index to all lanes. Each lane reads the word, checks its
parity and holds the set in a staging register, and answers with an error
bit set when the parity fails. Only if all eight lanes passed does the
executor send ``COMMIT`` to all lanes in one cycle. Every lane then copies
the staged set into its active registers and restarts its window. Otherwise
no lane changes its active set and the response reports the failing lanes.

Configuration writes and reads bank words as stored, parity bits included,
so a test can store a word with bad parity. ``PROFILE_SAVE`` writes each
lane's active set to a profile, with parity computed by the lane, and the
executor sends it to all lanes in one cycle, never between the increments of
a loop pass (section 6.6).

9 Configuration Path
====================

Configuration packets arrive as a 32-bit valid/ready stream on cfg_clk at the
west edge, and responses leave on a second such stream. The decoder on
cfg_clk assembles each command packet and pushes it whole into the command
FIFO. The command executor on core_clk takes one command at a time, sends its
requests over the control bus, collects the responses and pushes one whole
response into the response FIFO. The response emitter on cfg_clk sends each
response as a packet of beats. Both FIFOs are asynchronous, four entries deep,
with Gray-coded pointers through two-stage synchronizers.

The control bus is a pipeline on core_clk from the executor and the loop to
each lane's control port and back. Every request gets exactly one response,
three cycles after it is on the lane's port. Each request carries its source
(executor or loop) and, for the executor, the current epoch bit, which the
lane returns with the response.

Every command gets exactly one response packet, in command order. Each
accepted command is given an 8-bit sequence number, which its response
carries.

10 Clocks and Resets
====================

10.1 Clocks
-----------

10.1.1 Grade and bin
~~~~~~~~~~~~~~~~~~~~

``core_clk`` is the converter's sample clock divided by 16 and enters at the
middle of the south edge. From release 1.3 the engine is built and signed
off for an 18 GS/s converter, so core_clk runs at 1.125 GHz. Its period of
888.9 ps is timed as **0.888 ns**, 0.9 ps inside 18/16 GHz, at SS 0.63 V
100 C for setup and at SS and FF for hold, with 30 ps of setup and 8 ps of
hold uncertainty and 5% OCV. ``cfg_clk`` runs at 250 MHz (4.0 ns), is
asynchronous to core_clk and enters at the west edge. In the scan shift
mode ``shift`` both clocks run at 10 ns and every chain stays in one clock
domain. Releases up to 1.2 were signed off at a core_clk of 1.0 GHz.

The 1.0 GHz grade for a 16 GS/s converter is a bin of the same layout. The
ADC input delay (650 ps from the clock at the pin) and the DDC output delay
(400 ps) are absolute, because the converter launches from retiming flops
whose delay does not shrink with the clock and the DDC's input window is its
own. At 1.0 ns every setup path therefore has 112 ps more than at 0.888 ns,
and no hold path is worse (S2's hold behind the S1 latches, which rests on
the high phase, gains 56 ps), so the one functional mode at 0.888 ns covers
the bin. The flow's timing of the final databases at 1.0 ns at SS
and FF is recorded once, in run 047, as evidence of this reasoning: setup
rises by the 112 ps of period at both levels, and hold is as at 0.888 ns.
It is not a sign-off of the bin.

10.1.2 S1 branch and hold latch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1 is clocked from a short branch taken at the core_clk pin in the south
band, ahead of the main clock tree, because the converter launches the
samples on the core_clk edge at the pin. The ADC budget therefore counts
from the clock at the pin, and each ADC input carries delay cells that meet
hold at FF behind the branch. From release 1.4.1 the branch's buffers are
SLVT (``BUFx12f_ASAP7_75t_SL``): on an LVT branch each input needed about
72 ps of delay at FF, more than two HB4 cells give, and took three. The
SLVT branch comes 5.2 ps earlier at FF and lowers S1's hold time by 8.6 ps,
so most inputs take two (run 059).

S1 is clocked about 200 ps (FF) to 310 ps (SS) before S2 on the register
tree (run 040). Each S1 output therefore passes a latch
(``tiac_hold_latch``, the kit's ``DLLx2_ASAP7_75t_L``) before it fans out
to its S2 copies. The latch is clocked from the same branch driver as its
S1 register and is transparent while that clock is low. It closes at the S1
edge, before S1's new value arrives, and keeps the old value through the
high phase, across S2's edge. It opens at the falling edge and passes the
new value, which S2 takes at its next edge. S2 therefore needs no hold
delay, and the latency stays 12 cycles.

The path from S1 through the latch into S2 starts when the latch opens, half
a period after the S1 edge, and ends at S2's next edge on the main tree. It
therefore has half a period plus the time by which the main tree clocks S2
after the S1 branch, about 444 + 310 ps at SS. That is 56 ps less than at
1.0 GHz, and the review of release 1.3 puts its setup slack at about
+301 ps at SS (TIAC Design Review Table, section 6).

S2's hold behind the latch rests on the high phase of core_clk. The
converter must deliver core_clk with a duty cycle of 45% to 55%. The
functional constraints allow for it with 50 ps more hold uncertainty from
the falling to the rising edge, which covers the 44.4 ps of 5% of the
period at 0.888 ns.

The only crossings are the two FIFOs with their pointer synchronizers and the
reset bridge.

10.1.3 Budgets at 0.888 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the paths that cross the top's edges and its clock branches
are derived below for the period of 0.888 ns.

ADC inputs. A sample is launched 650 ps after the clock edge at the pin,
so it has 888 - 650 = 238 ps of the cycle, against 350 ps at 1.0 GHz. S1
captures it on its own branch, which adds that register's branch delay at
SS, early-derated, as capture credit (about 98 ps for the 103 ps branch of
run 040). The path from the pin to S1's D pin at SS must therefore fit in
888 - 650 - 30 ps plus that credit less S1's setup, which comes to about
306 ps less S1's setup with the present branch. With a minimum input
delay of 0, the same path at FF must be at least S1's branch delay at FF
plus S1's hold and 8 ps, about 80 ps with the 61 ps branch (run 032).
Both bounds are taken per pin, with the arrival of that pin's own S1
register at SS and FF. The shorter branch is a weak lever: it gains only
about 0.45 ps per ps (2.0 ps of hold delay at SS saved, 1.6 ps of capture
credit lost), and the Vt swap does not reach the path.

The window of each pin was derived on release 1.2's routed top at the new
period before anything was built (run 045). The 193 pins stand within
18.1 um of the core_clk pin, not spread along the edge. Ten of them missed
setup, the worst by 19.3 ps, and each of those had 47 to 57 ps of hold
slack to spare: their port buffers had been legalized into the channel
mouth over the core_clk pin, and some S1 registers had been placed by
their loads up to 110 um away. S1, its latches, the ADC port buffers and
their hold delay cells therefore stand in a fenced strip of the south band
over the pins (section 12.2), so each path is its local wire, its port
buffer and the delay that hold needs. Neither bound is relaxed, and no
timing offset is added beyond the S1 entry that exists. In run 047 the
worst pin has +56.1 ps of setup at SS and the worst +11.2 ps of hold at
FF, with sign-off's extraction.

DDC outputs. The output delay stays 400 ps from the mean clock arrival at
the top's registers. A DDC register that stands at the port skew limit
after the mean leaves 888 - 400 - 30 - 44.4 = about 414 ps from its clock
to the pin, against 520 ps at 1.0 GHz.

Port skew. Sign-off's clocks check takes, in each mode and corner, the
mean clock arrival over the level's own registers and latches, and reports
the register on a port path whose clock arrival stands farthest from that
mean, early or late. Its item is that distance, not a spread between port
registers, and its bound is 5% of the clock's period in the mode: 44.4 ps
for core_clk in the functional mode at 0.888 ns and 500 ps in the shift
mode at 10 ns. At a top the mean holds none of the lanes' registers. In
run 070 it counts 5,445 core_clk pins at the engine's top and 5,456 at the
derivative's, among them the 193 S1 registers, their 193 hold latches and
the scan lockup latches. The S1 registers are listed in the sign-off
configuration as clocked apart, so they count in the mean but are not held
to it. Both tops have 226 core_clk port registers in the functional mode.
In the shift mode the ADC inputs are timed from the mean as well, and the
set grows to 462 (engine) and 464 (derivative), with the S2 valid
registers (``u_stream.raw_valid``) behind the hold latches among them.
Every core_clk item of both tops in run 070 is set by a register after the
mean, while the engine lane's item at FF is set by one 11.45 ps ahead of
it.

Sign-off's port skew figure (``port_skew_ns``) is the largest item over
modes, corners and clocks. At both tops it is the shift mode's item at SS
on a ``u_stream.raw_valid`` register, 37.674 ps at the engine's top and
65.34 ps at the derivative's, against 32.643 and 31.533 ps on DDC
registers in the functional mode at SS. The targets hold this figure at SS
to 44.4 ps, the functional bound, in either mode, which in the shift mode
is far tighter than sign-off's bound. The core_clk items of run 070 are
given below as sign-off's report prints them. The cfg_clk items of both
tops stay under 2.5 ps, against 200 ps (functional) and 500 ps (shift).

======  ======  =====  =============  ============================  ============================
Mode    Corner  Bound  Mean (ps),     tiac_top (ps)                 tiac_deep_top (ps)
                (ps)   engine /
                       derivative
======  ======  =====  =============  ============================  ============================
func    SS      44.4   389.1 / 430.9  32.643,                       31.533,
                                      ``u_stream.ddc_data[14]``     ``u_stream.ddc_data[126]``
func    TT      44.4   298.7 / 340.7  20.05,                        19.918,
                                      ``u_stream.ddc_data[14]``     ``u_stream.ddc_data[126]``
func    FF      44.4   246.2 / 288.2  15.394,                       12.815,
                                      ``u_ctl_bus.data_q[461]``     ``u_stream.ddc_data[126]``
shift   SS      500    389.1 / 430.9  37.674,                       65.34,
                                      ``u_stream.raw_valid[3]``     ``u_stream.raw_valid[4]``
shift   TT      500    298.7 / 340.7  33.231,                       61.552,
                                      ``u_stream.raw_valid[3]``     ``u_stream.raw_valid[4]``
shift   FF      500    246.2 / 288.2  29.508,                       58.869,
                                      ``u_stream.raw_valid[3]``     ``u_stream.raw_valid[4]``
======  ======  =====  =============  ============================  ============================

No port register of either top is over its bound in any item.

The plan's window kept 25 ps between the tree stage and sign-off's
extraction and 6 ps of neighbour lead at the tree stage, which left about
14 ps at SS against a ``BUFx4_ASAP7_75t_L`` step of 20.9 ps. The window is
derived again from release 1.2's own tree and sign-off figures (run 043).
Sign-off put the latest DDC register 12.8 ps later against the mean than
the tree stage did in run 043, 15.6 ps in run 044 and 17.1 ps in run 047,
so 20 ps are kept and the tree stage allows it 24.4 ps after the mean at
SS. Sign-off put the neighbour registers 8.0 ps later
against the lanes at FF than the tree stage did, so the tree stage lets
them stand up to 4 ps ahead of the lanes and sign-off still finds them
after. After its ``BUFx4_ASAP7_75t_L`` steps the branch's hub is sized
down one size at a time, a few ps each, while the band stands below its
floor. The window, the step and the first 0.888 ns tree are recorded in
run 045.

The budgets are gathered in the table below with the figures that meet
them. Run 044 is the first table of failing endpoints, taken before any
fix, run 045 derives the windows before the structure is built, and run
047 is the sign-off run of release 1.3, read with sign-off's extraction.

========================  ===========================  ======================
Path                      Budget at 0.888 ns           Result (run 047)
========================  ===========================  ======================
ADC pin to S1, setup SS   888 - 650 - 30 ps + S1       +56.1 ps, worst pin
                          branch at SS - S1 setup
ADC pin to S1, hold FF    at least S1 branch at FF +   +11.2 ps, worst pin
                          S1 hold + 8 ps
S1 latch to S2, setup SS  444 ps + S2's delay after    +421.4 ps
                          the S1 branch
DDC register to pin       about 414 ps at the skew     met (top setup
                          limit                        +56.1 ps overall)
Port skew                 44.4 ps (5%)                 35.5 ps SS, 25.2 ps FF
North branch, tree stage  DDC at most 24.4 ps after    DDC 18.4 ps after,
                          the mean at SS, band at      band 0.4 ps ahead
                          most 4 ps ahead at FF
Lane ports                section 12.3                 lane setup +40.2 ps,
                                                       hold +10.0 ps
========================  ===========================  ======================

10.1.4 Threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells may take at most 35% of each level's cells, and LVT cells are
not limited. Release 1.2 uses SLVT on 5.64% of the lane's cells and 1.31%
of the top's (run 043). The plan expected the lane's setup slack of its
base (+53.4 ps, run 041) to fall to about -58 ps at 0.888 ns, so a stage
after the clock tree (``flow/common/vt_swap.tcl``) swaps the cells of the
paths under each level's target to their SLVT twins, the cells with the
most delay summed over those paths first, in rounds, up to 30% of the
level's cells. The other 5% are left for later repair. The swap runs
before hold repair, because faster cells on short paths cost hold margin,
and sizing and buffering follow it. The stage reports the failing
endpoints by cause before and after, and the swapped cells by unit.

Flat timing of both levels has read 9 to 11 ps worse than the lane alone
at SS in every release (runs 040, 041 and 043), so the lane's target at
SS is that gap plus a margin, +15 ps on placement wires, not 0 ps. The
top's is +10 ps.

Synthesis and placement repair work to the period that the constraints
give, so the rebuilt lane had no path under its target after the tree
(worst +29.9 ps in run 044, +38.0 ps in run 047) and the stage swapped
none; the top's swapped 10 cells of the stream unit. The final shares are
6.46% in the lane and 1.14% at the top (run 047).

From release 1.4.1 a second stage (``flow/common/vt_recover.tcl``) runs
the other way after each setup repair and before hold repair: the setup
repairs size every cell again, paths that met included, and left 1,527
SLVT cells in the lane of release 1.4 (run 058). The stage returns SLVT
cells with at least 20 ps of setup slack to their LVT twins, largest slack
first, in batches, and times the level again after each batch. A cell whose
paths fall under the target (+15 ps in the lane) goes back. Clock tree
cells, clock gates, delay cells, latches and the cells between a port and
its first register keep their Vt: the top times the lane's port paths
through its views and used their slack beyond the budgets (run 058). The
lane keeps 296 SLVT cells (2.21%) and the top's flow takes no such stage.

Scan chains are ordered after the swap, and their lockup latches are placed
after the tree stage's hold repair (section 11). The threshold of a hop that
needs a lockup latch depends on the launching flop's threshold voltage.

10.1.5 Hold repair
~~~~~~~~~~~~~~~~~~

Each hold repair pads only the endpoints under its margin. By default the
repair also kept slack in hand at endpoints that met the margin: on the
lane of release 1.4 the global-route stage found 19 endpoints under its
8 ps margin and put in 324 cells (run 058). The margins are set from the
measured gap between the flow's timing and sign-off's extraction: 10 ps at
the tree stages on placement estimates, 8 ps at the lane's global-route
stage and 9 ps at the top's repair on its own extraction.

The lane's minimum input delays count from the register nearest the mean
clock arrival, and which register that is moves with the extraction:
sign-off took one clocked 13.3 ps earlier at FF than the flow's (run 058).
The lane's global-route repair therefore also times every minimum input
delay shorter. On the input branch of release 1.7 (section 12.1) the
flow's reference register stands 0.3 ps after sign-off's at FF (run 074),
and the engine lane takes the derivative's 5 ps instead of 14 ps. At 2 ps
a scan input of the derivative's lane missed hold by 0.4 ps (run 072).
At the top, the routing stage's setup repair ends by padding hold misses
on global routes, most of them behind the S1 latches,
where the routed layout keeps over 150 ps of hold. Those cells are taken out
again, and hold is repaired on extracted wires alone (run 059).

The engine holds at most 230 hold and delay cells a lane, of which at most
30 on ``raw_data``, and at most 475 at the top, run 068's 452 plus 5%.
Each class is set against run 068's count, and a class that grows needs
its cause in a run record.

10.2 Reset structure
--------------------

Each reset pin is sampled by a three-stage synchronizer in its own domain, so
both its assertion and its release are synchronous there. The pin's assertion
is never used directly by a synchronous-reset flop or by a ready output,
because an assertion at an arbitrary point in the cycle could reach some
flops of a request one cycle before others. Each reset also passes through a
three-stage synchronizer into the other domain. Every other flop has a
synchronous reset, or none on pure datapath, because the kit's scan flops
have no asynchronous reset. In ``test_mode`` the reset pins drive the
synchronized resets directly, so that scan can control them. That select is
built from two kit cells, an inverter and an AO22, because synthesis once
merged it into a gate with a redundant term from the raw pin, which
``test_mode`` at 0 no longer cut in timing.

The table below gives what each reset clears.

==========================  =============================  ==============================
Block                       core_rst_n                     cfg_rst_n
==========================  =============================  ==============================
Lanes, datapath valid bits  cleared                        kept
Active coefficients         reset values (0, 0x8000, 0)    kept
Estimator and loop          cleared, loop disabled         kept, loop continues
Capture and bank SRAMs      contents kept                  contents kept
Command executor            cleared                        cleared, epoch toggles
Command and response FIFOs  both sides cleared             both sides cleared
Decoder and emitter         answer open commands           cleared
Top registers               reset values                   kept
==========================  =============================  ==============================

10.3 A reset of one domain alone
--------------------------------

A core reset alone clears both sides of the FIFO pair and the whole core
domain. A FIFO side in reset empties the FIFO by moving its read pointer up to
the write pointer, and the pointers return to zero only while both domains
are in reset, because a write pointer that jumps back in front of a running
reader would look like new entries. ``cfg_out`` is therefore not specified
while both domains are in reset.

A command is open from its last beat. At a core reset the decoder answers
every open command that has not been answered, in order, with a response of
status ``RESET`` and no data beats. This includes a command whose last beat
was taken before ``cfg_in_ready`` fell and whose response has not started.
A response whose first beat has already left is held whole on the cfg_clk
side and finishes normally, so the host stays aligned to packets. The same
holds for a response that the emitter has taken but whose first beat the
host has not yet accepted.

``cfg_in_ready`` falls at the third cfg_clk edge after either reset pin falls,
and then stays low while either domain is in reset. A packet that a core reset
meets half taken is finished by its remaining beats once ``cfg_in_ready`` is
high again, and is then carried out.

A configuration reset alone clears the decoder, the emitter, both FIFO sides
and the core-side command executor, and toggles the executor's epoch.
Responses from the lanes to executor requests made before the reset carry the
old epoch and are dropped. Responses to the loop's requests carry no epoch
check and are always delivered, so the loop continues through a configuration
reset.

10.4 Minimum reset length
-------------------------

A reset must reach both sides of the FIFO pair, and both must be in reset
together, long enough for the pointer synchronizers to be cleared. The
slowest path is a reset of one domain seen in cfg_clk: three stages of the
synchronizer take up to 3 cycles of 4 ns after the first edge, or 16 ns with
the partial first cycle. Both sides then hold their pointers at zero for at
least three cfg_clk cycles (12 ns), so the two-stage pointer synchronizers
are cleared, and the epoch and executor reset need one core_clk cycle.
Rounded up with margin, each reset pin must be held low for at least
**40 ns**, alone or together. Reset lengths below this are not supported.

11 Test
=======

The design has full scan. Clock gates are the kit's ``ICGx1_ASAP7_75t_R``
behind a wrapper, with the test enable on ``scan_en``. They gate the capture
path, the estimator, the coefficient bank logic and the top's idle control
logic. From release 1.4 each SRAM wrapper also gates its macro's clock with
the macro's chip enable, so an SRAM is clocked only in cycles with ``ce``
set. The macro holds its read data while ``ce`` is low, clocked or not, so
the gate changes nothing at any port. The correction datapath runs every
cycle.

The lane has eight chains. The top threads chain k of the eight lanes into
``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 7, and adds chain 8 for its
own core_clk flops and chain 9 for its cfg_clk flops. No chain ends on the
first stage of a synchronizer, and no lockup latch follows one, because
the stage would then feed more than its second stage. A top holds 16 first
stages, one in each of its four reset synchronizers and three in each of
its four FIFO pointer synchronizers, and a lane holds none. Every flop is a
scan flop. The 193 hold latches behind S1 are not in any chain.

The chains are ordered after the clock tree, so that the flops of one clock
leaf follow each other in location order. S1 forms a segment of its own in
chain 8. A lockup latch, the kit's ``DLLx1_ASAP7_75t_L`` clocked from the
leaf of the flop before it, stands wherever a chain passes from the S1
branch to the main tree or to a leaf clocked later at SS or FF than the
threshold of the launching flop allows. A hop from an LVT flop within one
leaf keeps 17.2 ps of hold at FF (clock-to-output 31.5 ps against a hold
time of 6.3 ps and 8 ps of uncertainty), so its threshold is 15 ps, which
leaves about 2 ps. An SLVT scan flop has a clock-to-output at FF 3.6 to
6 ps shorter, so a hop from it has a threshold of about 11 ps. The chains
are ordered after the Vt swap (section 10.1.4). The hops that may need a
lockup latch (over 11 ps) are kept from the tree stage's hold repair, and
their latches are placed after it by the launching flop's Vt at that time,
so each hop is judged with the flop that finally launches it. The slew and
load of the latches' wires are repaired after they go in. In ``test_mode`` the SRAM enables are held off,
so that scan patterns never write the macros.

12 Physical Plan
================

12.1 Lane
---------

The lane is taller than wide, because the four capture banks stand in one
column on its east edge in R0 with their pins facing west toward the logic.
One bank is 16.72 x 21.60 um, and the column of four with 2 um halos between
banks and at the ends needs 4 x 21.60 + 5 x 2 = 96.4 um. The coefficient bank
(6.08 x 11.20 um) stands near the north edge just west of the capture column,
pins facing west, and never against the west side of a capture bank, whose
pins cover that whole edge.

The window registers sit along the south edge, the correction datapath in the
middle and the output registers along the north edge. The capture write and
read logic sits in a strip just west of the bank column.

The SRAM views require 50 ps of hold on every input, which a register's own
clock-to-output (about 31 ps at FF) does not give on a balanced clock. The
five SRAMs are therefore clocked early on purpose: each SRAM's own clock
gate (an ``ICGx8DC``, a buffer before release 1.4) is fed from the net
behind the lane tree's first buffer and placed beside its clock pin, and
the SRAM takes the clock about 20 ps ahead of the registers at FF. From
release 1.4.1 each gate's size and Vt are chosen by the lane's hold deficit
at FF, which gave LVT gates to the four capture banks and an SLVT gate to
the coefficient bank. Fed from the clock port's own net, the gates gave the
capture banks more hold but made the whole lane about 60 ps later at SS,
which cost the top hold cells (run 058). Writes lose that lead at SS,
where they had over 170 ps of setup at 1.0 ns (run 033), about 58 ps once
the period is 112 ps shorter.

The lane's minimum input delays count from the early clock of the budgets'
reference register, and an input register captures on its late clock. On
a tree built to 10 ps, with the input registers at the register mean, the
two stood 35 ps apart at SS on about 203 ps of tree, so the raw inputs
missed hold at SS and not at FF, and the lane took 367 hold and delay
cells, 198 of them on ``raw_data`` (run 074). Up to release 1.6.1 the
engine lane gave its late input registers leaves of their own, and it
still took 309 cells on ``raw_data``. From release 1.7 the input
registers, the window registers that copy them and the valid flags hang
on an input branch of the tree instead (``flow/lane/early_clocks.tcl``).
Each edge has one hub, a ``BUFx16f_ASAP7_75t_SL``, fed from the net behind
the tree's first buffer through a chain of SLVT delay buffers, and a
``BUFx8_ASAP7_75t_SL`` leaf below it for each run of 16 registers along
the edge. The south hub clocks ``raw_data`` and the window registers, and
the north hub ``nbr_data`` and ``ctl_*``. Built from SLVT cells, the
branch stands earlier against the LVT tree at SS than at FF, which is
where the inputs need the lead. The tree stage tries six chains and keeps
the one that leaves no input register and the fewest other endpoints
under the hold margins, one ``BUFx2_ASAP7_75t_SL`` on the trial build
(run 074). The window registers share the branch, because the hop from
an input register to its window register keeps 17.2 ps of hold at FF
within one leaf and would take cells with the input registers more than
about 7 ps ahead. The table below gives the input registers' lead over
the lane's register mean with sign-off's extraction (run 074).

===========================  ==========  ==========
Input registers              SS (ps)     FF (ps)
===========================  ==========  ==========
``raw_data``                 23.6        11.4
``nbr_data``                 28.2        11.0
``ctl_*``                    26          9.6
===========================  ==========  ==========

The lane's tree holds 140 buffers (94 in release 1.5), and its register
mean stands 184.3 ps after the clock pin at SS and 106.4 ps at FF on the
flow's extraction (run 076). The hops out of the branch into the datapath
take the lane's register to register cells.

The lane outline is set by 54% utilization of the synthesized netlist, with
every flop counted at the size of its scan twin and the macros counted in.
The capture column sets the core height at 97.20 um: four banks of
21.60 um and five halos of 2.16 um, since the 2 um halo is rounded up to
whole rows of 0.27 um. Release 1.0 froze a die of 70.578 x 99.360 um
(7,012.6 um2) from the floorplan of run 011, where the cells took
2,075.7 um2.

An outline is derived again from a synthesized netlist by ``make
lane-outline`` and ``make top-outline``, which count the cells as the
floorplan stage does and print the derived die beside the frozen one. The
core height is the capture column in whole rows. The core width is the
cells' and SRAMs' area at 54% of that height, rounded up to whole
placement sites of 0.054 um, since the rows take whole sites and a core
between two sites would leave them short under the capture column. The
floorplan stage therefore stops on a frozen die whose core is not a whole
number of sites and rows, and unless the cells fill the frozen core to
within half a point of 54%.

Release 1.5 derives the outline again from the area-recovered netlist
(run 065). Its cells take 1,787.8 um2 and the five SRAMs 1,512.7 um2, so
the core is 62.910 x 97.200 um, and with a 1.08 um margin on every side
the lane die is **65.070 x 99.360 um** (6,465.4 um2), against a goal of
at most 6,802 um2. The capture column stays on the east edge, since the
SRAMs still set the height and the logic west of them narrowed by 5.5 um.
This outline is frozen.

Every RTL change after an outline is frozen has a written reason in a run
record. For release 1.5 the reason is the cell area table of run 063
(``make area-table``), read on release 1.4.1's layouts before any change:
the lane's flops by pipeline stage and word width, and the area of each
unit and cell class at synthesis, placement and the final layout. Each
register boundary that moved in sections 4 and 5 was chosen from it.

12.2 Top
--------

The top is a rectangle with the lanes in two rows of four, all in R0, with
channels of at most 12 um between them. A south band holds S1 beside the ADC
pins and the S2 copies under each column. A north band holds the merge and
DDC pin registers. A west band holds the configuration decoder, the FIFOs,
the loop unit and the capture sequencer. Repeaters stand in the channels and
bands only.

The ADC pins stand in two groups within 18 um of the core_clk pin, the valid
bit and sub-ADCs 0 to 3 west of it and sub-ADCs 4 to 7 east. S1, its latches
and the ADC port buffers are fenced into a strip of the south band over these
pins, 4 um wider than the pins on each side, and the column parts of the band
keep the rest of its length. Each ADC input then runs 5 to 19 um from its pin
to S1 (run 045).

The top's outline follows from the lane's. The lanes stand on a grid of
10.8 um in y from the die origin, which aligns their M6 straps with the
top's, so the row pitch is 108 um and the row channel 8.64 um. The column
pitch is the lane's width and a channel of about 10.1 um, rounded to the
M4 pitch pair of 0.108 um. Each band is sized for its cells at 45%
utilization, at least 12 um, and a channel-wide margin stands east of the
array. The top's floorplan stage takes its pitches and bands from the same
rules as ``make top-outline``, and gives the west band the width and the
north band the height that the frozen die leaves. Release 1.0 froze a die
of 341.226 x 243.270 um (83,010 um2) from the floorplan of run 012, whose
core held one row more than the rule gives.

For release 1.5 the rules give a column pitch of 75.168 um (a channel of
10.098 um), a west band of 16.524 um, a south band of 20.52 um, a north
band of 12.96 um and an east margin of 10.044 um. With the 1.08 um core
margin the top die is **319.302 x 243.000 um** (77,590.4 um2), against a
goal of at most 81,050 um2 (run 065). This outline is frozen.

12.3 Lane port budgets
----------------------

The lane's port budgets split the core_clk cycle between the lane and the
top. A lane input is captured by a register close to its pin, so the lane
needs about 150 ps inside (clock skew, a buffer and setup), and the rest of
the cycle goes to the top's register and wire. The upper row's local words
cross the lower row (about 120 um) on M6 and M7 with repeaters in the
channel, which sets the largest top share. Up to release 1.2 the budgets
were split from the 1.0 ns cycle, and the lane had 400 ps inside on
``raw_data`` and ``corr_data`` and 450 ps on the other ports. At 0.888 ns
the lane keeps that share, and the top's share loses the 112 ps by which
the period fell, so the lane's own timing is judged as before. The top's
paths from S2 into the lanes and from the lanes into the merge register
keep hundreds of ps of setup slack at 0.888 ns (TIAC Design Review Table,
section 6), and flat timing checks the pair.

The table below gives the budgets as external delays at the lane's ports,
counted from the mean clock arrival at the lane's port registers. The
maximums of release 1.2 are given beside them.

=========================  ==========  ==========  ==========  ==================================
Ports                      Max (ns)    Max (ns)    Min (ns)    Launching register
                           0.888 ns    1.0 ns
=========================  ==========  ==========  ==========  ==================================
raw_data, raw_valid        0.488 in    0.60 in     0.028 in    S2 broadcast register, south band
nbr_data, nbr_valid        0.438 in    0.55 in     0.029 in    neighbour register, north band
ctl_*                      0.438 in    0.55 in     0.042 in    control bus register, west band
rst_n                      0.438 in    0.55 in     0.031 in    core reset synchronizer
corr_data, corr_valid      0.488 out   0.60 out    0 out       merge register, north band
rsp_*                      0.438 out   0.55 out    0 out       response register, west band
scan_in, scan_out          0.20 in,    0.20 in,    0 in, out   top's scan path
                           out         out
=========================  ==========  ==========  ==========  ==================================

The minimums keep the hold rule of release 1.1, which does not depend on
the period. Each input minimum is the shortest clock-to-output and wire of
the group's own launching register at FF, with the 5% early derate, less
8 ps. The figures were read from the routed top of release 1.0 (run 026) at
the lane pins: 36.1 ps for ``raw_data``, 37.1 ps for ``nbr_data``, 50.7 ps
for ``ctl_*`` and 39.1 ps for ``rst_n``. No credit is taken for where the
top's tree places the launching register against the lane's registers. The
top meets the minimum through the lane's hold arcs at its pins: where its
tree clocks the lanes later than the launching register, the top's repair
puts hold cells at the lane pins, which the hold cell count shows as a
class of their own. The 8 ps cover a rebuild whose driver or wire is faster
than in run 026. The scan inputs keep a minimum of 0.

12.4 Top clock tree
-------------------

core_clk enters at the middle of the south edge and is carried up the
channel east of lane column 1 by three ``BUFx24_ASAP7_75t_L`` to a root at
the die centre. Four structures hang below the trunk, each designed for the
registers that it clocks. They are listed in the table below.

===============  ===========================  ===================================
Branch           Registers                    Structure
===============  ===========================  ===================================
S1 branch        193 S1 registers and their   Taken from the pin's wire ahead of
                 193 latches                  the trunk (section 10.1)
Register tree    S2 copies and the west band  Built by the tree builder from the
                                              root, skew bound 20 ps, leaf
                                              clusters of at most 20 registers
Lane branch      the eight lanes' clock pins  An H from the root, one driver per
                                              column in the channel west of it
North branch     merge, DDC and neighbour     A hub at the middle of the north
                 registers (921)              band, a driver for each half and
                                              each quarter, and one leaf driver
                                              for each run of up to 16 registers
===============  ===========================  ===================================

Left to the tree builder, the north band was reached through a branch point
in the west band and stood 65 ps after the mean register arrival in
sign-off (run 036). The north branch takes the band off the register tree.
Its hub, halves and quarters have equal wires on both sides, and the
band's registers spread over about 20 ps.

The branches are set against each other at the tree stage with buffers at
their heads, in this order:

1. The lanes' registers are set 17 ps ahead of the mean of the S2 copies
   at SS, because the lane's raw_data minimum takes no credit for the
   launching clock. A lane register's arrival is the arrival at the lane's
   clock pin plus the mean latency inside the lane, which the lane's views
   stage writes at each corner. Extraction moves the lanes 6 to 7 ps
   toward S2 (run 037), so they stand about 10 ps ahead as extracted. A
   step on the registers' side moves the gap by about 40 ps and one on the
   lanes' side by about 20 ps, and the lanes never get a step that would
   put them after the target. The lanes' hub is then timed at five sizes
   in LVT and SLVT, a few ps apart, and takes the latest that leaves the
   lanes before the target. The north branch is built before this balance,
   since its hub loads the root's wire (run 059).
2. The north branch is delayed at its head while its latest DDC register
   stays at most 24.4 ps after the port register mean at SS. Sign-off's
   extraction put that register 12.8 to 17.1 ps further out in runs 043,
   044 and 047, so 20 ps are kept for it inside the port skew limit of
   44.4 ps, 5% of 0.888 ns.
   The band must then stand no more than 4 ps ahead of the lanes'
   register mean at FF, or the stage stops, so that the neighbour
   registers never launch nbr_data ahead of the lanes' neighbour input
   registers in sign-off. From release 1.7 those stand 11 ps ahead of the
   lanes' mean at FF (section 12.1), so the band may come up to 3 ps
   earlier against the lanes between the tree stage and sign-off. The
   branch is delayed in steps of one ``BUFx4_ASAP7_75t_L`` (about 21 ps at SS),
   and its hub is then sized down one size at a time (a few ps each) while
   the band stands below that floor (run 045). Where no delay meets both
   bounds, the north delay is taken back and the lanes take the next
   earlier hub.
3. Every register that drives an output port of core_clk (the DDC
   registers and the last flop of the top's core_clk scan chain) must stand
   at least 4 ps inside the port skew limit at SS and FF, or the stage
   stops. That is 40.4 ps after the port register mean at 0.888 ns, and it
   was 42 ps at 1.0 ns. Those on the register tree moved about 4 ps earlier
   against the mean from the tree stage to sign-off (run 037).

The port register mean is taken as sign-off takes it: the mean arrival over
every core_clk register of the top, the S1 registers, the S1 latches and the
scan lockup latches included, but not the lanes' registers. The S1
registers and latches, on the pin branch, pull it 13 ps (FF) to 20 ps (SS)
ahead of the other registers (run 036).

Each aim above rests on a gap between the tree stage's placement
estimates and sign-off's extraction, which a build can read only after
its own sign-off. The gaps are therefore measured on a trial build and
committed with the level's settings as bounds (``tree_gap_bounds``). The
release run measures each aimed quantity again on the tree stage's
database and on the routed top with sign-off's extraction, at SS and FF,
and fails on a gap outside the bound that the settings assume (``make
top-tree-gaps``). The derivative's top takes the same check with its tap
and gate biases.

12.5 Spare cells
----------------

Both levels hold spare cells in their base layers, so that a change of
function can be made in metal and vias alone. They stand in clusters where
a change is likely, beside registers that are named in the flow's settings
and found by query on the placed design. In the lane the clusters stand
beside each sample's output registers at the north edge, in the correction
datapath, in the estimator, in the capture strip and beside the control
port logic. At the top each band has clusters beside the logic that it
holds (merge and DDC registers, S2 copies, S1, the configuration decoder,
the executor, the loop unit and the control bus).

The spares take about 1% of each level's placed cells, with at most 200 in
the lane and 250 at the top, tie cells counted. Every spare is LVT. A
cluster holds inverters and buffers of two sizes, NAND, NOR, AND and OR
gates, AOI21 and OAI21, XOR2 and XNOR2, and two scan flops, so that a
compare, a mux and a flop stage can be built from it. Gate inputs are tied
low by tie cells and outputs are left open. The spare flops are scan flops
with D tied, clocked with no clock gate in front, and stitched into the
chains like every other flop (section 11). Until the chains are stitched
their scan inputs are tied with D, so that no input of the placed design
is left open. Spare buffers are not hold cells and are not counted as
such. The clusters and their mixes are given in the integration notes
(TIAC Integration Notes, section 9).

Release 1.2 made its change of function in metal and vias alone, on a base
layout built from its own commit, and used 18 spares of the lane for it.
Release 1.3 rebuilds both levels in full from its RTL, in which the
symmetric clamp is synthesized. The clusters keep the counts of release 1.2
and every spare is free again. A later metal-only change starts from
release 1.3's layout.

12.6 Top repeaters
------------------

The nets between the bands and the lanes run up to 330 um on M6 and M7.
Timing-driven placement keeps the buffers of its repair passes, and on
these nets they were sized for slack that the paths do not need: release
1.4.1 placed 1,380 ``BUFx16f_ASAP7_75t_L`` at the placement stage, and its
top held 7,426 placement buffers of 1,320 um2 (run 061). The top's
placement therefore takes these buffers off every net into or out of a
lane and buffers the nets again from their wire's RC. Cells that a repair
adds in a band join that band's fence, since the legalizer otherwise
pushes them into the channels, in release 1.4.1 up to 127 um.

A repeater stage is a buffer and the wire that it drives. Its far-end slew
is taken as the driver's output slew for the whole load plus the wire's own
rise, ``k (c L + Cin) + r c L^2``, with k the driver's output slew per fF
from the kit's SS tables at 20 ps input slew and r and c the placement's
per-um values. The stage length is the L at which that slew reaches the
aim. The aim is the repair's own target for nets into the lanes, 60% of
their 320 ps limit, less the 20% by which extraction read long nets above
the placement's estimate (section 12.4 and run 061's slew repair). The
values are given in the table below.

=============================  ==========  =================================
Quantity                       Value       Source
=============================  ==========  =================================
Wire resistance r              12.20 ohm   M6 and M7 mean, platform values
                               per um
Wire capacitance c             0.1616 fF   M6 and M7 mean, platform values
                               per um
Slew aim at the far end        160 ps      60% of 320 ps, less 20%
Repeater (``BUFx2_..._L``) k   5.8 ps/fF   kit, SS, 20 ps input slew
Repeater input capacitance     0.52 fF     kit
Weakest driver (``INVx1``) k   11.5 ps/fF  kit, SS, 20 ps input slew
Stage length                   131.3 um    derived
Reach of the weakest driver    76.7 um     derived
=============================  ==========  =================================

A lane pin of a planned group whose net runs further than the weakest
driver's reach gets a repeater at the start of every stage, the first
beside its driver. The path leaves the driver along its band and then
turns to the pin, and a point that falls over a lane moves to the lane's
nearer edge. The places are found by query on the placed design, so the
plan follows the outline. The groups are given in the table below.

=========================  ===========  ====================================
Net group                  Plan         Reason
=========================  ===========  ====================================
S2 copies to lanes         planned      one stage crosses the lower row
(``raw_*``)                             (about 110 um)
S1 to S2 copies            repair       fan-out of eight along the band
Neighbour returns          repair       see below
(``nbr_*``)
Lanes to merge             repair       see below
(``corr_*``)
Configuration fan-out      repair       fan-out of eight, timed at the
(``ctl_*``)                             lanes' budget
Responses (``rsp_*``)      repair       see below
=========================  ===========  ====================================

Planned repeaters on the neighbour, merge and response nets put about
1,600 buffers into the north band and the row channel. In three builds
with them the tree stage found no size of the lanes' hub that left the
lanes before their target and the north band inside its window (section
12.4, run 066). Planned on the south row's responses alone, they saved
no area, because the routing stage's setup repair sized them up again.
These groups are therefore buffered by the repair, with the placement's
buffers taken out as for the others. The repair runs with the kit's slew
and capacitance limits and no fanout limit, and its buffers on these nets
are mostly ``BUFx2`` and ``BUFx3`` at placement (run 066).

The lanes' minimum input delays and the merge register's hold are fixed
before the plan and stay as in section 12.3. A planned net arrives later
at FF than with the placement's large buffers, so the plan adds no delay
cell at either level: the top's hold cells at the lanes' inputs fell from
107 to 48 (run 066).

13 Power
========

The lane's grid uses M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top's grid adds M7 straps over the lanes and an M8 and M9
mesh. The engine is fed over its M9 supply pins, from which the mesh
carries power down to the lanes' M6 pins and the bands' own rails. The
chip's bumps over those pins are an integration assumption (TIAC
Integration Notes, section 6). The
static IR-drop limit of 3% per rail is shared out as 1% in the lane and 2% at
the top, since the drops of the two levels add. For IR analysis each 128x64
counts 3 mW and each 32x46 0.5 mW. Both figures are estimates, and every
drop figure that rests on them is an estimate too.

The power goal of each level is the energy per sample of release 1.0 on the
workload run. Sign-off's power counts the SRAMs with the fixed figures
above, 12.5 mW a lane and 100 mW for the engine's 40 macros, which do not
change with the clock. Only the rest scales with the clock, by 1.125 at
1.125 GHz. The goals of release 1.0 (37.68 mW a lane, 324.42 mW for the
engine) then give the goals below. Scaling the whole of release 1.0's power
by 1.125 (42.39 and 364.97 mW) would give the logic 5.5% more energy per
sample than release 1.0.

=========  ==============  =======================================  ===========
Level      Goal at         Derivation (mW)                          Release 1.2
           1.125 GHz (mW)                                           scaled (mW)
=========  ==============  =======================================  ===========
tiac_lane  <= 40.83        (37.68 - 12.5) x 1.125 + 12.5            40.31
tiac_top   <= 352.47       (324.42 - 100) x 1.125 + 100             347.58
=========  ==============  =======================================  ===========

The last column scales release 1.2's measured power (37.22 and 320.07 mW,
run 043) in the same way. The IR drops of release 1.2 (0.64% in the lane
and 1.30% at the top, run 043) were expected to rise with the power to
about 0.70% and 1.45%, inside the unchanged shares of 1% and 2%. SLVT
cells add about 6 nW of leakage each at the typical corner, about 0.03 mW
for 4,000 swapped cells. Run 047 measured 40.30 mW a lane and 346.88 mW
for the engine on the workload run, and drops of 0.71% in the lane and
1.23% at the top. Neither passed 90% of its share, so the drop maps were
not drawn.

Release 1.4 lowers the goals to 95% of release 1.3's figures on the same
power runs, 38.28 mW a lane and 329.5 mW for the engine. A lane's figure
comes from its bench's run test=capture (3,380 cycles), since the lane's
configuration names no power run, and the engine's from the top's run
test=workload, with each lane added at its own run's figure. The power
that can move is the rest beside the fixed SRAM figures, 27.80 mW a lane.
Of that, 15.80 mW was the Liberty power of the five SRAM views, which
charge the clock pin on every edge whether the SRAM is enabled or not
(run 054). Gating each SRAM's clock by its chip enable (section 11) keeps
that power to the enabled cycles: the capture banks are enabled in 23 to
27% of the capture run and the coefficient bank in 0.06%.

=========  ===========  ================  ================
Level      Goal (mW)    Release 1.3.1     Release 1.4
=========  ===========  ================  ================
tiac_lane  <= 38.28     40.30 (run 050)   28.05 (run 057)
tiac_top   <= 329.5     346.88 (run 050)  248.99 (run 057)
=========  ===========  ================  ================

The SRAMs' part of this gain rests on their views and is an estimate. The
fixed figures stay in every cycle, so the gain that the chip sees from the
enables beyond them is not counted (TIAC Integration Notes, section 6.4).

Release 1.5 keeps release 1.4.1's power with 2% of room, 28.6 mW a lane
and 254.2 mW for the engine on the same runs, because its area recovery
moves register boundaries and repeaters, which must not cost power.

14 Sizes
========

The lane synthesizes to 12,141 cells at TAP_PAIRS 8 (run 014), which
replaces the first estimate of 25,000 cells a lane. Its cell limit is twice
the measured count, rounded up to 25,000 cells. Synthesized for 0.888 ns,
the lane has 12,355 cells and the top's own logic 14,553 (run 047). After
the area recovery of release 1.5 the lane synthesizes to 12,003 cells
(run 065). The table below gives the planned sizes.

===========  ====================  ==========  ===========================
Level        Cells (own)           Cell limit  Macros
===========  ====================  ==========  ===========================
tiac_lane    12,141, measured      25,000      4 x 128x64, 1 x 32x46
tiac_top     12,000, estimate      24,000      8 lanes
===========  ====================  ==========  ===========================

The frozen outlines and the sign-off goals on the die area and the final
cell area are given below with the runs that derived the outlines. The
goals of release 1.5 are 97% of release 1.4.1's lane die, the top that
four narrower lanes give with the channels' rounding, and 95% (lane) and
90% (top) of release 1.4.1's final cell area.

===========  ==================  ==========  ==========  ===============  ===
Level        Die (um)            Area (um2)  Goal (um2)  Cell area goal   Run
===========  ==================  ==========  ==========  ===============  ===
tiac_lane    65.070 x 99.360     6,465.4     <= 6,802    <= 2,112 um2     065
tiac_top     319.302 x 243.000   77,590.4    <= 81,050   <= 4,008 um2     065
===========  ==================  ==========  ==========  ===============  ===

The spare cells of section 12.5 are part of the placed cells. Their counts
are given below with the placed cells of release 1.3 (run 047) and its
placed-cell goals, which are release 1.2's count plus 5%.

===========  ========  ======  ===========  =====  ============  ======  ===
Level        Clusters  Spares  Spare flops  Limit  Placed cells  Share   Run
                                                   (goal)
===========  ========  ======  ===========  =====  ============  ======  ===
tiac_lane    6         180     12           200    13,544        1.3%    047
                                                   (14,100)
tiac_top     13        234     26           250    23,544        1.0%    047
                                                   (25,400)
===========  ========  ======  ===========  =====  ============  ======  ===

TAP_PAIRS (4 to 8, build value 8) changes the lane's size, not its
throughput.

15 Deep-Capture Derivative
==========================

15.1 Design
-----------

The derivative is the engine with a capture buffer four times as deep, for
receivers whose foreground analysis needs records of 4,096 samples of each
sub-ADC. Each lane holds two ``fakeram7_2048x39`` macros side by side in
place of the engine's four ``fakeram7_128x64`` capture banks, and they hold
one record of 2,048 words. Everything else is the engine's: the
correction, the estimator, the loop, the coefficient bank, the
configuration path, the ports, packets and register map, the clocks,
resets and test ports, and the latency of 12 cycles, cycle for cycle. The
sections above therefore apply to the derivative, except where sections 15
to 17 state otherwise. The 256x64 shape stays unused.

The derivative has two levels of its own, given below beside the engine's.

===================  =====================  ===========================
Item                 Engine                 Derivative
===================  =====================  ===========================
Lane partition       ``tiac_lane``          ``tiac_deep_lane``
Top                  ``tiac_top``           ``tiac_deep_top``
Lane instances       ``u_lane0`` to         ``u_lane0`` to ``u_lane7``
                     ``u_lane7``
Capture unit         ``tiac_lane_capture``  ``tiac_deep_lane_capture``
SRAMs of a lane      4 x 128x64, 1 x 32x46  2 x 2048x39, 1 x 32x46
SRAMs in all         40                     24
===================  =====================  ===========================

The level modules, the capture unit and the 2048x39 wrapper of the
derivative are files of their own, and the engine's capture unit and
wrapper are left as they are. A choice of depth inside them would put the
engine's banks into a generate scope and rename them, which changes the
engine's netlist (TIAC Design Review Table, section 9, DD-4). The other
units are the engine's. The address widths that the record depth sets are
parameters of the lane control port, the control bus and the executor,
with the engine's widths as defaults, and no hardened lane instance
overrides a parameter. The engine therefore elaborates as in release 1.5.

15.2 Capture buffer
-------------------

A record holds 2,048 words, which is 4,096 samples of each sub-ADC. Each
word is the engine's word (TIAC Memory Map, section 2.2) and lies across
the two macros, in row w of both for word w. A capture writes one word
every cycle for 2,048 cycles, with both macros enabled in every write
cycle. Each macro's clock is gated by its chip enable, as in the engine
(section 11). Word 0 holds the pair that is on ``corr_data`` two cycles
after the ``CAPTURE_START`` request is on the lane's control port, and the
executor starts the eight lanes in one cycle, as in section 7.

The capture takes 2,049 cycles at the lane, from the cycle after its start
is decoded to its last write, against the engine's 513. The lane refuses
``CAPTURE_READ`` with an error response in all of them, and its STATUS
shows capture running through them. Record complete is cleared by
``CAPTURE_START`` and set by the last write of the record in progress, so a
record that is being written again never reads as complete. The top counts
a capture as running for RECORD_WORDS + 8 = 2,056 cycles from its start
(520 in the engine). Over that count it refuses ``CAPTURE_START`` with BUSY
and sets bit 0 of its STATUS register, as the engine does over its own. A
``CAPTURE_READ`` is answered BUSY while its lane refuses it, for 2,049
cycles from the cycle after the lane decodes the start (513 in the
engine).

``CAPTURE_READ`` takes the word address [10:0], which is ``ctl_addr[10:0]``
at the lane's control port. A read returns registered data three cycles
after its request, as in the engine: the port register, the SRAM access,
then the read-data register. The read-data register takes bank A's 39 bits
and the low 25 bits of bank B directly, so the read path has no bank select
in the cycle of the SRAM's clock-to-output. The view of the 2048x39 gives
the same clock-to-output (218 ps) and the same setup and hold (50 ps) as
the 128x64's, so the SRAM hold rule of section 12.1 applies to both
capture macros.

The derivative's lane answers every request and drives every functional
port as the engine's lane does, cycle for cycle, with two exceptions that
follow from the depth. After a start, its capture-running and
record-complete status bits differ from the engine's from cycle 513 to
2,049, and a capture read of words 512 to 2,047 returns the derivative's
own word where the engine returns a word of its 512-word record. These
answers are checked against the model at 2,048 words (TIAC Design Review
Table, section 9, DD-2).

Bank A (``u_capture/u_capture_bank_a``) holds word bits [38:0]. Bank B
(``u_capture/u_capture_bank_b``) holds word bits [63:39] in its bits
[24:0]. Bank B's bits [38:25] are 14 spare bits, which are written as zero
and never read. The layout is given in full in the memory map (TIAC Memory
Map, section 5).

15.3 ID register
----------------

A host sizes its readback from the ID register of the top. The
derivative's ID is **0x7AC10208**, whose bits [11:8] hold a record-depth
field. A record holds 512 << field words, so the field's value of 2 gives
2,048 words. The engine's ID stays **0x7AC10008**. Its bits [11:8] read 0,
which the same rule gives as the engine's 512 words. The register is given
in the interface document (TIAC Interface Specification, section 6.2).

The engine keeps forwarding only address bits [8:0] of a ``CAPTURE_READ``
and ignores the bits above, as the interface document states. A host that
reads words 0 to 2,047 from an engine therefore gets OK on every read and
four copies of a 1,024-sample record. Host software must read the ID
before a readback to avoid that (TIAC Design Review Table, section 9,
DD-3).

16 Deep-Capture Derivative: Physical Plan
=========================================

16.1 Lane
---------

The lane's core is as tall as a 2048x39 (166.6 um) with a 2 um halo above
and below, each rounded up to whole rows, which gives 634 rows of 0.27 um
(171.18 um). Macro A stands at the west edge of the core, mirrored (MY)
so that its pins face east, and macro B stands at the east edge in R0, its
pins facing west. The logic lies in the region between them, which both
pin edges face. The coefficient bank stands in the logic region near the
north end, with its pin edge clear of both capture macros' pins.

In the derivative's lane the pins stand only between the macros, on the
edges that the data flow faces. The table below gives the edges of both
lanes.

===========================================  ===========  ==============
Pins                                         Engine       Derivative
===========================================  ===========  ==============
raw_data, raw_valid                          south        south
corr_*, nbr_*, ctl_*, rsp_*                  north        north
rst_n, scan_*, test_mode                     west         south
core_clk                                     west         inside, M5
===========================================  ===========  ==============

The reset and test pins move to the south edge, because macro A covers the
west edge. The south edge then holds 212 pins and the north edge 221,
which need about 15.3 and 15.9 um of the edge between the macros.

From release 1.6.1 ``core_clk`` is a pin inside the lane, on M5, the
lane's top signal layer, over the middle of the logic region. It stands
half way between the halos of the two capture macros and under the gap
between two M6 strap pairs nearest 53% of the core height, where the top
lands on it from M6. Its centre is at (36.732, 90.885) um in the lane, and
it is one M5 track wide (0.024 um) and 0.576 um long. The lane keeps M5
clear of all but the pin within 0.5 um of it, and its LEF leaves that
window open in the M5 obstruction. The table below gives the rule that the
floorplan check holds the pin to; ``make VARIANT=deep test-clock-pin``
shows the check refusing the pin moved under an M6 strap.

===========================================  ==============================
Rule                                         Value
===========================================  ==============================
Layer and shape                              M5, one shape, on an M5 track
Place                                        inside the die, between the
                                             capture macros' halos
Aim                                          within 1 um of the strap gap
                                             of the settings
Clearance to the M6 straps                   at least 1 um
Clearance to the M5 straps                   at least 0.5 um
===========================================  ==============================

A pin on the lane's west or east edge cannot be reached, because the
capture macros cover 170.6 um of the core's 171.18 um there and block M1
to M4. On the south edge, as in release 1.6, the tree rose 171 um and the
control and neighbour input registers at the north edge were clocked up to
53 ps after the budgets' reference register (run 069).

16.2 Lane outline
-----------------

The derivative's lane outline follows a rule of its own. The logic region
is sized so that the synthesized cells, each flop counted at its scan
twin's size, fill it at the logic density of release 1.5's lane. That
density is measured by the outline script on release 1.5's floorplan as the
cells' area over the core less the macros and their halos, about 43%, and
it stands in the derivative's settings. The core width is the two macros,
their halos and that region, rounded up to whole placement sites of
0.054 um. Measured on release 1.5's lane floorplan the density is 43.12%
(1,787.81 um2 of cells over 6,114.85 um2 of core less 1,968.75 um2 of
macros and halos). With the derivative's 1,899.67 um2 of synthesized cells
at RTL freeze this gives 26.674 um of logic between the macros' halos, a
core of 71.334 x 171.180 um and a die of **73.494 x 173.340 um**
(12,739.4 um2) with the engine's 1.08 um margin, which is the frozen
outline. The floorplan holds the synthesized cells within half a point of
the density that they give in the frozen outline, 42.33% from release
1.7.1. Counted as the engine counts
it, cells and macros over the core, the whole core is then about 72%
utilized, because the macros are most of it. The derivative's lane die
must not exceed **12,900 um2**, which leaves room for cell growth and site
rounding.

The engine's 54%, counted as cells and macros over the core, was set for a
lane whose macros are 46% of that area. In the derivative they are 79%, and
54% would give a die of 95.5 x 173.3 um (16,560 um2) with the logic at
about 22% density and a top of about 171,400 um2 (TIAC Design Review Table,
section 9, DD-1). The logic is therefore placed no denser than in the
signed-off lane, and the die is about a quarter smaller. Both figures of
the derivative are given below.

==================================================  ===============
Utilization of the derivative's lane                Value
==================================================  ===============
Cells over the core less the macros and halos       43.05%
Cells and macros over the core                      71.59%
==================================================  ===============

``make lane-outline``, run for the derivative, derives its outline from
the synthesized netlist by this rule and prints it beside the frozen one.
The outline is then frozen. The floorplan stage stops unless the cells
fill the frozen logic region to within half a point of the density in the
derivative's settings, and unless the core is a whole number of sites and
rows. The outline derivation, the floorplan and placement checks and the
outline check of CI take the derivative's rule from its own settings. The
engine's rule and frozen outline do not change.

16.3 Top
--------

The top keeps the engine's arrangement (section 12.2). The lanes stand in
two rows of four, all in R0, with channels of at most 12 um, and the bands
are sized by the same rules. The lanes stand on the 10.8 um grid of the M6
straps, so the row pitch is 183.6 um and the row channel 10.26 um. The
column channel, with the frozen lane, 10.098 um (column pitch 83.592 um).
The bands come to 20.52 um (south), 12.96 um (north) and 12.096 um
(west), and the die to **348.570 x 392.580 um** (136,841.6 um2), which is
the frozen outline. The derivative's top die must not exceed
**138,500 um2**, which leaves room for the lanes' growth and rounding.
``make top-outline``, run for the derivative, derives it from the
derivative lane's derived size.

16.4 Port budgets and crossings
-------------------------------

The lane keeps the engine's port budgets (section 12.3), with 400 ps
inside on ``raw_data`` and ``corr_data`` and 450 ps on the other ports. The
upper row's local words, and the lower row's outputs and neighbour
returns, now cross about 184 um of lane instead of 108 um. The top's
shares at 0.888 ns were checked against these longer wires before layout,
as given below.

=============================================  ===========  ================
Path                                           Top's share  Estimate before
                                                            layout
=============================================  ===========  ================
S2 copies to the upper row's ``raw_data``      488 ps       about 200 ps
Lower row's ``corr_data`` to the merge         488 ps       about 250 ps
register
Lane 7's ``rsp_*`` to the west band            438 ps       about 330 ps
=============================================  ===========  ================

The repeaters follow the plan of section 12.6, from the wire's RC, and the
lanes' minimum input delays and the merge register's hold stay as they are
and are the plan's floor. No repeater can stand on a lane, so each
crossing is one stage of about 184 um, longer than the 131.3 um stage of a
``BUFx2``. By the slew rule of section 12.6 such a stage gives about
242 ps at the far end with a ``BUFx2`` (about 290 ps as extracted), and
about 162 ps with a ``BUFx4``, against the aim of 160 ps. The driver of
each crossing is therefore sized for the stage's length (TIAC Design Review
Table, section 9, DD-5).

16.5 Clocks
-----------

The clocks, modes, uncertainties and the 1.0 GHz bin are the engine's
(section 10.1). From release 1.6.1 the derivative's core_clk distribution
is built so that the lanes' registers and the top's port registers track
each other at both corners (run 072). Every path from the port to a
register passes cells at intervals of about 100 um of wire or less, so
that its delay scales with the corner as the cells' do.

- Each lane's pin stands inside the lane (section 16.1), and the lane's
  tree is built to a skew bound of 10 ps. A leg driver in the channel west
  of the lane, level with the pin, reaches it over about 40 um, behind the
  hub, arm and column drivers of the engine's lane branch, which starts at
  the trunk's feed.
- The main tree is of fixed structure. The root feeds a hub on the south
  band and one on the west band through a repeater each, each hub feeds
  three (south) or four (west) taps through a repeater each, and each tap
  a tree of branch drivers for eight leaves and leaf drivers for 16
  registers. The top's six clock gates stand beside the taps, fed from the
  taps' feeds. The tree builder builds cfg_clk's tree alone.
- Taps and gates are evened at SS on the tree's estimates, each ahead of
  the latest by its own measured gap between the tree stage and sign-off.
  The balance brings the lanes' registers 17 ps ahead of S2 at SS, and the
  north band to the DDC bound at SS, which keeps 10 ps for the band's gap
  to sign-off, and at least 8 ps after the lanes at FF, which covers the
  band's move of up to 7.4 ps toward the lanes from the tree stage to
  sign-off.

The table below gives the settings of both designs.

=============================================  ============  ==============
Setting                                        Engine        Derivative
=============================================  ============  ==============
Lane clock pin                                 west edge     inside, M5
Lane tree skew bound                           10 ps         10 ps
Main tree                                      tree builder  hubs, taps,
                                                             branches, leaves
Lane branch fed from                           trunk root    trunk feed
Lanes' lead over S2 at SS                      17 ps         17 ps
North band's floor against the lanes at FF     -4 ps         8 ps
DDC gap kept at the tree stage                 20 ps         10 ps
S2 at most this far after S1 at SS             not set       390 ps
=============================================  ============  ==============

The budgets were set on run 070's layout before the structure was chosen
and are given below beside what the release's build reached on the flow's
extraction (run 072). Flat timing's reference is the mean over every
register of the flat netlist, of which the lanes hold 78%, so it follows
the lanes' offset from the top's own mean.

===============================================  ===========  ===========  ==============
Quantity                                         Run 070      Budget       Run 072
===============================================  ===========  ===========  ==============
Lanes after the top's mean at FF                 +37.0 ps     <= +23 ps    +9.7 ps
Lanes after the top's mean at SS                 +35.5 ps     near 0       +8.2 ps
S2 after S1 at SS, S1 not delayed                323.0 ps     <= 390 ps    365.7 ps
Port skew in sign-off at SS (largest item)       65.3 ps      <= 44.4 ps   39.6 ps
Lane insertion, SS / FF                          184 / 114    cells        164 / 104
===============================================  ===========  ===========  ==============

No delay buffer stands ahead of the S1 root. The measured latencies and
insertion delays of the release are in the hand-off views and in the
integration notes (TIAC Integration Notes, section 11.3).

17 Deep-Capture Derivative: Power and Sizes
===========================================

17.1 IR estimate
----------------

For IR analysis a 2048x39 counts 7.5 mW. That is the 128x64's 3 mW scaled
by its word width (39/64) and by the square root of its depth ratio
(2048/128) for the longer bit lines, 7.31 mW, rounded up. It is an
estimate, as the others are. Sign-off charges these figures to every
macro instance, so a lane carries 15.5 mW of SRAM estimate against the
engine's 12.5 mW, and the derivative's 24 macros 124 mW against the
engine's 100 mW. The IR shares stay 1% in the lane and 2% at the top.

17.2 Power
----------

The derivative's power is measured on the same runs as the engine's. A
lane's figure comes from its bench's run test=capture, and the whole
derivative's from the top's run test=workload, with each lane added at its
own run's figure. Both are reported beside the engine's figures. The
derivative has no power goal.

17.3 Sizes and goals
--------------------

The derivative's logic is the engine's, so its cell limits and its lane
cell area goal are the engine's. The table below gives its limits and
goals.

==================  ===============  ==========  ==================
Level               Die goal         Cell limit  Cell area goal
==================  ===============  ==========  ==================
tiac_deep_lane      <= 12,900 um2    25,000      <= 2,112 um2
tiac_deep_top       <= 138,500 um2   24,000      -
==================  ===============  ==========  ==================

All levels of the derivative hold 109,682 cells, buffers and delay cells
aside, in run 070.

A lane with more than 576 hold and delay cells, or a top with more than
658, the engine's limits up to release 1.6.1, needs its cause in a run
record. Every other
target of the engine holds for the derivative: sign-off at 0.888 ns in
every mode and corner, 16 samples every cycle with a latency of 12 cycles,
capture read in 3 cycles, channels of at most 12 um, at most 35% SLVT
cells, the layers M5 (lane) and M7 (top), flat timing of both levels, port
skew, scan shift, reset runs, coverage and mutants. A record's 2,048 words
are read back and checked on the RTL and on the routed lane netlist.
