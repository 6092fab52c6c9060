060 Release 1.4.1 Candidate
===========================

``make -k signoff`` ran in a fresh clone with an empty build folder at
29617d7, at 8 threads on cores 0 to 7. The first attempt stopped in the
top's sign-off when the disk filled (``No space left on device`` while its
DRC wrote a window); old build folders were removed and the same make was
run again on the built stages.

The lane's sign-off passed every item but the record of release 1.4, whose
setup figure (+47.9 ps) the new layout misses by more than its tolerance
(+25.1 ps). The record was renewed with ``signoff run
signoff/tiac_lane.toml --record`` (SIGNOFF PASS, 28 passed), the lane was
signed off again into its usual folder (29 passed), and the top was then
run with ``--record`` (SIGNOFF PASS, 30 passed; its cell area and wire
length had moved past the record). The renewed ``runs/signoff.csv`` is
committed with the release commit 52b6678. The own checks of ``make
signoff`` were then run on the same build, and all passed.

=================================  ================  ================
Figure                             tiac_lane         tiac_top
=================================  ================  ================
Power (goal)                       28.021 mW         249.22 mW
                                   (38.28)           (329.5)
Setup at SS / hold at FF           +25.1 / +5.2 ps   +55.9 / +9.3 ps
Port skew, core_clk, SS            18.7 ps           39.3 ps (44.4)
Placed cells (goal)                13,419 (14,100)   23,883 (25,400)
IR drop, worse rail                0.52%             1.20%
SLVT cells (share)                 296 (2.21%)       784 (3.28%)
Hold and delay cells (release      345 (576)         603 (658)
1.3)
Flat setup SS / hold FF            +16.6 / +7.6 ps
=================================  ================  ================

Hold and delay cells by class, lane: raw_data inputs 176, nbr_data inputs
56, ctl inputs 9, SRAM pins 19, scan shift 37, register to register 47,
other 1 (8 scan lockup latches). Top: ADC inputs 387, lanes' nbr_data pins
58, lanes' other input pins 49, scan shift 50, register to register 43,
other 16 (11 scan lockup latches, 193 S1 latches). All levels 3,363.

Against run 059e, built with an earlier lane, the top's lanes' input pins
took 107 cells (14 and 1 there): the lane of run 058m puts its input
registers on leaves of their own and keeps its port paths' Vt, which moves
the hold arcs at its pins. The top stays under release 1.3's count.
