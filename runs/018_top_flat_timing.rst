======================================================
018 Top: Flat Timing and the ADC Inputs at the Pin
======================================================

1 Run
=====

The routed top of run 017 was timed by ``make -f Makefile -f flow/backend.mk
-f flow/top_backend.mk top-flat-timing top-pin-timing`` (flow/top/flat_timing.tcl,
flow/top/pin_timing.tcl), one corner a session, with 3 threads pinned to
cores 12 to 14. The figures are in ``build/flow/tiac_top/reports/flat.txt``
and ``pin_timing.txt``, the paths beside them.

2 Flat Timing
=============

2.1 Setup
---------

The session reads the top's routed netlist and the lane's routed netlist,
links the eight lanes as modules, and reads the top's extraction and the
lane's extraction at the corner once for each lane under its instance path.
The functional SDC is read behind the built tree and the clocks are
propagated.

The flow names some nets with a bit in the middle (``raw_data[80]_port``).
The netlists write them as escaped identifiers, but the SPEF has them bare,
and under an instance path the reader took them for bus bits and found no
net (over 1,000 warnings, 2,744 nets without parasitics). The session now
reads copies of both SPEF files with those brackets escaped. 276 drivers are
still without parasitics: 228 are FAx1 CON pins with no wire, and 48 are the
six lane output buffers in each lane whose nets run on into the top.

2.2 Result
----------

The table below gives the worst slacks, the hops across the lanes' edge and
the hold cells of both levels.

=================================  ==========  ==========
Figure                             SS          FF
=================================  ==========  ==========
Setup slack                        +9.1 ps     +155.5 ps
Hold slack                         +15.2 ps    +2.8 ps
S2 into the lanes, setup           +609.1 ps   +769.3 ps
S2 into the lanes, hold            +22.1 ps    +4.2 ps
Lanes into the merge, setup        +517.8 ps   +741.6 ps
Lanes into the merge, hold         +137.0 ps   +63.7 ps
Hold cells at the top              1,932       1,932
Hold cells in the eight lanes      12,256      12,256
=================================  ==========  ==========

Setup and hold are met at both corners across the hierarchy. The worst
setup path at SS (+9.1 ps) runs from adc_data[116] into its S1 register.
Flat, the port budgets count from the mean arrival over all 28,836
registers, the lanes' included (486 ps at SS), where the top alone and
sign-off count from the top's own registers only (399 ps at SS). Timed so,
the same ADC path keeps 70.7 ps. The paths inside the
lanes and across their edge carry no port budget and read as the lanes and
the top do alone within a few ps. The hop into the lanes holds by 4.2 ps at
FF, since the lane branch was made 21 ps later there on global routes to
spare the merge registers (run 017).

For the review case DR-10, the top needs 1,932 hold cells and each lane
1,532, so 14,188 in all, against about 20,000 feared with the lanes clocked
as the top's registers. Before the lane branch was balanced again on global
routes the top took 3,206.

3 ADC Inputs at the Clock Pin
=============================

3.1 Check
---------

For the review case SR-5, the functional SDC is read as before a clock tree,
where every port delay counts from the clock at its pin: the ADC inputs
keep their window of 0 to 650 ps, now from the core_clk edge at the pin.
The clock is propagated to S1, and the routed layout's extraction is read.

3.2 Result
----------

The ADC inputs miss hold at S1 by far at both corners. The table below gives
the figures.

=================================  ==========  ==========
Figure                             SS          FF
=================================  ==========  ==========
Hold slack at S1                   -324.9 ps   -228.9 ps
Ends that miss hold                193         193
Setup slack at S1                  +495.1 ps   +454.6 ps
=================================  ==========  ==========

Every one of the 193 S1 registers misses. The lines below are the worst path
at FF: data reach S1 57 ps after the edge at the pin, and S1 is clocked
272 ps after it.

::

     4.8    4.8 v adc_data[63] (in)
     0.9   56.7 v u_stream.pin_data[63]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)
    23.5   68.9 ^ core_clk_root7322/Y (BUFx24_ASAP7_75t_L)
    26.3  270.9 ^ clkbuf_leaf_128_core_clk_root7307/Y (BUFx10_ASAP7_75t_L)
     1.0  271.9 ^ u_stream.pin_data[63]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
            -228.9   slack (VIOLATED)

3.3 Cause
---------

S1 stands at the tree's latency like every port register, because sign-off
holds the registers on port paths to 5% of the period or 30 ps from the
mean arrival. A converter that launches from the edge at the pin with a
minimum delay of 0 can then only be met if S1 is clocked less than about
45 ps after that edge at FF, or if every ADC input is delayed by the tree's
latency.

Neither fits the locked limits. Delay cells of 230 ps at FF take about
350 ps at SS, and the ADC inputs keep only 70.7 ps of setup on the budget of
0.65 ns from the mean arrival. An early S1 branch would put S1 over 200 ps
before the mean, which the clock check refuses, and a tree of 45 ps reaches
no further than the trunk itself (69 ps at FF up to the root). The check is
therefore left failing; it needs a decision on the interface timing (a
minimum input delay of about 0.3 ns from the pin at FF, or a clock that the
converter takes from the tree).

4 Not Checked
=============

Flat timing reads the lane's extraction from its hand-off views, made from
the routed lane that this top was built with. The ADC check covers the
functional mode only; in the shift mode the ADC inputs carry no data.
