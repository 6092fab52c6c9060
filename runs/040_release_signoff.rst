==============================================
040 Release 1.1.1: Sign-off from a Fresh Clone
==============================================

1 Run
=====

``make signoff`` was run in a fresh clone of commit eb25c85 with an empty
build folder, at the flow's fixed thread count of 4. It rebuilt both levels
from their sources to GDS, ran the sign-off of each, and then the project's
own checks (floorplan of both levels, flat timing at SS and FF, scan shift
of every chain, four-state reset runs, the S1 latch check and its test on
a faulty latch clock), the hold and delay cell count and the clock group
report. It took 44 minutes and ended with exit status 0: every own check passed, the scan shift
through all 8 lane chains (2,883 flops) and all 10 top chains (28,796
flops), and the count gave 519 cells a lane, 863 at the top and 5,015 over
all levels. All sign-off figures of both levels equal those of run 040a.

An earlier run of the same design in another fresh clone (040a, commit
0e3f050) passed every check of both levels but the top's record: its cell
area was 4,320.6 um2 against the 4,178.4 um2 recorded for release 1.1. The
figures were renewed with sign-off's ``--record`` on that build and
committed (eb25c85), and run 040 repeated the whole rebuild. Its layouts
equal those of 040a, since the flow repeats exactly at its thread count.
``make ci`` passed in a third fresh clone of commit 0e3f050 with an empty
HOME (13 passed, 0 failed); the commits after it change documents, the
runs table and the sign-off record only.

2 Verdicts
==========

The sign-off lines of the two levels are given below.

::

    SIGNOFF PASS tiac_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock is not applicable in a clone that has no locked folder beside it;
the landing checks compare it. The port skew of core_clk, open in release
1.1, passes at every corner::

    port_skew/func/SS/core_clk 0.042526 ns (at most 0.05), u_stream.ddc_data[0]$_DFF_P_/CLK at 0.4417, mean 0.3991; 0 of 226 port registers over
    port_skew/func/TT/core_clk 0.034457 ns (at most 0.05), u_ctl_bus.data_q[390]$_DFF_P_/CLK at 0.3422, mean 0.3077; 0 of 226 port registers over
    port_skew/func/FF/core_clk 0.034558 ns (at most 0.05), u_ctl_bus.data_q[390]$_DFF_P_/CLK at 0.2894, mean 0.2549; 0 of 226 port registers over

The tree stage of the top logged the windows of both branches:

::

    balance tree, round 0 at ss: target 380.7 ps, lane registers 395.3 ps
    balance tree, round 1 at ss: target 406.0 ps, lane registers 377.2 ps
    balance tree, round 2 at ss: target 402.8 ps, lane registers 397.2 ps
    north window: DDC 23.8 ps after the register mean at SS (at most 25.0), band 18.9 ps after the lanes at FF (at least 6.0)
    port registers at ss: latest u_stream.ddc_data[115]$_DFF_P_, 23.8 ps after the register mean (at most 42.0)
    port registers at ff: latest u_stream.ddc_data[115]$_DFF_P_, 10.4 ps after the register mean (at most 42.0)

The north branch landed 1.2 ps under its bound at SS, and sign-off's
extraction put the latest DDC register 18.7 ps further out, so it stands
7.5 ps inside the limit.

3 Arrivals
==========

The mean arrival of each register group, with sign-off's extraction, is
given below against release 1.1 (``make top-clock-groups``).

=====================  ===========  ===========  ===========  ===========
Group                  SS, 035      SS, 040      FF, 035      FF, 040
=====================  ===========  ===========  ===========  ===========
S1 registers           99.8         103.0        60.6         61.4
S2 copies              370.9        410.5        237.9        258.4
North band             413.4        432.5        278.7        270.2
West band, control     366.2        425.6        239.5        277.1
Lanes' registers       374.9        399.6        232.8        246.8
Mean (all registers)   356.6        399.1        232.9        254.8
Latest DDC - mean      65.3         42.5         55.2         23.3
=====================  ===========  ===========  ===========  ===========

The lanes stand 10.9 ps (SS) and 11.6 ps (FF) ahead of S2, and the north
band 23.4 ps after the lanes at FF. The lanes' arrivals of run 035 are
given here with the lanes' real register latency, which puts them 4.0 ps
after S2 at SS and 5.1 ps ahead at FF; release 1.1 balanced against a
figure 15 to 28 ps earlier.

4 Results
=========

The table gives the main figures of the top against release 1.1 (run 035).
The lane was rebuilt from the same sources and its figures equal run 035's.

===================================  ==============  ==============
Figure                               Run 035         Run 040
===================================  ==============  ==============
Verdict                              OPEN            PASS
Setup slack, SS                      +114.9 ps       +120.6 ps
Hold slack, FF                       +7.2 ps         +9.8 ps
Port skew, worst corner              65.3 ps (SS)    42.5 ps (SS)
Flat setup / hold                    +42.7 / +9.7    +42.7 / +9.2
Flat hold, FF, raw_data / nbr_data   +20.4 / +39.8   +13.7 / +38.8
/ corr_data                          / +24.4 ps      / +9.2 ps
Placed cells                         24,189          24,253
Cell area                            4,178.4 um2     4,320.6 um2
Hold and delay cells                 856             863
All levels                           5,008           5,015
Power, engine, workload              317.70 mW       318.72 mW
IR drop, VDD / VSS                   1.98 / 1.95%    1.31 / 1.13%
SLVT share (final DEF)               1.58%           1.74%
Clock slew at a register, TT         58.7 ps         35.1 ps
===================================  ==============  ==============

The IR drop's worst point is still in the channel mouth over the core_clk
pin (9.17 mV at a repair buffer at 170.2, 25.1 um), which now holds the
trunk's entry buffer and repair buffers that stand outside the band's
fence, not the S1 drivers (run 038).

5 Not Checked
=============

The hand-off views were rebuilt from this run's build by ``make handoff
handoff-model-ports``, which ``make signoff`` does not run. In the clean
timing session all 64 port group figures of the lane's SDCs and all 56 of
the top's agreed with the routed session's within 1 ps. The manifests name
commit eb25c85 as dirty, because the routed picture had been drawn into
``runs/`` of the clone first; it was committed unchanged afterwards. The
SRAMs stay typical-only black boxes, so SRAM paths, power and IR drop are
estimates.
