055 Lane SRAM Clock Gates and Hold Cells
========================================

The SRAM clock gates of commit 6cc6f11 were judged on the lane alone, each
run rebuilt from synthesis in a clone of its own, at 4 or 8 threads. The
power, slack and hold figures are sign-off's where a sign-off ran (runs
055b and 055c), otherwise the flow's. Hold and delay cells are counted by
``make lane-hold-cells`` on the final database. Run 053's build (release
1.3.1) is the reference.

1 Runs
======

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 053
     - Power (mW)
     - Setup SS / hold FF (ps)
     - Hold cells at tree
     - Hold cells final
   * - 053
     - release 1.3.1
     - 40.304
     - +40.2 / +10.0
     - 112
     - 576
   * - 055a
     - SRAM gates as ICGx4 LVT cells behind the tree's first buffer
     - not run
     - +31.7 / +10.0 (flow)
     - 223
     - not routed
   * - 055b
     - gates as ICGx8DC SLVT cells
     - 28.054
     - +48.0 / +10.0
     - 193
     - 869
   * - 055c
     - 055b, global-route hold margin 8 ps
     - 28.048
     - +47.9 / +9.6
     - 193
     - 838
   * - 055d
     - 055b, tree-stage hold margin 0
     - not run
     - not read
     - not read
     - 877
   * - 055e
     - 055d and global-route margin 8 ps
     - not run
     - not read
     - not read
     - 852
   * - 055f
     - 055b with a skew target of 10 ps
     - not run
     - not read
     - not read
     - 850
   * - 055g
     - 055b with power recovery before hold repair, floor 15 or 25 ps
     - not run
     - not read
     - 193
     - 869

In 055a the gates clocked the SRAMs later at FF than the early buffer
they replaced, and the stage's SRAM input hold cells rose from 7 to 83.
On the same database the hold slack of ``u_capture.u_capture_bank1``'s
``wd_in[3]`` at FF read 26.5 ps with ICGx4 LVT gates and 37.8 ps with
ICGx8DC SLVT gates (45.3 ps behind release 1.3.1's buffers), so the
larger gate was kept. Feeding the gates from the clock port's own net
instead of the tree's first buffer loaded that net and made the SRAM clock
later still (28.8 ps).

2 Power
=======

Sign-off's power of the lane fell from 40.304 to 28.054 mW (run 055b): the
SRAMs' Liberty power from 15.80 to 3.56 mW, with the fixed 12.5 mW
unchanged. The logic, clock and sequential figures moved by less than
0.07 mW each. The capture banks' clocks run in 23 to 27% of the capture
run and the coefficient bank's in 0.06%.

3 Hold and Delay Cells
======================

======================  =====  ====  ====
Class                   053    055b  055c
======================  =====  ====  ====
raw_data inputs         215    301   268
nbr_data inputs         120    133   160
ctl inputs              42     100   117
rst inputs              1      0     0
SRAM pins               16     85    75
scan shift              73     107   77
register to register    109    143   141
Total                   576    869   838
Scan lockup latches     2      4     4
======================  =====  ====  ====

Every class rose, not only the SRAM pins. Against run 053 the rebuilt
lane's tree stage found 337 hold misses before repair, with a TNS of
-531 ps against -153 ps, and its core_clk tree has 60 buffers against 48.
After the tree 1,527 cells are SLVT (252 flops) against 875 (104 flops),
because the tree stage's sizing left the cells that placement had made
SLVT. The repair on global routes then padded 194 endpoints that met hold
by 6 to 12 ps against 97. A raw_data input register of the rebuilt lane
is clocked 4.4 ps later against the port budget's reference register at
FF (``u_datapath.input_word[100]``, 101.1 against 96.7 ps), which is the
delay its port then needs. The SRAM gates themselves clock the SRAMs
2.7 ps later at FF than the early buffers did.

The attempts on the count, each from a cause seen above:

- Margin on global routes (055c). The lane's last hold repair used 12 ps,
  the largest gap to sign-off over all endpoints in run 034; among
  endpoints within 10 ps of the margin the gap was at most 6.6 ps. At 8 ps
  the count fell by 31 and sign-off's hold stayed at +9.6 ps at FF. Kept.
- Margin at the tree stage (055d, 055e). The tree stage repairs on
  placement estimates and the global-route stage repairs again. With no
  margin at the tree the count rose to 877, and to 852 with 8 ps on global
  routes, since the later stage then inserts more. Not kept.
- Tree skew (055f). A skew target of 10 ps instead of 20 gave 850. Not
  kept.
- Power recovery before hold repair (055g). ``repair_timing
  -recover_power`` after the setup repair, with a floor of 15 or 25 ps,
  changed no cell, so the SLVT cells stayed. Not kept.

The lane's hold and delay cells therefore stay above release 1.3's 576 at
838 (run 057 gives the release figure). They draw 0.10 mW of the lane's
28.05 mW.
