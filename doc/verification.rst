=======================
TIAC Verification Plan
=======================

1 Benches
=========

Each level has one self-checking testbench, written from the specification
and compared with the bit-exact reference model (``model/tiac_model.py``)
through the vectors in ``tests/cases``. The sign-off command builds and runs
both benches on the RTL, on the synthesized netlist and on the routed
netlist, and draws its mutants from the RTL. The runs of each bench are
listed below.

=======================  ==========================================================
Run                      Checks
=======================  ==========================================================
lane: test=capture       all 512 words of one record read back and compared in full
                         (raw pair, corrected pair and tag), failing unless all 512
                         were compared. Every capture read must have its data at
                         the ports exactly 3 cycles after its request, also back to
                         back across each bank boundary and at the first and last
                         word of each bank. Refusal during a capture, trigger
                         behind a read (DR-7). Run on the RTL, the synthesized and
                         the routed netlist.
lane: test=correct       every pair against the reference, one set per word (DR-3)
lane: test=valid         gaps of every length and position, reset (DR-8)
lane: test=control       every request code, registers, response echo
lane: test=bank          profile words, parity, stage and commit, save (DR-6)
lane: test=estimator     exact window sums, restarts, settling, window count
top: test=workload       sustained traffic, throughput and latency figures, loop
                         passes against the model
top: test=correct        correction with random sets and gaps (DR-3, DR-8)
top: test=config         every packet kind, back-pressure, FIFO full
top: test=capture        a capture in all lanes, read back through configuration
                         packets: the whole record of lane 7 and one random
                         lane, and the words on each side of every 128-word
                         boundary, the last word and one random word of every
                         lane, each compared with the model; two seeds (DR-7).
                         Each new record is found by the one adc cycle on which
                         words 0 to 2 of every lane match, and no match or more
                         than one fails the run (from release 1.3.1, section
                         10). Four more records put 8190, 8191, -8190 and -8191
                         on each sample of every lane, and a capture read 48
                         cycles before each record ends must be refused with
                         BUSY (from release 1.6, section 15)
top: test=profile        profile load, parity failure, load during a pass (DR-6,
                         SR-1)
top: test=reset          each reset alone and both, at the minimum length, in
                         every phase of a transfer, from a random start, test
                         mode (DR-5, SR-2, SR-4)
top: test=skew           skew on one sub-ADC, loop against the model, sums held
                         (DR-1, DR-2, SR-6)
top: test=sums           SUM_Y, SUM_P and SUM_C of every lane against the
                         prediction on a table of multiples of 64 at K = 8 and
                         a random table with random sets at K = 10 (from
                         release 1.6, section 15)
=======================  ==========================================================

Both benches run with core_clk at the period of the level's design file,
0.888 ns from release 1.3, and sign-off's bench check refuses a run that
applies another period. ``tests/run_lane_taps.sh`` builds the lane bench at
TAP_PAIRS 4 and 6, which the sign-off bench cannot do because it never
overrides a parameter. The project's own checks add a four-state reset run
of both levels on the RTL and on the synthesized and routed netlists (``make
xcheck``; the routed top runs with its routed lanes), a scan shift of every
chain (``make scan-shift``), the S1 latch check (section 6), the unit
benches (section 8), the count of cells over all levels (section 9) and
the SLVT share of every level's final layout against 35% (``make
slvt-final``). ``make test-xcheck-final`` and ``make test-slvt-final``
plant a fault for each of the last two on the routed levels, in ``make
signoff``. Sign-off's faults check plants two faults on the top
bench's record locator in every sign-off run (section 10). From release
1.6.1 the derivative lane's bench must refuse bank A's clock gate on the
inverted clock, a proof holds the derivative top's capture reads at least
two cycles apart, and the capture unit is compared with a copy whose bank A
runs on the inverted clock (section 3).

The top's capture run reads the whole record of two lanes only, and the
other six at every 128-word boundary, because every read takes a command
and two response beats on cfg_clk. From release 1.6 the top bench runs on
both the engine and the derivative (section 15). The lane bench reads every word of a record
(lane: test=capture), and all eight lanes are the same hardened design.

2 Results
=========

The results of release 1.3.1's sign-off run (run 050) are given below,
with core_clk at 0.888 ns. The lane's figures are those of release 1.3
(runs 047 and 048), since its RTL and bench did not change. In release 1.3
the top's coverage and mutant checks were not judged (section 9.3).

===========================  =====================  ============================
Figure                       Lane                   Top
===========================  =====================  ============================
Bench runs passed, RTL       6 of 6                 11 of 11
Lines / branches covered     100% / 100%            99.8% / 99.0% (901 of 903,
                                                    384 of 388)
Mutants, all / control       30 of 30 / 20 of 20    28 of 30 / 20 of 20
Bench run time, all runs     under 1 s              about 8 s
Capture reads timed, 3 cyc.  589 of 589             n/a
Capture words compared       512 of 512             n/a
Gate-level runs              synthesized and        synthesized and routed
                             routed netlists, all   netlists, all pass
                             pass
S1 latch check, 11 runs      n/a                    pass at 0.888 ns, and the
                                                    inverted latch clock is
                                                    refused
Record locator faults        n/a                    2 of 2 caught (section 10)
Source                       runs 047, 048          run 050
===========================  =====================  ============================

3 Known Survivors
=================

The mutants below survived the benches up to release 1.2. Each was
answered with a better test where one exists, and the design was not
changed. The table gives the reason for the rest. In release 1.3 the
lane's default draw caught all 30 mutants (run 047), and the top's mutant
check was not judged (section 9.3). In release 1.3.1 the top's default draw
caught 28 of 30, and the two survivors are the first two rows below, as in
release 1.2 (runs 049 and 050).

Sign-off's check of the top in release 1.5 (runs 067 and 068) caught 26
of 30 in the default draw. Two survivors are the first two rows
below. The other two lie in the lane RTL that release 1.5 rewrote, and are
the last two rows. The lane lock-step bench refuses both (section 13.4),
but sign-off's check does not run it, so they still survive there. The
top bench of release 1.6 refuses both, in test=sums and in the capture
runs, and sign-off's check then caught 28 of 30 (section 15).

Sign-off's check of the derivative's top in release 1.6 caught 27 of 30 in
its default draw (run 070). Two survivors are the first two rows below,
and survivor 21 is the last row. It inverts the net at the ``CLK`` pin of
``u_lane2.u_capture.u_capture_bank_a.u_clock_gate.u_icg``, the clock gate
of lane 2's bank A.

====================  ==========================================================
Mutant                Reason
====================  ==========================================================
top, default draw,    The clock of one S1 hold latch is inverted at the cell's
latch ``CLK``         ``CLK`` pin, so the latch is transparent while the clock
inverted              is high. With no cell delays, S2 still takes at each
                      edge the value that S1 took one edge before, so no run
                      of the bench tells the two apart at the ports, and the
                      bench may not look inside the design. The project's own
                      S1 latch check (section 6) refuses the fault: the latch
                      output changes while S1's clock is high. It refused the
                      fault built by hand on bit 73 (run 039), but sign-off's
                      mutant check does not run it, so the mutant still
                      survives there (run 039). In timing, the latch passes
                      S1's new value during the high phase, across S2's edge,
                      which the sign-off timing of a netlist with that fault
                      reports as a hold miss into S2.
top, default draw,    The executor's epoch never toggles. A configuration reset
``~epoch`` inverted   holds the executor in reset for at least 40 ns, longer
                      than any lane response takes, so no legal reset length
                      shows the epoch. A comparison over 3 million cycles and
                      5,396 resets of 40 to 62 ns found no difference. This is
                      evidence, not a proof.
lane, draws 2 and 3,  Terms of the estimator's clock gate enable overlap, so
estimator gate terms  one term inverted only adds enables, and another term
                      keeps the clock running in every cycle that needs it. A comparison over 1.6 million cycles on
                      four seeds found no difference.
top, draw 3, 16       One synchronizer stage fewer on the command FIFO pointer
                      changes only a crossing latency that the specification
                      leaves free. The simulation has no metastability.
top, draw 3, 27       The reset value of one lane's neighbour-valid register is
                      hidden by the estimator's settling after reset.
top, draw 3, 90       The coarse pass count is cleared while the loop is idle
                      instead of on enable; both give zero at the first pass.
top, default draw,    Bit 3 of lane 7's ``corr_low`` register is inverted at its
survivor 1, lane 7    output, so every contribution to SUM_C is 8 too high or
``corr_low[3]``       too low. The top bench checks the sums only after windows
inverted              of its periodic table stimulus at K = 8, and a snapshot
                      moves only when the imbalance of that bit over the window
                      carries across a unit of SUM_C (256 at K = 8). In lane
                      7's table windows it did not, and random traffic has no
                      predicted sums. ``make test-lockstep-sum-c`` refuses the
                      fault in a window of 2^8 cycles at full scale of one
                      sign, where every contribution is off by the same 8.
