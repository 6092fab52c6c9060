071 Engine Layout Read
======================

This run read the engine's routed layouts of run 070 (release 1.6 at
a3c69d7, whose final DEFs equal run 068's) and built nothing. It measured
the route stage's slew buffers against their own nets, the synchronizer
stages on the top's scan chains and the slew of the test-mode net. The
read is ``make engine-layout-read ENGINE_BUILD=<run 070's build folder>
CPUS=12,13 THREADS=2``, which runs ``scripts/engine_layout_read.tcl`` in
the router on the top's ``9_route``, ``9_eco`` and ``final`` databases and
on the lane's ``final`` database, and writes its reports into
``build/engine_read``. It took 4 seconds. It fails if any file of the read
folder changes while it runs, and none did. ``make
test-engine-layout-read`` gives it the tree stage's database, which holds
no slew buffer against the route log's 20, and the read refused it ("the
database holds 0 slew buffers, the route log 20").

The engine keeps its settings and its layouts, so every defect below is
recorded for an engine release of its own and none was mended.

1 Slew Buffers
==============

The route stage put in 20 slew buffers. Its log and its figures file say
so, and the database holds exactly 20 instances ``slew_buffer0`` to
``slew_buffer19``, whose instance ids follow their index:

::

    slew: 20 nets buffered
    slew_buffers                 20
    slew buffers: 20 in the database, 20 in the route log

