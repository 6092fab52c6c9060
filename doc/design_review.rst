========================
TIAC Design Review Table
========================

1 Findings
==========

The plan was reviewed against the customer's requirements before design work
started, by reviewers who had no part in it. Each finding below gives the
failing case that was shown, its severity, the fix now in the specification
and the test or run that covers it. Bench runs are named by their plusargs,
``lane:`` for the lane testbench and ``top:`` for the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The skew correlation taken against raw neighbours carries the other
       sub-ADCs' skews into each lane's estimate. With skew on sub-ADC 1
       alone the loop settled with 1 ps errors on sub-ADCs 0 and 2.
     - high
     - The top returns each lane's corrected neighbours (``nbr_data``), and
       the correlation is y[n] times y[n+1] - y[n-1] (specification 5.1).
     - Model run 2 (runs record "Reference model runs"), ``top:test=loop_skew``
   * - DR-2
     - Steps formed by an arithmetic shift are floored, so the eight steps do
       not sum to zero and the average gain falls about half an LSB per lane
       per window.
     - high
     - Steps are rounded to nearest and made to sum to exactly zero
       (specification 6.2 and 6.3).
     - Model run 3 (10,000 windows), ``top:test=loop_skew`` (sums of gain and
       skew read back after many passes)
   * - DR-3
     - The offset is applied three stages before gain and skew, so a change
       of the set in flight gives 1.10(x - 40) instead of one consistent set,
       an error of 88 LSB.
     - medium
     - The active set is sampled once per word and travels with the data
       (specification 3.3).
     - ``lane:test=correct``, ``top:test=correct``
   * - DR-4
     - At TAP_PAIRS = 8 the tap of position 7 at k = 8 needs position 15 of
       the previous word, which a two-word window does not hold.
     - medium
     - One 12-bit register holds that sample (specification 2.2).
     - The lane testbench at the build value 8 (``lane:test=correct``),
       ``tests/run_lane_taps.sh`` at 4 and 6, model vectors for 4, 6 and 8
   * - DR-5
     - A configuration reset during a readback left the core-side readback
       running, and a core reset could flush an accepted command with no
       response.
     - high
     - A configuration reset also resets the executor and changes the epoch;
       a core reset makes the decoder answer every open command with RESET
       (specification 10.3).
     - ``top:test=reset_core``, ``top:test=reset_cfg``,
       ``top:test=reset_both``
   * - DR-6
     - A loop update written as an absolute value overwrote a profile load,
       and a parity error in one lane left the lanes on different profiles.
     - high
     - The loop sends increments, a load is staged and committed in all
       lanes only if all pass, and a commit aborts the loop pass
       (specification 6.6 and 8).
     - ``top:test=profile``, ``lane:test=bank``
   * - DR-7
     - A capture trigger behind an accepted read could write bank 0 in the
       read's access cycle.
     - medium
     - The control port takes one request a cycle in order, and the executor
       sends a capture start only after its previous request was answered
       (specification 7).
     - ``lane:test=capture``, ``top:test=capture``
   * - DR-8
     - Samples next to a gap or just after reset took taps from stale words
       and were flagged valid, letting X into the estimator sums.
     - medium
     - A pair is valid only when its own word and both neighbouring words
       were valid (specification 3.4).
     - ``lane:test=valid``, ``top:test=correct``, four-state run after reset
   * - DR-9
     - Four 128x64 banks and the 32x46 in one column need 97.6 um in a lane
       planned 100 um tall.
     - high
     - The lane is taller than wide, with the coefficient bank beside the
       column near the north edge (specification 12.1).
     - Floorplan check script (``make check-floorplan``), placed lane of
       run 011
   * - DR-10
     - Balancing the lane clock pins with the top's band registers makes
       every lane register clock late against S2, so hold repair would need
       about 20,000 buffers.
     - high
     - The lane keeps its tree short and publishes its insertion. The top
       gives the lanes a clock branch of their own, balanced 10 ps ahead of
       the middle of S2 and the merge register.
     - Flat timing of both routed levels (``make top-flat-timing``, run
       023): hold +8.0 ps at FF and +18.3 ps at SS, with 2,999 hold cells
       and 1,678 S1 delay cells at the top and 1,532 hold cells a lane

2 Cases of the Second Review
============================

A second review of the plan raised the cases below. Each was read against the
specification as it stands and settled there. The table gives the result for
each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Loop increments computed under the old profile were added to a newly
       committed profile, leaving its average gain 8.75 LSB low.
     - high
     - A commit or coefficient write aborts the pass before its first
       increment, or waits while the pass sends its increments, so a pass
       applies all its increments or none. Increments on the bus come
       before the commit (specification 6.6).
     - ``top:test=profile`` (load during a loop pass at several offsets)
   * - SR-2
     - A configuration reset dropped the loop's own lane responses by epoch,
       and the loop waited for them forever.
     - high
     - Each request carries its source, and only executor responses are
       checked against the epoch (specification 10.3).
     - ``top:test=reset_cfg`` (PASS_COUNT keeps rising)
   * - SR-3
     - A reset asserted asynchronously into synchronous-reset flops could
       reach the address flops of a request one cycle before its valid flop.
     - high
     - Assertion and release are both synchronized in each receiving domain
       (specification 10.2), and the minimum length includes it (10.4).
     - Sign-off crossings check (reset scheme); ``top:test=reset_both``
   * - SR-4
     - A core reset during a multi-beat response left the host out of step.
     - medium
     - A response is held whole on the cfg_clk side, so one whose first beat
       has left finishes normally (specification 10.3).
     - ``top:test=reset_core``
   * - SR-5
     - The ADC input hold check counts from the mean clock arrival at S1,
       which the converter's launch flops do not follow.
     - high
     - The ADC budget counts from the core_clk pin. S1 is clocked from a
       short branch taken at the pin ahead of the main tree (specification
       10.1). Each S1 output carried a delay line into S2 until release
       1.1, which puts a latch there instead (section 3). Sign-off lists S1
       as registers clocked apart for pin timing.
     - Sign-off timing of the routed top (run 025): ADC inputs from the pin
       meet setup by 91.0 ps at SS and hold by 8.9 ps at FF (run 023)
   * - SR-6
     - Integer steps cannot have a fractional mean removed, so up to 4 LSB of
       the gain sum could remain in each update.
     - medium
     - The remainder is spread as single-LSB steps in rotation, and an update
       that would saturate any lane is skipped in all (specification 6.3 and
       6.4).
     - Model run 4, ``top:test=loop_skew``

3 Review of the Hold and Delay Cell Recovery
============================================

