===============
TIAC Memory Map
===============

1 Memories
==========

Each lane holds five SRAMs of the 128x64 memory release, as listed below.

=============================  =================  =====  =============================
Instance                       Macro              Count  Use
=============================  =================  =====  =============================
u_capture/u_capture_bank0..3   fakeram7_128x64    4      capture buffer, 512 x 64
u_coef/u_coef_bank             fakeram_32x46      1      coefficient profiles, 32 x 46
=============================  =================  =====  =============================

Each macro stands as ``u_sram`` inside the wrapper instance named above, so
bank 2 of lane 5 is ``u_lane5/u_capture/u_capture_bank2/u_sram`` in the
engine. The whole engine holds 32 capture banks and 8 coefficient banks.
In the lane the capture banks stand in one column on the east edge, bank 0
at the south end, and the coefficient bank west of the column near the
north edge.

2 Capture Buffer
================

2.1 Banks and rows
------------------

A record has 512 words, one per cycle of a capture. Word w lies in bank
w[8:7], row w[6:0], as the table below gives. The word address w is the
address of a ``CAPTURE_READ`` command and ``ctl_addr[8:0]`` at the lane's
control port.

=========  ==========  =====  ============================
Words      Bank        Rows   Instance
=========  ==========  =====  ============================
0-127      0           0-127  u_capture/u_capture_bank0
128-255    1           0-127  u_capture/u_capture_bank1
256-383    2           0-127  u_capture/u_capture_bank2
384-511    3           0-127  u_capture/u_capture_bank3
=========  ==========  =====  ============================

2.2 Word layout
---------------

Each word holds one word of the lane's stream: the raw pair, the corrected
pair computed from it, and a tag.

=======  =========  ============================================
Bits     Field      Meaning
=======  =========  ============================================
11:0     raw0       raw sample of slot m (position 7)
23:12    raw1       raw sample of slot m+8 (position 15)
37:24    corr0      corrected sample of slot m
51:38    corr1      corrected sample of slot m+8
52       valid      corr_valid of the pair
53       sat        either corrected sample was clamped (sat14)
58:54    profile    active profile index when the pair was corrected
63:59    updates    update count, modulo 32, of the active set
=======  =========  ============================================

The sat bit is set whenever the rounded value of either sample lay outside
-8191 to 8191 and was clamped (the specification's section 3.1). That
includes a rounded value of exactly -8192, which is stored as -8191, so
corr0 and corr1 never hold 0x2000. A row that no capture has written since
power-up returns the SRAM's power-up contents, which may hold any code.

The update count rises by one at every change of the active set: a
coefficient write, an increment and a commit. The profile index is that of
the last commit, 0 after a core reset.

3 Coefficient Bank
==================

3.1 Profiles
------------

The bank holds 32 profiles of the lane's offset, gain and skew, one a word:
profile p lies in row p. The profile index p is the address of the
commands below and ``ctl_addr[4:0]`` at the lane's control port.

=============  =========  ======================================================
Command        Targets    Use of profile p
=============  =========  ======================================================
BANK_WRITE     0-7, all   writes word p as given, parity bits included
BANK_READ      0-7        returns word p as stored
PROFILE_LOAD   all lanes  stages word p in every lane and commits it if all pass
PROFILE_SAVE   all lanes  writes every lane's active set to word p with parity
=============  =========  ======================================================

3.2 Word layout
---------------

Each word holds one profile, in the layout below.

=======  ======  ================================================
Bits     Field   Meaning
=======  ======  ================================================
11:0     O       offset, signed
27:12    G       gain, unsigned, 1.0 = 0x8000
43:28    C       skew, signed
44       p0      even parity over bits 21:0 (bits 21:0 and p0 XOR to 0)
45       p1      even parity over bits 43:22 (bits 43:22 and p1 XOR to 0)
=======  ======  ================================================

The bank is not initialized by reset. A profile load of a word that was never
written reads undefined data, and its parity may pass or fail.

4 Change from the 256x64 Plan
=============================

The capture buffer was planned on the 256x64 single-port shape, two macros
a lane. The memory release withdraws that shape, so the buffer now stands
on four 128x64 banks at the same depth and read latency. The table below
compares the two.

===============================  ==============  ============================
Figure                           256x64 plan     As built
===============================  ==============  ============================
Capture macros per lane          2 x 256x64      4 x 128x64
Words per record                 512             512
Bank select on the read path     2:1             4:1, on w[8:7]
Capture read, request to data    3 cycles        3 cycles (routed, run 015)
SRAMs in the engine              24              40
===============================  ==============  ============================

The host sees a record of the same depth, read at the same latency. The
coefficient bank is unchanged.

5 Deep-Capture Derivative
=========================

5.1 Memories
------------

Each lane of the derivative (``tiac_deep_lane``) holds three SRAMs, as
listed below.

=============================  =================  =====  ================================
Instance                       Macro              Count  Use
=============================  =================  =====  ================================
u_capture/u_capture_bank_a     fakeram7_2048x39   1      capture word bits [38:0]
u_capture/u_capture_bank_b     fakeram7_2048x39   1      capture word bits [63:39]
u_coef/u_coef_bank             fakeram_32x46      1      coefficient profiles, 32 x 46
=============================  =================  =====  ================================

Each macro stands as ``u_sram`` inside its wrapper instance, as in the
engine, so bank B of lane 5 is
``u_lane5/u_capture/u_capture_bank_b/u_sram`` in ``tiac_deep_top``. The
derivative holds 16 capture macros and 8 coefficient banks. Bank A stands
at the west edge of the lane's core and bank B at the east edge, and the
coefficient bank stands between them near the north end. The coefficient
bank and its profiles are those of section 3.

5.2 Capture record
------------------

A record has 2,048 words, one per cycle of a capture. Word w lies in row w
of both banks, and both are written and read together, so the read path has
no bank select. The word address w is the address of a ``CAPTURE_READ``
command and ``ctl_addr[10:0]`` at the lane's control port. Each word has
the layout of section 2.2, split across the pair as given below.

=======  ==============  ================================================
Bank     Bank bits       Content
=======  ==============  ================================================
A        38:0            word bits 38:0 (raw0, raw1, corr0 and bit 0
                         of corr1)
B        24:0            word bits 63:39 (bits 13:1 of corr1, valid,
                         sat, profile, updates)
B        38:25           spare, written as zero and never read
=======  ==============  ================================================

The field corr1 (word bits 51:38) therefore lies across the pair. Its bit 0
is bank A's bit 38, and its bits 13:1 are bank B's bits 12:0. A row
that no capture has written since power-up returns the SRAM's power-up
contents, as in the engine.

5.3 Compared with the engine
----------------------------

The table below compares the derivative's capture buffer with the
engine's.

===============================  ===================  ====================
Figure                           Engine               Derivative
===============================  ===================  ====================
Capture macros per lane          4 x 128x64           2 x 2048x39
Words per record                 512                  2,048
Samples per sub-ADC              1,024                4,096
Macros written each capture      1                    2
cycle
Bank select on the read path     4:1, on w[8:7]       none
Capture read, request to data    3 cycles             3 cycles
Unused bits per word             none                 14, in bank B
SRAMs of all lanes               40                   24
===============================  ===================  ====================
