============================
TIAC Interface Specification
============================

1 Top Ports
===========

1.1 Port list
-------------

The engine's ports are given below. Every input and output on core_clk or
cfg_clk is sampled or launched on the rising edge of its clock.

=====================  =====  ===  ========  ==========================================
Port                   Width  Dir  Clock     Function
=====================  =====  ===  ========  ==========================================
core_clk               1      in   -         sample clock divided by 16, 1.125 GHz
cfg_clk                1      in   -         configuration clock, 250 MHz
core_rst_n             1      in   async     core domain reset, active low
cfg_rst_n              1      in   async     configuration domain reset, active low
adc_data               192    in   core_clk  raw samples, sub-ADC m on [24m+23:24m]
adc_valid              1      in   core_clk  adc_data holds a valid cycle
ddc_data               224    out  core_clk  corrected samples, slot s on [14s+13:14s]
ddc_valid              1      out  core_clk  ddc_data holds a valid cycle
cfg_in_data            32     in   cfg_clk   command beat
cfg_in_valid           1      in   cfg_clk   command beat offered
cfg_in_ready           1      out  cfg_clk   command beat taken when valid and ready
cfg_out_data           32     out  cfg_clk   response beat
cfg_out_valid          1      out  cfg_clk   response beat offered
cfg_out_ready          1      in   cfg_clk   response beat taken when valid and ready
scan_en                1      in   -         scan shift enable, clock gate test enable
test_mode              1      in   -         test mode: resets from pins, SRAMs held off
scan_in                10     in   -         chains 0-7 through the lanes, 8 core, 9 cfg
scan_out               10     out  -         chain outputs
=====================  =====  ===  ========  ==========================================

The ADC and DDC streams have no back-pressure. A cycle with ``adc_valid`` low
is a gap. ``ddc_valid`` follows the rule of the specification's section 3.4.

Each sample on ``ddc_data`` is 14-bit two's complement in the range -8191 to
8191. The code -8192 (0x2000) is never sent, so the DDC can negate any sample
without overflow. The clamp that sets the range is given in the
specification's section 3.1.

The configuration streams follow the usual valid/ready rule: a beat is
transferred in a cycle where valid and ready are both high, and a source
holds its beat and valid until then. ``cfg_in_ready`` is low while either
domain is in reset.

1.2 Clocks and port timing
--------------------------

core_clk runs at 1.125 GHz, the sample clock of an 18 GS/s converter
divided by 16, and is timed at a period of 0.888 ns. The 1.0 GHz grade of a
16 GS/s converter is a bin of the same layout. Its ports see the same
delays, with 112 ps more of each cycle. The converter must deliver core_clk
with a duty cycle of 45% to 55%. cfg_clk runs at 250 MHz (4.0 ns) and is
asynchronous to core_clk. In the scan shift mode both clocks run at 10 ns.

The port timing is given below as external delays. The ADC inputs count
from the core_clk edge at its pin. Every other delay counts from the mean
clock arrival at the top's registers. A minimum of 0 means that data may
change at the edge but not before it.

===========================================  ========  ==========  ==========
Ports                                        Clock     In (ns)     Out (ns)
===========================================  ========  ==========  ==========
adc_data, adc_valid                          core_clk  0 to 0.65   -
ddc_data, ddc_valid                          core_clk  -           0 to 0.40
cfg_in_data, cfg_in_valid, cfg_out_ready     cfg_clk   0 to 1.8    -
cfg_in_ready, cfg_out_data, cfg_out_valid    cfg_clk   -           0 to 1.8
scan_in[8:0], scan_out[8:0], functional      core_clk  0 to 0.2    0 to 0.2
scan_in[9], scan_out[9], functional          cfg_clk   0 to 0.8    0 to 0.8
scan_in, scan_out, shift                     both      0 to 2.0    0 to 2.0
===========================================  ========  ==========  ==========

