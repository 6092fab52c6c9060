062 Release 1.4 Rebuilt from Its Commit
=======================================

Release 1.4 was built again from its commit 821bb59 in a fresh clone with
an empty build folder, beside the current lock (unchanged since release
1.4), with one ``make signoff`` at 8 threads on cores 0 to 7. It exited 0
after 16 minutes 10 seconds:

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both final DEFs equal run 057's byte for byte (MD5 lane fd19f78f4e09...,
top 325dd59508c0...), and the hold cell count gives release 1.4's 838 and
723. ``make ci`` ran beside it at 023c162 in a fresh clone with an empty
HOME on cores 8 to 11 and passed 17 of 17 steps in 5 minutes 0 seconds.
