#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_loop.py: model runs of the coefficient-update loop
# ----------------------------------------------------------------------------

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tiac_model as tm


def lane_table(title, columns, rows):
    print(title)
    print("  " + " ".join("%9s" % c for c in columns))
    for row in rows:
        print("  " + " ".join("%9s" % v for v in row))


def residuals(x, coef, tones):
    y = tm.correct_periodic(x, coef)
    response = tm.lane_response(y, tones[0])
    gain = [r[0] for r in response]
    timing = [r[1] for r in response]
    offset = [r[2] for r in response]
    return y, gain, timing, offset


def progress(x, states, tones, passes):
    print("  %5s %9s %11s %11s %11s %9s %9s" %
          ("pass", "spur dBc", "gain p-p", "timing p-p", "offset p-p", "sum G", "sum C"))
    for p in passes:
        y, gain, timing, offset = residuals(x, states[p], tones)
        print("  %5d %9.1f %11.5f %11.5f %11.2f %9d %9d" %
              (p, tm.spur_level(y, tones), np.ptp(gain), np.ptp(timing), np.ptp(offset),
               sum(c[1] for c in states[p]), sum(c[2] for c in states[p])))


PASSES = (0, 1, 2, 4, 8, 12, 16, 24, 32, 48, 64)


# ---- Run 1: mismatch on every sub-ADC --------------------------------------

def run_all_mismatch():
    print("== Run 1: offset, gain and skew mismatch on every sub-ADC ==")
    stimulus = tm.all_mismatch()
    x = stimulus.samples()
    states = tm.run_periodic(x, 64)
    progress(x, states, stimulus.tones, PASSES)

    final = states[-1]
    _, gain, timing, offset = residuals(x, final, stimulus.tones)
    mean_gain = np.mean(stimulus.gain)
    mean_tau = np.mean(stimulus.tau)
    rows = []
    for m in range(tm.LANES):
        rows.append(("%d" % m,
                     "%+d" % stimulus.offset[m], "%+d" % final[m][0],
                     "%+.4f" % (1 / (1 + stimulus.gain[m]) * (1 + mean_gain) - 1),
                     "%+.4f" % (final[m][1] / 32768 - 1),
                     "%+.4f" % -(stimulus.tau[m] - mean_tau),
                     "%+.4f" % (final[m][2] / 32768),
                     "%+.5f" % timing[m]))
    lane_table("  after 64 passes (truth against estimate; timing in sample periods)",
               ("lane", "offset", "O", "gain need", "G-1", "skew need", "C/2^15", "timing"),
               rows)
    print()


# ---- Run 2: skew on one sub-ADC --------------------------------------------

def run_skew_one():
    print("== Run 2: +0.032 T skew on sub-ADC 1 only ==")
    stimulus = tm.skew_one()
    x = stimulus.samples()
    states = tm.run_periodic(x, 64)
    progress(x, states, stimulus.tones, PASSES)

    rows = []
    for p in (0, 1, 4, 16, 64):
        _, _, timing, _ = residuals(x, states[p], stimulus.tones)
        rows.append(["%d" % p] + ["%d" % c[2] for c in states[p]])
        rows.append(["timing"] + ["%.4f" % t for t in timing])
    lane_table("  lane C values and equalized timing error (sample periods)",
               ["pass"] + ["lane %d" % m for m in range(tm.LANES)], rows)
    _, _, timing, _ = residuals(x, states[-1], stimulus.tones)
    print("  timing after 64 passes: mean %.5f, spread %.5f, expected mean 0.032/8 = 0.00400" %
          (np.mean(timing), np.ptp(timing)))

    flipped = tm.run_periodic(x, 64, loop=tm.Loop(skew_sign=-1))
    print("  with the opposite skew sign, dc = rnd(SUM_C - Cavg, sc):")
    progress(x, flipped, stimulus.tones, (0, 1, 2, 4, 8, 16, 64))
    print()


# ---- Run 3: stationary mismatch over many windows ---------------------------