The plan to remove the hold and delay cells of release 1.0 at their causes
was reviewed against the requirements and the plan, with the run records of
release 1.0 and the kit's views. The table below gives its four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - HR-1
     - A lane ``raw_data`` minimum delay that counts S2's lead over the
       lanes' registers drops the lane's cells, but a rebuild that balances
       S2 to the lanes then leaves flat hold about -30 ps on 1,544 paths.
     - high
     - The minimum delay credits only S2's own shortest clock-to-output and
       wire at FF, less 8 ps (specification 12.3). Hold cells at the top's
       lane input pins are a class of their own in the count.
     - Flat timing at FF (run 035); the class count of all levels (run 027
       script, runs 030 and 035)
   * - HR-2
     - ``nbr_data``, ``ctl_*`` and ``rst_n`` are not launched by S2, so S2's
       figure would leave about -21 ps on them.
     - high
     - Each input group's minimum comes from its own launching register
       (specification 12.3).
     - Flat timing at FF, by input group (runs 030 and 035)
   * - HR-3
     - The SRAM views require 50 ps of hold on every input, so a balanced
       clock leaves about -26 ps on each of 345 pins whatever the tree.
     - medium
     - The five SRAMs are clocked early on purpose from buffers of their own
       behind the lane tree's first buffer (specification 12.1).
     - Run 033 (write setup at SS, pin hold at FF); lane sign-off
   * - HR-4
     - The top's core_clk chain passes from the S1 segment to the main tree,
       so the final netlist holds a lockup latch, which the structure check
       fails unless it is listed.
     - medium
     - The stitch step names its lockup latches, and both configurations
       list them as allowed latches with their reason.
     - Sign-off structure check; scan shift simulation of every chain
       (runs 029 and 035)

Before the latch stage after S1 was built, one more review worked through
that change alone, with the specification and the proposed structure only:
setup and hold at both corners on both edges, scan shift and capture,
test_mode, the core reset, equivalence and gate-level simulation. It found
the structure sound at both corners (S1 into the latch +19 ps of hold at FF,
S2 behind the latch over +200 ps, latency unchanged at 12 cycles), and the
five cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - S2's hold behind the latch rests on the clock's high phase: at SS it
       holds +212 ps at 50% but fails below a high phase of about 281 ps, and
       with a 25% phase some S2 copies take the new sample, so bits of one
       word arrive one cycle apart. Nothing stated or checked the duty cycle.
     - medium
     - The specification states 45% to 55% duty cycle for core_clk (10.1),
       and the SDC adds 50 ps to the hold uncertainty from fall to rise.
     - Sign-off slack at SS and FF with that uncertainty (run 035)
   * - LR-2
     - The lockup latches that the stitch step adds are latches too, and fail
       the structure check unless listed by their netlist names.
     - low
     - Each configuration lists them in an allowed-latch entry of its own.
     - Sign-off structure check (run 035)
   * - LR-3
     - Adding the 193 latches to the S1 drivers raises S1's insertion by
       about 15 ps at SS and 7 ps at FF, so the ADC inputs need more delay.
     - low
     - Each latch hangs on the driver of its own S1 register, the drivers
       are BUFx12f for 32 sinks, and the ADC delay is sized by the repair
       after the branch is built.
     - Run 031 (S1 insertion) and run 032 (ADC delay cells)
   * - LR-4
     - A latch whose clock pin is stuck at 0 stays open and passes its bit a
       cycle early, which a zero-delay scan capture cannot detect: 193 faults
       are untestable by scan, as the delay lines' faults were.
     - low
     - None in the design. The faults are listed in the verification plan
       and left to an at-speed functional pattern.
     - Listed as a weakness in the verification plan
   * - LR-5
     - The specification still said that S1's outputs carry hold delay and
       claimed full scan without the latches.
     - low
     - Sections 4, 10.1 and 11 of the specification describe the latch
       stage, the duty cycle and the non-scan latches.
     - This document set

4 Review of the North Band Clock Structure
==========================================

The plan to take the north band off the register tree was reviewed against
the requirements and the plan, before the structure was built. The table
below gives its two findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Balancing the north band to the mean puts it 11 to 20 ps ahead of
       the lanes' registers at FF, so the neighbour registers launch
       ``nbr_data`` into 456 lane pins, whose minimum input delay takes no
       credit for the launching clock, ahead of the lanes' clock. The plan
       also had the sign of the ``corr_data`` hold margin reversed: a merge
       register after the lanes costs hold.
     - high
     - The band is set into a window (specification 12.4): its latest DDC
       register at most 25 ps after the full mean at SS, the band at least
       6 ps after the lanes at FF, with the window computed from run 035
       first. Hold cells at the lanes' ``nbr_data`` pins and at the merge
       inputs are classes of their own in the count.
     - Run 037 (window from run 035, two builds); flat timing at FF on
       ``nbr_data`` (+22.2 ps) and ``corr_data`` (+15.1 ps); class count
       (0 and 0 cells)
   * - PR-2
     - The mean that sign-off uses may count the S1 registers and the 193
       S1 latches, which alone pull it 11 to 16 ps early. Balancing to a
       mean that sign-off does not use misses by 20 to 30 ps.
     - medium
     - Sign-off's report of run 035 was read: its mean counts every core_clk
       register, S1, its latches and the lockup latches included, and the
       offset entry does not keep S1 out of it, so the entry was left as it
       was. The flow's window and the clock group report use the same mean.
     - Run 036 (the report's mean reproduced to 0.1 ps; latches 9.6 ps at
       SS, 6.4 ps at FF)

