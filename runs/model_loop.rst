====================
Reference Model Runs
====================

1 Model
=======

The reference model (``model/tiac_model.py``) computes the correction, the
estimator snapshots and the coefficient-update loop with exact integer
arithmetic, as written in the design specification, sections 3, 5 and 6. The
runs below use the build value TAP_PAIRS = 8, WINDOW_LOG2 = 8 and a periodic
stimulus whose period is one window (256 cycles, 4096 samples), so each pass
is computed from one period of the corrected stream with cyclic neighbours.
Every figure in this record was printed by ``python3 model/run_loop.py``, and
the run number names the section of its output. The whole command takes 26 s
on the project machine. The record was first made at TAP_PAIRS = 6 and has
been rerun in full at 8, and every conclusion drawn below holds at 8.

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
1     -43.7     0.01977   0.02898     0.30
2     -48.5     0.00980   0.02159     0.47
4     -52.0     0.00245   0.01585     0.56
8     -57.4     0.00019   0.01127     0.60
16    -60.6     0.00012   0.00602     0.54
32    -66.4     0.00012   0.00231     0.59
64    -71.8     0.00013   0.00055     0.61
====  ========  ========  ==========  ==========

The coefficients after 64 passes are compared with the truth below. The
needed gain and skew are taken relative to the lane average, because the
zero-sum rule holds that average at its reset value.

====  ======  ===  =========  =======  =========  =======  ========
Lane  Offset  O    Gain need  G - 1    Skew need  C/2^15   Timing
====  ======  ===  =========  =======  =========  =======  ========
0     +12     +12  -0.0148    -0.0149  -0.0200    -0.0204  +0.00015
1     -20     -20  +0.0204    +0.0204  +0.0150    +0.0146  -0.00003
2     +7      +7   -0.0079    -0.0081  -0.0040    -0.0041  -0.00012
3     +18     +18  -0.0196    -0.0194  +0.0200    +0.0193  +0.00011
4     -5      -5   +0.0121    +0.0116  -0.0120    -0.0113  +0.00034
5     -14     -14  +0.0040    +0.0037  -0.0170    -0.0164  +0.00036
6     +3      +3   -0.0109    -0.0114  +0.0080    +0.0087  +0.00043
7     -9      -9   +0.0183    +0.0180  +0.0100    +0.0097  +0.00036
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
      0.0026  0.0270  0.0024  0.0000  0.0000  0.0000  0.0000  0.0000
4     200     -457    197     27      1       0       1       31
      0.0064  0.0178  0.0059  0.0008  0.0000  0.0000  0.0000  0.0009
16    209     -763    217     113     43      23      45      113
      0.0067  0.0083  0.0065  0.0035  0.0013  0.0008  0.0014  0.0035
64    133     -891    142     132     120     117     120     127
      0.0043  0.0043  0.0043  0.0041  0.0037  0.0037  0.0038  0.0039
====  ======  ======  ======  ======  ======  ======  ======  ======

After 64 passes the timing errors have a mean of 0.00400 T and a spread of
0.00062 T (0.039 ps), and the spur has fallen from -51.0 to -76.9 dBc. The
late sub-ADC 1 ends with the smallest C, as the specification's section 6.5
states, so the sign dc = rnd(Cavg - SUM_C, sc) is confirmed. The same run
with the opposite sign diverges, as the table below shows.

====  ========  ==========
Pass  Spur dBc  Timing p-p
====  ========  ==========
0     -51.0     0.03201
1     -48.7     0.03951
4     -41.5     0.07683
16    -13.1     1.36739
64    -10.7     1.93357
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
passes that changed G                   2567
passes that changed C                   3192
rounded step sets with a remainder      5005
======================================  =======================