top, default draw,    The late sample's clamp flag in lane 1 is compared with
survivor 14, lane 1   8189, so the capture record's sat bit is set for the
late clamp flag       unclamped values 8190 and 8191. The top bench's directed
from 8190             clamp edges round exactly to 8191 in lanes 4 and 5 only,
                      lane 1's to -8192, and none to 8190. Its random traffic put
                      no such value into a word that it checked, as the
                      survival shows. ``make test-lockstep-clamp-flag`` refuses
                      the fault with a capture of words at 8190, 8191 and
                      +-8192 on either sample, read back whole.
top (derivative),     Lane 2's bank A clock gate takes core_clk inverted at
default draw,         the cell's ``CLK`` pin, so the macro takes each request
survivor 21, bank A   at the falling edge inside the request's cycle, half a
clock gate ``CLK``    cycle before the rising edge that ends it. Writes and
inverted              reads see the same inputs in the same order, and only
                      the macro output moves half a cycle early. A read
                      followed by another in the next cycle then returns the
                      second word's bank A bits. The lane bench and the
                      lock-step bench refuse the fault. The top never sends a
                      lane two capture reads in consecutive cycles, which
                      ``make read-spacing`` proves, so no top bench can show
                      the mutant at the ports, and it stays a survivor.
====================  ==========================================================

The bank A fault was run as a planted copy of the RTL at commit 58e8b25.
``tests/faults/deep_bank_a_clock_inverted.patch`` inverts the clock at bank
A's wrapper in the deep lane, whose clock reaches the gate's ``CLK`` pin
alone. ``tests/faults/deep_top_lane2_bank_a_clock_inverted.patch`` plants
the same fault in lane 2 of the derivative's top, through a parameter of the
copy. ``tests/faults/run_bench_fault.sh`` runs every run of a level's design
file on such a copy with the simulator and the kit's cell models, at the
design file's core_clk period, and passes only if the runs named refuse the
fault. The results are given below.

==========================================  ==================  ==============================
Target or check                             Runs refusing       First refusal
==========================================  ==================  ==============================
``make test-deep-lane-bench-bank-a-clock``  3 of 6 (capture,    test=capture, cycle 2,203: the
                                            correct, bank)      read of word 0 in cycle 2,200,
                                                                followed by word 1, returns
                                                                word 1's bank A bits
``make test-deep-lockstep-bank-a-clock``    4 of 4 seeds, on    cycle 2,153 in every seed: the
                                            rsp_data            read of word 0 in cycle 2,150,
                                                                followed by word 127
Sign-off's faults check of the deep lane    caught by           cycle 2,203, as above
(``[[fault]]``, commit 82d1285)             test=capture
``make test-deep-top-bench-bank-a-clock``   0 of 12, MISSED     none
(lane 2 of the derivative's top)
==========================================  ==================  ==============================

A probe bound into the capture unit (``tests/faults/tiac_bank_read_gap_probe.sv``)
counts the bank reads and those in the cycle after another. On the clean
deep lane the capture run makes 2,121 bank reads, 2,100 of them back to
back, the correct run 2,066 (2,047) and the bank run 45 (44). The other
three runs have no back-to-back read, and they pass the fault. On the clean
derivative top the probe counted 18,646 bank reads over the eight lanes and
the twelve runs, none back to back, and the closest two were 11 cycles
apart. With lane 2's copy all twelve runs pass, so the target fails with
that miss and runs outside ``make signoff``.

The executor takes one command at a time (Design Specification, section 9).
Its issue state lasts one cycle and follows a decode, and the loop sends
only register reads, increments and restarts. ``make read-spacing`` proves
by k-induction on the executor, the loop and the control bus that no lane's
control port carries ``CAPTURE_READ`` in two consecutive cycles, with the
command word, the lane responses, both resets and scan_en free (1 s). The
clock gates are held open for the proof, so the executor's command word
loads a free input in every cycle, which allows more than the design does.
``make test-read-spacing`` gives the proof an executor that also issues in
its wait state and passes only if the assertion fails, which it did at
step 6 of the base case.

``make bank-clock-trace`` drives two 2048x39 wrappers from the same
requests, one with its clock inverted, and registers each macro output at
the second rising edge after the request's cycle, as the lane's read-data
register does. The lines below were printed at commit 58e8b25, each a
quarter period after its edge. A rising edge is named by the cycle that it
starts and a falling edge by the cycle that it lies in. Words 5 and 6 are
written in cycles 1 and 2 and hold a5a5a and 3c3c3 in their low 20 bits.
Word 5 is read alone in cycle 4, and words 5 and 6 back to back in cycles 8
and 9.

=============  ===========  =================  ===============  ===============
Edge           Request      Gated clock,       Macro output,    Register,
                            designed /         designed /       designed /
                            inverted           inverted         inverted
=============  ===========  =================  ===============  ===============
4, falling     read 5       0 / 1              x / a5a5a        x / x
5, rising      none         1 / 0              a5a5a / a5a5a    x / x
6, rising      none         0 / 0              a5a5a / a5a5a    a5a5a / a5a5a
8, falling     read 5       0 / 1              a5a5a / a5a5a    a5a5a / a5a5a
9, rising      read 6       1 / 0              a5a5a / a5a5a    a5a5a / a5a5a
9, falling     read 6       0 / 1              a5a5a / 3c3c3    a5a5a / a5a5a
10, rising     none         1 / 0              3c3c3 / 3c3c3    a5a5a / 3c3c3
11, rising     none         0 / 0              3c3c3 / 3c3c3    3c3c3 / 3c3c3
=============  ===========  =================  ===============  ===============

The designed gate passes the rising edge that ends the request's cycle. The
inverted gate's latch is open while core_clk is high and its AND gate takes
the inverted clock, so it passes the falling edge inside the cycle, with the
enable of that cycle. The gated clocks' rising edges therefore never fall
at the same instant. A single read's word is held until the register takes
it, but the second of two back-to-back reads replaces it half a cycle
before (edge 10).

The proof covers the top's request path only. ``make capture-compare``
runs the capture unit beside a copy with bank A on the inverted clock,
under random captures, resets, test mode cycles and reads, each read at
least two cycles after the one before. It compares the status outputs in
every cycle and each read's word at the read-data register. Four seeds of
1,000,000 cycles at commit 2949228 made 616,900 reads, 485,386 of them two
cycles after the one before, and gave no difference. ``make
test-capture-compare`` allows reads back to back and passes only if every
seed differs, as each did (first at cycles 1,114, 6,292, 6,985 and 2,638).
This is evidence, not a proof. Of the words compared, 5,917 were read
before they were written and hold unknown bits in both copies, which the
comparison counts as equal. The mutant's timing, with the macro clocked half
a cycle early, was not analysed.

4 Hand-off Constraints
======================

The hand-off SDCs of both levels are checked by ``make handoff`` as the
integration notes give it (TIAC Integration Notes, section 8.2): each is
timed in a clean session at SS and FF, and the worst setup and hold slack
of every port group must equal the routed session's within 1 ps. All 64
figures of the lane and 56 of the top were equal to the 0.01 ps printed
in run 028. For release 1.1.1 all of them agreed within 1 ps (run 040).
The hand-off of release 1.3, made from run 047's routed databases with
core_clk at 888 ps, passed the same check: all 64 figures of the lane and
56 of the top agreed to the 0.01 ps printed (TIAC Integration Notes,
section 8.2).

The check was seen to fail once on a bad input. ``make test-handoff-sdc``
raises the latest arrival of ``raw_data[11]`` in the lane's functional
hand-off SDC by 200 ps (``tests/cases/handoff_sdc_bad.sed``, one line
changed) and passes only if the check refuses that file on the raw_in
group alone. At 1.0 ns the edit took it from 600 to 800 ps, and the check
refused it with the results below (run 028).

============  ===========  ===========  ======
Group at SS   Routed (ps)  Clean (ps)   Result
============  ===========  ===========  ======
raw_in setup  +210.86      +10.86       FAIL
raw_in hold   +42.30       +42.30       PASS
other groups  14 figures   equal        PASS
============  ===========  ===========  ======

For release 1.3 the edit raises the 0.888 ns budget of ``raw_data[11]``
from 488 to 688 ps. On run 047's hand-off the check refused it on the
raw_in group alone: setup at SS read +255.61 ps routed and +65.13 ps clean
(FAIL), hold +14.58 ps both (PASS), and 15 of 16 figures agreed.

The derivative's lane is constrained by the engine's lane SDC, so its
functional hand-off SDC holds the same 488 ps budget on ``raw_data[11]``.
``make VARIANT=deep test-handoff-sdc`` applies the same case to
``tiac_deep_lane_func.sdc`` and must see the same refusal. Its figures
belong in the derivative's release run.

The check compares worst slacks by group, so a changed budget on a port
that is not the worst of its group can pass unseen if the change is
smaller than the port's margin to the worst. The check reads the sign-off
timer's reading of ``-reference_pin``, so a chip timer that reads the
reference pin's arrival another way is not covered (TIAC Integration
Notes, section 8.1).

5 Hold and Delay Cell Count
===========================

``make hold-cells`` counts the hold and delay cells of each routed level by
the endpoint class that each protects (``scripts/hold_cells.tcl``), and
gives the total over all levels, eight lanes and the top. ``make signoff``
runs it last. A cell counts when the repair named it ``hold*``, when the
flow named it as a delay stage (``*_delay_*`` off the clock tree), or when
it is one of the kit's HB delay cells. Latches are counted apart. A cell
whose class cannot be decided stops the count. The method and its limits
are in run 027.

