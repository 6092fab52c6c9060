063 Area Measure of Release 1.4.1
=================================

The cell area of release 1.4.1 was measured on the build of run 061, the
fresh-clone ``make signoff`` at 52b6678, before any change for release 1.5.
The three stages are synthesis (``synth.v``), placement (``placed.v`` and
``placed.def``, after the placement's repair and the spare cells, before the
clock tree) and the final layout (``final.v`` and ``final.def``).
``make area-table BUILD_FROM=<run 061's build folder>``
(``scripts/area_table.py`` with ``scripts/area_arrival.tcl``, commit
b62dcab) read the synthesized,
placed and final netlists and layouts of both levels, sign-off's reports and
the final top database, and wrote ``build/reports/area_table.txt`` in 45 s on
one CPU. Nothing was rebuilt, and run 061's folder was only read. Two runs
gave the same table.

The final sums equal sign-off's cell_area_um2 of run 061 to the hundredth
(lane 2,223.49 um2, top 4,453.78 um2). Both leave out tap and fill cells and
macros. The synthesized sums, with every flop counted at its scan twin's
size, equal the floorplan reports within their rounding (lane 2,099.87
um2; top 2,826.95 um2 against 2,826.94 um2 over its three bands). The hold
and delay cells of the final layouts equal the hold cell count of run 061
(345 a lane, 603 at the top). The script stops on any other result.

1 Cell Area by Class
====================

Each cell takes a class by its cell and instance name. The clock tree is
traced from core_clk and cfg_clk through buffers, inverters and clock
gates. Hold and delay cells are those named ``hold`` or ``_delay_`` or
built from HB cells, as the hold cell count takes them, so the lane's 183
port buffers built from HB cells are counted there. Port buffers are the
other cells named ``port_buffer_``, and repair buffers the other buffers and
inverters that the placement and routing repairs named. Synthesis buffers
and inverters keep the names that synthesis gave them. Spare cells are
placed with the layout, so synthesis has none.

The lane's cells by class at the three stages are given below.

===============================  ===========  =========  ============  ==========  ===========  =========
class                            synth cells  synth um2  placed cells  placed um2  final cells  final um2
===============================  ===========  =========  ============  ==========  ===========  =========
flops                                  2,883   1,052.01         2,883    1,053.16        2,883   1,058.09
clock gates                                8       2.10             8        2.10            8       5.60
latches                                    0       0.00             0        0.00            0       0.00
scan lockup latches                        0       0.00             0        0.00            8       1.75
combinational                          6,233     902.30         6,251      904.37        6,249     905.21
synthesis buffers and inverters        3,207     143.47         3,170      141.73        3,153     142.11
port buffers                               0       0.00             0        0.00          167      12.17
repair buffers                             0       0.00           382       37.79          328      31.74
clock tree buffers                         0       0.00             0        0.00           98      23.12
hold and delay cells                       0       0.00             6        0.44          345      23.43
spare cells                                0       0.00           180       20.27          180      20.27
all cells                             12,331   2,099.87        12,880    2,159.85       13,419   2,223.49
macros (not counted)                       5   1,512.70             5    1,512.70            5   1,512.70
tap and fill (not counted)                 0       0.00         1,015       29.60       86,091   2,443.91
===============================  ===========  =========  ============  ==========  ===========  =========

The top's own cells by class, lanes excluded, are given below.

===============================  ===========  =========  ============  ==========  ===========  =========
class                            synth cells  synth um2  placed cells  placed um2  final cells  final um2
===============================  ===========  =========  ============  ==========  ===========  =========
flops                                  5,732   2,089.65         5,732    2,101.33        5,732   2,108.47
clock gates                                6       1.57             6        1.57            6       4.20
latches                                  193      45.02           193       43.05          193      43.39
scan lockup latches                        0       0.00             0        0.00           11       2.46
combinational                          3,588     471.69         3,580      474.84        3,582     475.00
synthesis buffers and inverters        4,986     219.01         4,986      256.75        4,984     253.59
port buffers                               0       0.00             0        0.00          408      29.74
repair buffers                             0       0.00         6,926    1,219.31        7,820   1,371.88
clock tree buffers                         0       0.00             0        0.00          310      83.38
hold and delay cells                       0       0.00             1        0.07          603      53.22
spare cells                                0       0.00           234       28.43          234      28.45
all cells                             14,505   2,826.95        21,658    4,125.37       23,883   4,453.78
macros (not counted)                       8  56,101.04             8   56,101.04            8  56,101.04
tap and fill (not counted)                 0       0.00         8,757      255.35      633,174  18,311.24
===============================  ===========  =========  ============  ==========  ===========  =========