Once built, the north branch was reviewed again by one reviewer with the
requirements and the specification's clock sections only, working cases
at SS and FF through the build of run 037: port skew, ``nbr_data``,
``corr_data`` and ``raw_data`` across the lane edge, shift mode with its
lockup latches, the S1 latch timing and the insertion delay that the top's
timing model publishes. It found ``nbr_data`` hold at FF (+20.9 ps on the
lanes' hold arcs), ``corr_data`` (+14.9 ps), ``raw_data`` (+9.75 ps), every
chain crossing between branches (each with a lockup latch) and the S1 latch
stage (S2 hold +260.6 ps at FF) sound, and the six cases in the table
below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The last flop of the core_clk scan chain drives ``scan_out[8]``, is a
       port register, and stands on the tree builder's register tree. It
       was the latest port register, 34.2 ps after the mean at SS, and
       nothing in the flow looked at it; the west band holds 46% of the
       mean, so a later tree moves it toward the limit.
     - high
     - The tree stage holds every register that drives an output port to
       42 ps after the full mean at SS and FF, and stops otherwise
       (specification 12.4). The west band stays on the tree builder's
       tree, which is listed as a weakness.
     - Tree stage log and sign-off's port skew (run 040)
   * - CR-2
     - The lanes' register arrival was taken as the midpoint of the timing
       view's shortest and longest clock path, 14.1 ps (FF) and 25.6 ps (SS)
       early. Flat, the lanes stood only 1.9 ps ahead of S2 at FF and
       0.7 ps after it at SS, and the north band 3.1 ps ahead of the lanes.
     - medium
     - The lane's views stage writes the mean latency at its registers at
       each corner, and the top balances against it; the lanes' target is
       17 ps ahead of S2 at the tree stage.
     - Run 040 (lanes against S2 and north band against the lanes, by the
       clock group report); flat hold into the lanes
   * - CR-3
     - The north window is about one delay step (21 ps at SS) wide, and
       with the lanes' real latency it was 0.8 ps in run 037, so a west band
       that comes out 20 ps earlier would stop the stage.
     - medium
     - None beyond the stage's own check: it stops with the figures when
       the window is empty, never passing silently. With the lanes' real
       latency the band stood 18.9 ps after the lanes at FF at the tree
       stage (run 040). No finer delay step was built.
     - Tree stage log (run 040)
   * - CR-4
     - The integration notes gave the mean arrival of release 1.1 and the
       DDC figure of 65.3 ps, and the top's timing model gives only the
       shortest and longest clock path, whose midpoint is 144 ps (SS) early
       against the mean from which the DDC budget counts.
     - medium
     - The integration notes (sections 3.4 and 4) give the figures of run
       040 and say that the model's clock tree paths are extremes, not the
       reference of the port budgets.
     - This document set (run 040)
   * - CR-5
     - The DDC bound of 25 ps at the tree stage plus a gap of 25 ps reaches
       the limit exactly, and the branch lands anywhere up to the bound.
     - low
     - None: the kept gap of 25 ps lies above the two measured gaps (17.1
       and 20.4 ps). A landing at the bound gives about 45 ps.
     - Tree stage and sign-off figures of every rebuild (runs 037 and 040)
   * - CR-6
     - The specification said the band's spread stays under 10 ps; it was
       17.3 ps at the tree stage and 20.0 ps in sign-off at SS.
     - low
     - The specification gives the spread as about 20 ps. The window's SS
       bound is measured on the latest DDC register, so the spread is
       inside it.
     - Specification 12.4; run 037

5 Review of the Symmetric Clamp and Spare Cells
===============================================

Release 1.2 makes the output clamp symmetric (specification 3.1) as a
metal-only change, on a base whose layers first gain spare cells at both
levels. The plan was reviewed against the requirements, with the built
design of release 1.1.1. The review worked the clamp's paths, the
spare cells' scan and count budgets, the frozen and equivalence checks of
the change and the rebuild of the base in a fresh clone. It found the
placed-cell and power budgets, the loop and skew-only vector files (model
outputs within -2,819 to 2,884) and the port skew mean sound, and the four
cases in the table below. Their identifiers belong to this review and are
distinct from the cases SR-1 to SR-6 of section 2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - With the change made in place, a fresh clone synthesizes the base
       from the new RTL or runs it against the new vectors. For x = -2048,
       O = 2047, G = 0xFFFF and C = 0, (s + 2^15) >>> 16 is -16,380. The new
       vector expects -8191 and the base netlist gives -8192, so the base's
       simulation and RTL check fail, and the top's levels check with them.
     - high
     - The base is built from its own commit, named once in the Makefile,
       in a tree of its own under the build folder with its own flow, RTL
       and tests. The ECO stage reads its routed databases.
     - Run 043, the release run: one ``make signoff`` in a fresh clone that
       rebuilds the base from its commit and signs off the changed design
   * - SR-2
     - Spare flops kept off the chains fail the scan shift check (2,883
       flops in the chains against 2,888 in the netlist) and the chain
       check, and break the specification's full scan.
     - medium
     - Spare flops are scan flops, clocked from the nearest leaf and
       stitched into their chains with D tied.
     - Run 041 (base sign-off): scan shift through every chain of both
       levels with the spare flops in, and the chain check
   * - SR-3
     - A netlist difference against a resynthesis marks far more than the
       clamp, because gate and net names differ and the base holds scan
       flops and repair cells. The whole fan-in cone of a result bit reaches
       back through the 36-bit sum, hundreds of cells against at most 200
       spares in the lane.
     - medium
     - The patch is written at named points, the D pins of the stage-10
       registers. Per sample, bit 0 is ORed with a detect of exactly
       0x2000, and the saturation bit with both samples' detects, about 17
       cells a lane. The SS slack of those registers is read before
       mapping, and the north clusters are sized for the mix. The plan
       described the detect as bit 13 high and bits 12 to 1 low, which
       serves bit 0 but not the flag: -8191 (0x2001) is a result, so the
       flag's detect includes bit 0. The release uses 18 spares in three
       stages.
     - Run 042, the ECO run record, with the mappings, the spares used and
       the SS slack of ``corr_data`` bits 0 and 14 and ``corr_sat`` before
       and after. The OR trees missed setup on the flag, and a mapping
       without bit 0 in the flag's detect was refused by the equivalence
       check and the bench on the routed netlist. Sign-off's frozen and
       equivalence checks of the lane in run 043; the top's layout equals
       the base's, which ``make top-unchanged`` shows, since the frozen
       check refuses a start equal to the final layout
   * - SR-4
     - In the fallback, cells added to a frozen placement displace fillers,
       which belong to the start database, so the frozen placement check
       fails on a correct change.
     - low
     - The fallback starts before filler insertion and fills again after.
     - Not taken: the second of the mappings met setup and hold (run 042)

The review also asked for the points below to be tested. They are not
faults.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Point
     - Covered by
   * - Incremental routing can move the lane's clock wires, which the
       frozen clock tree check does not see.
     - The lane's published clock latency and flat FF hold on
       ``corr_data`` (+9.2 ps in run 040, +14.5 ps on the base), compared
       before and after the change (runs 042 and 043)
   * - Every other copy of the clamp, in the model's self-test and the unit
       benches, moves with it.
     - Bench
   * - A check that -8192 never appears in a capture record reads written
       rows only, since a row never written returns the SRAM's power-up
       contents.
     - Bench
   * - Spare buffers are not HB cells and are not named as hold cells, so
       the hold cell count does not take them in.
     - Hold cell count (run 041)
   * - Spares are added after the floorplan, so the outline stays at its
       goal.
     - Floorplan check (run 041)
   * - The top keeps room under its placed-cell goal of 24,600 with its
       spares in (24,253 placed cells in run 040 and at most 250 spares).
     - Placed cells of the top (run 041)

6 Review of the 1.125 GHz Grade
===============================

Release 1.3 runs the same engine at core_clk 1.125 GHz, timed at 0.888 ns
on the same outlines, with the 1.0 GHz grade as a bin (specification
10.1). One reviewer, given the requirements, the plan and the built design
of release 1.2, recomputed the budgets at 0.888 ns across the boundaries
and corners, the SLVT, power, cell and hold cell room, and the locked
testbench. The review found the following to hold: S1 through the hold
latch into S2 (about +301 ps of setup), S2 into the lanes and the lanes
into the merge register (hundreds of ps), the SRAM read with its 4:1 bank
select (over 500 ps), the DDC output (about 414 ps from register to pin),
the port skew as extracted (36.3 ps against 44.4 ps), the SLVT leakage
(about 0.03 mW for 4,000 swapped cells), the placed-cell room (689 cells a
lane and 1,188 at the top), the locked bench, which takes the period from
the configuration, and the 1.0 GHz bin. It found the five cases in the
table below. Run 047 is the sign-off run of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - Flat timing of both levels has read 9 to 11 ps worse than the lane
       alone at SS (+42.7 against +51.8, +43.6 against +53.4 and +34.4
       against +45.5 ps in runs 040, 041 and 043). A Vt swap that stops at
       a lane slack of 0 leaves flat setup about -10 ps, and flat timing is
       one of the project's own checks.
     - medium
     - The lane's swap and repair target at SS is the measured flat gap
       plus a margin, about +12 ps, so the lane must buy about 70 ps, not
       58 ps (specification 10.1.4).
     - Flat setup at SS beside the lane's own slack, in run 044 (the first
       table, before any fix) and in run 047
   * - GR-2
     - With the port skew limit at 44.4 ps and the 25 ps gap to sign-off's
       extraction kept, the latest DDC register may stand at most 19.4 ps
       after the mean at SS at the tree stage, and the neighbour floor lies
       about 5 ps after it. The window of about 14 ps is narrower than the
       north branch's step of one ``BUFx4_ASAP7_75t_L`` (20.9 ps at SS).
       The tree of release 1.2 (23.6 ps) lies outside it, and one step
       earlier breaks the floor, so the tree stage stops either way.
     - medium
     - The first 0.888 ns tree confirmed the case: no hub delay met both
       bounds. The window was derived again from release 1.2's measured
       tree-to-sign-off gaps (12.8 ps for the DDC register, 8.0 ps for
       the band against the lanes): the DDC register may stand 27.4 ps
       after the mean at SS and the band up to 4 ps ahead of the lanes at
       FF at the tree stage. Run 047 measured a DDC gap of 17.1 ps, so
       20 ps are kept from then on (24.4 ps at the tree stage). After the ``BUFx4_ASAP7_75t_L`` steps the hub
       is sized down one size at a time as a finer step (specification
       10.1.3 and 12.4).
     - Run 045 (the window at 0.888 ns and the step chosen); sign-off's
       port skew at SS and FF in runs 047 and 048 (35.5 and 25.2 ps)
   * - GR-3
     - The ADC setup window of the plan (238 ps less setup and uncertainty)
       left out S1's own branch delay at SS, about 98 ps of capture credit.
       With it the worst pin misses by about 22 ps at SS. A shorter branch
       gains only about 0.45 ps per ps (2.0 ps of hold delay at SS saved,
       1.6 ps of capture credit lost), so the branch alone would need 48 of
       its 61 ps at FF cut, and the Vt swap does not reach the path.
     - medium
     - Setup and hold were derived per pin with the arrival of that
       pin's own S1 register at SS and FF, on release 1.2's layout. The
       pins stand within 18.1 um of the core_clk pin, not spread over
       273 um. Ten pins missed (worst -19.3 ps), each with 47 to 57 ps of
       spare hold: their port buffers had been legalized into the channel
       mouth and some S1 registers placed by their loads. S1, its latches,
       the port buffers and their hold delay now stand in a fenced strip
       over the pins (specification 12.2).
     - Run 045 (the window of each pin, nearest and farthest, before
       building); ADC input slack at SS and hold at FF in run 047
   * - GR-4
     - Sign-off's power counts the SRAMs with a fixed 3.0 mW per 128x64 and
       0.5 mW per 32x46 (12.5 mW a lane, 100 mW for the engine), which does
       not scale with the clock. Scaling the whole of release 1.0's power
       by 1.125 (42.39 and 364.97 mW) gave the logic 5.5% more energy per
       sample than release 1.0.
     - low
     - Only the power outside the SRAMs' figures is scaled: the goals are
       40.83 mW a lane and 352.47 mW for the engine (specification 13).
       Release 1.2 scaled the same way gives 40.31 and 347.58 mW.
     - Sign-off's power goal in run 047
   * - GR-5
     - The lockup threshold of 15 ps rests on an LVT clock-to-output of
       31.5 ps at FF. An SLVT scan flop is 3.6 to 6 ps faster (the kit's
       SDFHx2 tables), so a chain hop of 12 to 15 ps behind a swapped flop
       misses shift hold by up to about 4 ps, and flops are likely picks of
       the swap.
     - low
     - Chains are ordered and lockup latches placed after the swap, with the
       threshold set by the launching flop's Vt, about 11 ps behind an SLVT
       flop (specification 11).
     - Scan shift simulation through every chain and shift hold at FF in
       run 047; scan shift hold cells counted

