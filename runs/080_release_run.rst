080 Release 1.7.2 Release Run
=============================

Release 1.7.2 was built by one ``make -k signoff THREADS=8 CPUS=0-7`` in a
fresh clone with an empty build folder at its release commit 363487e,
beside a copy of the lock. The engine's levels were built at 8 threads on
cores 0 to 7 and the derivative's beside them at 4 threads on cores 8 to
11, with ``make ci`` at low priority in another fresh clone on the same
cores. It took 52 minutes 12 seconds:

::

    SIGNOFF PASS tiac_deep_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tiac_deep_top: 31 passed; not applicable: frozen, antenna, rebuilt
    tree gaps: FAIL, 1 outside their bounds, 0 unread
    signoff: engine exit 0, derivative exit 2

Every own check of the engine passed, each planted fault among them
refused. The derivative's passed but for its last, the tree gap check,
which failed on the north band's row (section 3), so the make exited
non-zero. The four final DEFs equal those of the trial build (run 079),
and the lanes' equal release 1.7.1's, and every sign-off figure of the
four levels equals the trial's.

==============  ========================
Level           Final DEF (MD5, first 8)
==============  ========================
tiac_lane       6907cfaf
tiac_top        1c36bb5a
tiac_deep_lane  45dd733d
tiac_deep_top   e1a6cedf
==============  ========================

1 Engine
========

The top's figures are given below beside release 1.7.1's (run 078). The
lane's are unchanged.

===========================================  ================  ================
Figure                                       Run 078           Run 080
===========================================  ================  ================
Top setup / hold slack                       +56.0 / +8.9 ps   +55.7 / +9.2 ps
Top cell area, whole-engine power            3,952.0 um2,      3,919.6 um2,
                                             234.25 mW         234.28 mW
Top placed cells, IR drop                    23,719, 0.99%     23,775, 0.95%
Top mutants, all / control                   28 / 20           28 / 20
Port skew figure (shift mode, SS)            37.5 ps           35.3 ps
Flat setup / hold at SS                      +20.4 / +14.2 ps  +20.4 / +21.8 ps
Flat setup / hold at FF                      +141.8 / +8.9 ps  +142.3 / +8.9 ps
Top hold and delay cells                     473               471
1.0 GHz bin, setup at SS, top                +157.0 ps         +164.5 ps
SLVT share of the top's final DEF            5.45%             6.13%
Cells, all levels, buffers and delay aside   111,849           111,884
===========================================  ================  ================

The shift mode's port skew at SS is on ``lane_rst_n[3]``, the functional
mode's 32.4 ps on ``u_ctl_bus.data_q[457]``. The top's hold and delay
cells are ADC inputs 388, lane outputs 1, scan shift 42, register to
register 19 and other 21, 4 under the limit of 475, with 14 scan lockup
latches. The unit benches passed 23 runs and refused 12 planted faults,
the save runs and the save hold's fault among them. The reset check
passed on the routed lane and top and the routed top refused the faulty
stimuli (31 and 26 signals). The scan shift passed through every chain of
the lane (2,439 flops) and the top (25,271). The tree gap check passed its
five rows:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -18.9   -10.9     8.0    -3 to 17     PASS
ddc_after_mean_ss           4.0     14.4      10.3   <= 20        PASS
north_after_lanes_ff        -3.5    -1.9      1.7    >= -3        PASS
port_registers_ss           33.0    32.5      -0.5   <= 4         PASS
port_registers_ff           17.6    17.7      0.2    <= 4         PASS
==========================  ======  ========  =====  ===========  ======

2 Release Bars, CI and Hand-off
===============================

``signoff run ... --release`` was run on this build at all four levels
with ``signoff/pending`` empty and gave SIGNOFF PASS with 29, 31, 30 and
31 items passed (lane, top, deep lane, deep top).

``make ci`` (``.ci/run`` with an empty HOME) passed 48 of 48 steps in a
fresh clone at 363487e in 46 minutes 59 seconds, at low priority beside
this run on the same cores.

``make handoff handoff-model-ports`` and the same with ``VARIANT=deep``
rebuilt the hand-off views of both designs from this build: every figure
of the hand-off SDCs agrees with the layout's within 1 ps, the top models'
ports match, and the four manifests name 363487e. The pictures in
``runs/`` were drawn from this build's final DEFs outside the clone.

3 Derivative
============

Both derivative levels give SIGNOFF PASS: lane +23.3 / +3.2 ps (unchanged),
top +30.8 / +6.5 ps, 288.58 mW, port skew 43.9 ps (shift mode on
``u_executor.capture_count[9]``, bound 500 ps; functional 14.7 ps), flat SS
+17.7 / +25.2 ps and FF +144.7 / +8.6 ps, SLVT 7.53% at the top. The top's
hold and delay cells rose from 487 to 541 (limit 658): lane inputs 0 to
51, register to register 24 to 41, scan shift 60 to 49. The cause was not
read. Its tree gap check holds each tap's and gate's bias and the lanes,
DDC and S2 rows, but fails on the north band:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -23.2   -16.7     6.5    -3 to 17     PASS
ddc_after_mean_ss           20.4    14.7      -5.7   <= 10        PASS
north_after_lanes_ff        7.1     3.2       -3.8   >= 0         FAIL
s2_after_s1_ss              355.4   348.2     -7.2   <= 54        PASS
==========================  ======  ========  =====  ===========  ======

The band stands 3.2 ps after the lanes at FF in sign-off, so the neighbour
inputs are not launched ahead of the lanes' registers, but the gap from
the tree stage stays outside the bound that the settings assume. It stays
a listed miss. No port register figure is read at this top (run 079).
