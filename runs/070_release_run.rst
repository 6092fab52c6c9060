070 Release 1.6 Release Run
===========================

Release 1.6 was built by one ``make -k signoff THREADS=8 CPUS=0-7`` in a
fresh clone with an empty build folder at its release commit a3c69d7,
beside a copy of the lock. The engine's levels were built at 8 threads on
cores 0 to 7 and the derivative's beside them at 4 threads on cores 8 to
11. It exited 0 after 39 minutes 32 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_deep_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS tiac_deep_top: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: engine exit 0, derivative exit 0

Every own check of both parts passed, each planted fault among them
refused: floorplans (the derivative's faulty settings refused on 4 rules),
the lanes' chains, flat timing, scan shift (engine 2,439 and 25,270 scan
flops; derivative 2,443 and 25,306), the four-state reset runs of both
designs, the S1 latch check, the unit benches, the locator probe, both
lock-step benches with their seven planted faults, the hold cell counts,
the clock groups, the 1.0 GHz bin and the cell counts.

The engine's final DEFs and GDS digests equal run 068's, and the
derivative's equal those of run 069's last build, as the table below
shows.

==============  =================================  =================================
Level           Final DEF (MD5)                    GDS without dates (digest)
==============  =================================  =================================
tiac_lane       0c46a3db1fec026b0c4ed5a5ea23f250   2ab99e96581ebccaa357e1b4d95cedf4
tiac_top        a8acd4d73bb3eb99ae7ec190aae37755   f2ec7b5ce84a4d6cfc158069a8758c74
tiac_deep_lane  97402110ac3a17d58446f7bf3aa8203a   not taken
tiac_deep_top   4440991d4f974ea3fa9ebdae43b785d7   not taken
==============  =================================  =================================

The derivative's goals and the figures of this run are given below.

==========================  ==================  ==============  ==============
Figure                      Goal                tiac_deep_lane  tiac_deep_top
==========================  ==================  ==============  ==============
Die area (um2)              12,900 / 138,500    12,739.4        136,841.6
Cell area (um2)             2,112 (lane)        2,061.4         4,230.1
Capture words checked       2,048               2,048           --
Power (mW)                  none                33.08           289.63
Setup at SS (ps)            >= 0                +23.0           +21.4
Hold at FF (ps)             >= 0                +2.0            +5.4
Hold and delay cells        576 / 658           597             833
Port skew at SS (ps)        sign-off's          19.8            65.3
IR drop, worse rail         1% / 2%             0.64%           1.03%
==========================  ==================  ==============  ==============

Flat timing of the derivative gave +17.5 ps of setup and +24.0 ps of hold
at SS, and +126.3 ps of setup and -0.5 ps of hold at FF on
``ddc_data[97]`` and ``[71]``, the open item of ``signoff/pending``
(run 069). The engine's flat timing gave +20.4 and +8.1 ps, as in run 068.
The 1.0 GHz bin gave +129.5 ps (lane) and +129.6 ps (top) on the
derivative, and +132.7 and +153.0 ps on the engine.

``make handoff handoff-model-ports`` and ``make VARIANT=deep handoff
handoff-model-ports`` were then run on this build. All four manifests name
a3c69d7 with no local change, every hand-off SDC figure agrees with the
routed session within 1 ps (120 of each design), each level's folder
carries the chain lengths that the scan shift check confirmed, and each
top's timing model matches its netlist port by port. ``signoff run
--release`` gave SIGNOFF PASS at both of the engine's levels on this build
(29 and 31 passed); it was not run on the derivative's. The layout pictures
``runs/deep_lane_routed.png``, ``runs/deep_top_routed.png``,
``runs/deep_lane_placed.png`` and ``runs/deep_top_placed.png`` were drawn
from it. ``make ci`` passed 37 of 37 steps in a fresh clone with an empty
HOME at eb50085, one commit before the release commit, which adds only the
derivative top's records, in 7 minutes 18 seconds.

Correction
----------

The second paragraph above is wrong in saying that every own check of both
parts passed. Flat timing of the derivative failed: it gave -0.5 ps of
hold at FF on ``ddc_data[97]`` and ``[71]`` (-0.9 ps in all), as the
paragraph on flat timing states, and the miss is listed in
``signoff/pending`` as the project's own open item. The flat timing step
of the build prints its slacks and does not stop on a negative one, so
``make -k signoff`` exited 0 with it. Every other own check passed, with
each planted fault refused, and the engine's flat timing passed. The
derivative was therefore released with one own check open, and sign-off's
release bars were not run on its levels.
