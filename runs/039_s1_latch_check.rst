=====================================
039 S1 Latch Check and Top Mutants
=====================================

1 Run
=====

Sign-off's mutant check of release 1.1 (run 035) left the top with two
survivors, one of them the clock of one S1 hold latch inverted at the
cell's ``CLK`` pin (bit 73). The verification plan said that no simulation
of the bench could tell it apart. With the fault, the latch is transparent
while the clock is high, so its output changes at S1's rising edge, in the
time step of that edge. With the right clock it changes only while the
clock is low.

2 Bench Assertion
=================

The assertion was first written into the top bench, bound into the stream
unit. Sign-off refused that bench on its bench rules:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/tiac_s1_latch_check_probe.sv:59 bind tiac_top_stream

Its mutants and gate-level runs also use flattened netlists, in which the
latches have no hierarchical names. The released bench (``tb/``) was
therefore left unchanged, and the check stands as a project check of its
own: ``tests/latch/tiac_s1_latch_check.sv`` with
``tests/latch/run_s1_latch_check.sh`` (``make s1-latch-check`` and ``make
test-s1-latch-check``). It runs the eleven runs of the released top bench
on the RTL with the check bound in, and compares each of the 193 latch
outputs with S1's clock. A change is allowed in a time step in which that
clock stands at 0 or fell.

3 Results
=========

With the design as it is, every run passed, each with 5,779 to 57,087
changes of the latch outputs and none refused:

.. code-block:: text

   test=workload: pass, 21169 changes of u_pin_hold.q (2025423 bit changes), 0 while S1's clock was not low
   test=skew,seed=7: pass, 57087 changes of u_pin_hold.q (5466879 bit changes), 0 while S1's clock was not low
   S1 LATCH CHECK PASS

With the clock of latch 73 inverted at the cell pin (the mutant of run
035, built by hand), the check refused the workload run at the first
rising edge at which that bit changed:

.. code-block:: text

   ERROR: tests/latch/tiac_s1_latch_check.sv:45: S1 LATCH CHECK: u_pin_hold.q changed at 149.500 ns while S1's clock is 1 (changed bits 0000000000000000000000000000002000000000000000000)
   S1 LATCH CHECK REFUSED THE INVERTED LATCH CLOCK (as it must)

Sign-off's mutant check, run alone on the top (``--only mutants``), gave
the same result as run 035, since it does not run the project's check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 756 s
   all: 28 of 30 caught (survivors 3: the S1 latch clock at g_bit[73], 5: ~epoch)
   control: 20 of 20 caught

The table below compares the results.

======================================  ==========  ==========
Figure                                  Run 035     Run 039
======================================  ==========  ==========
Latch clock fault, own check            not run     refused
Latch clock fault, sign-off mutants     survives    survives
Top mutants caught, all / control       28 / 20     28 / 20
Released bench files changed            none        none
======================================  ==========  ==========

4 Other Survivors
=================

No test at a port reaches the other survivors, by reasoning from the RTL
and the specification. A configuration reset of legal length holds the
executor in reset for more than 38 core cycles, longer than any lane
response takes, so the epoch never matters. The lane estimator's clock
gate terms (seeds 2 and 3, inverted terms) only add clock enables that
another term already gives, so only the clock activity changes. One
synchronizer stage fewer changes a crossing latency that the
specification leaves free. The neighbour-valid reset value is overwritten
at the first edge after reset, while its only reader is still in reset.
The coarse pass count mutant is equivalent: the count is read only in WAIT,
and both versions clear it when the loop leaves IDLE.

5 Not Checked
=============

The check runs on the RTL only and is not part of sign-off's mutant count,
so the mutant stays a survivor there. The gate-level netlists were not
checked with it. The reasoning on the other survivors was not backed by a
run.