The ADC delay of 650 ps and the DDC delay of 400 ps are absolute and do not
change with the grade, because the converter launches the samples from
retiming flops whose delay does not shrink with the clock, and the DDC's
input window is its own. A sample is at its pin at most 650 ps after the
core_clk edge, which leaves 238 ps of the 0.888 ns cycle to S1 (350 ps at
1.0 GHz). A word must be on ``ddc_data`` 400 ps before the next edge, which
leaves 488 ps of the cycle from the mean register clock to the pin. The
reset pins are asynchronous, as the specification's section 10 gives.

2 Configuration Packets
=======================

2.1 Commands
------------

Every command starts with a header beat, followed by the number of data beats
that its opcode takes. The header's fields are given below.

=======  =======  =============================================
Bits     Field    Meaning
=======  =======  =============================================
31:28    opcode   command, table below
27:24    target   0-7 lane, 8 all lanes, 15 top registers
23:16    -        zero
15:0     address  register, profile or capture word address
=======  =======  =============================================

The commands are listed below.

======  =============  ==========  =======================  ==============  =============
Code    Command        Data beats  Address                  Targets         Response data
======  =============  ==========  =======================  ==============  =============
0x1     REG_WRITE      1           register [3:0]           0-7, 8, 15      none
0x2     REG_READ       0           register [3:0]           0-7, 15         1 beat
0x3     BANK_WRITE     2           profile [4:0]            0-7, 8          none
0x4     BANK_READ      0           profile [4:0]            0-7             2 beats
0x5     PROFILE_LOAD   0           profile [4:0]            ignored         none
0x6     PROFILE_SAVE   0           profile [4:0]            ignored         none
0x7     CAPTURE_START  0           ignored                  ignored         none
0x8     CAPTURE_READ   0           capture word [8:0]       0-7             2 beats
======  =============  ==========  =======================  ==============  =============

BANK_WRITE carries bank word bits [31:0] in its first data beat and bits
[45:32] in bits [13:0] of the second. Any other opcode is unknown, takes no
data beats and is answered with status BAD. A target that the table does not
allow for the opcode is answered with BAD after its data beats are taken, and
so is a register address with any of bits [15:4] set. Profile and capture
addresses use only their own field, and header bits [23:16] are ignored.

2.2 Responses
-------------

Every command gets exactly one response, in command order. A response is a
header beat, the data beats that the header announces, and a status beat.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
31:28    opcode     the command's opcode, 0 in a RESET response
27:24    target     the command's target, 0 in a RESET response
23:16    sequence   the command's sequence number
15:8     -          zero
7:0      length     data beats that follow: 0, 1 or 2
=======  =========  ==========================================================

The status beat has the status code in bits [31:28] and a lane mask in bits
[23:16]. Its other bits are zero. The codes are given below.

====  =======  ===============================================================
Code  Name     Meaning
====  =======  ===============================================================
0     OK       done; the data beats hold the result
1     BUSY     capture running: a capture read or start was refused
2     PARITY   profile load refused; the mask gives the lanes that failed
3     RESET    the core domain was reset before the command was answered
4     BAD      unknown opcode, target or register
====  =======  ===============================================================

A response with a status other than OK has no data beats. The lane mask is
0 in OK and RESET and 0xFF in BUSY. BAD carries the mask of the lanes that refused the request, or
0 where the command was refused at decode. The first command
accepted after a configuration reset gets sequence number 0, and each later
one the next number modulo 256. A BANK_READ or CAPTURE_READ returns bits
[31:0] of the word in its first data beat and the rest, zero-extended, in the
second.

3 Registers
===========

3.1 Top registers
-----------------

The top's registers (target 15) are given below. Writes to read-only
registers and to unlisted addresses are answered with BAD. Bits outside the
listed fields are not stored and read 0.

