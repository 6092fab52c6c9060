====================
Reference Model Runs
====================

1 Model
=======

The reference model (``model/tiac_model.py``) computes the correction, the
estimator snapshots and the coefficient-update loop with exact integer
arithmetic, as written in the design specification, sections 3, 5 and 6. The
runs below use TAP_PAIRS = 6, WINDOW_LOG2 = 8 and a periodic stimulus whose
period is one window (256 cycles, 4096 samples), so each pass is computed
from one period of the corrected stream with cyclic neighbours. Every figure
in this record was printed by ``python3 model/run_loop.py``, and the run
number names the section of its output. The whole command takes 29 s on the
project machine.

Sub-ADC m samples the signal at time (16c + slot + tau_m) T with gain
(1 + g_m) and offset o_m, and the result is rounded to 12 bits and clipped.
The two-tone stimulus has tones at 459/4096 and 781/4096 of the sample rate
with amplitudes of 900 and 500 LSB, 0.70 of full scale at its peak. The same
stimuli are written to ``tests/cases`` for the testbenches.

The figures of merit are measured on the corrected stream as listed below.

==============  ====================================================================
Figure          Measured as
==============  ====================================================================
spur dBc        largest offset or interleaving spur of one period, against the
                largest tone
gain p-p        spread over the lanes of the gain seen by the first tone
timing p-p      spread over the lanes of the sampling time seen by the first tone,
                in sample periods T (T = 62.5 ps)
offset p-p      spread over the lanes of the mean, in input LSB
==============  ====================================================================

2 Convergence With Every Mismatch
=================================

Run 1 starts from the reset coefficients with the mismatches of the loop
stimulus (offsets up to 20 LSB, gains up to 2%, skews up to 0.02 T on every
sub-ADC) and the reset values of the step registers. Its progress is given in
the table below.

====  ========  ========  ==========  ==========
Pass  Spur dBc  Gain p-p  Timing p-p  Offset p-p
====  ========  ========  ==========  ==========
0     -38.0     0.04000   0.03998     38.00
1     -43.7     0.01978   0.02896     0.34
2     -48.5     0.00977   0.02156     0.49
4     -52.0     0.00236   0.01597     0.58
8     -57.3     0.00020   0.01128     0.61
16    -60.4     0.00011   0.00603     0.58
32    -65.9     0.00011   0.00250     0.61
64    -71.3     0.00013   0.00070     0.65
====  ========  ========  ==========  ==========

The coefficients after 64 passes are compared with the truth below. The
needed gain and skew are taken relative to the lane average, because the
zero-sum rule holds that average at its reset value.

====  ======  ===  =========  =======  =========  =======  ========
Lane  Offset  O    Gain need  G - 1    Skew need  C/2^15   Timing
====  ======  ===  =========  =======  =========  =======  ========
0     +12     +12  -0.0148    -0.0149  -0.0200    -0.0206  -0.00012
1     -20     -20  +0.0204    +0.0205  +0.0150    +0.0147  +0.00015
2     +7      +7   -0.0079    -0.0081  -0.0040    -0.0041  -0.00015
3     +18     +18  -0.0196    -0.0194  +0.0200    +0.0195  +0.00045
4     -5      -5   +0.0121    +0.0116  -0.0120    -0.0114  +0.00018
5     -14     -14  +0.0040    +0.0037  -0.0170    -0.0167  +0.00017
6     +3      +3   -0.0109    -0.0114  +0.0080    +0.0088  +0.00051
7     -9      -9   +0.0183    +0.0180  +0.0100    +0.0098  +0.00054
====  ======  ===  =========  =======  =========  =======  ========

With the reset STEP_FINE a fine step is non-zero only when Cavg - SUM_C or
Pavg - SUM_P reaches 2048, so after the 64 coarse passes the fine stage only
follows mismatches that drift.

3 Skew on One Sub-ADC
=====================

Run 2 gives sub-ADC 1 a skew of +0.032 T (+2 ps at 16 GS/s) and no other
mismatch. Every lane's timing error converges to the same value, the mean
raw skew 0.032/8 = 0.004 T, which is a common delay and causes no spur. The
lane skew values and the timing error of each lane are given below.

====  ======  ======  ======  ======  ======  ======  ======  ======
Pass  Lane 0  Lane 1  Lane 2  Lane 3  Lane 4  Lane 5  Lane 6  Lane 7
====  ======  ======  ======  ======  ======  ======  ======  ======
0     0       0       0       0       0       0       0       0
      0.0000  0.0320  0.0000  0.0000  0.0000  0.0000  0.0000  0.0000