Their places are the same in the ``9_route``, ``9_eco`` and ``final``
databases. For each buffer the read gives the Manhattan distance from its
centre to the nearest pin of the net it drives and to that net's bounding
box, to the pin that drives its input net (the input net's only other pin)
and to the bounding box of both nets together. A buffer more than 20 um
outside the box of both nets is counted as far, since it lengthens the
path between its driver and its loads. The table below gives the 20
buffers in the final database.

==================  ===============  ===============  ======================  =============  =========  ==========  ===========
Buffer              Place (um)       Drives           Fed from                Driven net,    Input      Both nets,  Verdict
                                     (loads)                                  pin / box      net, pin   box
==================  ===============  ===============  ======================  =============  =========  ==========  ===========
slew_buffer012453   137.81, 122.17   _05870_ (1)      u_lane1/rsp_data[2]     49.6 / 49.6    1.5        0.5         near
slew_buffer112454   133.81, 122.17   net8899 (1)      load_slew8898           224.5 / 224.5  74.7       74.7        far, name
slew_buffer212455   58.27, 122.17    _05760_ (1)      u_lane0/rsp_epoch       44.2 / 44.2    1.8        1.2         near
slew_buffer312456   64.31, 122.17    _05806_ (1)      u_lane0/rsp_data[44]    51.5 / 51.5    1.9        1.9         near
slew_buffer412457   84.29, 228.82    net9016 (1)      load_slew9015           77.4 / 77.4    128.3      23.8        far, fence
slew_buffer512458   84.29, 229.63    net9001 (1)      load_slew9000           76.8 / 76.8    128.8      25.1        far, fence
slew_buffer612459   134.78, 122.17   _05866_ (1)      u_lane1/rsp_epoch       43.1 / 43.1    2.0        0.8         near
slew_buffer712460   137.86, 232.34   _03933_ (2)      u_stream.ddc_data[112]  49.5 / 0.0     50.3       0.0         near
slew_buffer812461   84.29, 228.28    net8939 (1)      load_slew8938           70.2 / 70.2    121.5      21.3        far, fence
slew_buffer912462   84.29, 228.56    net8935 (1)      load_slew8934           71.4 / 71.4    128.1      23.3        far, fence
slew_buffer1012463  63.34, 122.17    _05781_ (1)      u_lane0/rsp_data[19]    59.4 / 59.4    1.9        0.6         near
slew_buffer1112464  135.76, 122.17   _05864_ (1)      u_lane1/rsp_valid       45.4 / 45.4    3.3        2.0         near
slew_buffer1212465  61.40, 122.17    _05777_ (1)      u_lane0/rsp_data[15]    55.4 / 55.4    1.4        0.1         near
slew_buffer1312466  84.29, 226.66    net8911 (1)      load_slew8910           73.6 / 73.6    129.7      27.6        far, fence
slew_buffer1412467  159.46, 228.82   _06320_ (1)      u_lane5/rsp_data[28]    71.8 / 71.8    23.3       23.2        far, lane
slew_buffer1512468  234.63, 228.82   _06424_ (1)      u_lane6/rsp_data[26]    71.8 / 71.8    23.4       23.3        far, lane
slew_buffer1612469  118.53, 232.06   _03277_ (2)      u_stream.nbr_data[79]   44.4 / 0.0     46.7       0.0         near
slew_buffer1712470  62.37, 122.17    _05807_ (1)      u_lane0/rsp_data[45]    48.8 / 48.8    1.4        1.4         near
slew_buffer1812471  59.24, 122.17    _05823_ (1)      u_lane0/rsp_data[61]    60.5 / 60.5    1.3        0.0         near
slew_buffer1912472  234.63, 226.94   _06426_ (1)      u_lane6/rsp_data[28]    71.0 / 71.0    25.2       23.4        far, lane
==================  ===============  ===============  ======================  =============  =========  ==========  ===========

Nine of the 20 are far, for three causes:

- ``slew_buffer1`` (name). The route stage finds a new buffer by the
  prefix of its name. The buffers' names carry the tool's counter (12453
  to 12472), so the pattern of ``slew_buffer11`` also matched
  ``slew_buffer112454``, the earlier ``slew_buffer1``, which was moved to
  the place meant for ``slew_buffer11``, beside ``u_lane1/rsp_valid``. It
  stands 1.3 um from that place and 224.5 um from its own load
  (``u_ctl_bus.data_q[323]`` in the west band), 74.7 um outside the box of
  its nets. ``slew_buffer11`` kept the place that insertion gave it, 3.3 um
  from its aim. With these counters no other index could take an earlier
  buffer.
- Five buffers (fence). ``slew_buffer4``, ``5``, ``8``, ``9`` and ``13``
  drive one configuration register each (``u_ctl_bus.data_q``) in the
  west band from a placement buffer 121 to 130 um away. They were put at
  their load, inside the band's fence, but join no band, so the legalizer
  put them in the channel between ``u_lane4`` and ``u_lane5`` (x 84.29
  um), 70.2 to 77.4 um from their load and 21.3 to 27.6 um outside the box
  of their nets. The legalization after the slew buffers reports a largest
  move of 77.4 um in the route log, which is ``slew_buffer4``'s.
- Three buffers (lane). ``slew_buffer14``, ``15`` and ``19`` were put
  beside response outputs of ``u_lane5`` and ``u_lane6`` and were
  legalized into the channels east of those lanes, 23.3 to 25.2 um from
  the pin and 23.2 to 23.4 um outside the box of their nets.

The last two causes do not come from the lookup by name, so the
derivative's lookup on the net does not mend them. On the flow's
extraction at SS, the far buffers' inputs read 139.1 to 201.7 ps of slew
and their loads 28.8 to 138.2 ps (``slew_buffer1``'s load), against the
limit of 320 ps, and sign-off passed run 070's electrical checks.

The repair on extracted wires put in 10 more buffers (``slew_eco0`` to
``slew_eco9``, 9 before the last hold repair and 1 after it), found by the
same lookup. Only ``slew_eco7`` is far, 21.7 um outside the box of its
nets after legalization beside ``u_lane7/rsp_data[19]``. ``slew_eco2``
was moved 34.4 um by legalization, as the repair's log warns, but stays
within 5.1 um of the box of its nets.

2 Synchronizer Stages
=====================

The top holds 36 synchronizer stages: three for each of the four reset
synchronizers and two for each of the 12 bits of the four FIFO pointer
synchronizers. All lie on the top's own chains, chain 8 (core_clk) and
chain 9 (cfg_clk). The read traces every chain back from each flop's scan
input through buffers, delay cells and lockup latches, and its chains
agree with the flow's ``scan_chains.rpt``:

::

    chain 8: 5244 flops from u_stream.pin_data[80]$_DFF_P_ to u_ctl_bus.data_q[461]$_DFF_P_, as recorded
    chain 9: 514 flops from u_cmd_fifo.entry[2][38]$_DFFE_PP_ to u_emitter.data_low[6]$_DFFE_PP_, as recorded
    chain 8 traced: 5244 flops, 8 lockup latches
    chain 9 traced: 514 flops, 0 lockup latches
    stitch pattern sync\.stage\[0\]: 0 names as the database keeps them, 16 without escapes

The stitch's pattern for a synchronizer's first stage matches none of the
names as the database keeps them and all 16 first stages without the
escapes, so the top's chain-end rule never acted on the engine. No chain
ends on a synchronizer stage all the same, by the order that the leaves
gave. The table below gives each stage's place on its chain (counted from
the scan input), its neighbours, whether the next flop is on another clock
leaf and whether a lockup latch follows it.

======================================  =====  =====  ======================================  ======================================  ========  ======
Stage                                   Chain  Place  Before                                  After                                   Ends      Latch
                                                                                                                                      leaf run  after
======================================  =====  =====  ======================================  ======================================  ========  ======
u_cfg_rst_cfg/u_sync.stage[0]           9      421    u_cfg_rst_cfg/u_sync.stage[2]           u_emitter.out_data[18]                  no        no
u_cfg_rst_cfg/u_sync.stage[1]           9      416    u_emitter.out_data[24]                  u_emitter.out_data[20]                  no        no
u_cfg_rst_cfg/u_sync.stage[2]           9      420    u_emitter.out_data[25]                  u_cfg_rst_cfg/u_sync.stage[0]           no        no
u_cfg_rst_core/u_sync.stage[0]          8      3713   u_executor.mask[3]                      u_cfg_rst_core/u_sync.stage[1]          no        no
u_cfg_rst_core/u_sync.stage[1]          8      3714   u_cfg_rst_core/u_sync.stage[0]          u_resp_fifo.entry[3][72]                no        no
u_cfg_rst_core/u_sync.stage[2]          8      3710   u_resp_fifo.entry[0][77]                u_resp_fifo.entry[2][73]                no        no
u_cmd_fifo.u_rd_gray_sync.stage[0][0]   9      359    u_cmd_fifo.u_rd_gray_sync.stage[1][0]   u_cmd_fifo.u_rd_gray_sync.stage[0][2]   no        no
u_cmd_fifo.u_rd_gray_sync.stage[0][1]   9      366    u_cmd_fifo.u_rd_gray_sync.stage[1][1]   u_resp_fifo.u_wr_gray_sync.stage[0][0]  no        no
u_cmd_fifo.u_rd_gray_sync.stage[0][2]   9      360    u_cmd_fifo.u_rd_gray_sync.stage[0][0]   u_cmd_fifo.wr_gray[2]                   yes       no
u_cmd_fifo.u_rd_gray_sync.stage[1][0]   9      358    u_core_rst_cfg/u_sync.stage[2]          u_cmd_fifo.u_rd_gray_sync.stage[0][0]   no        no
u_cmd_fifo.u_rd_gray_sync.stage[1][1]   9      365    u_cmd_fifo.u_rd_gray_sync.stage[1][2]   u_cmd_fifo.u_rd_gray_sync.stage[0][1]   no        no
u_cmd_fifo.u_rd_gray_sync.stage[1][2]   9      364    u_cmd_fifo.wr_gray[1]                   u_cmd_fifo.u_rd_gray_sync.stage[1][1]   no        no
u_cmd_fifo.u_wr_gray_sync.stage[0][0]   8      3551   u_cmd_fifo.u_wr_gray_sync.stage[0][2]   u_cmd_fifo.u_wr_gray_sync.stage[0][1]   no        no
u_cmd_fifo.u_wr_gray_sync.stage[0][1]   8      3552   u_cmd_fifo.u_wr_gray_sync.stage[0][0]   u_loop.pass_count[20]                   yes       no
u_cmd_fifo.u_wr_gray_sync.stage[0][2]   8      3550   u_cmd_fifo.u_wr_gray_sync.stage[1][0]   u_cmd_fifo.u_wr_gray_sync.stage[0][0]   no        no
u_cmd_fifo.u_wr_gray_sync.stage[1][0]   8      3549   u_cmd_fifo.rd_gray[1]                   u_cmd_fifo.u_wr_gray_sync.stage[0][2]   no        no
u_cmd_fifo.u_wr_gray_sync.stage[1][1]   8      3628   u_executor.state[2]                     u_cmd_fifo.u_wr_gray_sync.stage[1][2]   no        no
u_cmd_fifo.u_wr_gray_sync.stage[1][2]   8      3629   u_cmd_fifo.u_wr_gray_sync.stage[1][1]   u_executor.state[0]                     no        no
u_core_rst_cfg/u_sync.stage[0]          9      356    u_core_rst_cfg/u_sync.stage[1]          u_core_rst_cfg/u_sync.stage[2]          no        no
u_core_rst_cfg/u_sync.stage[1]          9      355    u_decoder.beats_left[0]                 u_core_rst_cfg/u_sync.stage[0]          no        no
u_core_rst_cfg/u_sync.stage[2]          9      357    u_core_rst_cfg/u_sync.stage[0]          u_cmd_fifo.u_rd_gray_sync.stage[1][0]   no        no
u_core_rst_core/u_sync.stage[0]         8      2937   u_core_rst_core/u_sync.stage[1]         u_ctl_bus.ctl_wdata[37]                 no        no
u_core_rst_core/u_sync.stage[1]         8      2936   u_core_rst_core/u_sync.stage[2]         u_core_rst_core/u_sync.stage[0]         no        no
u_core_rst_core/u_sync.stage[2]         8      2935   u_loop.skew_ok                          u_core_rst_core/u_sync.stage[1]         no        no
u_resp_fifo.u_rd_gray_sync.stage[0][0]  8      3642   u_resp_fifo.u_rd_gray_sync.stage[1][1]  u_resp_fifo.wr_gray[2]                  no        no
u_resp_fifo.u_rd_gray_sync.stage[0][1]  8      3639   u_resp_fifo.u_rd_gray_sync.stage[0][2]  u_resp_fifo.u_rd_gray_sync.stage[1][2]  no        no
u_resp_fifo.u_rd_gray_sync.stage[0][2]  8      3638   u_loop.pass_count[21]                   u_resp_fifo.u_rd_gray_sync.stage[0][1]  no        no
u_resp_fifo.u_rd_gray_sync.stage[1][0]  8      3645   u_resp_fifo.wr_gray[1]                  u_resp_fifo.wr_gray[0]                  no        no
u_resp_fifo.u_rd_gray_sync.stage[1][1]  8      3641   u_resp_fifo.u_rd_gray_sync.stage[1][2]  u_resp_fifo.u_rd_gray_sync.stage[0][0]  no        no
u_resp_fifo.u_rd_gray_sync.stage[1][2]  8      3640   u_resp_fifo.u_rd_gray_sync.stage[0][1]  u_resp_fifo.u_rd_gray_sync.stage[1][1]  no        no
u_resp_fifo.u_wr_gray_sync.stage[0][0]  9      367    u_cmd_fifo.u_rd_gray_sync.stage[0][1]   u_resp_fifo.u_wr_gray_sync.stage[0][2]  no        no
u_resp_fifo.u_wr_gray_sync.stage[0][1]  9      369    u_resp_fifo.u_wr_gray_sync.stage[0][2]  u_resp_fifo.u_wr_gray_sync.stage[1][2]  no        no
u_resp_fifo.u_wr_gray_sync.stage[0][2]  9      368    u_resp_fifo.u_wr_gray_sync.stage[0][0]  u_resp_fifo.u_wr_gray_sync.stage[0][1]  no        no
u_resp_fifo.u_wr_gray_sync.stage[1][0]  9      382    u_resp_fifo.rd_gray[1]                  u_decoder.owed_count[1]                 yes       no
u_resp_fifo.u_wr_gray_sync.stage[1][1]  9      371    u_resp_fifo.u_wr_gray_sync.stage[1][2]  u_emitter.out_data[8]                   no        no
u_resp_fifo.u_wr_gray_sync.stage[1][2]  9      370    u_resp_fifo.u_wr_gray_sync.stage[0][1]  u_resp_fifo.u_wr_gray_sync.stage[1][1]  no        no
======================================  =====  =====  ======================================  ======================================  ========  ======

Two first stages end their leaf's run: ``u_cmd_fifo.u_rd_gray_sync.stage[0][2]``
(chain 9, place 360) and ``u_cmd_fifo.u_wr_gray_sync.stage[0][1]`` (chain
8, place 3552). On the flow's extraction the next flop of each is clocked
0.4 and 0.1 ps earlier at SS and 0.3 ps earlier at FF, far from the 11 ps
at which a hop may need a lockup latch, and neither hop is among the 16
hops that the stitch kept for one. No stage has a lockup latch after it.
Every first stage reaches only the data input of its second stage and the
scan input of the next flop on its chain, so no stage feeds more than its
next stage. That is the case which sign-off's crossing check refused in
the derivative's build i (run 069). Run 070's sign-off passed the engine's
crossings:

::

    crossings: pass
      clocked/func                       0 registers whose clock pin can switch and takes no clock of the SDC
      unlisted/func                      0 crossings with no [[crossing]] entry
      synchroniser/u_cmd_fifo.wr_gray*   12 crossings
      qualified/u_cmd_fifo.entry*        744 crossings
      reset/core_rst_n                   4 crossings
      other/core_rst_n                   0 crossings

3 Test-Mode Net
===============

The engine's settings leave ``slew_test_mode`` unset, so its slew repair
on extracted wires read slews with ``test_mode`` held at 0 by the
functional SDC and never saw the test-mode net. Sign-off reads it, and in
run 070 it is the worst slew of the top at SS, inside the lane pin's
limit:

::

    slew/func/SS  pass  0 pins over; worst u_lane4/test_mode 0.2925 ns (at most 0.303)
    u_lane4/test_mode                       0.303026    0.292493    0.010534 (MET)

At TT and FF the worst slew is on ``slew_eco9``'s input (288.8 and
281.3 ps against 320 ps), so the test-mode net stays under those figures
there. With the case analysis taken off, the flow's extraction reads
301.1 ps at SS and 238.7 ps at FF at ``u_lane4/test_mode``, the worst of
the net's 25 pins. The slew repair works from 300 ps, so had it read the
net it would probably have buffered it and changed the final DEF. This
rests on the final extraction and was not run.

4 Lane
======

The lane's final database holds no slew buffer of either name and no
synchronizer stage, and its eight chains trace as its ``scan_chains.rpt``
records them (304 to 306 flops, 4 lockup latches).

5 Not Checked
=============

- The far buffers' cost in wire and in timing was not measured beyond the
  slews above. Sign-off passed the build, and the paths through them were
  not timed on their own.
- The derivative's slew buffers were not read. Its route stage puts them
  at the same aims without band membership, so a buffer pushed out of a
  fence or off a lane can occur there too.
- The place that each buffer was meant for is rebuilt from the rules of
  the route and repair scripts on the final netlist. For ``slew_eco2`` and
  ``slew_eco7`` it agrees with the places in the repair's log (34.4 and
  21.7 um away). The route stage logs no places, so its aims were not
  compared with a log.
- The clock lag of the hops after the two first stages is taken on the
  flow's extraction, not on sign-off's. The stitch judged lockup latches
  at the tree stage.
- The derivative's sign-off reports of run 069 were not read here. Its
  crossing refusal is quoted from the run 069 record.
