===================================================
034 Register-to-Register Hold Cells, Hold Margins
===================================================

1 Run
=====

Two routed builds of each level were read without change: release 1.0
(run 026) and the release 1.1 candidate. The count of hold and delay cells
gives the class register_to_register as 28 (lane) and 729 (top) in release
1.0, and as 72 (lane) and 24 (top) in the candidate. Each cell of that
class was found again with the rules of the count, and the worst hold path
through its output was timed at FF with the build's own extraction
(``final.spef``), the functional SDC read after the clock tree, and
propagated clocks. The top was read with its build's lane LEF and FF timing
view. For every path the clock arrival at the launching and the capturing
register was read, together with the clock nets from each register up to
the root. The two branches named in the tables are the nets just below the
last net that the two clock paths share.

Both clock arrivals are read as the capture side of a hold check into the
register, so the derate between early and late clock paths is not part of
the difference. The sums of hold and delay cell delays on each path are
taken from the same timing. The scripts lie outside the repository and
were not committed.

2 Register Pairs and Clock Branches
===================================

The lane's cells are given below by register group and clock branch, with
the median capture minus launch arrival at FF and its range.

=====  =====  ====================================  =================  ==============================  ==================
Build  Cells  Launch to capture                     Branches           Capture leaf                    Skew, ps
=====  =====  ====================================  =================  ==============================  ==================
1.0    11     u_estimator.own_data to y0, y1        1_1__f to leaf_0   leaf_8, leaf_9 of gate _03187_  1.9 (0.8 to 4.3)
1.0    9      u_datapath.raw_pair to                1_0_0 to 1_1__f    leaf_0 of gate _03188_          7.2 (6.3 to 12.8)
              u_capture.write_word
1.0    2      u_coef.stage_profile to               1_0_0 to 1_1__f    leaf_3 of gate _03186_          3.8 (3.2 to 4.3)
              staged_profile
1.0    3      u_datapath.u_late (gain, error pipe)  3_3__f to 3_2__f,  leaf_29, leaf_40                3.7 to 6.6
                                                    3_4__f
1.0    3      ports ctl_valid, raw_valid,           none               leaf_32, 39, 46                 none
              nbr_valid (worst path)
1.1    49     u_datapath.raw_pair to                1_0_0 to 1_1__f    leaf_0 of gate _03188_          10.6 (9.6 to 16.6)
              u_capture.write_word
1.1    14     u_capture.tag_delay to                1_0_0 to 1_1__f    leaf_1 of gate _03188_          11.8 (9.5 to 12.2)
              u_capture.write_word
1.1    4      u_coef.stage_profile to               1_0_0 to 1_1__f    leaf_3 of gate _03186_          11.1
              staged_profile
1.1    3      u_estimator.own_data to y1            1_1__f to leaf_0   leaf_8 of gate _03187_          0.7 (-0.9 to 0.8)
1.1    2      u_datapath.skew_pipe                  1_0_0 to 1_1__f    leaf_49                         6.5
=====  =====  ====================================  =================  ==============================  ==================

Branch names drop the prefix ``clknet_`` and the suffix ``_core_clk``.
Every lane pair parts at the root net ``clknet_0_core_clk`` or at
``clknet_1_0_0_core_clk``. In the candidate the write_word registers on
the gated leaves are clocked at about 107 ps and their launching registers
at about 96 ps.

The top's cells are given below in the same way.

=======  =====  ===================================  ====================  ================  ======================
Build    Cells  Launch to capture                    Branches              Capture leaves    Skew, ps
=======  =====  ===================================  ====================  ================  ======================
1.0      417    u_stream.pin_data, pin_valid (S1)    S1 branch             41 main leaves    264 (237 to 297)
                to u_stream.raw_data, last_slot,     (s1_clock_group*) to  (leaf_152 to
                raw_valid (S2)                       core_clk_entry        leaf_207)
1.0      148    u_stream.last_slot, last_valid to    2_0_0 to 2_1_0        16 leaves         84.7 (83.1 to 100.1)
                u_stream.raw_data, raw_valid
1.0      134    u_stream.ddc_data, merge_data,       2_0_0 to 2_1_0        21 leaves         40.3 (34.9 to 52.5)
                older_valid to u_stream.nbr_data,
                ddc_data, merge_data, nbr_valid