6.1 Found after the review of the 1.125 GHz grade
-------------------------------------------------

The review held that the locked top bench would stand at 0.888 ns because
it takes the period from the configuration. It did not: the bench found a
new capture record by the one adc cycle whose raw pairs match word 0 of
every lane, and took the first match. In the clamp edge stream every third
cycle carries the same word 0, and the cycle on which a record starts
follows the start command's crossing from cfg_clk, so it moves with the
core_clk period. At 0.888 ns run test=capture, seed 3 matched 21 cycles and
checked rows 21 cycles off (run 046), and the top's bench, gate-level,
coverage and mutant checks failed with it in release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-6
     - The record locator compares word 0 only and takes the first of
       several matching cycles; at 0.888 ns seed 3 matches 21 cycles.
     - high (kept the top from sign-off)
     - Release 1.3.1 changes the top bench's locator alone: it compares
       words 0 to 2 of every lane and fails on no match and on more than
       one (TIAC Verification Plan, section 10.1). Nothing else in the bench
       changes.
     - The top's capture runs at 0.888 ns (sign-off) and 1.0 ns (run 049);
       sign-off's faults check refuses a locator cut back to word 0 (21
       matches) and a capture with one raw bit inverted (no match) in run
       050; run 050, one make signoff in a fresh clone, gave SIGNOFF PASS
       at both levels with the top's coverage and mutant figures

7 Review of the Power Recovery
==============================