The count was seen to fail once on a bad input. ``make test-hold-cells``
builds a small lane database with a delay cell whose input floats
(``tests/cases/hold_cells_floating.tcl``) and also gives the lane's own
database as the top. It passes only if the count stops on both with their
messages.

With ``VARIANT=deep`` the same targets count the derivative's levels. The
count takes the level's design and the name of its lane from the flow
(``DESIGN`` and ``LANE_DESIGN``), and a top's database must hold lanes of
that name, so the derivative lane's database given as the top is refused
in the same way.

In run 047 the count gave 576 hold and delay cells in the lane, 658 at the
top and 5,266 over all levels, with 2 lockup latches in the lane and 8 at
the top. Every cell was classed.

6 Release 1.1 Checks
====================

Release 1.1 changes the top's RTL (a latch stage after S1, and the reset
bypass from two kit cells), and the released testbench is locked: every
file of ``tb/`` and the seven vector files of ``tests/cases`` are as
released, and both benches pass unchanged on the RTL, the synthesized and
the routed netlists. The latch stage is covered by every top run, since
every sample passes it, and by the workload run's latency of 12 cycles.

The S1 latch check (``tests/latch/tiac_s1_latch_check.sv``) is bound into
``tiac_top_stream`` and watches the 193 outputs of ``u_pin_hold``. Each may
change only while S1's clock, which the specification gives the latches
(section 10.1), is low: in a time step in which that clock stands at 0 or
fell. A latch whose clock falls as its D changes updates in the step of the
falling edge, which therefore counts as low. The check reads S1's clock and
not the cell's ``CLK`` pin, since a fault on that pin moves the pin and the
output together. ``tests/latch/run_s1_latch_check.sh`` builds the released
top bench on the RTL with the check and runs every run of its design file
(eleven up to release 1.5, twelve from release 1.6); each must pass with
no refusal. Up to release 1.3 the runs took the bench's own default
period of 1.0 ns. From release 1.3.1 each run gets the core_clk period of
``designs/tiac_top.json`` (0.888 ns) as sign-off gives it, and the summary
names the period; in run 050 each run saw from 6,182 to 77,043 changes of
the outputs at 0.888 ns, none while S1's clock was high.
With ``--bad`` it builds the bench with the clock of latch 73 inverted at
the cell pin and passes only if the check refuses it; the check refused the
first change of that bit, at 149.5 ns of the workload run, a rising edge of
core_clk (run 039). The check runs on the RTL only: sign-off refuses a bench
that reaches inside the design, and both the netlists and the RTL that
sign-off's mutants run on are flattened, so the latches have no names
there. Sign-off's mutant check therefore still counts the inverted latch
clock as a survivor.

The scan chain trace (``flow/common/check_chains.py``) follows the lockup
latches of the top's chains and refuses one that is not clocked from the
leaf of the flop before it; ``make test-check-chains`` shows it failing on
such a netlist (``tests/cases/chains_lockup.v`` with one connection moved).
The scan shift simulation runs every chain of both levels through its
lockup latches, without cell delays, so it checks their places and not
their timing.

The top's stitch and tree stages match a synchronizer's first stage by its
name without the database's escapes. Each stops if a chain ends on a first
stage, which the tree stage checks after its leaf moves, or unless the rule
finds on the chains exactly the first stages of the synthesized netlist,
as many as the specification gives (section 11). ``make test-sync-ends``
reads a top after its scan stage, makes the same count and plants each
first stage at the start and at the end of a chain of ten other flops. The
end check must refuse all 32 chains. CI runs the test at both tops. It was
seen failing with the end check disabled and with the rule matched on the
escaped names. The test reaches neither stitch's end swap nor the leaf
move, which only a build exercises.

Weakness found by the review of the latch stage (LR-4): a latch whose clock
pin is stuck at 0 stays open and passes its bit a cycle early. A
zero-delay scan capture cannot detect it, so 193 such faults are
untestable by scan, as were the faults of the delay lines that the latches
replace. Only an at-speed functional pattern finds them.

The scan shift check (``scripts/scan_shift.sh``, ``make scan-shift`` and
``make scan-shift-top``) takes each chain's length and polarity from the
stitch stage's chain report. It stops unless the lengths add up to the scan
flops of the netlist, with no flop left outside the chains, and then shifts
a pattern through every chain of the stitched netlist. After a passing run
it writes the lengths that it confirmed, with each chain's scan input and
output and whether it inverts, to ``chains_confirmed.txt`` in its work
folder (``build/ownchecks/scan/lane`` and ``top``), together with the hash
of every netlist that it read. The hand-off carries that report and stops
if it is missing, names another netlist or is older than the routed one
(TIAC Integration Notes, section 8). Scan shift is not cycle-exact against
earlier releases, because the chain lengths follow the flop count, so the
lengths of each release are published in the integration notes and the
hand-off as this check reads them from the stitched netlist.

``make test-scan-shift`` gives the lane check three faulty inputs, and each
must fail without leaving a report of confirmed chains. The faults and the
refusals are given below.

=================  ==========================================================
Option             Fault and refusal
=================  ==========================================================
``--bad``          chain 0 one flop longer, chain 2 one shorter and chain 1
                   of the other polarity, refused by the shift on exactly
                   those three chains
``--bad-count``    chain 3 one flop longer, refused by the flop count before
                   the shift
``--bad-netlist``  scan input of the last flop of chain 4 tied low in a copy
                   of the netlist, refused by the shift on chain 4 alone
=================  ==========================================================

With ``VARIANT=deep`` the reset check (``make xcheck`` and ``make
test-xcheck``), the scan shift and its test run the derivative's levels,
named ``deep_lane`` and ``deep_top`` in ``scripts/xcheck.sh`` and
``scripts/scan_shift.sh``. They use the engine's benches, which then
instantiate ``tiac_deep_lane`` or ``tiac_deep_top`` with an 11-bit
``ctl_addr`` and read the 2048x39 capture model. The confirmed chains of
the derivative are written to ``build/ownchecks/scan/deep_lane`` and
``deep_top``. The reset check of the derivative top does not compare the
ID that it reads, which the top bench checks.

On the routed netlists of the integration build of release 1.5's candidate
(run 065) the check passed the lane with 2,439 flops on 8 chains and the
top with 25,270 flops on 10 chains, and the test refused all three faulty
inputs. A shift run whose lengths differ from the description is also
refused when the report is written. That refusal was seen once with a
stand-in for the simulator that reported chain 3 one flop short, and it is
not part of the test.

7 Release 1.2 Checks
====================

Release 1.2 makes the output clamp symmetric (-8191 to 8191). The reference
model and both benches moved to the new clamp with the RTL. The figures of
this section come from sign-off runs with the changed RTL, and run 043, the
release run, gave the same mutant and coverage figures at both levels.

7.1 Clamp edges
---------------

Directed checks drive rounded values onto both sides of each clamp bound
and onto the code -8192 itself. They are given below.

====================  ==============================  ======================================
Run                   Stimulus                        Checked
====================  ==============================  ======================================
lane: test=correct,   rounded 8191, 8192, -8191,      ``corr_data`` and the capture row with
every TAP_PAIRS       -8192, -8193 and -16380 on the  its sat tag, 36 words on ``corr_data``
                      early sample, the late sample   and 18 capture rows
                      and both
top: test=capture     an edge stream in all eight     ``ddc_data`` and 24 capture rows a
                      lanes (-8191, -8192, -8193,     lane, 25,604 DDC words and 192 rows
                      -16380, 8191, 8192, 8193)       in all, and 2,408 reads of written
                                                      capture rows for -8192
====================  ==============================  ======================================

No valid word of ``corr_data`` or ``ddc_data`` may carry -8192. The check
for -8192 in the capture record reads written rows only, since a row never
written returns the SRAM's power-up contents. The top's capture run now
takes 62,086 cycles.

The new checks were seen to fail on two bad inputs. On the clamp of release
1.1.1 the lane bench found -8192 on ``corr_data`` where -8191 was expected,
and the top bench found -8192 on ``ddc_data``. On an RTL with only the old
flag compare, the sat bit was 0 where 1 was expected.

7.2 Mutants and coverage
------------------------

The mutant and coverage figures with the changed RTL are given below.

========================  =====================  =====================
Figure                    Lane                   Top
========================  =====================  =====================
Mutants, all / control    30 of 30 / 20 of 20    28 of 30 / 20 of 20
Lines covered             298 of 298             899 of 903
Branches covered          88 of 88               383 of 388
========================  =====================  =====================

