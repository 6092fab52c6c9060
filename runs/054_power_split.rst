054 Power Split of Release 1.3.1
================================

Sign-off's power of release 1.3.1 was split by ``make power-table``
(``scripts/power_table.py``, commit ec68ffa) on the build of run 053, a
fresh-clone ``make signoff`` at d89756c whose DEFs and netlists equal run
048's. The power runs are those that sign-off takes: the lane's bench run
test=capture (3,380 cycles) and the top's run test=workload, both at
0.888 ns, TT. Nothing was rebuilt for this record.

1 Sign-off Split
================

The report's figures, with the per-instance table summed beside them.
Sign-off adds 3.0 mW for each 128x64 SRAM and 0.5 mW for each 32x46 on
top of the Liberty power (12.5 mW a lane), and at the top adds each lane
at its own run's figure.

Lane:

============================  =====  ======  =======
figure                        cells      mW  share %
============================  =====  ======  =======
total                             -  40.304   100.00
clock network                     -   1.748     4.34
sequential                        -   6.297    15.62
combinational                     -   3.962     9.83
macro                             -  28.297    70.21
internal                          -  22.699    56.32
switching                         -   4.437    11.01
leakage                           -   0.667     1.66
instance sum (instances.tsv)  99710  27.804    68.99
fixed SRAM figure                 -  12.500    31.01
============================  =====  ======  =======

Top:

============================  ======  =======  =======
figure                         cells       mW  share %
============================  ======  =======  =======
total                              -  346.882   100.00
clock network                      -    3.663     1.06
sequential                         -    9.429     2.72
combinational                      -   11.358     3.27
macro                              -  322.432    92.95
internal                           -   14.022     4.04
switching                          -   10.376     2.99
leakage                            -    0.052     0.02
instance sum (instances.tsv)  662402   24.450     7.05
fixed SRAM figure                  -    0.000     0.00
lanes (8 x lane power_mw)          8  322.432    92.95
top's own (total - lanes)          -   24.450     7.05
============================  ======  =======  =======

2 By Unit
=========

Cells without a unit name (9,376 of the lane's cells and 8,567 of the
top's, besides the flow's buffers) follow their outputs forward through
logic to the first depth that reaches registers, clock-gate enables or
macro inputs, and take the unit with most such pins there. Where the cone
ends at output ports only, the fan-in is traced back the same way. No cell
was left unassigned at either level. The SRAM rows hold the macros'
Liberty power, their fixed figures and the cells traced to their inputs.
At the top, cells whose first registers are lane input pins fall under
"lanes" (4,876 cells, 6.07 mW, most of them repair buffers of the raw
stream broadcast); their power belongs to the top's own share.

Lane:

================  =====  ======  ========  ======  =======
unit              cells  traced  macro mW      mW  share %
================  =====  ======  ========  ======  =======
capture SRAMs       133     129    24.639  24.897    61.77
coefficient SRAM    149     148     3.658   3.688     9.15
window              821     434     0.000   1.073     2.66
derivative         1201    1061     0.000   1.013     2.51
product            2647    2339     0.000   1.681     4.17
correction         1685    1124     0.000   1.771     4.39
estimator          4911    3833     0.000   3.645     9.04
capture             511     364     0.000   0.274     0.68
coefficient bank    501     391     0.000   0.067     0.17
control             719     547     0.000   0.430     1.07
clock network        90       0     0.000   1.748     4.34
spare cells         181       1     0.000   0.017     0.04
fill and tap      86161       0     0.000   0.000     0.00
unassigned            0       0     0.000   0.000     0.00
================  =====  ======  ========  ======  =======

Top:

==============  ======  ======  ========  =======  =======
unit             cells  traced  macro mW       mW  share %
==============  ======  ======  ========  =======  =======
lanes             4884    4876   322.432  328.498    94.70
S1 and latches    1351     965     0.000    1.031     0.30
S2 copies         2638    1009     0.000    6.551     1.89
merge and DDC     2377    1456     0.000    4.651     1.34
loop              4759    3532     0.000    0.667     0.19
executor          1507    1244     0.000    0.123     0.04
configuration     5444    3908     0.000    1.662     0.48
clock network      358       0     0.000    3.663     1.06
spare cells        234       0     0.000    0.035     0.01
fill and tap    638850       0     0.000    0.000     0.00
unassigned           0       0     0.000    0.000     0.00
==============  ======  ======  ========  =======  =======

3 By Cell Class and Vt
======================

Lane:

=======================  =====  ======  =======
class                    cells      mW  share %
=======================  =====  ======  =======
clock buffers and gates     90   1.748     4.34
flops                     2883   6.277    15.57
latches                      0   0.000     0.00
scan lockup latches          2   0.003     0.01
hold and delay cells       297   0.046     0.11
port buffers               351   0.129     0.32
repair buffers             326   0.224     0.56
spare cells                180   0.017     0.04
macros                       5  28.297    70.21
physical                 86179   0.000     0.00
logic                     9397   3.563     8.84
=======================  =====  ======  =======

=====================  =====  ======  =======
Vt                     cells      mW  share %
=====================  =====  ======  =======
RVT                        0   0.000     0.00
LVT                    12669  11.135    27.63
SLVT                     875   0.873     2.16
fill and tap (all Vt)  86161   0.000     0.00
macros                     5  28.297    70.21
=====================  =====  ======  =======

Top:

=======================  ======  =======  =======
class                     cells       mW  share %
=======================  ======  =======  =======
clock buffers and gates     358    3.663     1.06
flops                      5732    9.080     2.62
latches                     193    0.295     0.09
scan lockup latches           8    0.020     0.01
hold and delay cells        658    0.198     0.06
port buffers                385    0.420     0.12
repair buffers             7360    9.294     2.68
spare cells                 234    0.035     0.01
macros                        8  322.432    92.95
physical                 638852    0.000     0.00
logic                      8614    1.446     0.42
=======================  ======  =======  =======

=====================  ======  =======  =======
Vt                      cells       mW  share %
=====================  ======  =======  =======
RVT                         0    0.000     0.00
LVT                     23276   24.387     7.03
SLVT                      268    0.063     0.02
fill and tap (all Vt)  638850    0.000     0.00
macros                      8  322.432    92.95
=====================  ======  =======  =======

4 Clock Gates and SRAMs
=======================

Enabled share is the duty of the gate's enable (for an SRAM, of ce_in) in
the level's power run.

Lane:

==================================  ================  =========  ==========  =======  =====
gate                                unit              enabled %  clock pins  buffers     mW
==================================  ================  =========  ==========  =======  =====
u_capture.u_capture_gate.u_icg      capture               79.25          85        5  0.061
u_coef.u_coef_gate.u_icg            coefficient bank       0.64         104        4  0.002
u_estimator.u_estimator_gate.u_icg  estimator             97.88         866       25  0.501
==================================  ================  =========  ==========  =======  =====

================================  ================  ============  ============  ==========  ========
SRAM                              unit              ce_in duty %  we_in duty %  Liberty mW  fixed mW
================================  ================  ============  ============  ==========  ========
u_capture.u_capture_bank0.u_sram  capture SRAMs            26.86         78.64       3.161     3.000
u_capture.u_capture_bank1.u_sram  capture SRAMs            23.02         78.64       3.159     3.000
u_capture.u_capture_bank2.u_sram  capture SRAMs            23.02         78.64       3.159     3.000
u_capture.u_capture_bank3.u_sram  capture SRAMs            23.05         78.64       3.160     3.000
u_coef.u_coef_bank.u_sram         coefficient SRAM          0.06          0.03       3.158     0.500
================================  ================  ============  ============  ==========  ========

Top:

=================================  ========  =========  ==========  =======  =====
gate                               unit      enabled %  clock pins  buffers     mW
=================================  ========  =========  ==========  =======  =====
u_executor.u_cmd_gate.u_icg        executor       2.20          70       10  0.003
u_executor.u_data_gate.u_icg       executor      12.98          64       12  0.011
u_executor.u_regs_gate.u_icg       executor       0.41          60       12  0.002
u_loop.u_coefficient.u_gate.u_icg  loop           3.36         352       21  0.010
u_loop.u_correlation.u_gate.u_icg  loop           2.52         256       17  0.006
u_loop.u_power.u_gate.u_icg        loop           2.52         256       17  0.006
=================================  ========  =========  ==========  =======  =====

Flops on the free-running tree whose output changes in fewer than 5% of
the cycles (the script does not find registers whose value is unread):

================  =============  ===========  ========
unit              ungated flops  quiet flops  quiet mW
================  =============  ===========  ========
window                      387            3     0.004
derivative                  140            0     0.000
product                     308           18     0.026
correction                  561          103     0.145
estimator                   196           23     0.033
capture                      62           60     0.084
coefficient bank              6            1     0.001
control                     170           21     0.030
spare cells                  12           12     0.017
all                        1842          241     0.339
================  =============  ===========  ========

==============  =============  ===========  ========
unit            ungated flops  quiet flops  quiet mW
==============  =============  ===========  ========
S1 and latches            193            1     0.002
S2 copies                1629            9     0.013
merge and DDC             921           11     0.016
loop                      363          358     0.508
executor                   69           68     0.094
configuration            1499         1499     1.567
spare cells                26           26     0.035
all                      4700         1972     2.234
==============  =============  ===========  ========

5 Findings and Order of Work
============================

- The lane's movable power (40.30 less the fixed 12.5 mW) is 27.80 mW, of
  which 15.80 mW is the Liberty power of the five SRAMs, almost all of it
  the clock pin's internal energy (1.345 pJ a rising edge in the views,
  with no condition on ce_in). The SRAMs are clocked in every cycle, while
  each capture bank is enabled in 23 to 27% of the capture run and the
  coefficient bank in 0.06%. The logic and clock of the lane are 12.0 mW,
  so the goal of 38.28 mW would need 17% of it from logic alone.
- Gating each SRAM's clock with its ce is therefore the first change: it
  is cycle-exact (rd_out holds while ce_in is low, with or without a clock
  edge) and removes the clock pin's energy in the idle cycles, about 12 mW
  a lane by the enabled shares above.
- The estimator gate is open 97.9% of the capture run and the capture gate
  79%: neither can save more. The coefficient gate is open 0.64%.
- The lane's hold and delay cells draw 0.046 mW, port buffers 0.129 mW and
  the flops on the free-running tree that seldom change 0.339 mW (241
  flops, 103 of them in the correction datapath, which is not gated). The
  control port's request and read data registers are among them; gating
  them by ctl_valid would save at most a few tens of uW a lane.
- At the top, repair buffers draw 9.29 mW of the top's own 24.45 mW (7,360
  cells, most on the raw stream broadcast to the lanes), and the flops of
  the configuration path 1.57 mW. The ADC input delay cells (561 in the
  hold cell count) are part of the 0.198 mW of hold and delay cells. The
  top's share is under 7.1% of the engine, so the engine's goal is reached
  through the lane, which counts eight times.