Release 1.4 recovers power at 0.888 ns on the same grade, outlines,
function and locked testbench, with goals of 38.28 mW a lane on its
capture run and 329.5 mW for the engine on the workload run, 95% of release
1.3's figures (specification 13). The review of this plan, given the
requirements, the plan and the built design of release 1.3.1, recomputed
the goals and the top's own share (24.45 mW), read how sign-off takes each
level's power run and counts the hardened lanes, and worked the gating
rule through the
lane's control port and estimator, the hold cell classes and the
per-instance split. The review found the following to hold: the goals, the
movable power (27.80 mW a lane, 246.88 mW for the engine), the placed-cell
room (556 cells a lane and 1,856 at the top), the lane's setup room above
its floor (about 28 ps), the test enable of the gates in scan shift, and
the mutant and coverage room under the locked bench. It found the four
cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - PW-1
     - The lane's power run is its bench's first run, test=capture (3,380
       cycles), since its configuration names none. The capture gate is
       open 79% of it and the estimator's 98%, so gates chosen from the
       top's workload save little in either goal. The control port's 63
       request and 32 read data flops load random ctl_* data while
       ctl_valid is low and have no load enable, so a rule of load enables
       alone leaves them out.
     - high
     - Power runs stay those of release 1.3, and each gate's share is read
       from its own level's run. A register may also be gated by the
       condition under which its value is read, where equivalence and
       sign-off's mutant proof show that nothing observable changes.
     - Run 054: each gate's and each SRAM's enabled share in the lane's
       capture run and the top's workload run. The new gates are the five
       SRAM clock gates, enabled by each SRAM's ce (a load enable); in runs
       055 and 057 sign-off's equivalence and mutant checks pass with them
       (mutants 30 of 30 in the lane). The control port's registers were
       not gated: the whole control unit draws 0.43 mW a lane (run 054)
   * - PW-2
     - A gate enabled by its load enable alone stops the clock during a
       synchronous reset: the estimator's window snapshot (113 flops, loaded
       on last_pipe[6], which reset clears) would keep rsp_window at 1
       through reset from an all-ones start.
     - medium
     - Every new gate is also enabled while its register's reset is
       asserted, as the existing gates are.
     - The new gates clock SRAMs, which have no reset and whose read data
       is held while ce is low, so no reset term applies. The four-state
       reset runs and the benches' reset runs pass gate-level with the new
       gates in (runs 056 and 057)
   * - PW-3
     - The hold cell lever named the lane's totals (344 and 576) as its
       raw_data class, which was 0 in release 1.2 and 215 in release 1.3
       (hold repair on global routes with a 12 ps margin made 186 of 192
       port buffers delay cells), and aimed at the top's scan shift class,
       34 cells, while its ADC inputs hold 561 that toggle every sample.
     - medium
     - The classes are those of the hold cell count. The lane's
       global-route margin is set again from the measured gap to sign-off,
       and the ADC input cells are judged against the per-pin window, with
       their scope written down.
     - Hold cells by class before and after in runs 055 and 057; the
       lane's margin is 8 ps from run 034's gap near the margin. The top's
       658 hold and delay cells draw 0.198 mW of its 24.45 mW (run 054),
       and the ADC input cells were left as the per-pin window of run 045
       sets them
   * - PW-4
     - Synthesis flattens the logic, so 10,641 of 13,544 lane cells and
       17,631 of 23,544 top cells carry no unit name (run 048). A
       per-instance sum by name puts about three quarters of the power
       under no unit.
     - medium
     - Each unnamed cell goes to the unit of the registers that its output
       cone reaches, or of its fan-in registers where the cone ends at a
       port. The rule and the unassigned share are recorded.
     - Run 054 (``make power-table``): no cell of either level was left
       unassigned

7.1 Found by the measure-first run of the power recovery
---------------------------------------------------------

The power table of run 054 found a case that the plan had missed. Release
1.4 fixed it, and release 1.4.1 takes back the hold and delay cells that
the fix's rebuilt layouts added.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW-5
     - The plan put SRAM enables out of scope on the premise that
       sign-off's SRAM figures are fixed. Sign-off also adds the SRAM
       views' own Liberty power, charged on every clock edge whatever the
       chip enable: 15.80 of a lane's 27.80 mW of movable power, which the
       plan counted as logic.
     - high
     - Each SRAM's clock is gated with its chip enable (release 1.4). The
       integration notes mark the SRAMs' part of the gain as an estimate
       resting on the views. Release 1.4.1 brings the hold and delay cells
       of the rebuilt layouts back under release 1.3's counts at both
       levels, at their causes (runs 058 and 059).
     - Run 054 (power table), run 057 (release 1.4), runs 058 to 061
       (release 1.4.1 causes, tries and release run)

8 Review of the Area Recovery
=============================

Release 1.5 recovers cell area at its causes, with the function, the
12-cycle latency, the ports, packets, register map and memory map of
release 1.4.1 unchanged cycle for cycle, and takes the smaller outlines
that 54% utilization of the recovered netlist gives (specification,
sections 4, 5 and 12). The plan moves register boundaries inside the
lane's pipeline, the top's repeater structure and both outlines. The
review of it, given the requirements and the plan, worked the
coefficient set through commits, loop increments and resets in flight,
the top's repeater plan against the lanes' hold budgets, the scan chains
and the outline arithmetic. It recomputed the lane die (68.458 x 99.360 um
for 6,802 um2), its core and the top's width, and found no failing case in
the IR shares, the channel limit, the accumulator widths or the capture
readback. It found the four cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - AR-1
     - A coefficient field held at its stage and switched when the first
       sample of a new set arrives keeps one pending value. A profile
       commit in cycle t and a loop increment to the same lane in t+1
       leave two values pending for the gain and skew stage from t+1 to
       t+4, so the first word of the commit takes its offset from the
       profile and its gain and skew from the incremented set.
     - high
     - No field is held. Each travels down the pipeline with its word to
       the stage that uses it and no further: the offset to stage 7, the
       gain and skew to stage 8 (specification, section 3.3).
     - The lane lock-step bench (``make lane-lockstep``, verification
       plan, section 13) runs release 1.4.1's lane RTL beside the new one
       with a loop increment in each of cycles t+1 to t+5 after a commit,
       every functional port compared in every cycle. A gain one cycle
       late is refused (``make test-lane-lockstep``). Both ran in run 068.
   * - AR-2
     - A held field is state outside the active registers. A lane reset
       while a profile is active, or between a change and its switch,
       leaves the held gain and skew apart from the active offset, and with
       the loop stopped the split persists.
     - high
     - Dropped with AR-1: no coefficient state exists outside the active
       registers and the travelling set.
     - The lock-step bench resets the lane in mid-traffic, with a
       non-default profile active and 1 to 6 cycles after a commit, and
       the four-state reset runs (``make xcheck``) pass, in run 068.
   * - AR-3
     - Every ps that a planned repeater takes off a raw broadcast net at
       FF comes off the lane's minimum input delay. 4.4 ps on the raw
       inputs cost 268 delay cells a lane in release 1.4, and a 12 ps
       margin 186 in run 047, against caps of 576 a lane and 658 at the
       top.
     - high
     - The lanes' minimum input delays and the merge register's hold stay
       as they are and are the repeater plan's floor. A net under the floor
       at FF gets a smaller buffer, never a delay cell.
     - Each net group's FF arrival before and after in run 066. The hold
       cell count by class on the release run (run 068).
   * - AR-4
     - Fewer flops shorten the scan chains. Six flops off one lane chain
       make the top chain through eight lanes 48 shift cycles shorter, so
       "every port cycle-exact" does not hold in scan shift, and published
       chain lengths go stale.
     - medium
     - Scan shift is outside the cycle-exact claim. The new chain lengths
       stand in the integration notes and the hand-off, read from the
       stitched netlist by the scan shift check.
     - Scan shift simulation through every chain of both levels on the
       release run (run 068), whose confirmed lengths the hand-off
       carries (TIAC Integration Notes, sections 7 and 8).