The two survivors of the top are those of section 3 (the S1 latch clock and
the executor's epoch), and they are unchanged. No mutant of the random
draw fell in the clamp or flag logic, so only the hand-made faults of
section 7.1 test it.

7.3 Vectors
-----------

The correction vectors were made again from the changed model.
``correct_t4.hex``, ``correct_t6.hex`` and ``correct_t8.hex`` changed only
in lines whose result was -8192 (80, 79 and 73 lines). The loop and
skew-only stream and expect files are byte for byte unchanged, since their
stimulus never nears full scale.

7.4 Sign-off of the change
--------------------------

Sign-off's equivalence check takes a synthesis of the changed RTL as the
lane's reference netlist, and its bench runs on the changed routed netlist.
A first three-level mapping whose flag detect ignored bit 0 was refused
by both (run 042). The equivalence check found ``u_datapath.corr_sat``
different, and the bench on the routed netlist found the sat bit of a
capture row wrong. The flag detect now includes bit 0 low (TIAC Integration
Notes, section 9.3).

In run 043 the equivalence check proved all 2,894 registers of the changed
lane against the synthesis of the changed RTL. The rtl check against the
RTL itself passed with 379 of 9,108 compare points resting on 20,000
random cycles. The job result was run again on both: the lane's bench read
back all 512 words of a record within 3 cycles of each request on the RTL,
and its capture test passed on the changed routed netlist from every
seed.

7.5 Listed misses
-----------------

Two unit benches fail, as they did on release 1.1.1. No make target or CI
step runs them, and they stay in as listed misses. They are given below.

=====================================  ==========================================
Bench                                  Failure
=====================================  ==========================================
``tb/unit/tiac_lane_ctrl_unit_tb.sv``  holds its reference at 6 taps while the
                                       build has 8, and gives 4,077 errors
``tb/unit/tiac_top_unit_tb.sv``        expects the ID 0x7AC10006 and reads
                                       0x7AC10008, which fails 3 checks
=====================================  ==========================================

Both were brought to the build's values after release 1.2 and are now run
on every landing (section 8).

8 Unit Benches
==============

The six benches of ``tb/unit`` each check one block on the RTL against a
reference of their own. ``make unit-benches`` runs them
(``scripts/unit_benches.sh``), and CI runs it on every landing. A run
passes when the simulator exits 0 with BENCH PASS and no BENCH FAIL. Each
bench takes the build's values from the RTL: the lane control bench reads
TAP_PAIRS from the lane and computes its taps from the formula of the
specification (section 3.2), and the top bench expects the ID 0x7AC100
over the lanes' TAP_PAIRS. ``make test-unit-benches`` builds each bench
with one fault planted in a copy of one RTL file and passes only if the
bench refuses it with its own message. The benches, their checks and their
faults are given below.

=====================  ==============================  ==============================
Bench, runs            Checks                          Planted fault, refused by
=====================  ==============================  ==============================
lane control, 1        ``corr_data`` of every pair,    tap H[8] at -2, not -3
                       every request code and          (``tiac_lane_derivative.sv``);
                       register, profile bank,         ``corr_data`` differs
                       capture read-back, estimator
                       sums
lane datapath, 2       every pair, valid, clamp flag   the clamp of release 1.1.1,
seeds                  and raw pair; each clamp edge   -8192 to 8191
                       hit; the taps' formula          (``tiac_lane_correct.sv``);
                       against the table               a pair differs
loop, 5 tests          every request and increment,    the rounding half dropped
                       zero-sum and range rules,       (``tiac_loop.sv``); an
                       aborts, enable, slow grants     increment differs
top, 1                 the DDC stream at latency 12,   the ID 0x7AC10006 of a
                       every top register, lane        six-tap build
                       registers, bank, profiles,      (``tiac_executor.sv``); the
                       capture, unknown codes, core    ID read differs
                       reset with responses open,
                       back-pressure
loop pass, 6 runs a    coefficient writes of OFFSET,   the executor's hold of a
design (engine and     GAIN and SKEW, one lane and     write taken out; sums move
derivative top)        all, profile loads and profile  (RD-1). The hold of a commit
                       saves, aimed after each of the  taken out; a pass delivers
                       eight increments of a pass      1 to 7 of its increments.
                       (saves also before the first);  The hold of a save taken
                       sums of gains and skews,        out; no pass count fits the
                       written values, whole passes,   saved sets (RD-6)
                       a load with a parity error,     (``tiac_executor.sv``)
                       saved words with one pass
                       count in all lanes and the
                       loop's sums
record, 1 a lane       second CAPTURE_START 511, 512   the old record complete term
(engine and            and 513 cycles after the first  (``tiac_lane_capture.sv``,
derivative lane)       (2,047 to 2,049), STATUS in     ``tiac_deep_lane_capture.sv``);
                       every other cycle through the   STATUS reads 0x1003 (RD-2)
                       new record
=====================  ==============================  ==============================

The 23 runs pass in about 22 s and the 12 faults are refused in about 12 s
(release 1.7.2). A saved profile is read back in every lane and must hold,
in all of them, the set that the lane held after one number of whole
passes, taken from the bench's own history of each lane's set. A save
position counts only where the pass moved a lane on each side of it,
since a split there would not differ from a whole set. The loop pass bench reads the executor's and the loop's
state through hierarchical references to aim its requests, so a renamed
signal fails it, and it slows one cfg_clk low phase to reach every
position of a pass, since the two clocks are locked in phase.

9 Release 1.3 Checks
====================

Release 1.3 times core_clk at 0.888 ns (1.125 GHz) and rebuilds both levels
in full. The released testbench stays locked, and both benches run at
0.888 ns in sign-off. The checks that release 1.3 added and the run that it
could not pass are given below.

9.1 1.0 GHz bin
---------------

The 1.0 GHz grade is a bin of the same layout and has no sign-off of its
own. ``make bin-timing`` times the final databases of both levels with
core_clk at 1.0 ns and every other constraint as written, on the flow's
extraction. It is a record, not a check, and no figure of it is judged. In
run 047 every setup figure rose by the 112 ps of period and every hold
figure was as at 0.888 ns (TIAC Integration Notes, section 3.1). The
benches are not run at 1.0 ns in sign-off. The top bench of release 1.3.1
passes both capture runs at 1.0 ns as well as at 0.888 ns (run 049).

9.2 Capture locator check (release 1.3 only)
--------------------------------------------

This check stood in for the top bench's capture runs in release 1.3 and
left with the bench's new locator in release 1.3.1 (section 10). The top
bench found each new capture record by the one adc cycle whose raw
pairs match word 0 of every lane. ``make capture-locator``
(``tests/capture_locator``) runs the bench's two capture runs at the
configured core_clk period with a copy of the bench whose locator matches
capture words 0 to 2 of every lane and requires exactly one matching cycle
(``locator.patch``). Every run must end in BENCH PASS.

``make test-capture-locator`` inverts bit 12 of every captured raw pair in
a copy of ``rtl/tiac_lane_capture.sv`` and runs the first capture run with
the patched bench. It passes only if the run fails. ``make
capture-locator-locked`` runs the released bench on the same two runs and
reports them without judging. The results of run 047 at 0.888 ns are given
below.

=========================  ==========================  =====================================
Target                     Runs                        Result
=========================  ==========================  =====================================
capture-locator            test=capture, seeds 3, 10   2 of 2 pass
test-capture-locator       test=capture, seed 3        refused: words 0 to 2 match no
                                                       common adc cycle
capture-locator-locked     test=capture, seeds 3, 10   1 of 2 pass (seed 3 fails,
                                                       section 9.3)
=========================  ==========================  =====================================

The check shows that the record which the RTL writes at 0.888 ns is the
one that the bench expects. It runs on the RTL only, not on the netlists.

9.3 Listed miss of release 1.3
------------------------------

The miss below was closed in release 1.3.1 (section 10).

The locked top bench fails its run test=capture, seed 3, at 0.888 ns. In
its clamp edge stream every third cycle carries the same word 0 in every
lane, so a record that starts on such a cycle matches 21 cycles, and the
bench takes the first and checks rows 21 cycles off (40 errors). The cycle
on which a record starts follows from when the start command crosses from
cfg_clk, so it moves with the core_clk period. The same bench passes the
run at 1.0 ns and 0.95 ns and fails it at 0.9 ns and 0.888 ns (run 046).
The bench is locked for the release and was not changed.

Sign-off lists the run, its gate-level runs on the synthesized and routed
netlists, and the top's coverage and mutant checks as open
(``signoff/pending``). The coverage and mutant checks need every bench run
to pass first, so in run 047 they were not judged at all. The top's
coverage and mutant figures of release 1.3 are therefore unknown, and the
top is not signed off. The lane's bench, coverage, mutant and gate-level
checks all passed. Every other run of the top bench passed on the RTL and
both netlists.

9.4 Cells of all levels
-----------------------

``make cell-count`` counts the cells of all levels, eight lanes and the
top's own, without taps, fill, decap, buffers and delay cells, from the
routed DEFs. ``make test-cell-count`` gives it a lane DEF whose declared
component count is one short, and passes only if the count refuses it.
Both were added to ``make signoff`` after the commit of run 047. The count
was run on run 047's build by hand and gave 115,714 cells (a lane 12,619,
the top 14,762). The test was not run on that build.

10 Release 1.3.1 Checks
=======================

Release 1.3.1 changes the top bench's record locator and nothing else of the
bench, the RTL, the constraints, the flow or the limits, so both levels'
layouts are those of release 1.3 (run 050 against run 048).

10.1 Record locator
-------------------