From synthesis to the final layout the lane gains 123.6 um2 (5.9%) and the
top 1,626.8 um2 (58%). At the top, 1,298 um2 of that comes in placement,
1,219 um2 of it repair buffers. Flops are 47.6% of the lane's final area
(2,883 flops, 1,058.09 um2) and 47.3% of the top's (5,732 flops). The top's
7,820 repair buffers are 1,371.88 um2, 30.8% of its final area. The power
table (``make power-table``) of run 061 counts the same 7,820 repair
buffers; the 7,401 quoted in the release 1.5 plan came from run 056.

2 Cell Area by Unit
===================

Registers, latches, clock gates and SRAMs take their unit from their name.
Other cells take the unit of the registers that their outputs reach first,
or failing that of the registers that drive them. At the top the lane pins
stop that search, so every cell takes one of the top's own units. The
datapath of the lane is split into its input and window registers, the
coefficient and raw pipes, the two sample paths (``u_early``, ``u_late``
with their pre-adds, derivatives and products) and the output register.

The lane's units at the three stages are given below.

==========================  ===========  =========  ============  ==========  ===========  =========
unit                        synth cells  synth um2  placed cells  placed um2  final cells  final um2
==========================  ===========  =========  ============  ==========  ===========  =========
datapath input register             194      70.44           197       71.22          398      84.83
datapath window register            400      83.66           403       84.45          409      84.61
datapath coefficient pipes          192      39.69           211       40.72          210      41.38
datapath raw pipes                  288      58.79           291       59.57          291      59.52
datapath early sample             2,341     370.36         2,386      376.16        2,378     376.89
datapath late sample              2,278     368.20         2,293      371.85        2,290     373.28
datapath output and valid           309      41.96           320       42.84          345      44.43
estimator                         4,660     783.09         4,769      795.40        4,892     807.28
coefficient bank                    608      98.90           640      101.86          645     103.08
control                             597     107.51           614      110.05          692     114.82
capture                             455      76.33           563       84.27          581      87.82
reset and scan                        1       0.36             4        0.57           10       2.19
clock tree                            0       0.00             0        0.00           98      23.12
spare cells                           0       0.00           180       20.27          180      20.27
lane pin and port nets                8       0.58             9        0.63            0       0.00
unassigned                            0       0.00             0        0.00            0       0.00
all cells                        12,331   2,099.87        12,880    2,159.85       13,419   2,223.49
==========================  ===========  =========  ============  ==========  ===========  =========

The top's units at the three stages are given below. The row "lane pin and
port nets" holds buffers on nets that reach only lane pins and ports: the
scan chains from lane to lane, scan_in and test_mode.

=======================  ===========  =========  ============  ==========  ===========  =========
unit                     synth cells  synth um2  placed cells  placed um2  final cells  final um2
=======================  ===========  =========  ============  ==========  ===========  =========
S1 pin register                  194      70.44           208       73.80          795     129.03
S1 hold latches                  386      53.46           386       51.50          386      51.83
S2 copies                      3,260     665.20         5,250    1,114.61        5,388   1,124.86
merge register                   228      82.30           509      124.92          533     127.84
DDC pin register                 450      91.90           564      105.68          705     116.73
neighbour returns              1,169     202.30         2,167      386.05        2,265     392.35
loop                           4,130     712.58         4,649      789.68        4,793     795.18
executor                       1,277     207.01         1,501      239.64        1,520     239.43
control bus                      855     243.25         3,273      651.70        3,696     765.32
configuration interface        2,504     489.29         2,718      527.58        2,892     540.54
reset and scan                    50       9.07            80       14.59          107      18.31
clock tree                         0       0.00             0        0.00          310      83.38
spare cells                        0       0.00           234       28.43          234      28.45
lane pin and port nets             2       0.15           119       17.19          259      40.53
unassigned                         0       0.00             0        0.00            0       0.00
all cells                     14,505   2,826.95        21,658    4,125.37       23,883   4,453.78
=======================  ===========  =========  ============  ==========  ===========  =========

The final area of each unit by class is given below for the top, since
the repair buffers there sit in a few units.

