076 Release 1.7 Release Run
===========================

Release 1.7 was built by one ``make -k signoff THREADS=8 CPUS=0-7`` in a
fresh clone with an empty build folder at its release commit 5d62f1e,
beside a copy of the lock. The engine's levels were built at 8 threads on
cores 0 to 7 and the derivative's beside them at 4 threads on cores 8 to
11. It took 41 minutes 3 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_deep_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tiac_deep_top: 31 passed; not applicable: frozen, antenna, rebuilt
    tree gaps: FAIL, 1 outside their bounds, 0 unread
    signoff: engine exit 0, derivative exit 2

Every own check of the engine passed, each planted fault among them
refused. The derivative's passed but for its last, the tree gap check,
which failed on the north band's row as in run 075 (section 3), so the
make exited non-zero. The engine's layouts equal the trial builds of runs
074 and 075, and the derivative's equal run 073's.

==============  =================================  =================================
Level           Final DEF (MD5)                    GDS without dates (digest)
==============  =================================  =================================
tiac_lane       bf66c0c159f0a0334bfe8f0b1e41986c   94a751b412ed7d5070c6ff199ca65c29
tiac_top        6a15e90a02317d41df297dc9d14ca7dd   a56d86d277750aa96f40f4d8648f641f
tiac_deep_lane  8a032ffc5b3ba85b207519d26f0bdf02   c14538270691ba8bf38671a3c89cd479
tiac_deep_top   7c4be6dc71f3a3919812fab43f6fa6fb   1aef9b0772c2a4896f2afdec0179b130
==============  =================================  =================================

1 Engine
========

Sign-off's figures and the engine's own are given below beside release
1.5's (run 068).

===========================================  ================  ================
Figure                                       Run 068           Run 076
===========================================  ================  ================
Lane setup / hold slack                      +31.4 / +7.4 ps   +29.1 / +6.8 ps
Lane cell area, power                        1,927.4 um2,      1,926.5 um2,
                                             26.17 mW          26.46 mW
Lane placed cells, IR drop                   13,084, 0.54%     13,014, 0.55%
Lane mutants, all / control                  30 / 20           30 / 20
Top setup / hold slack                       +48.0 / +7.1 ps   +53.5 / +9.0 ps
Top cell area, whole-engine power            3,906.6 um2,      3,928.1 um2,
                                             230.87 mW         233.29 mW
Top placed cells, IR drop                    23,676, 0.99%     23,753, 0.91%
Top mutants, all / control                   28 / 20 (070)     28 / 20
Port skew figure (shift mode, SS)            37.7 ps           42.1 ps
Flat setup / hold at SS                      +20.4 / +28.4 ps  +21.9 / +27.4 ps
Flat setup / hold at FF                      +144.4 / +8.1 ps  +144.5 / +9.2 ps
Hold and delay cells, lane / top             459 / 452         132 / 460
Lane raw_data class                          309               0
1.0 GHz bin, setup at SS, lane / top         +132.7 / +153.0   +133.9 / +156.2
SLVT share, lane / top                       0.37% / 3.91%     0.52% / 6.82%
Slew buffers over 20 um, all levels          10                0
Cells, all levels, buffers and delay aside   112,698           110,455
===========================================  ================  ================

The functional mode's port skew at SS is 29.5 ps (``ddc_data[14]``). The
top's SLVT cells grew in the route stage alone: 887 after placement in
both runs, 964 after the tree stage (965 in run 073) and 1,621 after the
route stage (925 in run 073), mostly ``load_slew`` (101 to 384),
``rebuffer`` (125 to 199), ``max_length`` and ``remap`` cells. The route
stage's setup repair resized about 1,950 cells in both runs (391 and 405
Vt swaps); which of its repairs chose SLVT was not read. The
scan shift passed through every chain of the lane (2,439 flops) and the
top (25,270), the lock-step bench against release 1.4.1 and its three
faults, the reset and four-state runs and the unit benches passed. The
hold cells by class repeat runs 074 and 075. The slew buffer read found
the lane's one route-stage repair buffer and the top's 28 slew buffers,
all inside the box of their nets, and refused its three planted faults.
The tree gap check passed its five rows:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -18.8   -4.4      14.4   -3 to 17     PASS
ddc_after_mean_ss           17.5    29.5      12.1   <= 20        PASS
north_after_lanes_ff        3.2     3.6       0.5    >= -3        PASS
port_registers_ss           25.1    24.4      -0.8   <= 4         PASS
port_registers_ff           14.4    14.6      0.2    <= 4         PASS
==========================  ======  ========  =====  ===========  ======

2 Release Bars and Hand-off
===========================

``signoff run signoff/tiac_lane.toml --release`` and ``signoff run
signoff/tiac_top.toml --release`` were run on this build with
``signoff/pending`` empty, and gave SIGNOFF PASS with 29 and 31 items
passed. ``make handoff handoff-model-ports`` rebuilt the engine's hand-off
views from this build: every figure of the hand-off SDCs agrees with the
layout's within 1 ps (16 of 16 at each mode and corner of the lane, 14 of
14 of the top) and the models' ports match. A first pass named the commit
with a local change, the two pictures drawn into the clone; they were
taken back and the manifests written again, which now name 5d62f1e. The
pictures ``runs/lane_routed.png`` and ``runs/top_routed.png`` were drawn
from this build. The derivative's hand-off views of run 073 stand, since
its layouts are unchanged.

``make ci`` (``.ci/run`` with an empty HOME) passed 48 of 48 steps in a
fresh clone at 5d62f1e in 36 minutes 43 seconds, run at low priority
beside this release run on the same cores.

3 Derivative
============

The derivative's sign-off and own figures repeat run 073's: lane +24.3 /
+6.6 ps, top +35.3 / +1.0 ps, 289.21 mW, port skew 39.6 ps, flat SS +18.4
/ +12.4 ps and FF +144.9 / +8.2 ps, 108 and 575 hold and delay cells, and
its 17 slew buffers within 1.3 um of their nets. Its tree gap check
holds each tap's and gate's bias within 15 ps and the lanes, DDC and S2
rows, but fails on the north band:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -17.5   -16.2     1.3    -3 to 17     PASS
ddc_after_mean_ss           27.0    17.5      -9.5   <= 10        PASS
north_after_lanes_ff        6.9     -0.5      -7.4   >= 0         FAIL
s2_after_s1_ss              371.3   373.1     1.8    <= 54        PASS
==========================  ======  ========  =====  ===========  ======

The band stands 0.5 ps ahead of the lanes at FF in sign-off, where its
settings assume it does not. It is a listed miss: the floor it would need
was out of reach under the DDC bound (build f of run 072), and the
derivative's layouts are kept equal to run 073's.