1.0      28     u_loop.pass_count, u_executor.*,     3_0__f to 3_1__f      gated leaves of   -3.0 to 18.9
                u_ctl_bus.data_q to u_executor,                            _06561_, _06563_
                u_ctl_bus                                                  leaf_56, 76, 79
1.0      2      ports adc_valid, cfg_in_data         none                  S1 group 0,       none
                (worst path)                                               cfg_clk leaf_9
1.1      14     u_stream.merge_data to ddc_data      2_0_0 to 2_1_0        leaf_78, leaf_79  6.8 (6.0 to 10.0)
1.1      5      u_stream.last_slot, last_valid to    2_2_0 to 2_0_0        leaf_23 to 26     10.1 (7.0 to 12.2)
                raw_data, raw_valid
1.1      2      u_stream.ddc_data to nbr_data        2_1_0 to 2_0_0        leaf_77           -3.5
1.1      3      ports adc_valid, cfg_in_data         none                  S1 group 11,      none
                (worst path)                                               cfg_clk leaf_10
=======  =====  ===================================  ====================  ================  ======================

In release 1.0 the top's main tree parts at ``clknet_0_core_clk_root7307``
and the S1 pairs at the clock port, and in the candidate the main pairs
part at ``core_clk_root7396``. For a few cells the worst path through the
cell starts at a port, because a gate in front of the cell also takes a
port signal. These are shown as such.

3 Cause and Fix
===============

**Top, release 1.0.** Almost every register-to-register cell stood on a
path from the S1 branch or from the main tree into the S2 registers
(``u_stream.raw_*``, ``nbr_*``) and the merge registers. The S2 registers
sat on branch 2_1_0 of the main tree, which was clocked 35 to 100 ps after
the launching registers on branch 2_0_0. The clock tree stage reports the
same offset as mean latencies at FF::

    main_register_latency_ff_ps    285.9
    s2_latency_ff_ps               324.7
    merge_latency_ff_ps            293.3

The S1 registers, on their own branch at the clock pin, launched 237 to 297
ps ahead of their S2 capture at FF. These paths already carried the S1
delay lines, and the hold cells come on top of them. The table below shows
the median slack at FF with the cells, and with the delays of every hold
and delay cell on the path taken off.

===============================================  =====  ==============  =================
Pair (release 1.0)                               Cells  Slack, ps       Without cells, ps
===============================================  =====  ==============  =================
S1 pin_data to S2 raw_data (with delay lines)    370    113.4           -198.9
last_slot to raw_data                            138    46.7            -25.0
ddc_data to nbr_data                             101    47.4            13.5
merge_data to ddc_data                           20     35.6            -16.9
u_executor.wdata to u_ctl_bus.ctl_wdata          7      20.7            9.5
===============================================  =====  ==============  =================

The S1 group still has 89 ps of hold slack at FF and 291 ps at SS with its
cells, so those cells are more than the final layout needs. The paths were
not traced back to the repair stage that put them in.

**Top, candidate.** The S1 delay lines were replaced by a latch on each S1
output, clocked from its S1 register's branch driver and transparent while
the S1 clock is low. S1 data now reaches S2 half a cycle after launch, and
no register-to-register cell is left on S1 paths. The S2 registers are also
clocked with the rest of the main tree::

    main_register_latency_ff_ps    261.0
    s2_latency_ff_ps               261.7
    merge_latency_ff_ps            263.0

The remaining pairs see up to 12 ps between branches, and 24 cells are
left on them. The settings of the tree itself were not changed between the
two builds. The change that set S2 level with the tree is taken to be the
removal of the 1,678 delay line cells in front of S2. With its RTL, it is
the only change to the top's clock tree stage apart from the scan order.
This was read from the history and the figures above and was not tried in
isolation.

**Lane.** In both builds the cells stand on paths into registers behind the
clock gates ``_03186_`` (u_coef.staged_profile), ``_03187_`` (u_estimator
y0, y1) and ``_03188_`` (u_capture.write_word), whose leaves hang on branch
1_1__f. The gate adds its own delay, so these registers are clocked after
their launching registers on 1_0_0. In the candidate that difference grew
from 7.2 to 10.6 ps (median) for write_word, and the number of write_word
ends with hold cells grew from 9 to 33. The repair now takes HB1 delay
cells and puts two on most such ends (63 cells on 33 ends), where release
1.0 used one BUFx2 each. The lane's count rises from 28 to 72 for these two
reasons.