=======  =============  ====  ==========  =======================================
Address  Name           Type  Reset       Fields
=======  =============  ====  ==========  =======================================
0x0      ID             RO    0x7AC10008  [7:0] TAP_PAIRS, [31:8] 0x7AC100
0x1      LOOP_CTRL      RW    0x0         [0] loop enable
0x2      STEP_COARSE    RW    0x000A0902  [4:0] so, [12:8] sg, [20:16] sc
0x3      STEP_FINE      RW    0x000C0C05  [4:0] so, [12:8] sg, [20:16] sc
0x4      COARSE_PASSES  RW    0x40        [15:0] passes with coarse steps
0x5      STATUS         RO    0x0         [0] capture running, [1] loop pass
                                          running, [12:8] active profile,
                                          [23:16] mask of the last failed load
0x6      PASS_COUNT     RO    0x0         [31:0] loop passes since core reset
=======  =============  ====  ==========  =======================================

3.2 Lane registers
------------------

Each lane's registers (target 0-7, and 8 for writes to all lanes) are given
below. A write of OFFSET, GAIN or SKEW is a direct coefficient write. It
aborts the loop's current pass, after the pass's increments if the loop is
sending them, and restarts the lane's window.

=======  ============  ====  ======  ==============================================
Address  Name          Type  Reset   Fields
=======  ============  ====  ======  ==============================================
0x0      OFFSET        RW    0x000   [11:0] O, signed
0x1      GAIN          RW    0x8000  [15:0] G, unsigned
0x2      SKEW          RW    0x0000  [15:0] C, signed
0x3      WINDOW_LOG2   RW    8       [4:0] K; a write outside 8 to 16 is clamped
0x4      SUM_Y         RO    0       snapshot, signed
0x5      SUM_P         RO    0       snapshot, unsigned
0x6      SUM_C         RO    0       snapshot, signed
0x7      GAIN_SKEW     RO    -       [15:0] GAIN, [31:16] SKEW
0x8      STATUS        RO    0       [0] capture running, [1] record
                                     complete (cleared by CAPTURE_START),
                                     [6:2] active profile, [11:7] update
                                     count, [12] rsp_window
0x9      WINDOW_COUNT  RO    0       [15:0] windows completed since reset,
                                     modulo 2^16
=======  ============  ====  ======  ==============================================

Signed fields read back sign-extended to 32 bits. The top counts a capture
as running for 520 cycles from its start. Over that count it refuses
CAPTURE_START with BUSY and sets bit 0 of its STATUS register. A
CAPTURE_READ is sent to its lane and is answered BUSY, mask 0xFF, while the
lane refuses it, which is for 513 cycles from the cycle after the lane
decodes the start (2,049 in the derivative).

4 Lane Ports
============

4.1 Port list
-------------

The lane's ports are given below. Every signal port is on core_clk and is
registered inside the lane next to its pin.

=============  =====  ===  =================================================
Port           Width  Dir  Function
=============  =====  ===  =================================================
core_clk       1      in   clock
rst_n          1      in   synchronous reset, active low, from the top
scan_en        1      in   scan shift enable, clock gate test enable
test_mode      1      in   holds the SRAM enables off
scan_in        8      in   scan chain inputs
scan_out       8      out  scan chain outputs
raw_data       192    in   local word, position p on [12p+11:12p]
raw_valid      1      in   local word valid
corr_data      28     out  corrected pair: [13:0] slot m, [27:14] slot m+8
corr_valid     1      out  corrected pair valid
nbr_data       56     in   y[m-1], y[m+1], y[m+7], y[m+9] at [13:0] upward
nbr_valid      1      in   neighbours and own pair of that word valid
ctl_valid      1      in   request on the control port
ctl_op         4      in   request code, table below
ctl_src        1      in   source: 0 executor, 1 loop
ctl_epoch      1      in   executor epoch, returned unchanged
ctl_addr       9      in   register, profile or capture word address
ctl_wdata      48     in   write data
rsp_valid      1      out  response
rsp_src        1      out  ctl_src of the request
rsp_epoch      1      out  ctl_epoch of the request
rsp_err        1      out  request refused or parity failure
rsp_data       64     out  read data, zero for other requests
rsp_window     1      out  toggles at each window end
=============  =====  ===  =================================================

