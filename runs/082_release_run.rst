082 Release 1.7.3 Release Run
=============================

Release 1.7.3 was built by one ``make -k signoff THREADS=8 CPUS=0-7`` in a
fresh clone with an empty build folder at its release commit cc341c9,
beside a copy of the lock. The engine's levels were built at 8 threads on
cores 0 to 7 and the derivative's beside them at 4 threads on cores 8 to
11, with ``make ci`` at low priority in another fresh clone on the same
cores. It took 40 minutes 36 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_deep_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tiac_deep_top: 31 passed; not applicable: frozen, antenna, rebuilt
    tree gaps: PASS, 0 outside their bounds, 0 unread
    tree gaps: PASS, 0 outside their bounds, 0 unread
    signoff: engine exit 0, derivative exit 0

Every own check of both designs passed, each planted fault among them
refused, and the make exited 0. No line of the output starts with
``FAIL``, and each planted fault's refusals stand after ``refused as
planted:`` or under a line that names the planted fault. The engine's
final DEFs and the derivative lane's equal release 1.7.2's, the derivative
top's equals run 081's build b, and every sign-off figure of the four
levels equals those runs'.

==============  ========================
Level           Final DEF (MD5, first 8)
==============  ========================
tiac_lane       6907cfaf
tiac_top        1c36bb5a
tiac_deep_lane  45dd733d
tiac_deep_top   1584ee64
==============  ========================

1 Derivative Top
================

The derivative top gives SIGNOFF PASS at +36.5 / +3.4 ps, 4,239.7 um2 of
its own cells and 288.36 mW for the whole derivative. Its port skew figure
is 35.2 ps (shift mode, ``u_stream.raw_valid[2]``, bound 500 ps), and the
functional mode's is 26.5 ps on ``u_stream.ddc_data[116]``. Its hold and
delay cells are 497 against 658 (ADC inputs 386, lane inputs 10, scan
shift 48, register to register 41, other 12), with 10 scan lockup
latches. Flat timing gives +17.7 / +22.4 ps at SS and +144.0 / +8.6 ps at
FF, the 1.0 GHz bin +141.5 ps at SS, and the SLVT share of the final DEF
is 8.04%. The scan shift passed through every chain of the lane (2,443
flops) and the top (25,307). The tree gap check passed every row:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -23.2   -16.2     7.0    -3 to 17     PASS
ddc_after_mean_ss           28.8    26.6      -2.2   <= 10        PASS
north_after_lanes_ff        9.7     4.7       -5.0   >= -8        PASS
s2_after_s1_ss              355.4   349.7     -5.6   <= 54        PASS
==========================  ======  ========  =====  ===========  ======

The north band stands 4.7 ps after the lanes at FF in sign-off, 3.0 ps
inside the bound that its floor of 8 ps gives.

2 Engine
========

The engine's figures equal release 1.7.2's (run 080): lane +29.7 / +8.5
ps, top +55.7 / +9.2 ps, 234.28 mW, port skew 35.3 ps, 471 top hold and
delay cells against 475, flat SS +20.4 / +21.8 ps and FF +142.3 / +8.9 ps,
SLVT 6.13% at the top, and 111,884 cells at all levels. The unit benches
passed 23 runs and refused 12 planted faults, and the scan shift passed
through every chain of the lane (2,439 flops) and the top (25,271).

3 Release Bars, CI and Hand-off
===============================

``signoff run ... --release`` was run on this build at all four levels
with ``signoff/pending`` empty and gave SIGNOFF PASS with 29, 31, 30 and
31 items passed (lane, top, deep lane, deep top).

``make ci`` (``.ci/run`` with an empty HOME) passed 48 of 48 steps in a
fresh clone at cc341c9 in 11 minutes 5 seconds, at low priority beside
this run on the same cores.

``make handoff handoff-model-ports`` and the same with ``VARIANT=deep``
rebuilt the hand-off views of both designs from this build: every figure
of the hand-off SDCs agrees with the layout's within 1 ps (16 of 16 per
lane mode and corner, 14 of 14 per top), the top models' port check
passed, and the four manifests name cc341c9.

The picture ``runs/deep_top_routed.png`` was drawn from run 081's first
release build, whose derivative top DEF equals this run's, and
``runs/top_routed.png`` drawn from it came out equal to the committed one.