9 Review of the Deep-Capture Derivative
=======================================

Release 1.6 adds a derivative of the engine for records of 4,096 samples
of each sub-ADC, with two ``fakeram7_2048x39`` a lane in place of four
``fakeram7_128x64``, and keeps release 1.5 (commit 8b8a7b2, run 068) as
the engine (specification, sections 15 to 17). The plan touches the
capture units, both outlines and the top's wiring over taller lanes. The
review of it, given the requirements, the whole plan and the built design
of release 1.5, recomputed both derivative outlines, the pins between the
macros, the crossing stages and the top's timing shares, and worked
captures, readback, resets and the hierarchy rules through the plan. It
found the following to hold: the lane core height (634 rows, 171.18 um),
a logic region of about 25.1 um at 43.2% density, the lane die (71.928 x
173.34 um, 12,468 um2), the top die (342.14 x 392.58 um, 134,320 um2),
channels of 10.044 and 10.26 um, 213 south and 221 north pins in 15.3 and
15.9 um between the macros, the top's shares (specification, section
16.4), the SRAM read cycle and the IR figure of 7.31 mW before rounding.
It found the four cases and the wrong figure in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - DD-1
     - Counted as the engine counts it, cells and macros over the core, the
       derivative's lane is 72.3% utilized against the engine's 54%. The
       floorplan stage, which stops beyond half a point, and the outline
       check of CI would both refuse it, and at 54% the lane die would be
       16,559 um2 and the top 171,440 um2.
     - high
     - The derivative's rule is its own, with its reason: its macros are
       79% of its cells and macros against 46% in the engine, and 54%
       would leave the logic at about 22% density. The logic region takes
       release 1.5's lane logic density, and the specification gives both
       utilization figures (specification, section 16.2). The outline,
       floorplan and placement checks read the derivative's rule from its
       own settings, and the engine's checks and outline stay as they are.
     - ``make VARIANT=deep lane-outline`` derives the outline by its rule
       from the engine lane's measured density (43.12%, run 069). The
       derivative's floorplan check refuses the engine's rule planted in
       its settings (``make VARIANT=deep test-check-floorplan``, 4 rules
       broken), and the outline rules test refuses the derivative derived
       at 54% (``make test-outline``); both run in CI and in run 070.
       The engine's outline check runs unchanged.
   * - DD-2
     - The lock-step bench compares every accepted request. After a
       CAPTURE_START at t, a STATUS read at t+600 gives record complete on
       the engine and capture running on the derivative until t+2,049, and
       a CAPTURE_READ of word 600 returns word 88 on the engine and word
       600 on the derivative, all answered OK.
     - medium
     - The capture-running and record-complete bits from cycle 513 to
       2,049 after a start, and capture reads of words 512 to 2,047, are
       left out of the comparison and checked against the model at 2,048
       words.
     - ``make deep-lockstep`` runs release 1.5's lane RTL beside
       ``tiac_deep_lane`` with captures, both exclusions, profile commits,
       loop increments and resets, and must refuse a planted fault in the
       derivative's correction path and one in its capture path. The
       derivative's capture is checked against the model at 2,048 words in
       ``lane: test=capture`` and ``top: test=capture``. Done: four seeds
       pass, and four planted faults (gain slip, late clamp flag, bank B
       word one bit low, record complete at 2,046) are each refused, in CI
       and run 070 (TIAC Verification Plan, section 13.6).
   * - DD-3
     - Both designs answered ID 0x7AC10008, and the engine forwards address
       bits [8:0] alone. A host driver for the derivative that reads words
       0 to 2,047 from an engine gets OK on every read and four copies of
       a 1,024-sample record.
     - medium
     - The derivative's ID, 0x7AC10208, carries a record-depth field in
       bits [11:8]. The engine's ID and its address aliasing stay as the
       interface specification states (specification, section 15.3).
     - The ID of both designs read and checked in the top benches, and the
       table of the two IDs in the interface specification (TIAC Interface
       Specification, section 6). Done: both top benches pass in run 070.
   * - DD-4
     - A depth parameter inside the engine's capture unit needs a generate
       choice, which puts the banks into a generate scope
       (``u_capture.genblk1.u_capture_bank0``). The engine's netlist, the
       memory map's instance names and the capture read's timing group
       pattern change, and its DEF no longer equals run 068's.
     - medium
     - The derivative has its own capture unit and 2048x39 wrapper in new
       files, the engine's capture unit is untouched, and only address
       widths are parameters, with the engine's widths as defaults.
     - The derivative's own capture unit and wrapper (commit 6046a4d). The
       engine's final DEFs at both levels equal run 068's digests in run
       070, the release run (``make signoff`` in a fresh clone).
   * - DD-5
     - No repeater can stand on a lane, so each raw and output crossing is
       one stage of about 184 um, about 242 ps at placement and 290 ps
       extracted with a ``BUFx2``, 162 ps with a ``BUFx4``. The plan also
       compared 15.5 mW of SRAM estimate a lane with 3.5 mW, but sign-off
       charges every instance, so the engine's lane counts 12.5 mW.
     - low
     - The crossing driver is sized for the stage's length, and the IR
       comparison is 15.5 against 12.5 mW (specification, sections 16.4
       and 17.1).
     - ``make VARIANT=deep top-repeater-groups`` on the derivative's top,
       with each net group's FF arrival and SS slack in run 069: each raw
       crossing is one ``BUFx4`` stage of up to 188.6 um, and every group
       keeps positive SS setup and FF hold slack on the routed layout.

The last column names the target of each check. The run record of the
derivative's first full build and of release 1.6's release run names the
run in which each check was run and its result. A check that a record does
not show is open.

10 Review of the Release 1.6.1 Plan
===================================