The samples on ``corr_data`` and ``nbr_data`` have the range of ``ddc_data``,
-8191 to 8191 (section 1.1).

Bits 47:46 of ``ctl_wdata`` are reserved: no request uses them, and the lane
does not read them. ``nbr_data`` of a word is on the port in the cycle three
cycles after that
word's pair was on ``corr_data``. ``nbr_valid`` is high when the merged
``ddc_valid`` of the word and of the words before and after it were high.

4.2 Port timing
---------------

The lane's ports are timed at the core_clk period of 0.888 ns. Their
budgets are given below as external delays, counted from the mean clock
arrival at the lane's port registers. The lane keeps the time inside that
it had at 1.0 ns, and the top's share is 112 ps shorter. The derivation is
in the specification's section 12.3.

=========================  ==========  ==========
Ports                      Max (ns)    Min (ns)
=========================  ==========  ==========
raw_data, raw_valid        0.488 in    0.028 in
nbr_data, nbr_valid        0.438 in    0.029 in
ctl_*                      0.438 in    0.042 in
rst_n                      0.438 in    0.031 in
corr_data, corr_valid      0.488 out   0 out
rsp_*                      0.438 out   0 out
scan_in, scan_out          0.20        0
=========================  ==========  ==========

4.3 Control port requests
-------------------------

The control port takes one request a cycle, and answers every request with
exactly one response, three cycles later: a request on the port in cycle t
gives ``rsp_valid`` in cycle t + 3. ``rst_n`` is registered at the pin, so
the lane takes requests from the second cycle in which ``rst_n`` is high,
and a request in the first such cycle gets no response. The request codes
are given below.

====  ==============  ===========  =============  ==============================
Code  Request         ctl_addr     ctl_wdata      Response data
====  ==============  ===========  =============  ==============================
0x1   REG_WRITE       [3:0] reg    [31:0]         0
0x2   REG_READ        [3:0] reg    -              [31:0] register, [63:32] 0
0x3   BANK_WRITE      [4:0] prof   [45:0] word    0
0x4   BANK_READ       [4:0] prof   -              [45:0] word
0x5   PROFILE_STAGE   [4:0] prof   -              [45:0] word; err on parity
0x6   COMMIT          -            -              0
0x7   PROFILE_SAVE    [4:0] prof   -              0
0x8   CAPTURE_START   -            -              0
0x9   CAPTURE_READ    [8:0] word   -              [63:0] word; err if running
0xA   INCREMENT       -            [11:0] dO,     0
                                   [27:12] dG,
                                   [43:28] dC
0xB   WINDOW_RESTART  -            -              0
====  ==============  ===========  =============  ==============================

A code that the table does not list, and a REG_WRITE to a read-only or
unlisted register or a REG_READ of an unlisted one, is answered with
``rsp_err`` high and data 0, and has no effect. Registers are selected by
``ctl_addr[3:0]`` and profiles by ``ctl_addr[4:0]``, and the bits above are
ignored. A WINDOW_LOG2 write takes field [4:0] and clamps it to 8 to 16.
A PROFILE_STAGE that fails parity returns the word with ``rsp_err`` high and
clears any set staged before it. A COMMIT without a staged set since the
last commit or reset changes nothing, the update count included, and
restarts no window. An INCREMENT
adds its three fields to the active registers modulo their widths. The
update count of the capture tag steps at every INCREMENT, coefficient write
and commit of a staged set, even where the value does not change.

A capture takes 513 cycles from the cycle after its start is decoded to its
last bank write, and CAPTURE_READ is refused in all of them.
CAPTURE_START during a capture starts the record again at word 0. A read
made in ``test_mode`` returns undefined data.

