064 Release 1.4.1 Rebuilt from Its Commit
=========================================

Release 1.4.1 was built again from its commit 52b6678 in a fresh clone
with an empty build folder, beside a copy of its own locked limits (those
of release 1.4, before the area limits of release 1.5 were taken in), with
one ``make -k signoff`` at 8 threads on cores 0 to 7. Other builds shared
the machine for its last half, and it exited 0 after 32 minutes 30
seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check of ``make signoff`` passed. The layouts equal run 061's,
the release run of release 1.4.1, as the table below shows.

=========  =================================  =================================
Level      Final DEF (MD5)                    GDS without dates (digest)
=========  =================================  =================================
tiac_lane  a74363f52a1edae7ac0a5c2a2b139c94   48dc0891b650b55ad949a1ee7d03cb91
tiac_top   f33f6ebb29a4193848b395e6aaa1751f   4037a849fb2b5cd82565189a7b466828
=========  =================================  =================================

The final netlists are equal too (lane 79ae6cce..., top ea075bc0...), and
the hold cell count gives release 1.4.1's 345 a lane and 603 at the top
(3,363 at all levels).
