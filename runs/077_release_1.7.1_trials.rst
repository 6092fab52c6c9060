077 Release 1.7.1 Trial Builds
==============================

Release 1.7.1 changes the RTL of the executor, the loop and both capture
units, so every level of both designs is built again. The runs below were
made in the working tree's build folder at ``THREADS=8 CPUS=0-7`` for the
engine and ``THREADS=4 CPUS=8-11`` for the derivative, as the release run
makes them. Each found a fault of the flow that the old netlists had not
shown, and each fault was mended at its cause before the next.

1 Release 1.7 on This Machine
=============================

Release 1.7's build was started from a fresh clone at 0502a5a, whose
design equals the release commit 5d62f1e, and stopped once the four final
layouts were written. Their DEFs equal run 076's byte for byte (MD5 lane
``bf66c0c1``, top ``6a15e90a``, deep lane ``8a032ffc``, deep top
``7c4be6dc``), so the tools on this machine repeat the release. Its sign-off
was not run.

2 First Build (17807f3)
=======================

The synthesized netlists moved more than the RTL change. The engine lane
fell from 12,003 to 11,852 cells and the derivative lane from 11,602 to
11,216 cells (1.7% less cell area), with the cell mix changed throughout.
The build stopped at three places:

::

    Error: floorplan.tcl, 62 the cells fill 42.33% of the frozen logic region, not 43.12%
    fail port_buffers: 14 ports meet logic with no buffer or pad between: ctl_wdata[26], ctl_wdata[27], ctl_wdata[30], ...
    Error: cts.tcl, 630 no size of the lanes' hub leaves the north window in reach

- Derivative lane outline. The settings held the synthesized cells within
  half a point of 43.12% in the frozen outline. The outline stays frozen,
  and the settings now give the density that the cells fill it at, 42.33%,
  as a setting of its own (``floorplan_density``, commit 8b3fd3c). A first
  version changed ``logic_density`` itself (commit bb33d94), which the
  outline rules' test reads to derive the frozen outline, and ``make ci``
  at the first release commit 8f72e38 failed on it (``1.6 derivative lane
  die width 73.980 (wanted 73.494)``); ``logic_density`` is again the
  rule's 43.12%.
- Engine lane port buffers. The tree stage put ``port_buffer_ctl_wdata_26_``
  and 351 others at the ports, and the tree stage's setup repair, which
  removed 41 buffers, took out 14 of them, so ``ctl_wdata[26]`` drove a
  register's D pin directly. The base build had lost 2 of 352 in the same
  way without a port being left bare. The port buffers, and the 77 repair
  buffers that already stood alone at a port, are held from the tree stage
  on (commit 2557ee0). The routed lane keeps all 352, and sign-off's
  electrical check passed 13 of 13.
- Engine top tree. The tree builder filled its leaf clusters to about 38
  registers, where every earlier build had about 20 (CTS-0016), and told
  that it kept to one buffer family and joined far cells in twos to fours.
  The main tree came out with 193 buffers, a skew of 101.1 ps and a
  latency of 383.5 to 484.5 ps at SS, and the register mean stood 20 ps
  later (target 452.4 against 431.7 ps). With the lanes balanced to that
  mean, the north band could not be put in its window:

  ::

      north window: DDC 24.0 ps after the register mean at SS (at most 24.4), band -10.2 ps after the lanes at FF (at least -4.0)

  Two tree stages were run from the build's ``7_stitch.odb``. With
  ``-buf_list`` naming the LVT buffers the clusters stayed large (191
  buffers, 33.1 ps skew). With ``-sink_clustering_size 20`` the builder
  made 293 buffers, 398.1 to 430.6 ps and 32.5 ps of skew, and the band
  stood at 17.0 ps and +2.2 ps, beside release 1.7's 17.5 and +3.1 ps. The
  engine's top takes the second (commit bb3f3ac).

3 Second Build
==============

The engine's lane gave SIGNOFF PASS, and the derivative's failed only
its record of the synthesized cell count (11,216 against 11,602), which
was recorded again. The engine's top failed one item:

::

    fail slew/func/SS: 1 pins over; worst slew_eco613154/A 0.3205 ns (at most 0.32)

The top's slew repair took every inverter for a strong driver. It put a
``BUFx12f`` at the middle of the loads of an ``INVx1``, which then drove
130 um of wire into that buffer's input, and its round after the last
hold repair put a second buffer beside the first. A small inverter now
gets its buffer beside it, as a logic cell does (commit a81d9c9); the
round after hold then finds no net over its 300 ps aim, and the top gave
SIGNOFF PASS. The derivative's top repair was unchanged by the rule and
its layout stayed the same.

The own checks then found two scripts that planted faults on lines that
the RTL change had rewritten: the deep lock-step bench's record complete
fault and the read spacing proof's reissuing executor. Both now plant on
the new lines, and both are refused again.

4 Derivative Lane Hold Cells
============================

The derivative lane's hold and delay cells rose from 108 to 350 (limit
576), in its input classes: ``raw_data`` 0 to 86, ``nbr_data`` 57 to
106, ``ctl_*`` 0 to 69. Release 1.7's repair had turned 43 of its port
buffers into hold buffers (``HB1xp67``, ``HB2xp67``), which the held port
buffers no longer allow. A tree and route stage with the port buffers
freed for the hold repair gave 357 cells, so the held buffers are not the
cause. The lane's tree came out shorter: a register latency of 152.0 ps
at SS and 93.4 ps at FF against 165.8 and 103.5 ps. How that moves the
input classes was not read.

5 Results
=========

The figures of the trial build after these fixes are given below beside
release 1.7's (run 076). The release run must repeat them.

===========================================  ================  ================
Figure                                       Run 076           Run 077
===========================================  ================  ================
Lane setup / hold slack                      +29.1 / +6.8 ps   +29.7 / +8.5 ps
Lane cell area, power                        1,926.5 um2,      1,929.9 um2,
                                             26.46 mW          26.57 mW
Lane placed cells, hold and delay cells      13,014, 132       12,863, 96
Top setup / hold slack                       +53.5 / +9.0 ps   +56.0 / +8.9 ps
Top cell area, whole-engine power            3,928.1 um2,      3,952.0 um2,
                                             233.29 mW         234.25 mW
Top placed cells, hold and delay cells       23,753, 460       23,719, 473
Port skew figure (shift mode, SS)            42.1 ps           37.5 ps
Flat setup / hold at SS                      +21.9 / +27.4 ps  +20.4 / +14.2 ps
Flat setup / hold at FF                      +144.5 / +9.2 ps  +141.8 / +8.9 ps
SLVT share, lane / top (final DEF)           0.52% / 6.82%     0.54% / 5.45%
Deep lane setup / hold slack                 +24.3 / +6.6 ps   +23.3 / +3.2 ps
Deep top setup / hold slack                  +35.3 / +1.0 ps   +56.2 / +3.3 ps
Deep hold and delay cells, lane / top        108 / 575         350 / 487
===========================================  ================  ================

The engine's tree gap check passed its five rows, and the derivative's
failed its north band row again (gap -4.2 ps against at least 0; the band
stands 2.5 ps after the lanes at FF in sign-off). The engine top's hold
cells stand 2 under their limit of 475: ``adc_inputs`` 389, ``scan_shift``
43, ``register_to_register`` 19 and ``other`` 16. Every other own check of
both designs passed.