def run_stationary(windows=10000, noise=2.0, seed=3):
    print("== Run 3: %d windows, mismatch held, %.1f LSB rms noise per window ==" %
          (windows, noise))
    stimulus = tm.all_mismatch()
    rng = np.random.default_rng(seed)
    n = np.arange(tm.PERIOD * tm.SLOTS)
    lane = n % tm.LANES
    t = n + np.array(stimulus.tau)[lane]
    clean = np.zeros(n.size)
    for k, amplitude, phase in stimulus.tones:
        clean += amplitude * np.sin(2 * np.pi * k * t / n.size + phase)
    clean = (1 + np.array(stimulus.gain)[lane]) * clean + np.array(stimulus.offset)[lane]

    loop = tm.Loop()
    coef = list(tm.RESET_COEF)
    sum_gain = []
    sum_skew = []
    gain_moves = skew_moves = 0
    remainders = 0
    for window in range(windows):
        x = np.clip(np.floor(clean + rng.normal(0, noise, n.size) + 0.5),
                    tm.SAMPLE_MIN, tm.SAMPLE_MAX).astype(np.int64)
        snap = tm.snapshot(tm.correct_periodic(x, coef))
        new = loop.apply(snap, coef)
        gain_moves += any(a[1] != b[1] for a, b in zip(coef, new))
        skew_moves += any(a[2] != b[2] for a, b in zip(coef, new))
        remainders += (sum(loop.rounded[0]) % 8 != 0) + (sum(loop.rounded[1]) % 8 != 0)
        coef = new
        sum_gain.append(sum(c[1] for c in coef))
        sum_skew.append(sum(c[2] for c in coef))
    print("  sum of G: min %d, max %d (reset 8 x 0x8000 = %d)" %
          (min(sum_gain), max(sum_gain), 8 * tm.GAIN_ONE))
    print("  sum of C: min %d, max %d" % (min(sum_skew), max(sum_skew)))
    print("  passes that changed G: %d, changed C: %d, with a rotated remainder: %d" %
          (gain_moves, skew_moves, remainders))
    print("  final G: %s" % " ".join("%d" % c[1] for c in coef))
    print("  final C: %s" % " ".join("%d" % c[2] for c in coef))
    print()


# ---- Run 4: fractional gain steps -------------------------------------------

def run_fractional(passes=16):
    print("== Run 4: gain steps of +0.7 LSB on lane 0 and -0.1 LSB on the others ==")
    base = 8000000
    sum_p = [base - 2870] + [base + 410] * 7
    snap = [(0, p, 0) for p in sum_p]
    shift = tm.STEP_FINE[1]
    exact = [((sum(sum_p) >> 3) - p) / (1 << shift) for p in sum_p]
    print("  SUM_P = %s, sg = %d" % (sum_p[:2], shift))
    print("  steps before rounding: %s" % " ".join("%+.4f" % e for e in exact))

    for rule in (True, False):
        loop = tm.Loop(coarse_passes=0)
        coef = list(tm.RESET_COEF)
        print("  %s" % ("zero-sum rule" if rule else "rounding alone, for comparison"))
        print("  %5s %-24s %-28s %7s %9s" % ("pass", "rounded dG", "applied dG", "pointer", "sum G"))
        for p in range(passes):
            if rule:
                new = loop.apply(snap, coef)
                applied = [b[1] - a[1] for a, b in zip(coef, new)]
                rounded = loop.rounded[0]
            else:
                rounded = [tm.rnd(e, shift) for e in
                           [(sum(sum_p) >> 3) - s for s in sum_p]]
                applied = rounded
                new = [(c[0], c[1] + d, c[2]) for c, d in zip(coef, applied)]
            coef = new
            if p < 10 or p == passes - 1:
                print("  %5d %-24s %-28s %7s %9d" %
                      (p + 1, " ".join("%+d" % d for d in rounded),
                       " ".join("%+d" % d for d in applied),
                       loop.gain_pointer if rule else "-", sum(c[1] for c in coef)))
    print()


# ---- Run 5: step register values --------------------------------------------

def sweep_trial(tones, seed, coarse, fine, coarse_passes, passes=96):
    rng = np.random.default_rng(seed)
    stimulus = tm.Stimulus(tones,
                           offset=list(rng.uniform(-20, 20, tm.LANES)),
                           gain=list(rng.uniform(-0.02, 0.02, tm.LANES)),
                           tau=list(rng.uniform(-0.02, 0.02, tm.LANES)))
    x = stimulus.samples()
    spurs = []
    states = tm.run_periodic(x, passes, loop=tm.Loop(coarse, fine, coarse_passes),
                             observe=lambda p, coef, y, snap: spurs.append(tm.spur_level(y, tones)))
    spurs.append(tm.spur_level(tm.correct_periodic(x, states[-1]), tones))
    return spurs


