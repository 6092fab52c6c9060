=================================================
050 Release 1.3.1: Sign-off Run at Commit 83ecf57
=================================================

1 Run
=====

Run 050 is one ``make signoff`` in a fresh clone of commit 83ecf57 with an
empty build folder, beside a copy of the locked limits, with ``THREADS=8
CPUS=0-7``. It exited 0 after 934 seconds.

::

    SIGNOFF PASS tiac_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tiac_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's checks that release 1.3 left open now pass, and its new faults
check caught both planted faults:

::

    PASS  bench        15 of 15 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  gatesim      22 of 22 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 314 s
    PASS  faults       2 of 2 items passed, 43 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_latency_cycles=12 bench_samples_per_cycle=16 bench_cycles=22860 synth_cells=14553
             die_area_um2=83010 core_area_um2=81752 cell_area_um2=4287.1 wire_length_um=6.1172e+05
             power_mw=346.88 period_ns=0.888 setup_slack_ns=0.056085 hold_slack_ns=0.009414 ...

Afterwards ``signoff run ... --release`` (the release bars, under which
an open item fails) was run on the same build for each level, each into a
folder of its own: ``SIGNOFF PASS tiac_lane: 29 passed`` and ``SIGNOFF PASS
tiac_top: 31 passed``, with the same not-applicable checks.

Coverage, mutants and faults gave the figures of run 049: lines 99.779%
(901 of 903), branches 98.969% (384 of 388), mutants 28 of 30 (survivors:
the S1 latch 73 clock and the executor's epoch) and 20 of 20 control
mutants. Every main figure equals run 048's, so sign-off's record was met
and not renewed.

2 Layouts against Run 048
=========================

Release 1.3.1 changes no RTL, constraint, flow or limit. Both levels'
netlists and DEFs are those of run 048 byte for byte (MD5 below). The GDS
files differ only in the dates of their library and structure records:
with the 12 date fields of each such record set to zero
(``scripts/gds_digest.py``), both give the same MD5,
and KLayout's ``strmcmp`` finds the layouts equal (exit 0; it exits 1 on
the lane's GDS against the top's).

======================  ================================  ================================
File                    Run 048                           Run 050
======================  ================================  ================================
tiac_lane/synth.v       d013318381d7f72adf31c06e700b958a  d013318381d7f72adf31c06e700b958a
tiac_lane/final.v       276dcb0259ef31c17138dd7cc4ba05e4  276dcb0259ef31c17138dd7cc4ba05e4
tiac_lane/final.def     ea3f4c1e498ac04866fd55d109f59ab2  ea3f4c1e498ac04866fd55d109f59ab2
tiac_lane/final.gds     f5cfb35e6abb77549433af67c8910b12  c41ab7b1ef2d34bbb423abba896732a8
  dates set to zero     3853f1535abfce7d539a7f81b837323d  3853f1535abfce7d539a7f81b837323d
tiac_top/synth.v        674d789fc1bdec8149b509971800d552  674d789fc1bdec8149b509971800d552
tiac_top/final.v        9666e353101c4213c5caf63425fdf603  9666e353101c4213c5caf63425fdf603
tiac_top/final.def      d4d7efcaa85ffc3abee27e622c408290  d4d7efcaa85ffc3abee27e622c408290
tiac_top/final.gds      41e020945e74ee5db1fa8a5097080709  b5859d8e1b77266a8f1077fdc3191a74
  dates set to zero     f526b593772901bdecd5387cc9dde4b2  f526b593772901bdecd5387cc9dde4b2
======================  ================================  ================================

The files are under ``build/flow/``. The pictures in ``runs/`` were drawn
from run 048's layouts and stand.

3 Own Checks
============

Every own check passed, and each printed what it printed in run 048,
line for line, except the S1 latch check, which now runs at 0.888 ns, and
the capture locator, which left:

- floorplan of both levels (0 rules broken), the routed lane's chains
  (2,895 scan flops, all on 8 chains);
- flat timing: setup +33.6 ps at SS, hold +9.6 ps at FF;
- scan shift through all 8 lane chains (2,895 flops) and all 10 top chains
  (28,918 flops);
- four-state reset runs and their test;
- S1 latch check: all 11 runs pass at core_clk 0.888 ns with 6,182 to
  77,043 changes of the latch outputs, none while S1's clock was high; the
  inverted clock of latch 73 refused at 145.188 ns;
- unit benches 9 of 9, and their 4 planted faults refused;
- hold and delay cells: lane 576, top 658, all levels 5,266;
- clock groups, at the tree, routed and on sign-off's extraction;
- 1.0 GHz bin: setup +145.6 ps (lane) and +165.9 ps (top) at SS, hold as at
  0.888 ns;
- cells of all levels 115,714 without buffers and delay cells, and its
  test.

4 Hand-off and CI
=================

No hand-off view changes: the layouts, netlists, constraints and the flow
that writes the views are those of run 048, so ``make handoff
handoff-model-ports`` was not run again and release 1.3's hand-off (made in
run 048's clone, manifests naming efdb33a) stands for release 1.3.1.
``make ci`` in a fresh clone with an empty HOME is given in the README.