Release 1.6.1 redesigns the derivative's clock distribution across
corners and leaves the engine of release 1.5 as it is (specification,
sections 10.1 and 16.5). The review of the plan, given the requirements,
the whole plan and the built design of release 1.6, worked the flat DDC
hold, the port skew, the S1 to S2 window and the hold cell classes through
runs 066 to 070, the derivative's settings and the top's balance script,
and recomputed the register shares. It found the following to hold: the
lane's 597 and the top's 833 hold and delay cells add up by class, the
390 ps limit between S1 and S2 agrees with the 45% duty cycle and the
58 ps of hold uncertainty from the falling to the rising edge, scan shift
at 10 ns lies outside that window, and a clock pin moved inside the lane
keeps its port name, so the SDCs and the flat timing script stay valid. It
found the five cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - CK-1
     - In run 069 the derivative's tree-stage figures stood 25 to 41 ps
       from sign-off's, against 13 to 17 ps in the engine, and the flow
       keeps 20 ps for that gap. A tree that meets its bounds at clock
       tree synthesis can therefore still miss the 44.4 ps aim in
       sign-off.
     - high
     - Every try is judged on the routed, extracted layout with sign-off's
       clocks item and the flat timing script at SS and FF. The
       derivative's own gap is measured, and the members of the mean are
       read from sign-off's report, before the tree stage's bounds are
       set.
     - The run record of each try, with its tree-stage and sign-off
       figures side by side (run 072).
   * - CK-2
     - The lanes hold about 77% of the derivative's registers, so the flat
       mean moves by about 0.77 of their offset. The 66 ps by which that
       mean trails the top's at FF is the lanes' registers standing about
       86 ps after the top's mean, not the north band's lead. A north band
       moved to meet 44.4 ps of port skew with the lanes unchanged leaves
       flat DDC hold at -12 to -21 ps, and a later band raises the port
       skew.
     - high
     - The mean of the lanes' registers is budgeted against the mean of
       the top's port registers at SS and FF. The lanes must come about 14
       to 26 ps earlier at FF than in run 069, at the cost of the merge
       register's hold on ``corr_data`` (45.5 ps at FF in run 069).
     - Flat timing at SS and FF and sign-off's clocks item on the release
       build, with both means in its record (run 072).
   * - CK-3
     - A lane clock pin halfway up the west or east edge cannot be
       reached. The capture macros cover 170.6 of the core's 171.18 um
       there and block M1 to M4, and the pin script refuses side pins.
       Such a pin would also clock the 194 raw registers about 39 ps later
       against S2, where the raw group keeps only 13.9 ps of hold at FF on
       1,544 nets.
     - high
     - The edge pin is dropped. A pin inside the lane states its via
       landing between the M6 straps, its LEF pin and a pin rule in the CI
       check. The lanes are balanced by the arrival at their port
       registers, and the raw inputs' hold floor at FF is checked before
       routing.
     - The raw group's FF arrival and hold before routing, and the pin
       check seen to fail on a pin off its rule (run 072).
   * - CK-4
     - The ADC class holds 579 cells, three a pin, because S1's root is
       delayed 55 ps to stay within 390 ps of S2. Without that delay the
       top would count about 641 cells, but S2 stands 435.8 ps after S1,
       so the main tree must come about 46 ps earlier at SS. No structure
       in the plan shortens it, and its latency moved 55 ps between
       placements of one netlist.
     - medium
     - The main tree gets a latency target at SS from a structure whose
       latency does not follow the placement, and the lane path a latency
       budget at SS and FF from the top's clock pin to the lanes' port
       registers.
     - Hold and delay cells by class and the S1 to S2 gap at SS on the
       release build (run 072).
   * - CK-5
     - The engine's synchronizer names are escaped as the derivative's
       are. Making the corrected scan stitch the only behaviour would
       reorder the engine's chains and change its final DEF, and the
       engine is released and handed off.
     - medium
     - The engine keeps its settings, and its final DEFs stay equal to run
       068's. Its routed layouts are read for misplaced slew buffers and
       for the synchronizer stages' places on its chains, and a defect
       found there is left for an engine release of its own.
     - The read of the engine's routed layouts for each of its 20 slew
       buffers and its synchronizer stages, with its DEF digests against
       run 068's (run 071).

The review could not tell from the records whether sign-off's port skew
figure is a spread or a distance from the mean. Sign-off's report of run
070 shows a distance from the mean of the level's own registers, early or
late, and the 65.3 ps of the derivative's top is the shift mode's item on
an S2 valid register, not a DDC register (specification, section 10.1.3).
The tree-stage gap of CK-1 must therefore be taken against sign-off's item
of the same mode and register group.

The last column names the run that is to carry each check. A check that
its run record does not show is open.

11 Review of the Release 1.7 Plan
=================================

Release 1.7 mends the engine's flow defects and the lane's raw input delay
cells at their causes, gives the shared scripts the derivative's behaviour
and rebuilds the engine (TIAC Release Notes, section 15). The review of the
plan, given the requirements, the plan's release 1.7 section and the
design as it stands, found the four cases in the table below. Each was
checked against the scripts and the run records, and the plan was amended.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - EM-1
     - The plan put the derivative lane's lack of raw delay cells down to
       its tree alone. The engine lane's route stage also times every
       minimum input delay 14 ps shorter, the gap between the flow's and
       sign-off's reference register on release 1.4's tree (run 058),
       against a hold margin of 8 ps. The derivative keeps 5 ps, and at
       14 ps it took a cell on every raw input. With every register at the
       reference, the engine lane would still take about 193 raw cells and
       about 343 in all, over 230. The hop from the input registers to the
       window registers, with 17.2 ps of hold at FF, would take cells if
       the input registers led by more than about 7 ps.
     - high
     - The shortening is the second cause. The input registers are held
       to sign-off's reference register by the tree's structure, the
       engine lane's gap is measured on the new tree and the shift is set
       from it, and scan-input hold is read in sign-off. The window hop's
       cells count within the lane's 230.
     - The causes and the input branch (run 074), and the hold cells by
       class and the lane's sign-off hold on the release build (run 076).
   * - EM-2
     - Setting the derivative's stitch option for the engine would not
       mend the chain-end rule. Only the leaf move strips the escapes,
       the end swap and its guard match the escaped names (0 of 16 first
       stages), and the leaf move runs after the end swap. A rebuilt chain
       9 could then end on a FIFO pointer synchronizer's first stage with
       no error, and sign-off's crossing check refuses a stage that feeds
       more than its next stage.
     - medium
     - One match without escapes for the end swap, its guard and the leaf
       move, with the end check after the leaf move. The rule must find
       the 16 first stages of each top as the netlist counts them, and a
       planted chain that ends on a first stage must be refused.
     - ``make test-sync-ends`` in CI at both tops, and sign-off's crossing
       check at both tops on the release build (run 076).
   * - EM-3
     - The top's target of 452 hold and delay cells was run 068's exact
       count, while the plan changes every input of the top's hold repair:
       the lane's views, the balance, the chain order, the test-mode
       buffers and the slew buffers' places. Between runs 066 and 067 the
       top's count moved from 508 to 452.
     - medium
     - At most 475 cells at the top (452 plus 5%), each class set against
       run 068's with its cause where it grows.
     - The count by class on the release build against run 068's (run
       076).
   * - EM-4
     - Tree-stage bounds taken from the same build's measured gap are
       circular. A build knows its gap to sign-off only after its
       sign-off, and a release built from a clean checkout cannot read it
       first.
     - low
     - Bounds and biases are measured on a trial build and committed. The
       release run checks each measured gap against the bound that the
       settings assume and fails outside it, and the derivative top's tap
       and gate biases of run 072 (build h) take the same check.
     - ``make top-tree-gaps`` at both tops on the release build (run 076),
       and ``make test-tree-gaps`` in CI, which refuses a bound set in the
       wrong unit.