def loop_gains(amplitude, tone_bin, shifts):
    power = 2 * (2 * amplitude) ** 2 / 2
    omega = 2 * math.pi * tone_bin / (tm.PERIOD * tm.SLOTS)
    taps = tm.TAPS[tm.TAP_PAIRS]
    response = sum(2 * h / 128 * math.sin(k * omega) for k, h in enumerate(taps, start=1))
    gain_loop = 2 * power / 2 ** (shifts[1] + 15)
    skew_loop = 4 * (2 * amplitude) ** 2 * math.sin(omega) * response / 2 ** (shifts[2] + 15)
    return gain_loop, skew_loop


def run_steps():
    print("== Run 5: step registers, K = 8, gain +-2%, offset +-20 LSB, skew +-0.02 T ==")
    amplitude = 1434.0
    bins = (131, 331, 613, 1021, 1303, 1531, 1789)
    settings = (((2, 8, 8), (5, 12, 12), 16),
                ((2, 9, 10), (5, 12, 12), 16),
                ((2, 9, 10), (5, 12, 12), 64))
    for coarse, fine, coarse_passes in settings:
        print("  STEP_COARSE %s, STEP_FINE %s, COARSE_PASSES %d, worst of 3 seeds" %
              (coarse, fine, coarse_passes))
        print("  %-12s %7s %7s %9s %9s %9s %9s %9s" %
              ("signal", "L gain", "L skew", "start", "worst", "pass 16", "pass 64", "pass 96"))
        signals = [("tone %d" % b, [(b, amplitude, 0.2)]) for b in bins]
        signals.append(("two tones", tm.TWO_TONES))
        for name, tones in signals:
            spurs = np.array([sweep_trial(tones, seed, coarse, fine, coarse_passes)
                              for seed in range(3)])
            if len(tones) == 1:
                gain_loop, skew_loop = loop_gains(amplitude, tones[0][0], coarse)
                gains = "%7.2f %7.2f" % (gain_loop, skew_loop)
            else:
                gains = "%7s %7s" % ("-", "-")
            print("  %-12s %s %9.1f %9.1f %9.1f %9.1f %9.1f" %
                  (name, gains, spurs[:, 0].max(), spurs[:, 1:].max(),
                   spurs[:, 16].max(), spurs[:, 64].max(), spurs[:, -1].max()))

    # Loop gains over the band
    size = tm.PERIOD * tm.SLOTS
    band = range(1, size // 2)
    unstable = [b for b in band if loop_gains(amplitude, b, settings[0][0])[1] >= 2]
    print("  STEP_COARSE %s, L skew >= 2 in %d bins from %d to %d"
          " (%.3f to %.3f of the sample rate)" %
          (settings[0][0], len(unstable), unstable[0], unstable[-1],
           unstable[0] / size, unstable[-1] / size))
    coarse = settings[1][0]
    worst = max(band, key=lambda b: loop_gains(amplitude, b, coarse)[1])
    largest = loop_gains(amplitude, worst, coarse)[1]
    print("  STEP_COARSE %s, largest L skew %.2f at bin %d, below 2 up to %.3f of full scale" %
          (coarse, largest, worst, amplitude * math.sqrt(2 / largest) / 2048))
    for shifts in (coarse, (2, 10, 11)):
        full = max(loop_gains(2047.0, b, shifts)[1] for b in band)
        print("  full-scale tone, sg %d sc %d: L gain %.2f, largest L skew %.2f" %
              (shifts[1], shifts[2], loop_gains(2047.0, 1, shifts)[0], full))
    print()


RUNS = {
    "1": run_all_mismatch,
    "2": run_skew_one,
    "3": run_stationary,
    "4": run_fractional,
    "5": run_steps,
}


def main():
    selected = sys.argv[1:] or sorted(RUNS)
    for key in selected:
        RUNS[key]()


if __name__ == "__main__":
    main()
