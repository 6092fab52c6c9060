058 Lane Hold and Delay Cells: Causes and Tries
===============================================

Release 1.4's lane (run 057, 838 hold and delay cells) was read against
release 1.3's (run 048, 576) before any change. Each stage database of both
builds was counted by the project's hold cell count (scripts/hold_cells.tcl)
and read with scripts/hold_paths.tcl, which lists every endpoint under a
hold margin at FF with its class, launch and capture clock latency and the
Vt of the cells on its path. Input ports launch at the port budgets'
reference register. The repair logs of the tree stage (8_cts.log) and the
global-route stage (9_route.log) give what each repair found and put in.

1 Cells by stage and class
==========================

The table gives the count after the tree stage's repair and on the final
layout.

.. list-table::
   :header-rows: 1

   * - Class
     - 048 tree
     - 048 final
     - 057 tree
     - 057 final
   * - raw_data inputs
     - 176
     - 215
     - 176
     - 268
   * - nbr_data inputs
     - 57
     - 120
     - 56
     - 160
   * - ctl inputs
     - 7
     - 42
     - 25
     - 117
   * - rst inputs
     - 0
     - 1
     - 0
     - 0
   * - SRAM pins
     - 9
     - 16
     - 60
     - 75
   * - scan shift
     - 34
     - 73
     - 41
     - 77
   * - register to register
     - 33
     - 109
     - 36
     - 141
   * - all
     - 316
     - 576
     - 394
     - 838

The global-route stage added 444 cells in run 057 against 260 in run 048,
and the tree stage 78 more, almost all at the SRAM pins.

2 Global-route repair
=====================