The locator reads words 0 to 2 of every lane's new record and takes the one
adc cycle ``c`` on which word ``j`` of each lane holds the raw pair of cycle
``c + j``; it fails the run when no cycle matches and when more than one
does. Word 0 alone is not enough, because the clamp edge stream repeats its
word 0 in every lane every third cycle, and the cycle on which a record
starts follows the start command's crossing from cfg_clk, so it moves with
the core_clk period (section 9.3). ``git diff aaadbde -- tb/tiac_top_tb.sv``
touches only the task ``locate_record`` and its comment.

Reading two more words of each lane makes each record's readback 16
commands longer, so the later records of a run start on other cycles than
with the released bench. A copy of the bench that also counted the cycles
on which word 0 alone matches (run 049) ran the capture test on seeds 3 and
10 to 14 at 0.888, 0.9, 0.95 and 1.0 ns: in all 240 records words 0 to 2
matched exactly one cycle and every run passed, while word 0 alone matched
20 cycles in four records (seed 14 at 0.888 ns, seeds 3, 12 and 13 at
0.9 ns).

With the longer readbacks, no record of sign-off's two capture runs (seeds
3 and 10) starts on a repeating word 0 at 0.888 ns or at 1.0 ns, so
sign-off's runs do not make the locator choose among cycles with the same
word 0. ``make locator-probe`` (``tests/locator``) runs two of the probes'
cases that do, seed 14 at 0.888 ns and seed 3 at 0.9 ns, with a copy of the
bench that also counts the cycles matched by word 0 alone
(``count.patch``). Each run must pass with at least one record that word 0
alone matches on more than one cycle. ``make test-locator-probe`` cuts the
copy's comparison back to word 0, with its reads unchanged, and passes only
if both runs are refused. Both are in CI and ``make signoff``, on the RTL
only.

===================  ===================================  =======================================
Target               Runs                                 Result (run 051)
===================  ===================================  =======================================
locator-probe        test=capture, seed 14 at 0.888 ns,   both pass, each with one record that
                     seed 3 at 0.9 ns                     word 0 alone matches on 20 cycles and
                                                          words 0 to 2 on one
test-locator-probe   the same runs, comparison on word 0  both refused: words 0 to 2 match 20
                                                          adc cycles
===================  ===================================  =======================================

10.2 Faults
-----------

Sign-off's faults check plants two faults in a copy of the project in every
sign-off run of the top, and each must turn run test=capture, seed 3 from
pass to fail:

===============  =============================  ==========================================
Fault            Change                         Run test=capture, seed 3 at 0.888 ns
===============  =============================  ==========================================
locator_word0    the locator cut back to        fails: words 0 to 2 match 21 adc cycles
                 reading and comparing word 0,  (40 errors); the bench as released in 1.3
                 as released in 1.3             took the first and checked rows 21
                                                cycles off
capture_raw_bit  bit 12 of every captured raw   fails: words 0 to 2 of the eight lanes
                 pair inverted in the capture   match no common adc cycle (11 errors)
                 RTL
===============  =============================  ==========================================

The patches are ``tests/faults/locator_word0.patch`` and
``tests/faults/capture_raw_bit.patch``, named under ``[[fault]]`` in the
top's sign-off configuration.

A locator that compared only word 0 but still read three words passed the
run, since the longer readbacks move the record start off a repeating
cycle (run 049); the fault therefore cuts the reads back as well, which
gives the record starts of the released bench.

10.3 Runs at both grades
------------------------

The bench's two capture runs pass at 0.888 ns in sign-off and at 1.0 ns
(run 049, the project's simulator). The S1 latch check runs at 0.888 ns
(section 6). The top's coverage and mutant figures of release 1.3.1 are in
section 2, and its two survivors in section 3.

11 Release 1.4 Checks
=====================

Release 1.4 gates each SRAM's clock with its chip enable, inside the SRAM
wrappers. The benches, the SRAM models and the vectors stay locked, so the
change is judged by the locked runs alone: the lane's 9 and the top's 11
runs pass on the RTL and both netlists (run 057). The macro models hold
their read data while ``ce_in`` is low, so a missing edge in an idle cycle
is not seen at any port, and sign-off's equivalence proves each netlist
against the changed RTL.

A mutant that forces a new gate open is equivalent to the design and
cannot be caught. None was drawn in run 057: the lane caught 30 of 30
mutants and 20 of 20 in control logic, with lines and branches 100%
covered, and the top 28 of 30 and 20 of 20, its two survivors the same as
in release 1.3.1 (section 3). A mutant that stops a gate would lose writes
and reads and is caught by the capture and bank runs.

The SRAMs have no reset, so the new gates need no reset term (review
PW-2). The four-state reset runs (``make xcheck``) and the benches' reset
runs from a random start pass gate-level with the gates in (run 057).

12 Release 1.4.1 Checks
=======================

Release 1.4.1 changes the layout flow alone, on the RTL, benches, models,
vectors and limits of release 1.4, so the locked runs judge it unchanged:
the lane's 9 and the top's 11 runs pass on the RTL and both netlists, the
lane catches 30 of 30 mutants (20 of 20 in control logic) with lines and
branches 100% covered, and the top 28 of 30 and 20 of 20, with the same
two survivors (run 061).

The hold and delay cells are counted by ``make hold-cells`` on the release
run, against release 1.3's 576 a lane and 658 at the top: 345 and 603.
The count now puts delay cells behind the S1 latches with the S1 to S2
class, since the top's repairs had padded such paths in some tries (run
059); before, they stopped the count with cells of no class. Its test
(``make test-hold-cells``) still refuses a floating delay cell and a
database of the wrong level.

``make lane-hold-paths`` and ``make top-hold-paths``
(``scripts/hold_paths.tcl``) list the endpoints under a hold margin by
class with their clock latencies and Vt. They read causes for the run
records and judge nothing, so they carry no test of their own.

Three flow steps change what the scan chains hold: lockup latches go in
after the tree stage's hold repair, the lane's input registers get leaves
of their own, and the top's S1 branch is built from SLVT buffers. The
chain trace (``make lane-check-chains``, 2,895 flops on 8 chains with 8
lockup latches, each on the leaf of the flop before it) and scan shift
through all 8 lane and 10 top chains pass on run 061's netlists. The S1
latch check at 0.888 ns passes with the SLVT branch and still refuses the
inverted latch 73 clock.

13 Lane Lock-step Bench
=======================

Release 1.5 moves register boundaries inside the lane while its ports stay
cycle-exact. The lock-step bench (``tests/lockstep``) runs the lane RTL of
the working tree beside release 1.4.1's lane RTL, drives both with the same
inputs, and compares their outputs in every cycle. ``make lane-lockstep``
takes the lane files and SRAM models of commit 52b6678 from the
repository's history with git, prefixes every module in them with
``base_`` so that both lanes elaborate together, and runs the bench in the
simulator on four seeds of 200,000 cycles each. The commit is set once, as
``LOCKSTEP_BASE`` in ``scripts/lockstep.mk``.

13.1 Comparison
---------------

The outputs below are compared four-state (an X must match an X) in every
cycle from the release of the first reset, valid or not. Before that
release the registers without reset hold their power-up X. The first cycle
with a difference stops the run with its cycle number, port and both
values, and the simulator then exits non-zero. A differing response is
also printed with the request that it answers (code, address and cycle).
An X that both lanes show compares equal and proves nothing, so a run also
fails when release 1.4.1's lane gives X on a compared port in any cycle. A
copy of the bench that drove one raw sample to X for one cycle was refused
that way, with 2 cycles of X on ``corr_data``.

=============================================  ====================================
Ports                                          Compared
=============================================  ====================================
corr_data, corr_valid                          every cycle
rsp_valid, rsp_src, rsp_epoch, rsp_err,        every cycle
rsp_data, rsp_window
scan_out                                       never
=============================================  ====================================

``scan_out`` is left out because scan shift is not cycle-exact across
releases, since the chains change length with the flop count. ``scan_en``
and ``test_mode`` are held at 0, and ``scan_in`` at 0.

13.2 Stimulus
-------------

Every cycle carries a random raw word with random gaps of 1 to 8 cycles in
``raw_valid``, short runs of words at the clamp, and random neighbour
samples with random gaps in ``nbr_valid``. The bank is filled first,
profiles 0 to 8 with good parity and about one in six of the others with
bad parity. The bench then runs each scenario below once and draws them at
random until the cycle count is reached. The short full-scale window and
the clamp edges run once, before the spacing scenarios, and are not drawn
again. The control port sees every request code from 0 to 15, with random
address bits above each field, random ``ctl_src`` and ``ctl_epoch``, and
random fields while ``ctl_valid`` is low.

=====================  ==============================================================
Scenario               Stimulus
=====================  ==============================================================
traffic                20 to 200 cycles of random requests over all codes
spacing                a profile of good parity staged and committed in cycle t, and
                       one INCREMENT in cycle t + d, d from 1 to 5, with reads or idle
                       cycles in the others; STATUS must then give the committed
                       profile
burst                  the same commit with an INCREMENT in every cycle t + 1 to t + 5
window                 WINDOW_LOG2 written with 0 to 9, and reads alone until the
                       window has ended