=======================  =====  =====  =====  ======  =====  =======  ========  ======  ========  ====  =====
unit                     flops  gates  latch  lockup   comb  syn buf  port buf  repair  clk tree  hold  spare
=======================  =====  =====  =====  ======  =====  =======  ========  ======  ========  ====  =====
S1 pin register           70.9      -      -       -    0.1        -      14.1     4.5         -  39.5      -
S1 hold latches              -      -   43.4       -      -      8.4         -       -         -     -      -
S2 copies                597.7      -      -       -    0.3     82.6         -   441.3         -   3.0      -
merge register            82.6      -      -       -    0.3        -         -    44.8         -   0.2      -
DDC pin register          84.6      -      -       -    0.1     10.1       9.8    12.0         -   0.1      -
neighbour returns        174.9      -      -       -    0.2     49.4         -   164.1         -   3.8      -
loop                     452.2    2.1      -       -  208.4     59.7         -    71.5         -   1.3      -
executor                  96.2    2.1      -       -   98.1     13.3       0.1    29.1         -   0.5      -
control bus              226.4      -      -       -   13.6      6.7         -   515.5         -   3.1      -
configuration interface  315.5      -      -       -  153.2     21.6       5.0    44.5         -   0.9      -
reset and scan             7.6      -      -     2.5    0.7      1.7       0.2     4.7         -   0.9      -
clock tree                   -      -      -       -      -        -         -       -      83.4     -      -
spare cells                  -      -      -       -      -        -         -       -         -     -   28.4
lane pin and port nets       -      -      -       -      -        -       0.6    39.9         -     -      -
unassigned                   -      -      -       -      -        -         -       -         -     -      -
=======================  =====  =====  =====  ======  =====  =======  ========  ======  ========  ====  =====

3 Lane Flops by Pipeline Stage
==============================

Stage numbers are those of the specification's pipeline table (section 4).
Registers outside the sample pipeline are listed by unit. Areas are at the
scan twin's size, from the synthesized netlist.

================  =====  =======  =======
stage or unit     flops      um2  share %
================  =====  =======  =======
stage 3             193    70.35      6.7
stage 4             206    75.09      7.1
stage 5             291   106.08     10.1
stage 6             175    63.79      6.1
stage 7             119    44.00      4.1
stage 8             211    76.91      7.3
stage 9             147    53.58      5.1
stage 10             54    19.68      1.9
capture             147    53.60      5.1
coefficient bank    110    40.11      3.8
control             169    61.60      5.9
estimator          1060   386.85     36.8
reset and scan        1     0.36      0.0
all flops          2883  1052.01    100.0
================  =====  =======  =======

The register groups of stages 3 to 10 are given below. Width counts the
bits that synthesis kept in each word. The rows ``u_{early,late}`` hold
both sample paths, two words each.

