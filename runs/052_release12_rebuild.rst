===========================================
052 Release 1.2 Rebuilt from Its Commit
===========================================

1 Run
=====

Release 1.2 was rebuilt once from its commit b9d07e4 with ``make signoff``
in a fresh clone with an empty build folder, ``THREADS=8 CPUS=0-7``. Its
base layout is built from commit 3fb6b17 inside the build folder, as
release 1.2's Makefile names it.

The first try (052a) stood beside today's locked limits, whose core_clk
period is 0.888 ns, and sign-off's lock check failed the lane on both
limits files, which stopped ``make`` after 360 seconds. The second (052b)
stood beside the locked limits of release 1.2's time, kept with run 043,
and exited 0 after 892 seconds:

::

    SIGNOFF PASS tiac_lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every sign-off figure equals run 043's, the bench's simulation time
aside, and every own check passed, flat timing at +34.4 ps setup (SS) and
+9.7 ps hold (FF), as in run 043.

2 Layouts against Run 043
=========================

================  ================================  ========
File              MD5 (run 043 and run 052b)        Equal
================  ================================  ========
lane final.def    4ad4ad1e8e4fb7ba7b88bce3b0b3aac7  yes
lane final.v      fb182fe61debc69bd955d22a0d6f0bf2  yes
lane final.gds    274508d01cb458d29dc01e285dd9b9af  dates aside
top final.def     42af9739809468ca3c43662197cd0194  yes
top final.v       a7d8be734eac26d2807b61288771befa  yes
top final.gds     5ff8545e20392cf4b53355854de34b0f  dates aside
================  ================================  ========

The GDS digests are taken with ``scripts/gds_digest.py``, with the record
dates set to zero. Release 1.2 therefore still builds from its commit to
the layout that it released.