Run 057's global-route hold repair found 19 endpoints under its margin
and put in 324 cells, resizing 116 more, most of them into delay cells
(the tools' notes give its log lines). Timed on global routes before that repair, 13 endpoints at SS and 18 at
FF stood under the 8 ps margin (worst 6.1 and 7.2 ps). By default the
repair also keeps slack in hand at ends that already meet the margin. Run 048's
stage did the same (97 ends, 184 cells). The same repair with only the ends
under the margin padded, on run 057's tree-stage database, put in 17 cells
and left the worst hold at 8.0 ps (FF) and 8.4 ps (SS). This is the main
cause of the rise and of most of run 048's count too.

3 Tree stage
============

After the tree and before repair (8_vt), with a 10 ps margin at FF:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends 048
     - Ends 057
     - Deficit 057 (ps)
     - Launch / capture 057 (ps)
     - Vt launch L/SL
   * - raw_data inputs
     - 167
     - 176
     - 556
     - 87.1 / 101.5
     - port
   * - nbr_data inputs
     - 56
     - 56
     - 900
     - 87.1 / 116.4
     - port
   * - ctl inputs
     - 7
     - 25
     - 48
     - 87.1 / 116.0
     - port
   * - register to register
     - 25
     - 39
     - 282
     - 85.9 / 117.1
     - 39 / 0
   * - scan shift
     - 303
     - 374
     - 3,014
     - 88.1 / 109.6
     - 319 / 47
   * - SRAM pins
     - 2
     - 8
     - 41
     - 93.5 / 92.0
     - 8 / 0

Launch is the early clock arrival of the launching register (for a port,
of the reference register), capture the late arrival at the capturing
register, both at FF. The reference register was clocked at 87.1 / 107.0
ps. The capturing registers of the neighbour and control inputs stand on
the tree's second branch, whose buffer drives a long wire (62 ps at FF
against 47 ps on the raw inputs' branch), so they are clocked about 9 ps
after the reference. The raw inputs' registers are clocked 5.5 ps before
it and still fall 3.2 ps short of the margin on average: with no credit
for the common clock path (the input delay counts from the reference
register's clock pin, and reconvergence pessimism is 0 on these paths),
derates, 8 ps of hold uncertainty and the register's 6.8 ps hold time take
up the 28 ps minimum input delay. The tree stage's repair meets that by
resizing the port buffers into HB cells (176 of 192).

SRAM pins: with the SRAM gates behind the tree's first buffer, the SRAMs
were clocked 1.5 ps before their launching registers at FF on the eight
paths under the margin (six of them into the coefficient bank), against
11.7 ps on run 048's two paths with the early buffers. The paths into the
SRAMs carry only LVT cells.

SLVT: the data cells of the failing paths are nearly all LVT (SLVT on 85 of
721 scan shift data cells). The SLVT cells come from the tree stage's setup
repair, which sizes every cell again, met paths too (1,794 cells resized,
1,321 of them to another Vt): 1,678 SLVT cells at the Vt stage, 1,527
after it (875 in run 048, whose same repair took 713 back). They shorten
register-to-register and scan paths at FF.

The flow's power recovery tried in run 055g (``repair_timing
-recover_power 100`` with a 15 ps floor after the setup repair) ran as the
setup repair does: its report shows no cell resized in any row, and its
buffering, rebuild and finish steps taken back, so it returned no SLVT
cell (the tools' notes give the rows).

4 Tries
=======

Each try was built from run 057's lane database at the stage it changed, in
a clone of its own at 4 threads, and counted on the final layout. Each
addresses one of the causes above. Setup at SS and hold at FF are the
flow's own figures on the final layout unless sign-off ran (marked s).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - raw / nbr / ctl / SRAM / scan / reg
     - Cells
     - SLVT
     - Setup / hold (ps)
   * - 057
     - release 1.4
     - 268 / 160 / 117 / 75 / 77 / 141
     - 838
     - 1,527
     - +47.9 / +9.6 s
   * - 058a
     - global-route hold repair pads only ends under its margin
     - 196 / 56 / 26 / 60 / 42 / 37
     - 417
     - 1,527
     - +42.6 / +7.8
   * - 058b
     - 058a at the tree stage too
     - 196 / 56 / 28 / 15 / 40 / 35
     - 370
     - 1,528
     - +48.4 / +6.9 s
   * - 058c
     - 058b, SLVT cells back to LVT after the tree stage's setup repair
     - 189 / 57 / 35 / 15 / 32 / 35
     - 363
     - 1,079
     - +33.7 / +8.1
   * - 058d
     - 058c, again after the global-route stage's setup repair
     - 189 / 57 / 35 / 15 / 32 / 35
     - 363
     - 367
     - +15.3 / +8.1
   * - 058e
     - 058d, lockup latches after hold repair by the final Vt
     - 195 / 56 / 25 / 13 / 34 / 35
     - 358
     - 302
     - +23.8 / +7.7 s
   * - 058f
     - 058e, input registers' own leaves fed one and two levels nearer the
       root; SRAM gate size and place by the SRAM pins' hold slack
     - 240 / 84 / 26 / 33 / 42 / 46
     - 471
     - 318
     - +16.8 / +7.3
   * - 058g
     - 058e, input registers' own leaves (BUFx8, BUFx16f where still late)
       beside their old ones; SRAM gate size and early net by the SRAM pins'
       hold slack
     - 192 / 56 / 8 / 6 / 28 / 20
     - 310
     - 280
     - +24.8 / +4.3 s
   * - 058h
     - 058g without the input registers' leaves
     - 233 / 71 / 39 / 7 / 32 / 16
     - 398
     - 325
     - +18.6 / +7.1
   * - 058i
     - 058g, SRAM gates chosen by the level's hold deficit at FF
     - 192 / 56 / 0 / 21 / 30 / 2
     - 301
     - 387
     - +25.8 / +7.9 s

   * - 058j
     - 058i with the SRAM gates behind the first buffer only
     - 173 / 56 / 0 / 18 / 30 / 45
     - 324
     - 301
     - sign-off hold -1.4 at a scan input s
   * - 058k
     - 058j, port paths keep their Vt, global-route margin 10 ps
     - 173 / 56 / 0 / 20 / 42 / 52
     - 344
     - 296
     - sign-off hold -2.1 at the same input s
   * - 058l
     - 058k with a global-route margin of 13 ps
     - not counted
     - n/a
     - n/a
     - sign-off hold -2.0 at the same input s
   * - 058m
     - 058k with the margin at 8 ps and the minimum input delays 14 ps
       shorter for the global-route repair
     - 176 / 56 / 9 / 19 / 37 / 47
     - 345
     - 296
     - +25.1 / +5.2 s

Sign-off (``signoff run`` of the lane configuration, runs 058b, 058e, 058g,
058i to 058m) passed every item but the record of run 057, whose setup figure
(+47.9 ps) the new layouts miss by more than its tolerance, and, in 058i,
the structure check's allowance for lockup latches, which matched none
(the lane's configuration no longer lists them). Power: 28.02 mW (058b),
27.90 (058e), 27.97 (058g), 27.93 (058i).

Notes on the tries:

- Only ends under the margin padded (058a, 058b). The main cause. Sign-off
  hold stays positive (+6.9 ps at FF in 058b), since the 8 ps margin of the
  global-route stage is the measured gap to sign-off's extraction.
- Vt recovery (058c, 058d). flow/common/vt_recover.tcl takes every SLVT cell
  off the clock with 20 ps or more of setup slack, largest first, in
  batches of one eighth, and times the lane again after each batch; cells
  whose paths fell under the 15 ps target go back, half at a time. At the
  tree stage it returned 1,100 cells (205 registers), of which the
  global-route stage's setup repair took about 650 back, so it runs after
  that repair too. It cut few hold cells (370 to 363): the data cells of the
  failing paths were LVT already. The gain is in SLVT (1,527 to 302) and
  leakage.
- Lockup latches (058e). The hops that may need a latch (skew over 11 ps)
  are kept from the tree stage's hold repair and get their latch after it,
  by the launching flop's Vt at that time. In 058e four hops took latches
  (all behind LVT flops, 16 to 21 ps), three others none.
- Input registers (058f to 058h). Fed from the net above their old leaf's
  driver, or the one above that, a weak leaf buffer at the registers'
  centre clocked them later (mean 106.9 to 108.4 ps, 058f), because the
  tree's branch buffers drive long wires (37 to 62 ps at FF) and the new
  buffer hangs at their far end. Leaves of their own beside the old ones,
  with a larger buffer where still late, moved the mean only from 106.9 to
  107.3 ps and cut the late registers from 117 to 110, but took 88 input
  cells off (058g against 058h), mostly control inputs. The neighbour inputs
  (56) stand on the second branch, clocked 9 ps after the reference, which
  no leaf change reaches.
- SRAM gates (058f, 058g, 058i). Half-way between the SRAM and the tree's
  first buffer a gate gave 10 to 20 ps less hold slack at every SRAM. On
  the clock port's own net the gates gave the capture SRAMs 10 to 35 ps more,
  but the port net's load slowed the whole tree by about 10 ps at FF
  (reference register 97.6 against 87.1 ps, 058h), which moved the raw
  inputs' deficit from 556 to 1,687 ps. Chosen by the level's deficit
  (058i), two capture SRAMs hang on the port net, two behind the first
  buffer, all four on ICGx8DC LVT gates, and the coefficient bank on the
  port net with its SLVT gate.

- SRAM gates on the port net and the top (058j). Built under the top (run
  059), 058i's lane made the top take 921 hold and delay cells: the port
  net's load put the lanes' registers about 60 ps later at SS, and the top's
  merge inputs (91) and lane outputs (84) took cells. The gates stay behind
  the first buffer since, chosen by size alone (all four capture SRAMs on
  ICGx8DC LVT gates, the coefficient bank on its SLVT gate).
- Port paths (058k). Under the top, the lane of 058j failed setup into its
  control inputs on global routes (-21 ps at u_lane3/ctl_addr[1]), and the
  top's setup repair then resized 1,156 cells and padded 249 hold misses
  that it made. The top times these paths through the lane's views and
  used slack beyond the budget that the Vt recovery had taken: cells
  between a port and its first register (3,553) now keep their Vt.
- Input hold at sign-off (058j to 058m). One scan input (scan_in[7] to
  u_datapath.input_word[129]) missed hold at sign-off by 1.4 to 2.1 ps with
  the global-route margin at 8, 10 and 13 ps. The flow read it at +10.8 ps on
  its own extraction: the minimum input delays count from the register
  nearest the mean clock arrival, and the flow took spare_early_32 (clocked
  at 96.3 ps at FF, early) where sign-off took
  u_estimator.u_sum_p.high_addend[3] (83.0 ps) on its extraction. With the
  margin back at 8 ps and the global-route repair timing every minimum
  input delay 14 ps shorter as well (058m), the worst input hold at
  sign-off is +5.2 ps.

058m's flow is the one kept (commits 0169133 and 3b22ff7). Its raw inputs
(176, of which 173 are port buffers resized into delay cells by the tree
stage's repair) and neighbour inputs (56) are the classes left, for the
reasons given in section 3. The lane has 8 lockup latches (4 in release
1.4), all but one behind LVT flops, at hops of 15.8 to 20.5 ps.
