078 Release 1.7.1 Release Run
=============================

Release 1.7.1 was built by one ``make -k signoff THREADS=8 CPUS=0-7`` in a
fresh clone with an empty build folder at its release commit 25313cc,
beside a copy of the lock. The engine's levels were built at 8 threads on
cores 0 to 7 and the derivative's beside them at 4 threads on cores 8 to
11, with ``make ci`` at low priority in another fresh clone on the same
cores. It took 43 minutes 3 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_deep_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tiac_deep_top: 31 passed; not applicable: frozen, antenna, rebuilt
    tree gaps: FAIL, 1 outside their bounds, 0 unread
    signoff: engine exit 0, derivative exit 2

Every own check of the engine passed, each planted fault among them
refused. The derivative's passed but for its last, the tree gap check,
which failed on the north band's row (section 3), so the make exited
non-zero. The four final DEFs equal those of the trial build of run 077
and of a first release run at 8f72e38, whose sign-off and own checks gave
the same verdicts; ``make ci`` failed there on the outline rules' test
(run 077), which the release commit mends.

==============  ========================
Level           Final DEF (MD5, first 8)
==============  ========================
tiac_lane       6907cfaf
tiac_top        8249f359
tiac_deep_lane  45dd733d
tiac_deep_top   9e8ad24e
==============  ========================

1 Engine
========

Sign-off's figures and the engine's own are given below beside release
1.7's (run 076).

===========================================  ================  ================
Figure                                       Run 076           Run 078
===========================================  ================  ================
Lane setup / hold slack                      +29.1 / +6.8 ps   +29.7 / +8.5 ps
Lane cell area, power                        1,926.5 um2,      1,929.9 um2,
                                             26.46 mW          26.57 mW
Lane placed cells, IR drop                   13,014, 0.55%     12,863, 0.54%
Lane mutants, all / control                  30 / 20           30 / 20
Top setup / hold slack                       +53.5 / +9.0 ps   +56.0 / +8.9 ps
Top cell area, whole-engine power            3,928.1 um2,      3,952.0 um2,
                                             233.29 mW         234.25 mW
Top placed cells, IR drop                    23,753, 0.91%     23,719, 0.99%
Top mutants, all / control                   28 / 20           28 / 20
Port skew figure (shift mode, SS)            42.1 ps           37.5 ps
Flat setup / hold at SS                      +21.9 / +27.4 ps  +20.4 / +14.2 ps
Flat setup / hold at FF                      +144.5 / +9.2 ps  +141.8 / +8.9 ps
Hold and delay cells, lane / top             132 / 460         96 / 473
1.0 GHz bin, setup at SS, lane / top         +133.9 / +156.2   +132.4 / +157.0
SLVT share of the final DEF, lane / top      0.52% / 6.82%     0.54% / 5.45%
Cells, all levels, buffers and delay aside   110,455           111,849
===========================================  ================  ================

The functional mode's port skew at SS is 30.5 ps (``ddc_data[122]``), the
shift mode's 37.5 ps (``raw_valid[7]``). The lane's hold and delay cells
are ``raw_data`` 4, ``rst_n`` 1, SRAM pins 3, scan shift 38 and register to
register 50, with 18 lockup latches; the top's are ADC inputs 389, lane
inputs 6, scan shift 43, register to register 19 and other 16, 2 under the
limit of 475. The reset check passed on the routed lane and top, and the
routed top refused a run without reset (31 signals reported) and one with
unknown data (26). The SLVT check refused a copy of the top's final DEF
one cell over 35%. The unit benches passed 19 runs and refused 10 planted
faults, the loop pass bench's and the record bench's among them. The scan
shift passed through every chain of the lane (2,439 flops) and the top
(25,270), and the lock-step benches against releases 1.4.1 and 1.5 passed
and refused their faults. The slew buffer read refused its three planted
faults. The tree gap check passed its five rows:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -18.1   -3.5      14.6   -3 to 17     PASS
ddc_after_mean_ss           16.7    30.5      13.8   <= 20        PASS
north_after_lanes_ff        2.3     3.7       1.4    >= -3        PASS
port_registers_ss           28.0    28.5      0.5    <= 4         PASS
port_registers_ff           13.2    13.8      0.6    <= 4         PASS
==========================  ======  ========  =====  ===========  ======

2 Release Bars, CI and Hand-off
===============================

``signoff run ... --release`` was run on this build at all four levels
with ``signoff/pending`` empty and gave SIGNOFF PASS with 29, 31, 30 and
31 items passed (lane, top, deep lane, deep top).

``make ci`` (``.ci/run`` with an empty HOME) passed 48 of 48 steps in a
fresh clone at 25313cc in 38 minutes 9 seconds, at low priority beside
this run on the same cores.

``make handoff handoff-model-ports`` and the same with ``VARIANT=deep``
rebuilt the hand-off views of both designs from this build: every figure
of the hand-off SDCs agrees with the layout's within 1 ps (16 of 16 at
each mode and corner of each lane, 14 of 14 of each top), the top models'
ports match, and the four manifests name 25313cc. The pictures in
``runs/`` were drawn from this build's final DEFs outside the clone.

3 Derivative
============

Both derivative levels give SIGNOFF PASS: lane +23.3 / +3.2 ps, top +56.2
/ +3.3 ps, 288.27 mW, port skew 34.9 ps (shift mode; functional 27.1 ps),
flat SS +17.7 / +20.5 ps and FF +142.7 / +8.6 ps, 350 and 487 hold and
delay cells (limits 576 and 658), SLVT 1.42% and 5.05%. Its reset check
passed on the routed lane and top and refused the faulty stimuli. Its
tree gap check holds each tap's and gate's bias and the lanes, DDC and S2
rows, but fails on the north band:

==========================  ======  ========  =====  ===========  ======
Quantity (ps)               Tree    Sign-off  Gap    Bound        Result
==========================  ======  ========  =====  ===========  ======
lanes_after_s2_ss           -20.9   -21.6     -0.7   -3 to 17     PASS
ddc_after_mean_ss           28.3    19.1      -9.2   <= 10        PASS
north_after_lanes_ff        6.7     2.5       -4.2   >= 0         FAIL
s2_after_s1_ss              352.9   353.2     0.2    <= 54        PASS
==========================  ======  ========  =====  ===========  ======

The band now stands 2.5 ps after the lanes at FF in sign-off, so the
neighbour inputs are not launched ahead of the lanes' registers, but the
gap from the tree stage stays outside the bound that the settings assume.
It stays a listed miss.