The last column names the run or test that is to carry each check. A check
that its run record does not show is open. On the trial builds the tree gap
check passed every gap of the engine's top and failed the derivative's
north band at FF (run 075). From release 1.7.3 the derivative's floor
covers that gap and the check passes at both tops (section 14, RD-7).

12 Defects Found in Release 1.7
===============================

The defects below were found in the released design of release 1.7 and
are mended in release 1.7.1. Each covering test fails on the design before
the mend, or on a planted copy of the old code, and passes after it. The
unit benches run in ``make unit-benches`` and their planted faults in
``make test-unit-benches``, both in CI and in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - A lane coefficient write (OFFSET, GAIN or SKEW, one lane or all)
       that reached the control bus after one or more INCREMENTs of a loop
       pass aborted the pass there. Lanes 0 to j-1 had their steps and the
       rest did not, so the sums of the eight gains and skews moved (by
       -16,118 and -218 LSB after lane 0 alone) and were never pulled back.
       A commit met the pass in the same way.
     - high
     - The executor holds a coefficient write or a commit while the loop
       sends a pass's increments, at most eight cycles, so a pass applies
       all of its steps or none (specification 6.6).
     - ``tb/unit/tiac_pass_unit_tb.sv`` on both tops: writes of each kind
       and loads aimed after each of the eight increments, with sums,
       written values and whole passes checked. On the old RTL every
       position 1 to 7 split a pass; with the hold taken out of a copy of
       the executor the bench is refused on both tops.
   * - RD-2
     - A CAPTURE_START 512 cycles after the previous one (2,048 in the
       derivative) was followed by the old record's last write, which set
       record complete one cycle after the start had cleared it. STATUS
       read 0x1003 through the whole new capture.
     - low
     - Record complete is set only by the last write of a record that is no
       longer being captured (specification 15.2).
     - ``tb/unit/tiac_lane_record_unit_tb.sv`` on both lanes: second starts
       at 511, 512 and 513 cycles (2,047 to 2,049), STATUS read every other
       cycle; the old term in a copy of each capture unit is refused.
   * - RD-3
     - The four-state reset check ran on the RTL and the synthesized
       netlists only, and refused a routed top. The routed top holds the
       port and reset tree buffers, the S1 branch, the scan stitching and
       lockup latches, the spares and the repair buffers that the
       synthesized netlist lacks.
     - medium
     - ``make xcheck`` runs the routed top netlist of each design with its
       routed lanes, in ``make signoff``.
     - The release run at both tops, and ``make test-xcheck-final``, which
       sees the routed lane and top refuse a run without reset and one with
       unknown data.
   * - RD-4
     - The SLVT share, which sign-off does not measure, was checked on the
       lane's placed DEF only. The engine top's SLVT cells grew from 964 to
       1,621 after the last stage that a check read.
     - medium
     - ``make slvt-final`` reads the final DEF of every level and fails above
       35%, in ``make signoff``.
     - The release run at all four levels, and ``make test-slvt-final``,
       which refuses a copy of the top's final DEF one cell above 35%.
   * - RD-5
     - The lane's shift-mode constraints said that the functional port
       budgets stand in that mode too, but set the 1.0 ns maximums of 600
       and 550 ps where the functional ones are 488 and 438 ps.
     - low
     - The shift mode takes the functional maximums.
     - Sign-off of both lanes in the shift mode on the release run.

13 Defect Found in Release 1.7.1
================================

The defect below was found in the released design of release 1.7.1 and is
mended in release 1.7.2. Its test runs in ``make unit-benches`` and its
planted fault in ``make test-unit-benches``, both in CI and in ``make
signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-6
     - A PROFILE_SAVE that reached the control bus between two INCREMENTs
       of a loop pass, since the executor has priority there, stored lanes
       0 to 4 after the pass and lanes 5 to 7 before it. The saved gains
       and skews summed 913 and 1,757 LSB off the loop's sums, and a later
       PROFILE_LOAD made that set active.
     - high
     - The executor holds a save while the loop sends a pass's increments,
       as it holds a coefficient write, and the save aborts nothing
       (specification 6.6).
     - ``tb/unit/tiac_pass_unit_tb.sv`` with ``+test=save`` on both tops:
       saves aimed before the first and after each of the eight increments
       of a pass, each profile read back in every lane and held to one
       pass count and the loop's sums. On the executor of release 1.7.1
       every position 1 to 7 fails on both tops; with the save taken out
       of the hold in a copy of the executor the bench is refused on both.

14 Defects Found in Release 1.7.2
=================================

The defects below were found in the layout flow of release 1.7.2's
derivative top and are mended in release 1.7.3. Both are covered by the
derivative's sign-off and tree gap check in ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-7
     - The derivative's north band moved 7.4, 4.2 and 3.8 ps toward the
       lanes at FF from the tree stage to sign-off (runs 076, 078 and
       080), while its floor of 0 ps after the lanes assumed no move. In
       run 076 the band stood 0.5 ps ahead of the lanes in sign-off, and
       the tree gap check failed in every release run since.
     - medium
     - The floor is 8 ps after the lanes at FF. The balance reaches it by
       sizing the north hub down, within the DDC bound at SS
       (specification 16.5).
     - ``make top-tree-gaps`` at the derivative's top, whose bound on the
       band's gap follows from the floor (at least -8 ps): -5.0 ps on
       run 081's build.
   * - RD-8
     - The top's slew ECO put the buffer for a strong driver at its loads'
       middle. For a control net with one load 195 um from its driver, the
       buffer stood beside the load and the whole wire stayed on the
       driver, sized to ``BUFx24``: sign-off read 365 ps against 320 ps at
       the buffer's input (run 081, build a).
     - medium
     - Where the loads' middle stands more than 100 um from the driver, the
       buffer goes halfway along the wire.
     - Sign-off's slew items at the derivative's top (run 081, build b).
       The engine's top has no such net, and its layout is unchanged.