=====  ==============================================================  ==========================  =====  =====  =====  =====
stage  register group                                                  unit                        width  words  flops    um2
=====  ==============================================================  ==========================  =====  =====  =====  =====
3      u_datapath.input_valid                                          datapath input register         1      1      1   0.36
3      u_datapath.input_word                                           datapath input register       192      1    192  69.98
4      u_datapath.g_tap[8].g_previous.previous_last                    datapath window register       12      1     12   4.37
4      u_datapath.previous_valid                                       datapath window register        1      1      1   0.36
4      u_datapath.window_valid                                         datapath window register        1      1      1   0.36
4      u_datapath.window_word                                          datapath window register      192      1    192  69.98
5      u_datapath.gain_pipe[0]                                         datapath coefficient pipes     16      1     16   5.83
5      u_datapath.raw_pipe[0]                                          datapath raw pipes             24      1     24   8.75
5      u_datapath.skew_pipe[0]                                         datapath coefficient pipes     16      1     16   5.83
5      u_datapath.stage_valid                                          datapath output and valid       1      1      1   0.36
5      u_datapath.u_{early,late}.difference                            datapath samples              104      2    208  75.83
5      u_datapath.u_{early,late}.error_pipe[0]                         datapath samples               13      2     26   9.48
6      u_datapath.gain_pipe[1]                                         datapath coefficient pipes     16      1     16   5.83
6      u_datapath.raw_pipe[1]                                          datapath raw pipes             24      1     24   8.75
6      u_datapath.skew_pipe[1]                                         datapath coefficient pipes     16      1     16   5.83
6      u_datapath.stage_valid                                          datapath output and valid       1      1      1   0.36
6      u_datapath.u_{early,late}.error_pipe[1]                         datapath samples               13      2     26   9.48
6      u_datapath.u_{early,late}.u_derivative.g_group[0].partial_high  datapath samples               23      2     46  16.77
6      u_datapath.u_{early,late}.u_derivative.g_group[1].partial_high  datapath samples               23      2     46  16.77
7      u_datapath.gain_pipe[2]                                         datapath coefficient pipes     16      1     16   6.01
7      u_datapath.raw_pipe[2]                                          datapath raw pipes             24      1     24   8.75
7      u_datapath.skew_pipe[2]                                         datapath coefficient pipes     16      1     16   6.12
7      u_datapath.stage_valid                                          datapath output and valid       1      1      1   0.36
7      u_datapath.u_{early,late}.error_pipe[2]                         datapath samples               13      2     26   9.58
7      u_datapath.u_{early,late}.u_derivative.derivative               datapath samples               18      2     36  13.18
8      u_datapath.raw_pipe[3]                                          datapath raw pipes             24      1     24   8.75
8      u_datapath.stage_valid                                          datapath output and valid       1      1      1   0.36
8      u_datapath.u_{early,late}.u_gain.high_part                      datapath samples               22      2     44  16.04
8      u_datapath.u_{early,late}.u_gain.low_part                       datapath samples               23      2     46  16.77
8      u_datapath.u_{early,late}.u_skew.high_part                      datapath samples               25      2     50  18.22
8      u_datapath.u_{early,late}.u_skew.low_part                       datapath samples               23      2     46  16.77
9      u_datapath.raw_pipe[4]                                          datapath raw pipes             24      1     24   8.75
9      u_datapath.stage_valid                                          datapath output and valid       1      1      1   0.36
9      u_datapath.u_{early,late}.u_gain.product                        datapath samples               29      2     58  21.14
9      u_datapath.u_{early,late}.u_skew.product                        datapath samples               32      2     64  23.33
10     u_datapath.corr_data                                            datapath output and valid      28      1     28  10.21
10     u_datapath.corr_sat                                             datapath output and valid       1      1      1   0.36
10     u_datapath.raw_pair                                             datapath raw pipes             24      1     24   8.75
10     u_datapath.stage_valid                                          datapath output and valid       1      1      1   0.36
=====  ==============================================================  ==========================  =====  =====  =====  =====

The input and window registers hold the whole 192-bit local word (384
flops, 140 um2). The coefficient set travels as gain and skew only, 32 bits
in each of stages 5 to 7 (96 flops), since the offset is subtracted in
stage 5 from the active register. The raw pair is carried from stage 5 to
stage 10 for the capture and the estimator (144 flops). The estimator holds
1,060 flops (36.8%), against 1,396 in stages 3 to 10.

4 Top Repair Buffers by Net Group
=================================

Each net tree runs from a driver through every buffer, inverter and delay
cell to its receiving pins, and is put in a group by its driver and its
receiving pins: lane pins (raw_data, nbr_data, ctl, rst_n, scan), lane
outputs (corr_data, rsp, scan_out), the S2 copies behind the S1 latches,
the ADC and DDC ports, and the rest as top logic. Inserted cells are the
repair buffers, port buffers and hold and delay cells of section 1.
Synthesized inverters on a tree are passed but not counted.

The inserted cells of each group are given below.

=================================  ======  ========  ========  ======  ====  ==========  =======
group                               trees  buffered  inserted  repair  port  hold/delay      um2
=================================  ======  ========  ========  ======  ====  ==========  =======
S1 to S2 copies                       193       192       616     616     0           0   110.36
raw broadcast, S2 copies to lanes   1,544       831     1,199   1,146     0          53   266.26
lane outputs to merge                 232       129       270     270     0           0    37.81
neighbour returns                     456       338       648     587     0          61   109.52
configuration: ctl                     71        71       697     693     0           4   111.70
configuration: rsp                    552       552     2,022   2,022     0           0   390.82
configuration: scan                    74        74       629     620     9           0   127.06
configuration: reset                    8         7        20      20     0           0     2.86
configuration: other                    0         0         0       0     0           0     0.00
ADC pins to S1                        193       193       580       0   193         387    53.46
DDC register to pins                  225       225       642     508   134           0    66.18
top logic                           7,301     1,011     1,508   1,338    72          98   178.81
all groups                         10,849     3,623     8,831   7,820   408         603  1454.84
=================================  ======  ========  ========  ======  ====  ==========  =======