full-scale window      one window of 2^16 cycles with every word at the clamp and the
                       neighbours at 8191 or -8191, all high, all low or of random
                       signs (seed modulo 3), so that every accumulator reaches the
                       largest sum of the longest window
short full-scale       one window of 2^8 cycles at the clamp, all high or all low
window                 (seed modulo 2), so that every cycle adds the same terms to
                       each sum; SUM_Y, SUM_P and SUM_C are then read
clamp edges            C = 0 and x - O = 4095 or -4095, with the gain that rounds
                       to 8190, 8191, 8192, -8190, -8191 and -8192 in turn for 24
                       cycles each while a capture runs. Successive words carry
                       the value on the early sample, the late sample or both,
                       the other sample at raw 0. All 512 words are then read back
capture                CAPTURE_START, random requests and refused reads for 519
                       cycles, then STATUS must give the record complete, and words
                       0, 127, 128, 255, 256, 383, 384 and 511 back to back with
                       random others are read
reset                  rst_n low for 46 cycles (40 ns at 0.888 ns) in random traffic,
                       1 to 6 cycles after a commit and its increments, or with a
                       committed profile active; STATUS must then give profile 0
=====================  ==============================================================

A run fails when any count printed at its end is zero: commits, each
spacing from 1 to 5, bursts, full-scale windows of both lengths, windows,
captures, capture words read, refused reads, resets in traffic, with a
profile active and after a commit, and requests of each code. The capture
words read back are also counted by the value of each sample, where the
other sample of the pair lies within -8180 to 8180 and so owns the pair's
sat bit. Each sample must be read at least once at 8190, 8191, -8190 and
-8191 unclamped, and at 8191 and -8191 clamped. A copy of the bench that
tried 8189 in place of 8190 stopped with "no word read with the early
sample alone at 8190". The stimulus does not depend on the lanes' outputs,
so one seed drives any lane with the same inputs.

13.3 Results
------------

The four seeds of ``make lane-lockstep`` at commit 50953fa (one CPU) gave
the figures below, the same in each of two runs of the target. Every run
passed, in 3 to 5 s each and 18 to 21 s for the four.

==========================  ==========  ==========  ==========  ==========
Count                       Seed 1      Seed 2      Seed 3      Seed 4
==========================  ==========  ==========  ==========  ==========
cycles compared             200,064     200,033     199,987     199,980
cycles with X               0           0           0           0
valid pairs                 148,158     147,956     147,572     145,844
responses                   58,699      55,937      55,611      56,856
commits checked             242         255         278         292
spacing, each of 1 to 5     30 to 37    26 to 48    32 to 44    26 to 54
bursts                      79          85          80          85
windows                     86          111         116         94
full-scale window, 2^8      low         high        low         high
full-scale window, 2^16     low         signs       high        low
captures                    96          78          82          77
capture words read          3,861       3,127       3,202       3,217
late alone at 8190          32          32          33          32
late alone at 8191          34          31          32          31
late alone, clamped 8191    102         74          78          96
resets                      226         234         260         286
==========================  ==========  ==========  ==========  ==========

13.4 Planted faults
-------------------

Each target below plants one patch from ``tests/faults`` in a copy of the
lane and passes only if every seed is refused with a difference on the
port named. The second and third faults are the new survivors of the top's
mutant check (section 3). The top's clamp flag mutant sits in one instance,
so its patch gives ``tiac_lane_correct`` a parameter for the flag's bound
and sets it in ``u_late`` alone. The SUM_C patch inverts the register's
output through an XOR after it, which behaves as the mutant does. The
cycles of the first difference at commit 50953fa are given in the table,
each target taking about 2 s for the four seeds.

=============================  =============================  ===========  ==========================
Target and patch               Fault                          Port         First difference, seeds 1
                                                                           to 4
=============================  =============================  ===========  ==========================
``test-lane-lockstep``,        gain one cycle late at the     corr_data    cycles 93, 102, 92, 106
``lane_gain_slip``             datapath's input
``test-lockstep-sum-c``,       bit 3 of the estimator's       rsp_data     cycles 1,274, 1,427,
``estimator_corr_low_bit3``    ``corr_low`` inverted at the   (SUM_C)      1,004, 1,480
                               register's output
``test-lockstep-clamp-flag``,  late sample's clamp flag set   rsp_data     cycles 1,813, 1,966,
``late_clamp_flag_8190``       from 8190                      (capture     1,940, 2,019
                                                              word 8)
=============================  =============================  ===========  ==========================

The SUM_C fault is refused at the short full-scale window in seeds 1, 2
and 4. Every cycle there adds the same term, whose bit 3 is 0 at all high
and 1 at all low, so SUM_C moves by 8 (0fff000c against 0fff0004 high,
f000fff4 against f000fffc low). Seed 3 is refused earlier, at the end of
the first window scenario. The clamp flag fault is refused at word 8 of
the edge record, where both samples are 8190 and the sat bit is read as 1.

Before the short window and the clamp edges were added (commit 8471c03),
the bench already refused the SUM_C fault in every seed, but later and by
the seed's draw: in the long window of one sign (cycles 67,068 and 67,263,
seeds 1 and 4), in a window drawn at random (72,130, seed 2) and in the
first window scenario (1,004, seed 3). It passed the clamp flag fault in
all four seeds, since no word read back held a late sample at 8190 or 8191
beside an unclamped early one. ``make test-lockstep-clamp-flag`` failed on
that bench, as it must.

Two further copies of the lane, kept as probes and not as tests, were
refused in all four seeds on rsp_data: the late sample's flag set from
-8190 (capture word 86) and the early sample's flag set from 8190 (word 8).

A copy of the lane whose accumulators kept one bit fewer passed the random
traffic and was refused at the end of the full-scale window of 2^16 cycles
on seeds 1 to 3, with SUM_P differing. That copy was a probe and is not
kept as a test.

13.5 Runs and limits
--------------------

The four targets run in ``make signoff``. ``make ci`` runs them where the
checkout holds commit 52b6678. A shallow checkout does not, so CI then
prints one line that the four steps were not run and why, and counts them
as skipped. Without the commit ``make lane-lockstep`` fails with that
reason, and it never passes silently.

The bench compares two RTL descriptions, so a fault present in both is not
seen, and the lane's benches and the reference model stay the judges of
function. It runs the RTL only, at TAP_PAIRS 8, and covers neither scan
shift nor test mode. The neighbour samples are random, not the returns of
the lanes beside it. Windows longer than 2^9 cycles are run once a seed, at
2^16, and the short full-scale window once at 2^8. The clamp edges are
reached through the gain product with C = 0, so an edge reached through the
skew product is left to random traffic. The planted faults edit
``rtl/tiac_lane.sv``, ``rtl/tiac_lane_estimator.sv``,
``rtl/tiac_lane_correct.sv`` and ``rtl/tiac_lane_datapath.sv``, and must be
made again when the lines that they touch change.

13.6 Deep-capture lane
----------------------

The deep-capture lane keeps the engine's function cycle for cycle outside
its record. ``make deep-lockstep`` runs ``tiac_deep_lane`` beside release
1.5's lane RTL (commit 8b8a7b2, set as ``DEEP_LOCKSTEP_BASE``), which the
runner takes from the repository's history and prefixes as above. The
bench is ``tests/lockstep/tiac_deep_lane_lockstep_tb.sv``, and it runs on
the same four seeds of 200,000 cycles with the traffic, scenarios and
counts of section 13.2. The engine's lane takes ``ctl_addr[8:0]``. Every
request but CAPTURE_READ carries zero in ``ctl_addr[10:9]``, and capture
reads take word addresses from 0 to 2,047.

The ports of section 13.1 are compared in every cycle, with the two
exceptions below, which differ by design. The capture bits are those of
STATUS, bit 0 (capture running) and bit 1 (record complete). Offsets count
from the cycle in which CAPTURE_START is sent.

==========================================  ====================================
Response left out of the comparison         Checked instead
==========================================  ====================================
STATUS bits [1:0] of a read sent 514 to     both lanes' bits against the record
2,049 cycles after a start                  model, at 512 and 2,048 words
rsp_data of a CAPTURE_READ of words 512 to  the deep lane's word against the
2,047                                       record model
==========================================  ====================================

The record model gives the capture's timing as follows. A start sent in
cycle c takes effect in cycle c + 2, writes the word of cycle c + 2 + k to
word k in cycle c + 3 + k, and a record of N words runs up to cycle
c + N + 2 and is complete from c + N + 3. ``rst_n`` low in cycle x ends
the record from cycle x + 2, and a new start replaces it from its own
cycle c + 2. The word of each cycle is taken from the inputs of the
engine's capture unit (tag, sat bit, valid bit, corrected pair and raw
pair), so the model holds the record as release 1.5 would build it at
2,048 words. Every response of the deep lane must come 3 cycles after its
request, every CAPTURE_READ of the deep lane is checked against the model
(the word, or a refusal with zero data while the record runs), and every
STATUS read of either lane is checked against the model at its own depth.