1     82      -162    80      0       0       0       0       0
      0.0026  0.0269  0.0024  0.0000  0.0000  0.0000  0.0000  0.0000
4     201     -458    199     27      1       0       1       29
      0.0065  0.0177  0.0060  0.0008  0.0000  0.0000  0.0000  0.0009
16    213     -769    220     114     42      22      44      114
      0.0068  0.0081  0.0067  0.0035  0.0013  0.0007  0.0014  0.0035
64    136     -900    145     133     120     117     120     129
      0.0044  0.0040  0.0044  0.0041  0.0037  0.0037  0.0038  0.0040
====  ======  ======  ======  ======  ======  ======  ======  ======

After 64 passes the timing errors have a mean of 0.00400 T and a spread of
0.00070 T (0.044 ps), and the spur has fallen from -51.0 to -74.1 dBc. The
late sub-ADC 1 ends with the smallest C, as the specification's section 6.5
states, so the sign dc = rnd(Cavg - SUM_C, sc) is confirmed. The same run
with the opposite sign diverges, as the table below shows.

====  ========  ==========
Pass  Spur dBc  Timing p-p
====  ========  ==========
0     -51.0     0.03201
1     -48.6     0.03956
4     -41.6     0.07674
16    -13.3     1.32960
64    -11.0     1.85670
====  ========  ==========

4 Stationary Mismatch
=====================

Run 3 holds the mismatches of the loop stimulus for 10,000 windows. Gaussian
noise of 2 LSB rms is added before quantization, with a new draw in every
window, so the snapshots differ from pass to pass and the steps keep moving.
The sums of the eight gains and of the eight skews are checked after every
pass, with the results below.

======================================  =======================
Figure                                  Value
======================================  =======================
sum of G, min and max                   262144 and 262144
sum of C, min and max                   0 and 0
passes that changed G                   2515
passes that changed C                   3190
rounded step sets with a remainder      4943
======================================  =======================

Both sums stay at their reset values (8 x 0x8000 and 0) in every pass while
the zero-sum rule spreads a non-zero remainder 4943 times.

5 Fractional Gain Steps
=======================

Run 4 builds snapshots in which the gain steps before rounding are +0.7007
for lane 0 and -0.1001 for the other lanes (SUM_P of 7997130 and 8000410,
sg = 12). Rounded, they are +1 and seven zeros. The table below gives the
first passes with the zero-sum rule.

====  =======================  ======================  =======  ======
Pass  Rounded dG               Applied dG              Pointer  Sum G
====  =======================  ======================  =======  ======
1     +1 0 0 0 0 0 0 0         0 0 0 0 0 0 0 0         1        262144
2     +1 0 0 0 0 0 0 0         +1 -1 0 0 0 0 0 0       2        262144
3     +1 0 0 0 0 0 0 0         +1 0 -1 0 0 0 0 0       3        262144
8     +1 0 0 0 0 0 0 0         +1 0 0 0 0 0 0 -1       0        262144
9     +1 0 0 0 0 0 0 0         0 0 0 0 0 0 0 0         1        262144
====  =======================  ======================  =======  ======

The sum of the gains stays exactly constant and the pointer moves by one lane
per pass. With rounding alone the sum rises by one every pass (262160 after
16 passes). Note that the rotation gives lane 0 an average step of +0.875
and every other lane -0.125, instead of +0.7 and -0.1.

6 Step Register Values
======================

Run 5 checks the step registers for K = 8 with random mismatches (gain
within 2%, offset within 20 LSB, skew within 0.02 T, three seeds) and single
tones of 1434 LSB (0.70 of full scale) across the band, and with the
two-tone stimulus. For one tone of amplitude A (in input LSB) at omega
radians per sample, the loop gains of the gain and skew steps are

.. code-block:: text

   L_gain = 2 * SUM_P / 2^(sg + 15)                SUM_P = 4 A^2
   L_skew = 16 A^2 * sin(omega) * Hd(omega) / 2^(sc + 15)

where Hd is the response of the derivative taps (close to omega) and the
skew figure is that of the alternating mode, the fastest of the eight. A
step is stable for L below 2 and is fastest at 1.

The worst spur of the three seeds is given below for the reset values and
two other settings (columns are the start, the worst pass, and passes 16, 64
and 96).

