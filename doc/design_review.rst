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
     - A commit or coefficient write aborts the pass and drops its unsent
       increments; increments already on the bus come before the commit
       (specification 6.6).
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
       short branch taken at the pin ahead of the main tree, and each S1
       output carries a delay line into S2 (specification 10.1). Sign-off
       lists S1 as registers clocked apart for pin timing.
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