CAPTURE_READ is sent only where both lanes refuse it or both accept it, so
never in the window above. In the capture scenarios STATUS is read in every
cycle from 504 to 520 and from 2,040 to 2,056 after the start, across the
ends of both records. Two scenarios are added: a capture started again
after 1 to 2,052 cycles of a first one, and a reset 1 to 2,052 cycles into
a capture. The clamp edge record runs for 2,048 words and is read back
whole. A run fails unless every word from 0 to 2,047 has been read and
checked, and unless restarts, excluded reads of both kinds, resets in a
capture and resets after the engine's record is complete have all
occurred. A difference no longer stops the run at once. Up to eight are
printed with their cycle, port and values, and the run stops at the eighth
or 64 cycles after the first.

The four seeds at commit e0e2f4d (one CPU, 14 s for the four) gave the
figures below, with the zero-delay model of the 2048x39 macro that
sign-off names (``tb/models/fakeram7_2048x39.sv``). Every STATUS read that
was left out lay between 514 and 2,049 cycles after its start, and the
reads at 513 and 2,050 were compared in every capture scenario.

==========================  ==========  ==========  ==========  ==========
Count                       Seed 1      Seed 2      Seed 3      Seed 4
==========================  ==========  ==========  ==========  ==========
cycles compared             200,875     199,998     201,881     200,739
cycles with X               0           0           0           0
valid pairs                 154,393     154,526     155,635     155,870
responses                   48,045      47,916      48,285      47,576
commits checked             64          57          77          49
bursts                      17          18          28          20
captures (restarted)        37 (15)     35 (17)     36 (20)     39 (20)
capture words checked       4,368       4,189       4,265       4,137
reads refused               9,010       8,818       9,040       9,508
STATUS reads checked        2,739       2,671       2,760       2,686
STATUS bits left out        1,025       958         973         1,037
reads of words 512 to       7,364       7,228       7,326       7,598
2,047 left out
resets                      91          75          79          52
resets in a capture         35          37          30          19
==========================  ==========  ==========  ==========  ==========

Each target below plants one patch in a copy of the deep lane and passes
only if every seed is refused on the port named. Each takes about 2 s for
the four seeds.

====================================  ==============================  =========  ===========================
Target and patch                      Fault                           Port       First difference, seeds 1
                                                                                 to 4
====================================  ==============================  =========  ===========================
``test-deep-lockstep``,               gain one cycle late at the      corr_data  cycles 107, 94, 92, 181
``deep_gain_slip``                    datapath's input
``test-deep-lockstep-clamp-flag``,    late sample's clamp flag set    rsp_data   cycles 5,086, 4,994, 4,897,
``late_clamp_flag_8190``              from 8190                                  4,881 (capture word 8)
``test-deep-lockstep-bank-b``,        bank B written with word bits   rsp_data   cycle 2,153 (capture
``deep_bank_b_slip``                  [63:38]                                    word 0)
``test-deep-lockstep-complete``,      record complete set at the      rsp_data   cycle 2,133 (STATUS, 2,049
``deep_record_complete_2046``         write of word 2,046                        cycles after the start)
``test-deep-lockstep-bank-a-clock``,  bank A's clock gate on the      rsp_data   cycle 2,153 (capture word 0,
``deep_bank_a_clock_inverted``        inverted clock                             read back to back)
====================================  ==============================  =========  ===========================

The bank A clock fault was added for release 1.6.1 and refused at commit
58e8b25. Its first difference, in every seed, is the read of word 0 in
cycle 2,150, which the read of word 127 follows in the next cycle (section
3).

The record complete fault shows only in a STATUS read that the comparison
leaves out, so the record model alone refuses it. A copy of the deep lane
whose reads took word addresses with bit 10 low, kept as a probe and not as
a test, was refused by the record model alone on reads of words 1,024 to
2,047 in both seeds tried.

The deep lane's refusal of CAPTURE_READ from 514 to 2,049 cycles after a
start is not reached by this bench, since the engine accepts those reads.
The record model takes its words from the engine's capture inputs, so a
fault in the tag, the datapath or the raw pair delay, which both lanes
share, is seen by neither comparison. The bench's targets run in ``make
signoff``, and ``make ci`` runs them where the checkout holds commit
8b8a7b2, as in section 13.5.

14 Release 1.5 Checks
=====================

Release 1.5 changes the lane's RTL, synthesis and outline and the top's
repeaters and outline, on the locked benches, models and vectors of
release 1.4.1. On the release run (run 068) the lane's 9 runs and the
top's 11 pass on the RTL and both netlists. The lane catches 30 of 30
mutants (20 of 20 in control logic) with lines and branches 100% covered,
and the top 26 of 30 and 20 of 20 with lines 99.8% and branches 99.0%.
The top's four survivors are the two of earlier releases and the two new
ones of section 3, each with its own check.

The functional ports are held cycle for cycle to release 1.4.1 by the
lane lock-step bench (section 13). Sign-off's equivalence check proves
each level's last netlist equal to its new RTL. A proof of the new lane
netlist against release 1.4.1's RTL ended undecided and is not counted
(run 065).

The new outlines are judged by the floorplan check, which now also holds
each die to the frozen outline of the level's settings with the core
margin on every side, and by ``make test-outline``, which derives the
release 1.0 outlines from run 011's and run 012's figures by the rules of
``make lane-outline`` and ``make top-outline`` and refuses the same rules
at 55%. ``make area-table`` checks its sums against sign-off's cell area,
the floorplan reports and the hold cell count, and stops otherwise. Its
test (``make test-area-table``) refuses a sign-off area 1 um2 off the
layout's and a lane netlist cut in the middle.

The hold and delay cells are 459 a lane and 452 at the top on the release
run, against caps of 576 and 658. Scan shift through all 8 lane and 10
top chains passes with the new lengths (section 6), and the hand-off
carries the lengths that the check confirmed.

15 Release 1.6 Top Bench
========================

15.1 Both designs
-----------------

The top bench's stimulus, reference and checks stand in
``tb/tiac_top_tb_bench.svh``, and a wrapper of each design includes them
and places its top as dut. The bench overrides no parameter of dut and
takes the record depth and the expected ID from its wrapper, as given
below.

============================  ==================  ============  ==============
Wrapper                       Design              Record        Expected ID
============================  ==================  ============  ==============
``tb/tiac_top_tb.sv``         ``tiac_top``        512 words     0x7AC10008
``tb/tiac_deep_top_tb.sv``    ``tiac_deep_top``   2,048 words   0x7AC10208
============================  ==================  ============  ==============

At bring-up the bench reads the ID and fails unless bits [31:8] equal
the wrapper's and 512 << bits [11:8] equals the wrapper's record depth.
Every later ID read is compared with the same value. The whole-record
readbacks, the waits for a capture's end and the random capture words
follow the depth, and the words on each side of every 128-word boundary
of every lane are read. The host queue is drained every 512 reads of a
whole record (1,024 in the edge record), so a 2,048-word readback stays
inside the 40 us host watchdog, and the stream history holds 128
records' worth of cycles, since a deep record's expected words are
taken from it long after the capture.

Both designs run the same 12 runs. On the engine, the eleven runs of
release 1.5 print the same lines as release 1.5's bench did, apart from
the lines that the new checks add at the end of the capture runs. The
locator fault (``tests/faults/locator_word0.patch``) and the locator
probe's ``count.patch`` patch the bench body.

15.2 Estimator sums
-------------------

Run test=sums starts from reset at the reset sets with a table stream of
multiples of 64. Each corrected sample is then 2x with its low 7 bits
clear, so the low partial products of the estimator's power and
correlation terms are 0 in every contribution. A wrong bit there moves
every contribution the same way and the snapshot by that bit's weight,
where random traffic moves it by a balance that may round away. After a
broadcast window restart at K = 8 and two windows, SUM_Y, SUM_P and
SUM_C of every lane are compared exactly with the bench's prediction.
The run then writes random sets, plays a random table and compares the
24 sums again at K = 10.

15.3 Clamp flag bounds and the end of a capture
-----------------------------------------------

At the end of each capture run four records are taken of a flag stream,
built as the edge stream is (section 7.1) from four sets with C = 0 that
round x = ~O to the largest values that do not clamp.

======  ==========  =========  ===========
Set     O           G          Value
======  ==========  =========  ===========
0       0x800       0x8000     8190
1       0x800       32771      8191
2       0x7FF       0x8000     -8190
3       0x7FF       32771      -8191
======  ==========  =========  ===========

In record r, lane m takes set (m + r) % 4, so every lane reaches each
value on its early sample, its late sample and both. Rows 0 to 5 of every
lane are compared with the flag table in raw pair, corrected pair, valid
and sat bit, and the sat bit must be clear. The run fails unless all 192
rows were compared and each value was seen on both samples (32 rows
each).

In each of these records a capture read and a STATUS read are issued 48
cycles before the end of the record, counted from the start command's
acceptance. The read must be refused with BUSY and STATUS[0] must read
1. They are taken about 460 words into the engine's record and 2,000
into the derivative's (2,009 at seed 3). A top whose busy count ends more
than about 40 cycles early is refused, and the exact last busy cycle is
left to the lane bench.

15.4 Planted faults
-------------------