====================  =========  ======  ======  =====  =====  =======  =======  =======
Setting               Signal     L gain  L skew  Start  Worst  Pass 16  Pass 64  Pass 96
====================  =========  ======  ======  =====  =====  =======  =======  =======
First values          tone 131   1.96    0.14    -39.4  -41.3  -45.2    -59.7    -59.8
First values          tone 331   1.96    0.96    -39.4  -40.8  -44.9    -71.5    -71.5
First values          tone 613   1.96    2.96    -38.9  -4.7   -4.7     -27.5    -35.1
First values          tone 1021  1.96    6.29    -36.5  -4.4   -4.8     -49.3    -49.3
First values          tone 1303  1.96    6.98    -35.1  -0.6   -0.6     -37.7    -49.2
First values          tone 1531  1.96    6.82    -34.1  -0.0   -0.0     -36.2    -50.7
First values          tone 1789  1.96    3.65    -33.2  -2.6   -2.6     -3.0     -3.0
First values          two tones  -       -       -35.4  -47.6  -67.8    -67.8    -67.8
Coarse (2, 9, 10)     tone 131   0.98    0.03    -39.4  -56.7  -57.6    -58.3    -58.8
Coarse (2, 9, 10)     tone 331   0.98    0.24    -39.4  -49.0  -53.7    -57.3    -59.4
Coarse (2, 9, 10)     tone 613   0.98    0.74    -38.9  -44.5  -59.4    -69.9    -69.9
Coarse (2, 9, 10)     tone 1021  0.98    1.57    -36.5  -41.4  -72.1    -72.1    -72.1
Coarse (2, 9, 10)     tone 1303  0.98    1.74    -35.1  -39.3  -72.4    -72.4    -72.4
Coarse (2, 9, 10)     tone 1531  0.98    1.70    -34.1  -37.2  -72.1    -72.0    -72.0
Coarse (2, 9, 10)     tone 1789  0.98    0.91    -33.2  -34.7  -53.4    -63.1    -63.1
Coarse (2, 9, 10)     two tones  -       -       -35.4  -44.7  -52.6    -56.7    -59.2
Same, 64 coarse       tone 131   0.98    0.03    -39.4  -56.7  -57.6    -59.6    -59.9
Same, 64 coarse       tone 331   0.98    0.24    -39.4  -49.0  -53.7    -68.4    -68.4
Same, 64 coarse       tone 613   0.98    0.74    -38.9  -44.5  -59.4    -72.1    -72.1
Same, 64 coarse       tone 1021  0.98    1.57    -36.5  -41.4  -72.1    -72.0    -72.0
Same, 64 coarse       tone 1303  0.98    1.74    -35.1  -39.3  -72.4    -72.3    -72.3
Same, 64 coarse       tone 1531  0.98    1.70    -34.1  -37.2  -72.1    -72.2    -72.2
Same, 64 coarse       tone 1789  0.98    0.91    -33.2  -34.7  -53.4    -72.0    -72.0
Same, 64 coarse       two tones  -       -       -35.4  -44.7  -52.6    -67.7    -67.7
====================  =========  ======  ======  =====  =====  =======  =======  =======

The first register values (STEP_COARSE 0x00080802, STEP_FINE 0x000C0C05,
COARSE_PASSES 16) were not stable for a single tone at 0.70 of full scale
between 0.118 and 0.457 of the sample rate (bins 484 to 1870, 1.9 to 7.3 GHz
at 16 GS/s), because the coarse skew step then has a loop gain above 2. The spur rises to near 0 dBc during the coarse
passes, and the fine passes recover only part of it. The coarse gain step
has a loop gain of 1.96 for any such tone, so it rings for the whole coarse
stage. With the two-tone stimulus of the test vectors, whose power is lower,
the reset values converge.

The reset values were therefore changed to the setting below, and runs 1
to 3 above use it. A coarse setting of so = 2, sg = 9, sc = 10
(STEP_COARSE 0x000A0902) is stable at every tone checked, with the reset STEP_FINE. With COARSE_PASSES
raised to 64 (0x40) every signal checked reaches -59.6 dBc or better by pass
64, and all but the lowest tone reach -67.7 dBc or better. The lowest tones
converge slowly with any setting, because the skew correlation scales with
sin(omega) times omega. These values hold with L_skew below 2 up to about
0.75 of full scale. A single full-scale tone needs sg = 10 and sc = 11.

7 Not Covered
=============

The runs use TAP_PAIRS = 6 and K = 8 only. The correction vectors cover
TAP_PAIRS 4, 6 and 8, but no loop run was made at 4 or 8. Gaps in
``adc_valid``, restarts in mid-window, aborts by a commit or a coefficient
write, and windows longer than the stimulus period are not modelled by these
runs. Apart from run 3 the stimulus is noiseless. The spur figure is taken
from one period of 4096 samples without a window function, so it is exact
only for tones on the bins used here.
