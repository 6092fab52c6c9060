===============================================
048 Release 1.3: Sign-off Run at Commit efdb33a
===============================================

1 Run
=====

Run 047 showed that the north branch's kept gap of 17 ps had been used up
(17.1 ps from the tree stage to sign-off), and commit 3ff951e keeps 20 ps.
Run 048 is one ``make signoff`` in a fresh clone of commit efdb33a with an
empty build folder, beside a copy of the locked limits, with ``THREADS=8
CPUS=0-7``. It exited 0 after 18 minutes 48 seconds.

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN tiac_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, faults

The tree stage built the same north branch (five ``BUFx4_ASAP7_75t_L``
steps, DDC register 18.4 ps after the mean, under the new bound of
24.4 ps), and both levels' final DEFs are byte for byte those of run 047.
Every sign-off figure equals run 047's, the bench's simulation times
aside, and every own check passed as in run 047, so the figures of run
047's record stand for this run.

2 Hand-off and CI
=================

``make handoff handoff-model-ports`` was run afterwards in the same clean
clone, and both manifests name commit efdb33a. The hand-off SDCs carry
core_clk at 888 ps, and their check in a clean timing session agreed on
all 64 lane and 56 top figures within 1 ps. ``make ci`` (``.ci/run`` in a
fresh clone of efdb33a with an empty HOME) passed 17 of 17 steps in 2
minutes 30 seconds. The routed pictures and the spare cell map in
``runs/`` were drawn from this run's layouts.

3 SLVT Share by Unit
====================

The SLVT share of each level's final DEF by unit, counted by
``scripts/slvt_share.tcl`` (commit e609a5d) on this run's layouts, is
given below. Synthesis flattens the logic, so only registers and the cells
named after them carry a unit, and the other gates are counted as unnamed.

=============  ======  ========  ======
Unit           Cells   SLVT      Share
=============  ======  ========  ======
Lane, all      13,544  875       6.46%
u_datapath     1,396   81        5.80%
u_estimator    1,079   24        2.22%
u_capture      148     1         0.68%
u_coef         111     1         0.90%
u_ctrl         169     0         0.00%
unnamed        10,641  768       7.22%
Top, all       23,544  268       1.14%
u_stream       2,936   4         0.14%
u_loop         1,230   7         0.57%
u_executor     266     3         1.13%
other units    1,481   0         0.00%
unnamed        17,631  254       1.44%
=============  ======  ========  ======

The top's other units are the FIFOs, the control bus, the decoder and the
emitter. The limit is 35% of each level's cells.
