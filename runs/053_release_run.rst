=================================================
053 Release 1.3.1: Sign-off Run at Commit d89756c
=================================================

Run 050 came before the record locator probe (run 051). Run 053 repeated
it at commit d89756c, which holds the probe, with one ``make signoff`` in a
fresh clone with an empty build folder beside a copy of the locked limits,
``THREADS=8 CPUS=0-7``. It exited 0 after 925 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt
    LOCATOR PROBE PASS
    LOCATOR PROBE REFUSED THE LOCATOR ON WORD 0 (as it must)

Both levels' netlists and DEFs equal run 048's and run 050's byte for byte,
and the GDS digests with the record dates set to zero are those of run
050 (lane 3853f1535abfce7d539a7f81b837323d, top
f526b593772901bdecd5387cc9dde4b2). Every sign-off figure equals run 050's,
the bench's simulation time aside, and every own check printed what it
printed in run 050, with the locator probe and its fault added.
