068 Release 1.5 Release Run
===========================

Release 1.5 was built by one ``make -k signoff`` in a fresh clone with an
empty build folder at its release commit 8b8a7b2, beside a copy of the
lock, at 8 threads on cores 0 to 7. It exited 0 after 20 minutes 41
seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check of ``make signoff`` passed, each planted fault among them
refused: floorplans, the lane's chains, flat timing (+20.4 ps at SS, +8.1
ps at FF), scan shift through 8 lane chains of 304 to 306 flops and 10 top
chains (2,439 and 25,270 scan flops), the four-state reset runs, the S1
latch check, the unit benches, the locator probe, the lane lock-step bench
with its three planted faults, the hold cell count, the clock groups, the
1.0 GHz bin (+132.7 ps lane, +153.0 ps top) and the cell count (112,698).

The final DEFs equal the candidate's (run 067) byte for byte, as the table
below shows with the GDS digests without dates.

=========  =================================  =================================
Level      Final DEF (MD5)                    GDS without dates (digest)
=========  =================================  =================================
tiac_lane  0c46a3db1fec026b0c4ed5a5ea23f250   2ab99e96581ebccaa357e1b4d95cedf4
tiac_top   a8acd4d73bb3eb99ae7ec190aae37755   f2ec7b5ce84a4d6cfc158069a8758c74
=========  =================================  =================================

The goals of release 1.5 (lane, then top) and the figures of this run are
given below.

==========================  ==================  ==============  ==============
Figure                      Goal                tiac_lane       tiac_top
==========================  ==================  ==============  ==============
Die area (um2)              6,802 / 81,050      6,465.4         77,590.4
Cell area (um2)             2,112 / 4,008       1,927.4         3,906.6
Power (mW)                  28.6 / 254.2        26.17           230.87
Setup at SS (ps)            >= 0                +31.4           +48.0
Hold at FF (ps)             >= 0                +7.4            +7.1
Hold and delay cells        576 / 658           459             452
Placed cells                14,100 / 25,400     13,084          23,676
==========================  ==================  ==============  ==============

``make handoff handoff-model-ports`` was then run on this build. Both
manifests name 8b8a7b2 with no local change, all 120 hand-off SDC figures
(64 of the lane, 56 of the top) agree with the routed session within 1 ps,
each level's folder carries the chain lengths that the scan shift check
confirmed, and the top's timing model matches its netlist port by port.
``signoff run --release`` gave SIGNOFF PASS at both levels on this build
(29 and 31 passed). ``make ci`` passed 23 of 23 steps in a fresh clone with
an empty HOME at 91dfce7, in 4 minutes 58 seconds beside the release bars,
and again at ff1e769 alone, in 3 minutes 59 seconds.
The layout pictures in runs/ were drawn from this build.
