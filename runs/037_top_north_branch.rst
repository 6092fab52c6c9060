===============================================
037 Top North Branch, Port Skew in a Window
===============================================

1 Run
=====

The north band's merge, DDC and neighbour registers (921) were taken off
the tree builder's register tree and given a branch of their own from the
root, built by ``flow/top/cts.tcl`` and set by ``flow/top/balance.tcl``
(Design Specification, section 12.4). Two builds of the top were taken from
the tree stage through routing, each judged at the tree stage, by the
clock group report (``make top-clock-groups``) on the routed layout, and by
sign-off's clock and slack checks (``signoff run --only clocks,slack``).
The lanes and every stage before the tree are those of run 035.

2 Window
========

Before the first build the window for the north band was computed from the
arrivals of run 035 with sign-off's extraction (run 036). Two bounds hold
it:

- Lower, at FF. The neighbour registers launch nbr_data into the lanes,
  whose 29 ps minimum input delay takes no credit for the launching clock,
  so the band must not stand ahead of the lanes' registers (217.7 ps) by
  more than the 5% OCV of both branches below the root (the root at about
  63 ps): 0.05 x (154.7 + 170.0) = 16.2 ps. The band's mean must be at
  least 233.9 ps, 1.0 ps after sign-off's mean of 232.9 ps.
- Upper, at SS and FF. The latest DDC register must stand at most 50 ps
  after sign-off's mean, less the gap between the tree's estimates and
  sign-off's extraction (4.1 ps at SS and 2.8 ps at FF in run 035), and
  the band's own spread (about 8 ps on a hand-built branch). The band's
  mean must be at most 37.9 ps (SS) and 39.2 ps (FF) after the mean.

At FF the window is therefore 38 ps wide, from 1.0 to 39.2 ps after the
mean, so the lanes' branch did not need to move. The merge register, in
the same band, stood 61 ps after the lanes at FF in run 035, which cost 241
hold cells on corr_data; anywhere in the window it stands nearer.

3 Builds
========

Build 037a set the band 22 ps after the lanes at FF at the tree stage,
inside the window as computed. A first attempt of it was stopped at the
tree stage: the leaf drivers stood outside the north band's fence group,
and the legalizer moved them up to 53 um into the channels. The drivers
now join the band's group. Build 037a then missed at SS: sign-off put the
latest DDC register 52.4 ps after the mean, 38 of 226 port registers over,
where the tree stage had given 32.0 ps. The gap was 20.4 ps, not the 4.1 ps
of run 035, because extraction moved the tree builder's branches about
20 ps earlier at SS against the tree's estimates, and the hand-built branch
hardly at all.

Build 037b sets the band by the window directly, measured on the
tree-stage database: buffers go in ahead of the hub while the latest DDC
register stays at most 25 ps after the full mean at SS (50 ps less a kept
gap of 25 ps), and the band must stand at least 6 ps after the lanes at FF.
The lanes are set 25 ps ahead of S2 at the tree stage, since extraction
moves them 7 to 17 ps toward S2. Four buffers went in, and the log reads:

.. code-block:: text

   north window: DDC -9.8 ps after the register mean at SS (at most 25.0), band -3.5 ps after the lanes at FF (at least 6.0)
   north window: DDC 11.1 ps after the register mean at SS (at most 25.0), band 11.0 ps after the lanes at FF (at least 6.0)

Sign-off's clock check then passed at every corner:

.. code-block:: text

   port_skew/func/SS/core_clk 0.034163 ns (at most 0.05), u_ctl_bus.data_q[390]$_DFF_P_/CLK at 0.4146, mean 0.3804; 0 of 226 port registers over
   port_skew/func/TT/core_clk 0.034499 ns (at most 0.05), u_ctl_bus.data_q[390]$_DFF_P_/CLK at 0.3294, mean 0.2949; 0 of 226 port registers over
   port_skew/func/FF/core_clk 0.03439 ns (at most 0.05), u_ctl_bus.data_q[390]$_DFF_P_/CLK at 0.2797, mean 0.2453; 0 of 226 port registers over

The latest port register is now the last flop of scan chain 8, a control
bus register in the west band on the tree builder's tree, which drives
``scan_out[8]``. The latest DDC register stands 28.2 ps after the mean at SS
and 15.7 ps at FF, so the gap of this build was 17.1 ps.

4 Results
=========

The figures of run 035 and of the two builds are given below. Arrivals are
sign-off's extraction, read by the clock group report.

==========================================  ==========  ==========  ==========
Figure                                      Run 035     037a        037b
==========================================  ==========  ==========  ==========
Port skew at SS (limit 50 ps)               65.3 ps     52.4 ps     34.2 ps
Port skew at FF                             55.2 ps     30.9 ps     34.4 ps
Latest DDC after the mean, SS / FF          65.3/55.2   52.4/-      28.2/15.7
North band after the lanes, FF              61.0 ps     -           20.7 ps
Lanes ahead of S2, SS                       24.4 ps     -           29.5 ps
Worst setup, SS (sign-off)                  114.9 ps    112.6 ps    116.6 ps
Worst hold, FF (sign-off)                   7.2 ps      4.9 ps      3.3 ps
Flat hold, FF, into the lanes (raw_data)    20.4 ps     9.5 ps      9.3 ps
Flat hold, FF, nbr_data into the lanes      39.8 ps     29.6 ps     22.2 ps
Flat hold, FF, corr_data into the merge     24.4 ps     9.2 ps      15.1 ps
Top hold and delay cells                    856         611         618
==========================================  ==========  ==========  ==========

The lanes' figures in this table take the midpoint of the lane view's
clock tree paths for the latency inside the lane, as the flow then did.
The lane's real register latency is 14 ps (FF) to 26 ps (SS) longer
(review CR-2), so the north band stood about 6 ps after the lanes at FF
in build 037b, not 20.7 ps. Run 040 balances against the real latency.

The top's hold and delay cells of build 037b by class, against run 035,
are given below (``make hold-cells``).

==============================  ========  ========
Class                           Run 035   037b
==============================  ========  ========
ADC inputs                      491       457
S1 to S2                        0         0
Lanes' nbr_data pins            0         0
Lanes' other input pins         0         7
Merge inputs (corr_data)        241       0
Lanes' other outputs (rsp)      14        82
Scan shift                      23        33
Register to register            75        9
Other                           12        30
Total                           856       618
==============================  ========  ========

The merge register's 241 cells went with its move toward the lanes. The
lanes' response outputs gained 68, because the west band's registers that
take them now stand later on the tree builder's tree.

5 Weak Points and What Went Unchecked
=====================================

The worst hold at FF fell from 7.2 to 3.3 ps. It is an ADC input into S1
(``adc_data[92]``), whose delay cells are set by the repair after routing
with its margin of 9 ps. The path was not traced further.

The west band is still clocked by the tree builder, and it holds about
45% of the registers in the mean. Its latest register, the scan output
register above, sets the port skew (34.4 ps). A later rebuild that moves
the west band's branches moves the mean with them, which the north
branch's window allows for only through its kept gap.

The gap of 25 ps rests on two builds (20.4 and 17.1 ps). The lanes' lead
over S2 came out at 29.5 ps as extracted, not the 10 ps aimed at: the
lane balance stops within 12 ps of its target, and it stopped 5.7 ps
further ahead at the tree stage, and extraction then moved the lanes only
2 ps toward S2.