4 Hold Margins
==============

Hold slack was read at FF for every endpoint of the candidate, with scan_en
free as in the repair stages, under four sources of parasitics on each
level's ``final.odb``:

- placement estimates (``estimate_parasitics -placement``) on the level's
  own wire values,
- for the lane, estimates on a new global route with the routing stage's
  layers and adjustment,
- the flow's extraction with the kit's rules, written and read back as SPEF,
- sign-off's FF extraction of the same layout (lane run lane_try2, top run
  top_try1).

Every endpoint under 40 ps at any source was kept: 4,921 in the lane and
9,398 at the top. All of them were found under 100 ps at every other
source. The worst slack of each source, in ps, is given below.

=======  ==========  ============  ==========  ========
Level    Placement   Global route  Extraction  Sign-off
=======  ==========  ============  ==========  ========
Lane     10.3        10.2          10.1        9.5
Top      10.2        not read      7.8         2.3
=======  ==========  ============  ==========  ========

The differences per endpoint, in ps, are given below. A positive value
means the first source is the more optimistic.

=======  ===========================  =====  ======  ====  ====  =====
Level    Difference                   Min    Median  90%   99%   Max
=======  ===========================  =====  ======  ====  ====  =====
Lane     placement - extraction       -9.9   0.2     1.4   4.1   14.4
Lane     global route - extraction    -7.4   0.1     1.3   3.7   9.6
Lane     extraction - sign-off        -0.8   0.4     0.8   1.7   2.3
Lane     placement - sign-off         -7.8   0.6     2.0   5.0   15.5
Lane     global route - sign-off      -5.5   0.4     1.8   4.7   11.3
Top      placement - extraction       -27.3  -0.3    0.4   6.7   16.4
Top      extraction - sign-off        -3.4   0.4     0.9   3.2   8.5
Top      placement - sign-off         -26.4  0.1     0.9   7.7   19.9
=======  ===========================  =====  ======  ====  ====  =====

The largest differences lie on endpoints with slack to spare. The lane's
placement maximum is a scan input (``u_estimator.add_c[12]``, 39.1 ps
estimated, 23.7 ps at sign-off), and the top's extraction maximum is an S1
input (``u_stream.pin_data[84]``, 26.3 against 17.8 ps). Among endpoints
within 10 ps of the margin, the maximum differences to sign-off are 5.6 ps
(lane placement), 6.6 ps (lane global route), 1.5 ps (lane extraction),
12.5 ps (top placement) and 7.2 ps (top extraction). The top's worst
sign-off endpoint is ``u_stream.pin_data[185]`` at 2.3 ps, 9.1 ps on the
flow's extraction.

The margin that each stage would need for its worst endpoint to just meet
sign-off is the maximum of its difference to sign-off. It is given below
next to the margin in use and the margin proposed.

=========================================  ======  ======  ========
Stage                                      In use  Needed  Proposed
=========================================  ======  ======  ========
Lane clock tree, placement estimates       10      15.5    10
Lane global route, route estimates         10      11.3    12
Top clock tree, placement estimates        10      19.9    10
Top repair on its own extraction           8       8.5     10
=========================================  ======  ======  ========

Only the last repair of each level (the lane's global route stage and the
top's repair on extraction) decides the sign-off slack, because every
later miss of an earlier stage is repaired there again. Their margins are
raised to 12 and 10 ps. The clock tree stages keep 10 ps, and the cost in
hold cells of any change was not measured.

5 Not Checked
=============

- The stage margins were measured on the final databases, after fill and
  all repairs, not on the stage databases. The lane's global route was
  made anew on the routed layout, so it is not the route that the stage
  repaired on.
- The effect of fill between the top's repair and its final extraction is
  not in the figures (0.2 ps at the worst endpoint, 7.8 ps against the 8 ps
  margin).
- Only FF was timed. Hold at SS and setup were not read, except the release
  1.0 S1 group at SS given in section 3.
- Sign-off's timing was not run. Only its FF extraction was read, with the
  project's SDC.
- The proposed margins were not built. No layout or flow file was changed.
- The cause of the release 1.0 S2 branch offset was inferred from the
  history and was not confirmed by a build with only the delay lines
  removed. The u_loop, u_executor and u_ctl_bus pairs of release 1.0 were
  not traced into the candidate.