5 Requests That Meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=====================================  =======================================================
Case                                   Outcome
=====================================  =======================================================
Capture read during a capture          refused with BUSY, mask of all lanes; the capture goes on
Capture start during a capture         refused with BUSY; the running capture goes on
Capture start directly behind a read   the read is answered first with the old record; the
                                       capture starts after it
Profile load during a loop pass        the commit waits while the pass sends its increments, so
                                       the pass is aborted before its first increment or
                                       completes first; the profile becomes active exactly as
                                       stored
Profile load with a parity error       no lane changes its active set; PARITY with the mask of
                                       failing lanes
Coefficient write during a loop pass   the write waits while the pass sends its increments, so
                                       the pass is aborted before its first increment or
                                       completes first; the written value stands exactly
Bank write and read of one word        command order: a read after the write returns the new
                                       word
Profile save and loop increment        the save waits while the pass sends its increments, so
                                       it stores the active sets before the pass or after its
                                       last increment, with the loop's gain and skew sums
Window length write during a pass      windows restart; the pass goes on with the snapshots
                                       that it has read
Executor and loop in one cycle         the executor's request goes first and the loop waits,
                                       but a coefficient write, profile save or commit waits
                                       for the increments of a pass
Command FIFO full                      ``cfg_in_ready`` low; no beat is lost
Response back-pressure                 responses wait; once the response FIFO is full the
                                       executor waits; stream and loop go on
Core reset with commands open          each open command answered with RESET, in order
Configuration reset                    open commands are dropped with the host's reset; stale
                                       lane responses are dropped by epoch
=====================================  =======================================================

The order of requests from the host is the order of its commands, since the
executor takes one command at a time and answers it before the next.

6 Deep-Capture Derivative
=========================

6.1 Differences
---------------

The deep-capture derivative (``tiac_deep_top``) has the engine's ports,
packets, requests, port timing and register map, and differs only in the
items below (Design Specification, sections 15 to 17).

=============================  ===========================  ===========================
Item                           Engine                       Derivative
=============================  ===========================  ===========================
Lane and top                   ``tiac_lane``,               ``tiac_deep_lane``,
                               ``tiac_top``                 ``tiac_deep_top``
Lane ``ctl_addr``              9 bits, [8:0]                11 bits, [10:0]
CAPTURE_READ address           capture word [8:0]           capture word [10:0]
Record                         512 words, 1,024 samples     2,048 words, 4,096 samples
                               per sub-ADC                  per sub-ADC
Capture at the lane            512 writes, reads refused    2,048 writes, reads refused
                               for 513 cycles               for 2,049 cycles
Capture running at the top     520 cycles                   2,056 cycles
ID register                    0x7AC10008                   0x7AC10208
Capture macros a lane          4 x ``fakeram7_128x64``,     2 x ``fakeram7_2048x39``,
                               4:1 bank select              no bank select
Capture read, request to data  3 cycles                     3 cycles
Lane clock, reset, test pins   west edge                    south edge
Lane die goal                  <= 6,802 um2                 <= 12,900 um2
Top die goal                   <= 81,050 um2                <= 138,500 um2
=============================  ===========================  ===========================

The derivative takes header bits [10:0] as the capture word address and
ignores bits [15:11]. The engine keeps using bits [8:0] alone, as section
2.1 gives, so a read of word 512 or above from an engine returns a word of
its 512-word record with status OK. Host software tells the two designs
apart by the ID register.

6.2 ID register
---------------

The derivative's ID register is given below. Its other top registers are
those of section 3.1.

=======  =====  ====  ==========  ==================================================
Address  Name   Type  Reset       Fields
=======  =====  ====  ==========  ==================================================
0x0      ID     RO    0x7AC10208  [7:0] TAP_PAIRS, [11:8] record depth, a record
                                  holding 512 << field words, [31:12] 0x7AC10
=======  =====  ====  ==========  ==================================================

The engine's ID of section 3.1 reads 0 in bits [11:8], which the same rule
gives as its 512 words, so one rule sizes the readback of either design.
