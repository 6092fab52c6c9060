059 Top Hold and Delay Cells: Causes and Tries
==============================================

Release 1.4's top (run 057, 723 hold and delay cells) was read on its stage
databases with scripts/hold_paths.tcl. With ``HOLD_PROBE_STRIP`` the probe
takes a repair's delay cells out first, so it sees what that repair saw.
Latencies are the early launch and the late capture, derates included. The
tries were built in clones of their own at 4 or 8 threads and judged by
``make top-hold-cells`` and by sign-off's slack and electrical items
(``signoff run signoff/tiac_top.toml --only slack,electrical``).

1 Causes in release 1.4
=======================

.. list-table::
   :header-rows: 1

   * - Class
     - Ends under the tree stage's margin (10 ps)
     - Tree stage cells (at ends that met it)
     - Extracted-wire repair cells (at ends that met it)
     - Launch / capture (ps)
   * - ADC inputs
     - 193, worst -97.9 ps at SS
     - 566 (0)
     - 0
     - pin 0 / S1 102 at SS; S1 branch 57.9 at FF
   * - lane outputs
     - 7, worst -1.7 ps
     - 26 (18)
     - 1 (1)
     - 166 / 312
   * - register to register
     - 34, worst -10.1 ps
     - 41 (7)
     - 0
     - 271 / 326
   * - scan shift
     - 46, worst -9.3 ps
     - 50 (4)
     - 2 (1)
     - 272 / 314
   * - other (configuration inputs)
     - 27, worst +4.4 ps
     - 10 (0)
     - 14 (14)
     - reference / 74
   * - all
     - 307
     - 693 (29)
     - 17 (16)
     -

The rest of the 723 are the 12 reset delay cells and one buffer resized
into a delay cell. The data cells on these paths are LVT; of the scan
shift class's launching flops 39 are LVT and 7 SLVT.

- ADC inputs. Every such cell stands at an end under the margin. On the
  LVT S1 branch each pin must be held about 72 ps past S1's clock at FF,
  more than two HB4 cells give (about 60 ps), so each pin took three. The
  per-pin hold slack at FF of 10.8 to 22.2 ps leaves no cell that can go
  without the pin falling under the margin.
- Lanes' balance. The trim by whole hub sizes (about 7.5 ps a step) left
  the lanes 5.2 ps before their target, but the tree stage ended with them
  11.8 ps before it: the north hub, built after the balance, loads the
  root's wire and put S2 6.4 ps later against the lanes.
- Register to register: mostly u_executor.wdata into u_ctl_bus.ctl_wdata.
  The executor's registers sit behind its clock gate on a shallow subtree
  while the control bus hangs two levels deeper; capture comes 51.5 ps after
  launch at FF, 20.9 ps of it returned by reconvergence credit.
- Padding of ends that met the margin: 29 cells at the tree stage and 16 of
  the 17 of the repair on extracted wires.

2 Tries
=======

All tries use the same lane, built with the lane flow of the time (run 058).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - ADC / lane out / scan / reg / other / behind S1 latches
     - Cells
     - Sign-off setup SS / hold FF (ps)
     - Lanes to target at SS (trim, tree end)
   * - 059a
     - base: lane flow of run 058e, top flow of release 1.4 with lockup
       latches after hold repair
     - 562 / 27 / 51 / 53 / 29 / 56
     - 782
     - +42.1 / +9.2, electrical failed
     - -0.6, -7.0
   * - 059b
     - both top hold repairs pad only ends under their margin
     - 560 / 6 / 47 / 43 / 16 / 4
     - 676
     - +24.4 / +8.7, electrical failed
     - -0.6, -6.6
   * - 059c
     - north branch built before the balance; lanes' hub timed at five
       sizes in LVT and SLVT; slew repair after the lockup latches
     - 561 / 4 / 55 / 45 / 18 / 35
     - 736
     - not run
     - -2.5, -2.2
   * - 059d
     - 059c with the routing stage's setup repair's hold cells taken out
     - 559 / 2 / 51 / 44 / 17 / 0
     - 689
     - +56.0 / +8.7
     - -2.5, -2.2
   * - 059e
     - 059d with the S1 branch built from SLVT buffers
     - 387 / 2 / 50 / 45 / 16 / 0
     - 515
     - +55.8 / +8.7
     - -2.5, -2.2

Counts of 059a to 059c with cells behind the S1 latches stopped the hold
cell count, which then had no class for them; they were read by hand, and
the count now puts them with S1 to S2.

- Only ends under the margin padded (059b). 106 cells fewer. The margins
  stay at 10 ps (tree stage) and 9 ps (on extracted wires).
- Balance (059c). The north branch now stands before the lanes' balance,
  and the lanes' hub takes the latest of ten cells that leaves the lanes
  before the target. If the north window then has no solution, the stage
  takes the north delay back and tries the next earlier hub; on release
  1.4's lane and stitched top this brought the tree stage through where it
  had stopped. The lane outputs fell to 2 to 4 cells; the neighbour inputs
  took 14, since the band stands nearer its floor.
- Lockup latches placed after hold repair drive their wire to the next flop
  with no repair behind them: sign-off read 377 ps of slew at SS on
  scan_lockup_5/Q (limit 320) in 059a and 059b. repair_design now runs
  after they go in.
- Routing stage (059d). Its setup repair ends by padding hold misses on
  global routes, 50 to 421 cells a build, up to 56 of them behind the S1
  latches, where the routed layout keeps over 150 ps of hold at FF. These
  cells are taken out after that repair, and hold is repaired on extracted
  wires alone.
- ADC inputs (059e). The S1 branch's buffers are SLVT: the branch comes
  5.2 ps earlier at FF (12.2 at SS), and its sharper edge lowers S1's hold
  time by 8.6 ps on average, so most pins need two cells. On sign-off's
  extraction the ADC window keeps setup +55.8 ps at SS (release 1.4: +57.5)
  and hold +11.1 ps at FF (+10.8). Eighteen pins still take three cells, and
  some pins keep up to 20 ps of hold slack at FF; no cell of a pin can go
  without that pin falling under the margin, so the rest stands.

On 059e the DDC registers stand 39.2 ps after the register mean at SS in
sign-off's extraction (limit 44.4 ps; release 1.4: 33.5), and at the tree
stage 21.5 ps against a ceiling of 24.4, with the band 3.8 ps ahead of the
lanes at FF against a floor of 4.0: the north window has little room left
once the lanes land near their target. Flat timing read +16.8 ps setup at
SS and +8.4 ps hold at FF.

3 The top under later lanes
===========================

Two lanes of run 058 were also built under the top of release 1.4's flow
with lockups after hold repair (main checkout, 8 threads):

- Lane 058i (two SRAM gates on the lane's clock port net): the lanes'
  registers came about 60 ps later at SS, and the top took 921 cells
  (merge inputs 91, lane outputs 84).
- Lane 058j (LVT port paths): the top's routing stage met setup misses into
  the lanes' control inputs (-21 ps), and its setup repair padded 249 hold
  misses it had made (967 cells, 104 of them behind the S1 latches).

Both led to the lane changes of run 058k and 058m. The release candidate
(run 060) builds the top of 059e under the lane of 058m.