Both sums stay at their reset values (8 x 0x8000 and 0) in every pass while
the zero-sum rule spreads a non-zero remainder 5005 times.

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
First values          tone 131   1.96    0.13    -39.4  -41.3  -45.1    -59.7    -59.7
First values          tone 331   1.96    0.98    -39.4  -40.7  -44.5    -71.8    -71.8
First values          tone 613   1.96    2.99    -38.9  -5.8   -5.8     -25.7    -33.5
First values          tone 1021  1.96    6.05    -36.5  -6.4   -6.8     -49.3    -49.3
First values          tone 1303  1.96    7.18    -35.1  +0.3   +0.3     -43.1    -49.7
First values          tone 1531  1.96    6.46    -34.1  -1.6   -1.7     -39.1    -50.2
First values          tone 1789  1.96    4.15    -33.2  -3.6   -4.3     -3.6     -3.6
First values          two tones  -       -       -35.4  -47.6  -67.6    -67.6    -67.6
Coarse (2, 9, 10)     tone 131   0.98    0.03    -39.4  -56.7  -57.5    -58.1    -58.6
Coarse (2, 9, 10)     tone 331   0.98    0.24    -39.4  -49.0  -53.8    -57.4    -59.4
Coarse (2, 9, 10)     tone 613   0.98    0.75    -38.9  -44.5  -59.5    -69.9    -69.9
Coarse (2, 9, 10)     tone 1021  0.98    1.51    -36.5  -41.3  -72.2    -72.2    -72.2
Coarse (2, 9, 10)     tone 1303  0.98    1.80    -35.1  -39.4  -72.1    -72.2    -72.2
Coarse (2, 9, 10)     tone 1531  0.98    1.62    -34.1  -37.2  -72.0    -72.2    -72.2
Coarse (2, 9, 10)     tone 1789  0.98    1.04    -33.2  -34.7  -56.1    -64.2    -64.2
Coarse (2, 9, 10)     two tones  -       -       -35.4  -44.7  -52.5    -56.9    -59.6
Same, 64 coarse       tone 131   0.98    0.03    -39.4  -56.7  -57.5    -59.5    -59.7
Same, 64 coarse       tone 331   0.98    0.24    -39.4  -49.0  -53.8    -68.6    -68.6
Same, 64 coarse       tone 613   0.98    0.75    -38.9  -44.5  -59.5    -72.0    -72.0
Same, 64 coarse       tone 1021  0.98    1.51    -36.5  -41.3  -72.2    -72.1    -72.1
Same, 64 coarse       tone 1303  0.98    1.80    -35.1  -39.4  -72.1    -72.2    -72.2
Same, 64 coarse       tone 1531  0.98    1.62    -34.1  -37.2  -72.0    -72.2    -72.2
Same, 64 coarse       tone 1789  0.98    1.04    -33.2  -34.7  -56.1    -71.9    -71.9
Same, 64 coarse       two tones  -       -       -35.4  -44.7  -52.5    -67.6    -67.6
====================  =========  ======  ======  =====  =====  =======  =======  =======

The last lines of run 5 give the loop gains over the whole band, from the
formulas above, as listed in the table below.

======================  ==================  ==========================================
Setting                 Tone amplitude      Result
======================  ==================  ==========================================
First values (2, 8, 8)  0.70 of full scale  L_skew of 2 or more in bins 485 to 1891
                                            (0.118 to 0.462 of the sample rate)
Coarse (2, 9, 10)       0.70 of full scale  largest L_skew 1.80 (bin 1292), below 2 up
                                            to 0.739 of full scale
Coarse (2, 9, 10)       full scale          L_gain 2.00, largest L_skew 3.66
sg = 10, sc = 11        full scale          L_gain 1.00, largest L_skew 1.83
======================  ==================  ==========================================

The first register values (STEP_COARSE 0x00080802, STEP_FINE 0x000C0C05,
COARSE_PASSES 16) were not stable for a single tone at 0.70 of full scale
between 0.118 and 0.462 of the sample rate (1.9 to 7.4 GHz at 16 GS/s),
because the coarse skew step then has a loop gain above 2. The spur rises to
near 0 dBc during the coarse passes (+0.3 dBc at tone 1303), and the fine
passes recover only part of it. The coarse gain step has a loop gain of 1.96
for any such tone, so it rings for the whole coarse stage. With the two-tone
stimulus of the test vectors, whose power is lower, the reset values
converge.

The reset values were therefore changed to the setting below, and runs 1
to 3 above use it. A coarse setting of so = 2, sg = 9, sc = 10
(STEP_COARSE 0x000A0902) is stable at every tone checked, with the reset
STEP_FINE. With COARSE_PASSES raised to 64 (0x40) every signal checked
reaches -59.5 dBc or better by pass 64, and all but the lowest tone reach
-67.6 dBc or better. The lowest tones converge slowly with any setting,
because the skew correlation scales with sin(omega) times omega. At
TAP_PAIRS = 8 the largest coarse L_skew is 1.80, so these values hold up to
about 0.74 of full scale. A single full-scale tone needs sg = 10 and sc = 11.

7 Not Covered
=============

The runs use TAP_PAIRS = 8 and K = 8 only. The correction vectors cover
TAP_PAIRS 4, 6 and 8, but this record holds no loop run at 4 or 6. Gaps in
``adc_valid``, restarts in mid-window, aborts by a commit or a coefficient
write, and windows longer than the stimulus period are not modelled by these
runs. Apart from run 3 the stimulus is noiseless. The spur figure is taken
from one period of 4096 samples without a window function, so it is exact
only for tones on the bins used here.