Their cells by size are given below.

=================================  =====================================================================================================================================================================
group                              cells
=================================  =====================================================================================================================================================================
S1 to S2 copies                    BUFx16f 139, BUFx3 112, BUFx6f 67, BUFx10 65, BUFx5 64, BUFx2 40, BUFx4f 35, BUFx12f 34, BUFx8 28, BUFx4 23, BUFx12 8, BUFx24 1
raw broadcast, S2 copies to lanes  BUFx16f 641, BUFx2 283, BUFx6f 56, BUFx12f 53, HB1xp67 51, BUFx3 50, BUFx10 23, BUFx5 18, BUFx8 8, BUFx12 6, BUFx4 5, BUFx4f 3, HB2xp67 2
lane outputs to merge              BUFx6f 65, BUFx2 53, BUFx5 37, BUFx3 26, BUFx4 26, BUFx16f 22, BUFx12f 16, BUFx4f 11, BUFx8 7, BUFx10 6, BUFx12 1
neighbour returns                  BUFx2 231, BUFx16f 219, BUFx3 54, HB1xp67 35, BUFx6f 33, BUFx4 27, BUFx5 15, BUFx4f 10, BUFx12f 9, BUFx8 9, BUFx10 5, BUFx12 1
configuration: ctl                 BUFx3 164, BUFx16f 85, BUFx2 82, BUFx8 76, BUFx10 66, BUFx12f 59, BUFx4 47, BUFx4f 37, BUFx6f 29, BUFx5 25, BUFx12 23, HB1xp67 4
configuration: rsp                 BUFx12f 569, BUFx8 330, BUFx10 323, BUFx6f 193, BUFx2 169, BUFx5 116, BUFx16f 107, BUFx4 76, BUFx12 60, BUFx3 50, BUFx4f 29
configuration: scan                BUFx16f 130, BUFx2 114, BUFx12f 96, BUFx6f 60, BUFx8 60, BUFx10 58, BUFx3 30, BUFx5 25, BUFx24 21, BUFx12 18, BUFx4 9, BUFx4f 8
configuration: reset               BUFx2 10, BUFx6f 4, BUFx12f 2, BUFx16f 2, BUFx10 1, BUFx8 1
ADC pins to S1                     HB4xp67 383, BUFx2 193, HB3xp67 2, HB1xp67 1, HB2xp67 1
DDC register to pins               BUFx2 278, BUFx3 155, BUFx6f 54, BUFx4 43, BUFx5 34, BUFx4f 24, BUFx16f 21, BUFx8 18, BUFx10 8, BUFx12f 6, BUFx12 1
top logic                          BUFx2 513, BUFx3 292, BUFx6f 158, BUFx4 94, BUFx10 73, BUFx16f 72, BUFx5 56, HB1xp67 55, BUFx12f 52, BUFx8 49, BUFx4f 41, BUFx12 21, HB2xp67 17, HB3xp67 12, BUFx24 3
=================================  =====================================================================================================================================================================

The route length and layers of each group's nets come from final.def, and
the arrival at FF at the receiving pins from the router's static timing on
final.odb with final.spef, the FF corner alone, with the lanes read through
their FF views. Arrivals count from the clock source, so they hold the
launching clock's latency.