Each new check was run on a scratch copy of the RTL with the lane fault
that release 1.5's top mutant check left, planted in the one lane that the
mutant sits in, on both designs. The fault was given to that lane alone
through a parameter of the scratch copy. Every check of release 1.5's
eleven runs passes on both copies, as the mutant check found, and the
new checks fail as below on both designs.

=============================  ====================  ======================================
Fault                          Run that fails        First failing line
=============================  ====================  ======================================
lane 7, ``corr_low[3]``        test=sums,seed=11     ``sums, multiples of 64, K 8: lane 7
inverted at the register's                           SUM_C 0x00098708, expected
output                                               0x00098700``
lane 1, late clamp flag        test=capture,seed=3   ``clamp flag, lane 1 bound 8191, row 1
set from 8190                  and seed=10           (form 1): raw 0x7ff82e corr 92/8191
                                                     valid 1 sat 1, expected ... sat 0``
=============================  ====================  ======================================

The lane 7 copy fails only test=sums, with SUM_C 8 high in the table of
multiples of 64 and 1 off in the random table. The lane 1 copy fails only
the two capture runs, in the records where lane 1 takes 8191 (record 0)
and 8190 (record 3), and passes the records at -8190 and -8191. With
``tests/faults/estimator_corr_low_bit3.patch``, which plants the fault
in every lane, test=sums fails on all eight lanes. With
``tests/faults/late_clamp_flag_8190.patch`` the capture runs already
fail at the clamp edge record of lanes 4 and 5 (section 7.1), ahead of
the new records.

The end-of-capture read was run on a scratch derivative whose executor
counted the engine's 520 cycles, with the flag records moved to the
start of the capture run so that earlier failures could not stop the run
first. Each of the four records failed with ``2009 words into a record
of 2048, a capture read gave status 1 and STATUS[0] read 0``. The lanes
still refused the read, so only the top's STATUS showed the short count.
In the full capture run the same fault is refused earlier, by reads that
the top answers BUSY where OK is expected.

Sign-off's faults check of both tops plants
``tests/faults/estimator_corr_low_bit3.patch``, which test=sums,seed=11
must refuse. It passed at commit cbfe384 on both designs, beside the
engine's two locator faults (3 of 3 and 1 of 1).

15.5 Sign-off runs
------------------

Sign-off's design and bench checks pass on both designs at commit
569864a, each with its 12 runs on the RTL, as given below. The run time
is sign-off's rtl_simulation_s figure, the sum over the runs.

==============================  =====================  =====================
Figure                          ``tiac_top``           ``tiac_deep_top``
==============================  =====================  =====================
Bench runs passed               12 of 12               12 of 12
Latency, samples per cycle      12 cycles, 16          12 cycles, 16
Longest run                     92,128 cycles          256,568 cycles
                                (capture)              (capture)
Run time, all runs              10.0 s                 13.5 s
==============================  =====================  =====================

The commands were ``signoff run signoff/tiac_top.toml --only design,bench``
and the same with ``signoff/tiac_deep_top.toml``. Before this release the
engine's eleven runs took 8.9 s. ``make s1-latch-check`` passes all 12
runs at 0.888 ns (4,737 to 91,998 latch output changes a run), and ``make
locator-probe`` and ``make test-locator-probe`` pass with the moved bench.

Sign-off's mutant check of the engine's top (``--only mutants``) at
569864a caught 28 of 30 in the default draw and 20 of 20 in control logic
(one more proved equivalent). The lane 7 ``corr_low[3]`` mutant is caught
by test=sums,seed=11 and the lane 1 clamp flag mutant by
test=capture,seed=10. The survivors are the S1 latch clock and the
executor's epoch, the first two rows of section 3.

The derivative's top at the same commit caught 27 of 30 and 20 of 20
(one proved equivalent), with both lane mutants caught by the same runs.
Its draw differs from the engine's, since the capture unit and wrapper
are other files. Beside the S1 latch clock and the epoch, one more
survived: the clock of lane 2's bank A clock gate inverted at the cell's
``CLK`` pin. The macro then takes its address and data at the falling
edge, half a cycle after the port register and before the read-data
register. With no cell delays, the writes of a capture and a single read
give the same words at the ports. Only reads at the lane in back-to-back
cycles would differ, and the top's configuration path never sends a lane
two reads in consecutive cycles. This is reasoning, not a proof, and no
top-bench test was found that reaches the mutant. The lane bench sends
capture reads back to back (section 1), but whether it refuses this
mutant in ``tiac_deep_lane`` was not run at this commit. For release 1.6.1
the lane bench and the lock-step bench refuse it, and the spacing of the
top's reads is proved (section 3).


16 Release 1.7 Checks
=====================

Release 1.7 adds three checks of the project's own, each with a test that
must refuse a bad input. The scan stitch's synchronizer rule and ``make
test-sync-ends`` are given in section 6. The checks are given below with
their make targets.

=======================  ==================================  ==================================  ==============
Check                    Fails on                            Bad input refused                   Runs in
=======================  ==================================  ==================================  ==============
Slew buffer read,        a slew buffer more than 20 um       the top with one slew buffer        make signoff
``lane-slew-buffers``    outside the box of its two nets,    moved 60 um, a route log with a     (check and
and                      a count that differs from the       wrong count, and a lane route log   test)
``top-slew-buffers``     route logs, an unread database or   with a wrong design repair count,
                         log                                 ``test-slew-buffers``
Tree gap check,          a tree-to-sign-off gap outside the  run 073's figures against a bound   make signoff
``top-tree-gaps``        bound of the level's settings, an   given in ns, ``test-tree-gaps``     (check), CI
                         unread figure, file or bound                                            (test)
Hold cell limits,        a lane over 230 cells or over 30    run 073's engine counts, 459 a      make signoff
``hold-cells``           on ``raw_data``, a top over 475     lane with 309 on ``raw_data``,      (check), CI
                         (derivative 576 and 658), a         ``test-hold-limits``                and make
                         missing count line                                                      signoff (test)
=======================  ==================================  ==================================  ==============

The slew buffer read runs at all four levels, ``VARIANT=deep`` for the
derivative. CI builds no routed level, so its test runs in ``make signoff``
alone. The route stage's slew buffers and those of the repair on extracted
wires are judged, and in the lane the route stage's design repair buffers,
which that stage lists by name. The design repair's buffers of the
placement and tree stages are measured but not judged. On run 073's
layouts the read found 10 of the engine top's 30 slew buffers far and
none of the derivative's 17 (the worst 1.3 um). On the trial build of
release 1.7 the engine top's 28 slew buffers and the lane's one were near
(run 075).

The tree gap check reads each quantity that the top's tree stage aims at
on the tree stage's database with placement estimates and on the routed
top with sign-off's extraction, at SS and FF, with the balance's own
procedures. It runs last in ``make signoff`` at both tops, so that the
other checks run ahead of it. The engine's gaps on the trial build are
given below (run 075).

====================================  ========  ========  ========  ===========  =======
Quantity                              Tree      Sign-off  Gap       Bound        Verdict
                                      (ps)      (ps)      (ps)      (ps)
====================================  ========  ========  ========  ===========  =======
Lanes after S2, SS                    -18.8     -4.4      +14.4     -3 to 17     PASS
DDC registers after the mean, SS      17.5      29.5      12.1      at most 20   PASS
North band after the lanes, FF        3.2       3.6       0.5       at least -3  PASS
Port registers, SS                    25.1      24.4      -0.8      at most 4    PASS
Port registers, FF                    14.4      14.6      0.2       at most 4    PASS
====================================  ========  ========  ========  ===========  =======

At the derivative's top every tap and gate lies within its bound, and the
four rows pass on run 081's build (b), given below. The north band's floor
of 8 ps after the lanes at FF sets its bound.

====================================  ========  ========  ========  ===========  =======
Quantity                              Tree      Sign-off  Gap       Bound        Verdict
                                      (ps)      (ps)      (ps)      (ps)
====================================  ========  ========  ========  ===========  =======
Lanes after S2, SS                    -23.2     -16.2     +7.0      -3 to 17     PASS
DDC registers after the mean, SS      28.8      26.6      -2.2      at most 10   PASS
North band after the lanes, FF        9.7       4.7       -5.0      at least -8  PASS
S2 after S1, SS                       355.4     349.7     -5.6      at most 54   PASS
====================================  ========  ========  ========  ===========  =======

The floor covers the band's gaps of -7.4, -4.2 and -3.8 ps in runs 076,
078 and 080.

``make test-hold-limits`` gives the hold cell verdict release 1.6.1's
engine counts, and it must refuse them. The count of the release build is
given in the TIAC Integration Notes, section 4.1.


17 Planted Faults in the Run Output
===================================

Each check of the project's own also runs on a planted fault that it must
refuse, and ``make signoff`` prints what that run refused. These lines
carry ``refused as planted:`` in place of the check's own ``FAIL``,
``Error:`` or verdict line (``test-check-floorplan``, ``test-clock-pin``,
``test-check-chains``, ``test-flat-verdict``, ``test-slew-buffers``,
``test-hold-limits``, ``test-tree-gaps`` and ``test-handoff-sdc``), and
``test-scan-shift`` names each planted fault before its indented run log.
Each test still fails where the expected refusal is missing. In the
release run's output (run 082) no line starts with ``FAIL``.
