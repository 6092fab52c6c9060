==============================================
042 Lane: Symmetric Clamp on the Base's Spares
==============================================

1 Change
========

Release 1.2 clamps the corrected sample to -8191 .. 8191. In the base
layout (run 041, commit 1c0ffaa) stage 10 still gives 0x2000 (-8192) for
a rounded value of -8192 or below, with the clamp flag set only below
-8192. The change is written at the D pins of the stage-10 registers
``u_datapath.corr_data[0..27]`` and ``u_datapath.corr_sat``, which keep
their names: each sample's bit 0 is ORed with a detect of exactly 0x2000
on that sample's 14 D bits, and the flag is ORed with both detects.
``flow/lane/eco.tcl`` maps the gates onto the nearest free spares of the
base's routed lane, reconnects them, destroys the wires of every touched
net and routes them incrementally. Each mapping below was run on the same
base database with the flow's extraction. The SS setup slack of the three
registers was read on the base before mapping.

=====================  ======  =======  ========
Register (D pin)       Base    trees    levels
=====================  ======  =======  ========
corr_data[0], setup    +133.8  +15.9    +58.2
corr_data[14], setup   +151.8  +13.9    +51.7
corr_sat, setup        +141.6  -10.0    +34.5
corr_data[0], hold     +44.7   +61.1    +59.9
corr_data[14], hold    +51.3   +68.1    +66.8
corr_sat, hold         +61.2   +74.5    +66.9
Spares used            0       17       18
=====================  ======  =======  ========

All figures are in ps, setup at SS and hold at the worse corner.

2 Mappings
==========

**trees.** The mapping first planned: OR4 over bits 1 to 12 in three
groups, OR3 over those, an inverter of bit 13, and OAI21 for bit 0; for
the flag, NOR3 of each sample's terms (bit 0 included) and OR3 with the
old flag. An OR cell is a NOR and an inverter inside, so the flag path is
six stages deep after the clamp mux, and it misses setup by 10 ps at SS.

**levels, first version.** NOR3 over the bit triples 1-3, 4-6, 7-9 and
10-12, NAND3 of bit 13 with the first two and NAND2 of the last two, OAI21
for bit 0, and one OAI221xp5 for the flag. Three stages, and setup held
(+35.8 ps on the flag). Sign-off refused it:

::

    FAIL  equiv     registers: 1 of 2894 registers' next states differ from the
                    synthesised netlist: u_datapath.corr_sat
    FAIL  gatesim   final/test=correct: BENCH FAIL cycle 551: CAPTURE_READ 0x00e
                    of cycle 548: rsp_data 0x18300020017ff800,
                    expected 0x18100020017ff800

The detect of the first version ignored bit 0, as the plan's wording did
("bit 13 high, bits 12 to 1 low"). That is enough for bit 0, since
0x2001 OR 1 is 0x2001, but not for the flag: a rounded value of exactly
-8191 (0x2001) is a result, not a clamp, and it set the capture tag's sat
bit. The bench's clamp edge test on the routed netlist and the equivalence
check against the changed RTL both found it.

**levels.** The same three stages with bit 0 in the detect: the NAND of
the last two triples takes the inverted bit 0 as a third input
(NAND3x1). Bit 0 is unchanged by this, and the flag now sees exactly
0x2000. This is the mapping of the release (``ECO_MAPPING = levels`` in
``flow/backend.mk``).

=================  ====================  ===============================
Gate               Cell                  Spare
=================  ====================  ===============================
early none1..4     NOR3x1                spare_early_04, 02, 03, 01
early low0         INVx1                 spare_early_09
early upper        NAND3x1               spare_early_05
early lower        NAND3x1               spare_early_06
early bit0         OAI21x1               spare_early_13
late none1..4      NOR3x1                spare_late_04, 03, 00, 02
late low0          INVx1                 spare_late_10
late upper         NAND3x1               spare_late_06
late lower         NAND3x1               spare_late_05
late bit0          OAI21x1               spare_late_14
flag low           INVx1                 spare_early_12
flag               OAI221xp5             spare_early_15
=================  ====================  ===============================

3 Result
========

The router left no marker after the change. Sign-off of the changed lane
(a release build before run 043) passed with the
frozen check keeping base layers, pins, pin order, outline and clock tree:

::

    PASS  frozen    5 of 5 items passed
    PASS  equiv     6 of 6 items passed
    figures: cells_added 0, cells_removed 0, cells_resized 0,
             cells_moved 0, nets_rerouted 53

Incremental routing may move the lane's clock wires, which the frozen
clock-tree item does not see. The lane's published mean register latency
and the flat hold of its outputs are therefore compared below, on the base
of run 041 and the changed lane of run 043, each with the flow's
extraction.

============================================  ===========  ===========
Figure                                        Base         Changed
============================================  ===========  ===========
Lane register latency, SS / TT / FF (ps)      142.59 /     142.60 /
                                              106.00 /     106.00 /
                                              85.67        85.67
Flat FF hold, corr_data into merge (ps)       +14.5        +14.6
Flat SS setup, both levels (ps)               +43.6        +34.4
Lane worst setup, SS (ps)                     +43.6        +34.5
============================================  ===========  ===========

The worst setup path of the lane is now the flag's (+34.5 ps), and the
flat setup follows it. The release's sign-off figures are those of run
043, where sign-off's extraction gives the lane +45.5 ps of setup.
