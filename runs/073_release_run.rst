073 Release 1.6.1 Release Run
=============================

Release 1.6.1 was built by one ``make -k signoff THREADS=8 CPUS=0-7`` in a
fresh clone with an empty build folder at its release commit bdb2205,
beside a copy of the lock. The engine's levels were built at 8 threads on
cores 0 to 7 and the derivative's beside them at 4 threads on cores 8 to
11. It exited 0 after 35 minutes 2 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_deep_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tiac_deep_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: engine exit 0, derivative exit 0

A first run at c033088, an hour earlier and otherwise the same, gave the
same four layouts and SIGNOFF PASS at three levels. At the derivative's top
the record check failed on the power figure alone: the records held the
top's own 26.08 mW, taken before the lane's run stood beside it, where the
run gave the whole derivative's 289.21 mW. The power was recorded again
with ``--only levels,power --record`` beside the lane's run, which makes
bdb2205, and the release was run again from a fresh clone.

The engine's final DEFs and GDS digests equal run 068's, and the
derivative's equal those of run 072's build i, as the table below shows.

==============  =================================  =================================
Level           Final DEF (MD5)                    GDS without dates (digest)
==============  =================================  =================================
tiac_lane       0c46a3db1fec026b0c4ed5a5ea23f250   2ab99e96581ebccaa357e1b4d95cedf4
tiac_top        a8acd4d73bb3eb99ae7ec190aae37755   f2ec7b5ce84a4d6cfc158069a8758c74
tiac_deep_lane  8a032ffc5b3ba85b207519d26f0bdf02   c14538270691ba8bf38671a3c89cd479
tiac_deep_top   7c4be6dc71f3a3919812fab43f6fa6fb   1aef9b0772c2a4896f2afdec0179b130
==============  =================================  =================================

Every own check of both parts passed, each planted fault among them
refused. Those of the derivative now include the clock pin rule (``test-
clock-pin``: the pin moved under an M6 strap refused), flat timing judged
for negative or unread slack (``test-flat-verdict``: run 070's figures
refused), the read spacing proof and its refused reissuing executor, and
the capture comparison with the inverted bank clock. The derivative's own
figures were:

===========================================  ====================
Figure                                       Run 073
===========================================  ====================
Flat setup / hold at SS                      +18.4 / +12.4 ps
Flat setup / hold at FF                      +144.9 / +8.2 ps
Hold and delay cells, lane / top             108 / 575
Hold and delay cells, all levels             1,439
Scan flops on chains, lane                   2,443
1.0 GHz bin, setup at SS, lane / top         +130.4 / +142.2 ps
Cells, all levels, buffers and delay aside   109,770
===========================================  ====================

The engine's own figures repeat run 070's: flat +20.4 / +28.4 ps at SS and
+144.4 / +8.1 ps at FF, 459 and 452 hold and delay cells, 2,439 lane scan
flops and 112,698 cells on all levels without buffers and delay cells.

``make VARIANT=deep handoff handoff-model-ports`` and ``make handoff
handoff-model-ports`` were run on this run's build. The four manifests name
bdb2205, every figure of the hand-off SDCs agrees with the layout's within
1 ps (16 of 16 at each corner and mode of the derivative's lane, 14 of 14
of its top), and the models' ports match. The derivative lane's LEF
carries ``core_clk`` on M5 at its inner place with the window in its M5
obstruction. The pictures ``runs/deep_lane_placed.png``,
``deep_lane_routed.png``, ``deep_top_placed.png`` and
``deep_top_routed.png`` were drawn from this build.

Sign-off's release bars passed at both derivative levels with nothing
pending: ``signoff run signoff/tiac_deep_top.toml --release`` gave
SIGNOFF PASS (31 passed) on the build of the first run at c033088, checked
out at bdb2205, whose four layouts have the digests above, and
``signoff run signoff/tiac_deep_lane.toml --release`` gave SIGNOFF PASS
(30 passed) on run 072's build i, whose lane DEF is the one above. The
engine's release bars were not run again; its layouts are those of run
068.

``make ci`` (``.ci/run`` with an empty HOME) passed 43 of 43 steps in a
fresh clone at bdb2205 in 32 minutes 29 seconds, run at low priority
beside this release run on the same cores.
