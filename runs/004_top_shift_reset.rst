=================================
004 Top: Reset Pins in Shift Mode
=================================

1 Cause
=======

The shift-mode constraints first bounded the reset pins as in the
functional mode, by a maximum delay of 1,000 ps with a hold false path. In
test mode the pins drive the synchronized resets directly, so the bound
then covered every path from a pin through the reset logic to the ports and
registers, and ended against the output budget::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint:   cfg_in_ready (output port clocked by cfg_clk)
    -1066.0     slack (VIOLATED)

2 Fix
=====

In shift mode the reset pins carry an input delay of 2,000 ps against the
mean clock arrival, like scan data, and no exception. The functional mode
keeps the bound, since there the pins reach only the synchronizers.

3 Result
========

The shift-mode figures at SS, on the placed top of RTL 7bd6823, are given
below.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Setup slack, SS                 -1,066.0 ps     +660.0 ps
Setup TNS, SS                   -1,066.0 ps     0.0 ps
==============================  ==============  ==============

The sign-off configuration gives the reset pins a crossing entry of their
own in shift mode (scheme other), as the functional entry (scheme reset)
would not hold there.