=================================  ======  ========  ======  ==============================================  =====  =======  ======  ======  =========
group                                nets  route um  um/net  layers                                           pins  untimed  FF min  FF max  min slack
=================================  ======  ========  ======  ==============================================  =====  =======  ======  ======  =========
S1 to S2 copies                       809    49,232    60.9  M6 40%, M4 36%, M2 10%, M5 6%                   1,284        0   513.4   643.3      167.3
raw broadcast, S2 copies to lanes   4,287   124,136    29.0  M7 63%, M6 10%, M4 8%, M5 7%, M3 6%, M2 6%      1,548        0   273.3   451.3        9.2
lane outputs to merge                 502    21,123    42.1  M7 39%, M6 19%, M5 14%, M3 12%, M4 12%            224        0   318.0   483.2       28.3
neighbour returns                   1,560    58,016    37.2  M7 40%, M4 16%, M6 15%, M2 13%, M3 9%, M5 7%      460        0   275.5   548.8       10.8
configuration: ctl                    839    55,988    66.7  M6 39%, M4 20%, M2 15%, M7 14%, M5 8%             512        0   314.0   637.4       23.6
configuration: rsp                  2,582   143,652    55.6  M6 49%, M4 17%, M2 13%, M7 11%, M5 6%, M3 5%      520        0   324.8   598.6       35.5
configuration: scan                   707    30,510    43.2  M6 44%, M7 22%, M3 12%, M5 9%, M4 8%               88       16   332.4   653.1       88.0
configuration: reset                   36     1,425    39.6  M6 62%, M3 11%, M5 10%, M7 9%                       8        0   295.2   465.8       26.1
configuration: other                    0         0       -  -                                                   0        0       -       -          -
ADC pins to S1                        773     1,779     2.3  M3 50%, M5 20%, M2 18%, M4 12%                    192        0    62.8   753.7       11.0
DDC register to pins                1,092    40,366    37.0  M4 31%, M6 24%, M2 23%, M3 10%, M5 7%             660        0   290.5   495.5       24.9
top logic                          11,477    94,887     8.3  M3 27%, M5 20%, M7 14%, M2 14%, M4 13%, M6 12%  3,335       32    74.4  2150.6        9.6
=================================  ======  ========  ======  ==============================================  =====  =======  ======  ======  =========

An excerpt of the timer on one raw broadcast net shows what an arrival
holds: the S2 copy is clocked at 262.4 ps, and its inverter's output
reaches the lane pin 40 ps later.

.. code-block:: text

   Startpoint: u_stream.raw_data[676]$_DFF_P_
   Endpoint: u_lane3 (rising edge-triggered flip-flop clocked by core_clk)
      1.10  262.41 ^ u_stream.raw_data[676]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     33.08  295.49 ^ u_stream.raw_data[676]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      6.78  302.27 v _16428_/Y (INVx1_ASAP7_75t_L)
      0.19  302.46 v u_lane3/raw_data[100] (tiac_lane)
            302.46   data arrival time
            33.27   slack (MET)

5 Findings
==========

- The configuration fan-out carries more of the top's inserted cells than
  the stream does: 3,368 cells and 632 um2 (ctl, rsp, scan and reset)
  against 1,815 cells and 376 um2 for the raw broadcast and S1 to S2
  legs. The rsp group alone (lane responses to the control bus's ``data_q``
  registers) takes 2,022 repair buffers, 391 um2 over 144 mm of route,
  half of it on M6.
- The raw broadcast takes 1,199 inserted cells (266 um2) on 1,544 trees, of
  which 641 are BUFx16f, with 53 delay cells. Its nets run mostly on M7.
  Its earliest arrival at a lane pin is 273.3 ps at FF with 9.2 ps of hold
  slack, the least of the lane-bound groups, so any buffer taken off these
  nets moves that floor.
- In the lane, the estimator (807 um2 final, 36% of the lane) and the two
  sample paths (750 um2) are the largest units. Of the estimator, 389 um2
  are flops.
- The coefficient fields that travel with the data are gain and skew
  only, 32 bits a stage in stages 5 to 7. The offset is not carried, since
  stage 5 itself subtracts it. The 44-bit set is the coefficient bank's
  ``staged_set``, which holds a profile read from the bank until its
  commit and does not travel.
- Stage 5 is the widest register stage (291 flops): the eight pre-add
  differences of each sample take 208 of them.
- The lane grows little after synthesis (repair buffers 32 um2, hold and
  delay cells 23, clock tree 23, spares 20, port buffers 12), so its
  recovery has to come from the synthesized netlist. The top's recovery lies in its repair
  buffers.

6 Not Checked
=============

- The table was made on run 061 only. The script was not run on a build of
  the current branch, which has not been built.
- Units of cells without a unit name rest on the cone rule above, not on
  synthesis's hierarchy, which the flat netlists no longer hold.
- Arrivals are at FF only. SS arrivals, and the lanes' own hold budgets at
  each group's pins, were not read.
- Route length counts the routed segments in final.def. Vias and patches
  add no length.
- No row was added to ``runs/runs.csv``, since nothing was built.
- The hold cell class is checked against ``reports/hold_cells.txt`` of the
  build read, so a build without ``make hold-cells`` stops the table.
- The refusal test (``make test-area-table``) was seen to fail a sign-off
  area 1 um2 off the layout's and a lane netlist cut in the middle. No
  refusal test covers the top's timing step.
