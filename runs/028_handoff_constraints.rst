===================================================
028 Release 1.0.1: Plain Hand-off Constraints
===================================================

1 Cause
=======

Release 1.0 handed each level's SDCs to chip integration as they stand in
``constraints/``. Their port budgets call the sign-off command's helper for
the mean clock arrival, which a chip's timing tool does not have, so the
delivered constraints did not load. The layout was not at fault and is kept
as run 026 built it.

2 Fix
=====

``make handoff`` now writes each level's functional and shift SDC with
``write_sdc`` from a timing session of the routed netlist and the extraction
of SS, TT and FF, after the project's SDC is read on the built tree with the
clocks propagated. The budgets keep their values and name the register that
the mean arrival picks as ``-reference_pin``. Each file is then timed in a
clean OpenSTA session with only the kit's Liberty, the lane's hand-off
Liberty at the top, and the level's hand-off netlist and SPEF, at SS and FF,
and every port group must give the routed session's worst setup and hold
slack within 1 ps.

The router's ``write_sdc`` was tried first. It writes the reference pins,
and OpenSTA loads its file, but the router times an output budget against
the reference register's early arrival with reconvergence credit for setup,
where OpenROAD and OpenSTA take the late arrival. On the lane the first
check failed on every output group by about 19 ps, as below, so the SDC is
written by OpenROAD, the timer of sign-off::

    FAIL corr_out  ss  setup  routed    165.89  clean    185.14  difference 19.25
    FAIL rsp_out   ss  setup  routed    227.51  clean    246.65  difference 19.14
    FAIL scan_out  ss  hold   routed     81.49  clean     92.68  difference 11.19

OpenROAD cannot read the router's database. Read from the routed DEF, the
top's SPEF left the kept reset synchronizers' nets unannotated (936
warnings), so the session reads the routed Verilog netlist.

3 Runs
======

A fresh clone of commit 7217598 with a new empty build folder ran ``make
lane-backend top-backend`` (14:52 to 14:58), ``make handoff`` (to 15:08)
and ``make test-handoff-sdc`` (18 s), all with exit status 0, on CPUs 2-5
with four threads. Its netlists and check reports are identical to those
of the working build. ``make ci`` through ``.ci/run`` in another fresh
clone with an empty HOME, at commit 5c40b54, is given in section 5. The
commits after 5c40b54 change only documents and the runs table.

4 Result
========

The closing lines of the check were::

    handoff-sdc: tiac_lane tiac_lane_func ss: 16 of 16 figures agree within 1 ps
    handoff-sdc: tiac_lane tiac_lane_func ff: 16 of 16 figures agree within 1 ps
    handoff-sdc: tiac_lane tiac_lane_shift ss: 16 of 16 figures agree within 1 ps
    handoff-sdc: tiac_lane tiac_lane_shift ff: 16 of 16 figures agree within 1 ps
    handoff-sdc: tiac_top tiac_top_func ss: 14 of 14 figures agree within 1 ps
    handoff-sdc: tiac_top tiac_top_func ff: 14 of 14 figures agree within 1 ps
    handoff-sdc: tiac_top tiac_top_shift ss: 14 of 14 figures agree within 1 ps
    handoff-sdc: tiac_top tiac_top_shift ff: 14 of 14 figures agree within 1 ps

All 120 figures were equal to the 0.01 ps printed. The functional figures
are in the integration notes (TIAC Integration Notes, section 8.2). The
shift mode's figures are given below, routed and clean being equal.

=========  ==========  ==============  ============
Level      Group       Setup SS (ps)   Hold FF (ps)
=========  ==========  ==============  ============
tiac_top   adc_in      +8662.60        +239.97
tiac_top   ddc_out     +9212.95        +71.14
tiac_top   cfg_in      +7650.11        +12.78
tiac_top   cfg_out     +5271.24        +55.51
tiac_top   scan_in     +7494.44        +27.99
tiac_top   scan_out    +7527.81        +111.43
tiac_top   rst_in      +5271.24        +60.76
tiac_lane  raw_in      +9213.00        +13.97
tiac_lane  nbr_in      +9276.56        +13.89
tiac_lane  ctl_in      +9273.96        +12.42
tiac_lane  rst_in      +9296.13        +14.94
tiac_lane  scan_in     +7837.16        +14.65
tiac_lane  corr_out    +9183.00        +56.95
tiac_lane  rsp_out     +9244.51        +37.88
tiac_lane  scan_out    +7777.74        +54.13
=========  ==========  ==============  ============

``make test-handoff-sdc`` raised the latest arrival of ``raw_data[11]``
from 600 to 800 ps in the lane's functional hand-off SDC, and the check
refused it on that group alone::

    FAIL raw_in    ss  setup  routed    210.86  clean     10.86  difference -200.00
    handoff-sdc: tiac_lane tiac_lane_func ss: 15 of 16 figures agree within 1 ps
    test-handoff-sdc: the changed SDC was refused

``make handoff-model-ports`` found no timed path from the registers of any
of the six FIFO exceptions to an output port, at SS or FF, and no port on
which the top's timing model shows a false violation (TIAC Integration
Notes, section 8.3).

The table below sets the hand-off against release 1.0.

==============================  ======================  ======================
Figure                          Run 026                 Run 028
==============================  ======================  ======================
Hand-off SDC loads plainly      no (calls the helper)   yes, all four
Port groups checked, clean      none                    30 groups, 120 figures
Layout, netlists, SPEF, LEF     run 026                 unchanged
Top setup SS / hold FF          +90.2 / +7.6 ps         unchanged (run 026)
ADC setup SS / hold FF, pin     +91.0 / +8.9 ps         +90.97 / +8.92 ps
==============================  ======================  ======================

5 Unchecked and Open
====================

The check compares worst slacks by group, so a change on a port that is not
the worst of its group can pass if it is smaller than that port's margin.
TT is not checked. A chip timer that reads the reference pin's arrival for
outputs as the router does gives about 19 ps less slack than the figures
above. Sign-off was not run again, since nothing in the layout changed, and
the placed-cell and power goals of release 1.1 stay pending for both levels.

``make ci`` passed in its fresh clone at commit 5c40b54, with an empty HOME
and its own new build folder, from 15:11 to 15:23 on CPUs 2-5::

    PASS top_function (549 s)
    ci: 11 passed, 0 failed
