===============================================
049 Top Bench Record Locator on Run 048's Build
===============================================

1 Runs
======

The top bench's new record locator (commit 69fce42) was judged on a copy of
run 048's build folder, in a clone of the commits named below, before the
release run. Sign-off ran with ``--only`` into folders of their own; the
probes ran the bench directly in the simulator (four states, 2 threads,
no cell timing), as the project's own checks do.

======  =======  ===========================================================
Step    Commit   Result
======  =======  ===========================================================
049a    69fce42  top bench alone, four pending rows still listed: all 11
                 runs pass (15 of 16 items); the pending row of run
                 test=capture,seed=3 is refused, since nothing fails under it
049b    69fce42  top bench, coverage, mutants and gatesim with
                 ``signoff/pending`` empty: all four PASS
049c    7fb4bc9  sign-off's faults check: first draw of the word-0 fault
                 not caught (below), second draw 2 of 2 caught
049d    69fce42  probes of the locator at four periods and six seeds
049e    1b13606  S1 latch check and its fault at 0.888 ns
======  =======  ===========================================================

2 Bench, Coverage, Mutants and Gate-level Runs (049b)
=====================================================

::

    PASS  coverage     3 of 3 items passed, 63 s
            pass lines: 99.779 % (at least 90), 901 of 903 covered; not rtl/tiac_cfg_decoder.sv:111, rtl/tiac_cfg_decoder.sv:112
            pass branches: 98.969 % (at least 90), 384 of 388 covered; not rtl/tiac_cfg_decoder.sv:111 (if),
                 rtl/tiac_loop.sv:214 (else), rtl/tiac_loop.sv:488 (cond_else), rtl/tiac_loop.sv:491 (cond_else)
    PASS  bench        15 of 15 items passed, 64 s
    PASS  gatesim      22 of 22 items passed, 93 s
    PASS  mutants      2 of 2 items passed, 177 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
            note: survivor 3 (all): rtl/tiac_hold_latch.sv:13: u_lane0.u_datapath.u_early.u_derivative.core_clk
                  inverted at pin CLK of u_stream.u_pin_hold.g_bit[73].u_latch
            note: survivor 5 (all): rtl/tiac_executor.sv:453: u_executor.epoch inverted in '~epoch'
    figures: bench_cycles=22860 ... lines_percent=99.779 branches_percent=98.969 mutants_percent=93.333
             control_mutants_percent=100

The two survivors are those of release 1.2 (TIAC Verification Plan,
section 3): the bench cannot see either at the ports. The first is refused
by the project's S1 latch check; the second has only the comparison of
release 1.1.1 as evidence. The bench's figure ``bench_cycles`` stayed at
22,860, so sign-off's record did not move.

3 Faults (049c)
===============

The first word-0 fault read words 0 to 2 as the new bench does and compared
word 0 only. Sign-off did not catch it: run test=capture,seed=3 passed.
Reading two more words of each lane makes every readback 16 commands
longer, so later records start on other cycles than with the released bench,
and at 0.888 ns no record of seed 3 then starts on a repeating word 0. The
fault was changed to cut the reads back as well, which is the locator as
released in 1.3; both faults were then caught:

::

    PASS  faults       2 of 2 items passed, 92 s
            pass locator_word0: caught by bench:run/test=capture,seed=3: BENCH FAIL (40 errors), after:
                 [36247250] MISMATCH cycle 40819: capture words 0 to 2 match 21 adc cycles
            pass capture_raw_bit: caught by bench:run/test=capture,seed=3: BENCH FAIL (11 errors), after:
                 [3151250] MISMATCH cycle 3549: capture words 0 to 2 of the eight lanes match no common
                 adc cycle in 984..1045 (lane 0 raw pair 0x2d8b8f)

4 Probes (049d)
===============

A copy of the new bench that also counts the cycles on which word 0 alone
matches, and prints both counts for each record, ran the capture test at
four periods on seeds 3 and 10 to 14, ten records a run. The copy is not
kept; its change was a second loop over the same cycles with word 0 only,
and one ``$display`` line.

=========  =====  =======  ===============  ===========================
Period     Runs   Records  Words 0 to 2:    Word 0 alone: records with
                           one match        more than one match
=========  =====  =======  ===============  ===========================
0.888 ns   6      60       60               1 (seed 14, 20 matches)
0.9 ns     6      60       60               3 (seeds 3, 12, 13, 20 each)
0.95 ns    6      60       60               0
1.0 ns     6      60       60               0
=========  =====  =======  ===============  ===========================

Every run passed, so in the four records where word 0 matched 20 cycles
the new locator took the one cycle whose rows then checked out. The bench
itself (not the copy) passed both capture runs, seeds 3 and 10, at 1.0 ns
and at 0.888 ns.

5 S1 Latch Check at 0.888 ns (049e)
===================================

``make s1-latch-check`` with each run at the configured period:

::

    test=capture,seed=3,period_ns=0.888: pass, 77043 changes of u_pin_hold.q (7103167 bit changes),
        0 while S1's clock was not low
    ...
    S1 LATCH CHECK PASS at core_clk 0.888 ns

``make test-s1-latch-check``: the inverted clock of latch 73 was refused at
145.188 ns of the workload run.

6 Result
========

The new locator passes every run of the top bench at 0.888 ns on the RTL
and both netlists, the top's coverage and mutant checks judge again with
the figures of release 1.2, and the locator refuses both faults. The four
pending rows, the stand-in check and its make targets were taken out
(commit f47084e).
