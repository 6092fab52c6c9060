=================================
051 Record Locator Probe and CI
=================================

1 Cause
=======

Run 049 showed that, with the new locator's longer readbacks, no record of
sign-off's two capture runs starts on a cycle whose word 0 repeats, so
sign-off no longer makes the locator choose among such cycles. Two of run
049's probe cases do: seed 14 at 0.888 ns and seed 3 at 0.9 ns. They became
the own check ``make locator-probe`` (commit 42eb4f3), with
``make test-locator-probe`` as its fault (the copy's comparison cut back to
word 0, reads unchanged).

2 Run
=====

``make ci`` (``.ci/run``) in a fresh clone of commit 3992244 with an empty
HOME passed 17 of 17 steps in 3 minutes 34 seconds. The two new steps:

::

    test=capture,seed=14 at 0.888 ns: pass, 10 records, 1 with a repeating word 0
      LOCATOR: record at cycle 47534, words 0 to 2 match 1 cycles, word 0 alone 20
    test=capture,seed=3 at 0.9 ns: pass, 10 records, 1 with a repeating word 0
      LOCATOR: record at cycle 46988, words 0 to 2 match 1 cycles, word 0 alone 20
    LOCATOR PROBE PASS

    test=capture,seed=3 at 0.9 ns: REFUSED, 10 records located
      [44003250] MISMATCH cycle 48892: capture words 0 to 2 match 20 adc cycles
    LOCATOR PROBE REFUSED THE LOCATOR ON WORD 0 (as it must)

The check runs on the RTL alone and takes about 5 seconds. Run 050 came
before it, so it is not in that run's log; it uses no file that the layout
flow writes.
