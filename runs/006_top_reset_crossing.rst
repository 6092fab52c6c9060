============================================
006 Top: Reset Pins Past Their Synchronizers
============================================

1 Cause
=======

A trial crossing check of the placed top (``--only crossings``, with the
placed DEF in place of the final one) failed the reset entry::

    fail reset/core_rst_n: core_rst_n reaches u_executor.u_cmd_gate.u_icg.ENA,
    which is no flip-flop, ... core_rst_n to lane_rst_n[0]: stage 1 of 3
    (lane_rst_n[0]) must feed one flip-flop of its own clock and nothing
    else, and feeds u_lane0.rst_n and 230 more

The timer showed the same in the functional mode, where test_mode is held
at 0: paths from core_rst_n through the reset logic to registers such as
``u_cmd_fifo.rd_select[0]``, covered only by the pin's maximum delay.
Synthesis had merged the test-mode bypass of each reset synchronizer
(``rst_n = test_mode ? pin : synchronized``) with the gates that combine
the resets behind it, for example one OA222 with test_mode, the inverted
pin and a second term, so holding test_mode at 0 no longer cut the pin off.

2 Fix
=====

Synthesis keeps ``tiac_reset_sync`` whole (``SYNTH_KEEP`` in the Makefile).
The bypass is then one AO21 gate whose pin term test_mode cuts.

3 Result
========

The figures before and after, at RTL 42447fa, are given below.

==============================  ==============  ==============
Figure                          Merged          Kept whole
==============================  ==============  ==============
Crossing check, reset entry     fails           passes
Reset-pin paths past stage 1    yes (timer)     none
Setup slack, SS                 +110.0 ps       +105.4 ps
Cells (taps aside)              22,144          21,115
==============================  ==============  ==============

The crossing check still fails on the eight lane scan outputs, which the
lane's timing view gives no arc while the chains are unstitched. The
equivalence of the placed top with its RTL was proved again.
