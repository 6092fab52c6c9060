067 Release 1.5 Candidate
=========================

One ``make -k signoff`` ran in a fresh clone with an empty build folder at
b7683e9, beside a copy of the lock, at 8 threads on cores 0 to 7, while
``make ci`` ran beside it. The layouts were built in 26 minutes 14
seconds. Both levels then failed sign-off only where the change was
expected to move them:

::

    SIGNOFF FAIL tiac_lane (not signed off): 28 passed; failed: record
    SIGNOFF FAIL tiac_top (not signed off): 29 passed; failed: levels, record

The record still held release 1.4.1's figures (cell area 2,223.5 against
1,927.4 um2 in the lane, power 28.02 against 26.17 mW, and the like), and
the top's levels check read the lane's failing report. The lane was then
run with ``--record`` (SIGNOFF PASS, 28 passed) and again in full (SIGNOFF
PASS, 29 passed), and the top with ``--record`` (SIGNOFF PASS, 30
passed). Since ``make`` stopped at the top's sign-off, the project's own
checks of ``make signoff`` were run after it on the same build, and all
passed. ``make ci`` passed 21 of 21 steps in a fresh clone with an empty
HOME at b7683e9, in 6 minutes 16 seconds beside the build.

The top's mutant check caught 26 of 30 (bar 85%). Beside release 1.4.1's
two survivors it left two in the new lane RTL: bit 3 of the estimator's
``corr_low`` register inverted and the late sample's clamp flag raised
from 8190. The locked top bench does not reach either. The lane lock-step
bench was given a short full-scale window and clamp-edge captures, and it
now refuses both, planted as patches (``make test-lockstep-sum-c`` and
``make test-lockstep-clamp-flag``, verification plan, section 13).

``make area-table`` on this build gives the classes below beside run
063's figures for release 1.4.1 (final layouts, um2).

=============================  ===========  ===========  ===========  ===========
Class                          Lane, 061    Lane, 067    Top, 061     Top, 067
=============================  ===========  ===========  ===========  ===========
Flops                          1,058.09     895.01       2,108.47     2,094.72
Combinational                  905.21       804.87       475.00       477.82
Synthesis buffers, inverters   142.11       113.45       253.59       240.38
Repair buffers                 31.74        21.00        1,371.88     865.80
Clock tree buffers             23.12        21.33        83.38        77.45
Hold and delay cells           23.43        32.95        53.22        43.42
All cells                      2,223.49     1,927.43     4,453.78     3,906.64
=============================  ===========  ===========  ===========  ===========

The lane's flops fell from 2,883 to 2,427: the estimator from 1,060 to
797, stages 5 to 10 of the datapath from 997 to 816. Stage 5 holds 277
flops, stage 6 103, stage 7 117, stage 8 211 and stages 9 and 10 54 each.

The hold and delay cells by class were 459 a lane (release 1.4.1: 345) and
452 at the top (603), 4,124 at all levels (3,363). The lane's raw inputs
took 309 of them (176), because the new tree leaves 201 of the 309 input
registers after the port budgets' reference register at FF (110). The
top's inputs to the lanes took 3 (107), because the repeater plan leaves
the raw and neighbour nets later at FF.

Final DEF MD5: lane 0c46a3db1fec..., top a8acd4d73bb3.... GDS digests
without dates: lane 2ab99e96581e..., top f2ec7b5ce84a....
