===============
TIAC Memory Map
===============

1 Memories
==========

Each lane holds five SRAMs of the 128x64 memory release. The 256x64 shape of
the earlier release is withdrawn, so the capture buffer stands on four
128-word banks at the same depth and read latency.

=============================  =================  =====  =============================
Instance                       Macro              Count  Use
=============================  =================  =====  =============================
u_capture/u_capture_bank0..3   fakeram7_128x64    4      capture buffer, 512 x 64
u_coef/u_coef_bank             fakeram_32x46      1      coefficient profiles, 32 x 46
=============================  =================  =====  =============================

Each macro stands as ``u_sram`` inside the wrapper instance named above. The
whole engine holds 32 capture banks and 8 coefficient banks.

2 Capture Buffer
================

2.1 Banks and rows
------------------

A record has 512 words, one per cycle of a capture. Word w lies in bank
w[8:7], row w[6:0].

=========  ==========  ====
Words      Bank        Rows
=========  ==========  ====
0-127      0           0-127
128-255    1           0-127
256-383    2           0-127
384-511    3           0-127
=========  ==========  ====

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
53       sat        either corrected sample was clamped
58:54    profile    active profile index when the pair was corrected
63:59    updates    update count, modulo 32, of the active set
=======  =========  ============================================

The update count rises by one at every change of the active set: a
coefficient write, an increment and a commit. The profile index is that of
the last commit, 0 after a core reset.

3 Coefficient Bank
==================

Each of the 32 words holds one profile of the lane.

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
