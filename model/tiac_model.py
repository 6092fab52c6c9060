# ----------------------------------------------------------------------------
# tiac_model.py: bit-exact reference model of the correction engine
# ----------------------------------------------------------------------------

import math

import numpy as np

LANES        = 8
SLOTS        = 16
SAMPLE_MIN   = -2048
SAMPLE_MAX   = 2047
OUT_MIN      = -8191
OUT_MAX      = 8191
GAIN_ONE     = 0x8000
PERIOD       = 256
TAP_PAIRS    = 8

# Capture record: the engine's depth, and the derivative's
RECORD_WORDS  = 512
DEEP_WORDS    = 2048
CAPTURE_DELAY = 2
ID_BASE       = 0x7AC10008

STEP_COARSE   = (2, 9, 10)
STEP_FINE     = (5, 12, 12)
COARSE_PASSES = 64
WINDOW_LOG2   = 8

TAPS = {
    4: (122, -52, 25, -10),
    5: (124, -55, 30, -16, 7),
    6: (125, -58, 33, -20, 11, -5),
    7: (126, -59, 35, -23, 14, -8, 4),
    8: (126, -60, 37, -25, 16, -11, 6, -3),
}


# ---- Integer helpers -------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def wrap40(value):
    return signed(value, 40)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat14(value):
    return min(max(value, OUT_MIN), OUT_MAX)


def tap_formula(tap_pairs):
    # Half-away rounding, which differs from Python's round() only on exact halves
    taps = []
    for k in range(1, tap_pairs + 1):
        value = 128 * (-1) ** (k + 1) / k * math.cos(math.pi * k / (2 * (tap_pairs + 1)))
        taps.append(int(math.copysign(math.floor(abs(value) + 0.5), value)))
    return tuple(taps)


# ---- Correction of one sample ----------------------------------------------

def correct_sample(window, offset, gain, skew, tap_pairs=TAP_PAIRS):
    """window holds x[n-8] .. x[n+8], so x[n] is window[8]."""
    taps = TAPS[tap_pairs]
    e = window[8] - offset
    d = 0
    for k in range(1, tap_pairs + 1):
        d += taps[k - 1] * (window[8 + k] - window[8 - k])
    dt = d >> 5
    gp = gain * e
    sp = skew * dt
    s = 4 * gp + sp
    return sat14((s + (1 << 15)) >> 16)


def is_saturated(window, offset, gain, skew, tap_pairs=TAP_PAIRS):
    taps = TAPS[tap_pairs]
    d = sum(taps[k - 1] * (window[8 + k] - window[8 - k]) for k in range(1, tap_pairs + 1))
    s = 4 * gain * (window[8] - offset) + skew * (d >> 5)
    unclamped = (s + (1 << 15)) >> 16
    return unclamped != sat14(unclamped)


# ---- Correction of a stream ------------------------------------------------

def lane_of(n):
    return n % LANES


def correct_periodic(x, coef, tap_pairs=TAP_PAIRS):
    """Correct a periodic time-ordered stream.

    x is one period (a multiple of 16 samples), coef a list of eight (O, G, C).
    Taps past either end wrap around the period.
    """
    x = np.asarray(x, dtype=np.int64)
    taps = TAPS[tap_pairs]
    lanes = np.arange(x.size) % LANES
    offset = np.array([c[0] for c in coef], dtype=np.int64)[lanes]
    gain = np.array([c[1] for c in coef], dtype=np.int64)[lanes]
    skew = np.array([c[2] for c in coef], dtype=np.int64)[lanes]

    d = np.zeros(x.size, dtype=np.int64)
    for k in range(1, tap_pairs + 1):
        d += taps[k - 1] * (np.roll(x, -k) - np.roll(x, k))
    dt = d >> 5

    s = 4 * gain * (x - offset) + skew * dt
    return np.clip((s + (1 << 15)) >> 16, OUT_MIN, OUT_MAX)


def correct_stream(cycles, coef, tap_pairs=TAP_PAIRS):
    """Correct a finite stream of cycles with one set per lane per cycle.

    cycles is a list of 16-sample lists in time order, coef[c][m] the active
    (O, G, C) of lane m for the word of cycle c.  Samples whose taps reach
    past either end of the stream are returned as None.
    """
    x = [v for cycle in cycles for v in cycle]
    y = []
    for n in range(len(x)):
        if n < 8 or n + 8 >= len(x):
            y.append(None)
            continue
        offset, gain, skew = coef[n // SLOTS][lane_of(n)]
        y.append(correct_sample(x[n - 8:n + 9], offset, gain, skew, tap_pairs))
    return [y[c * SLOTS:(c + 1) * SLOTS] for c in range(len(cycles))]


# ---- Validity --------------------------------------------------------------

def local_word_valid(adc_valid, cycle, lane):
    if cycle < 0 or cycle >= len(adc_valid):
        return False
    if lane == LANES - 1:
        return bool(adc_valid[cycle])
    return bool(adc_valid[cycle]) and cycle >= 1 and bool(adc_valid[cycle - 1])


def corr_valid(adc_valid, cycle, lane):
    return all(local_word_valid(adc_valid, c, lane) for c in (cycle - 1, cycle, cycle + 1))


def ddc_valid(adc_valid, cycle):
    return all(corr_valid(adc_valid, cycle, m) for m in range(LANES))


# ---- Interface packing -----------------------------------------------------

def pack_adc_word(cycle):
    word = 0
    for m in range(LANES):
        word |= (cycle[m] & 0xFFF) << (24 * m)
        word |= (cycle[m + 8] & 0xFFF) << (24 * m + 12)
    return word


def unpack_adc_word(word):
    cycle = [0] * SLOTS
    for m in range(LANES):
        cycle[m] = signed(word >> (24 * m), 12)
        cycle[m + 8] = signed(word >> (24 * m + 12), 12)
    return cycle


def local_word(previous, current, lane):
    """Positions 0..15 of lane m's local word: time 16c + m - 7 + p."""
    joined = list(previous) + list(current)
    return [joined[SLOTS + lane - 7 + p] for p in range(SLOTS)]


def pack_ddc_word(samples):
    word = 0
    for s, value in enumerate(samples):
        word |= (value & 0x3FFF) << (14 * s)
    return word


def pack_lane_state(offset, gain, skew):
    return ((offset & 0xFFF) << 32) | ((gain & 0xFFFF) << 16) | (skew & 0xFFFF)


def pack_state(coef):
    word = 0
    for m in range(LANES):
        word |= pack_lane_state(*coef[m]) << (44 * m)
    return word


def pack_increment(d_offset, d_gain, d_skew):
    return (d_offset & 0xFFF) | ((d_gain & 0xFFFF) << 12) | ((d_skew & 0xFFFF) << 28)


def parity(value):
    return bin(value).count("1") & 1


def pack_bank_word(offset, gain, skew):
    data = (offset & 0xFFF) | ((gain & 0xFFFF) << 12) | ((skew & 0xFFFF) << 28)
    p0 = parity(data & ((1 << 22) - 1))
    p1 = parity(data >> 22)
    return data | (p0 << 44) | (p1 << 45)


def bank_word_ok(word):
    low = (word & ((1 << 22) - 1)) | ((word >> 44) & 1) << 22
    high = ((word >> 22) & ((1 << 22) - 1)) | ((word >> 45) & 1) << 22
    return parity(low) == 0 and parity(high) == 0


def unpack_bank_word(word):
    return signed(word, 12), (word >> 12) & 0xFFFF, signed(word >> 28, 16)


def pack_capture_word(raw0, raw1, corr0, corr1, valid, sat, profile, updates):
    return ((raw0 & 0xFFF)
            | (raw1 & 0xFFF) << 12
            | (corr0 & 0x3FFF) << 24
            | (corr1 & 0x3FFF) << 38
            | (int(valid) & 1) << 52
            | (int(sat) & 1) << 53
            | (profile & 0x1F) << 54
            | (updates & 0x1F) << 59)


def unpack_capture_word(word):
    return {
        "raw0":    signed(word, 12),
        "raw1":    signed(word >> 12, 12),
        "corr0":   signed(word >> 24, 14),
        "corr1":   signed(word >> 38, 14),
        "valid":   (word >> 52) & 1,
        "sat":     (word >> 53) & 1,
        "profile": (word >> 54) & 0x1F,
        "updates": (word >> 59) & 0x1F,
    }


# ---- Capture record --------------------------------------------------------

def record_field(words=RECORD_WORDS):
    """ID bits [11:8], which give the record depth as 512 << field."""
    field = (words // RECORD_WORDS).bit_length() - 1
    if field < 0 or field > 15 or RECORD_WORDS << field != words:
        raise ValueError("record depth must be 512 times a power of two")
    return field


def device_id(words=RECORD_WORDS):
    return ID_BASE | record_field(words) << 8


def id_record_words(value):
    return RECORD_WORDS << ((value >> 8) & 0xF)


def address_bits(words=RECORD_WORDS):
    return (words - 1).bit_length()


def lane_busy_cycles(words=RECORD_WORDS):
    """A capture started in cycle t refuses reads in cycles t + 1 to t + this."""
    return words + 1


def executor_busy_cycles(words=RECORD_WORDS):
    return words + 8


def capture_rows(address, word, words=RECORD_WORDS):
    """SRAM writes of one record word as (instance, row, data).

    The engine spreads its record over four 128x64 banks by the upper address
    bits. The derivative writes every word across a pair of 2048x39 macros at
    the same row: bits [38:0] to bank A and [63:39] to the low bits of bank B,
    whose upper 14 bits stay zero.
    """
    if words == RECORD_WORDS:
        return [("u_capture_bank%d" % (address >> 7), address & 0x7F, word)]
    if words == DEEP_WORDS:
        return [("u_capture_bank_a", address, word & ((1 << 39) - 1)),
                ("u_capture_bank_b", address, word >> 39)]
    raise ValueError("no capture memory for %d words" % words)


def join_capture_rows(rows):
    if len(rows) == 1:
        return rows[0][2]
    bank_a, bank_b = rows[0][2], rows[1][2]
    if bank_b >> 25:
        raise ValueError("spare bits of bank B are set")
    return bank_a | (bank_b & ((1 << 25) - 1)) << 39


class CaptureRecord:
    """Capture record of one lane, cycle by cycle at its control port.

    Word i of a capture started in cycle t holds the pair on corr_data in
    cycle t + CAPTURE_DELAY + i. Reads made while the capture runs are
    refused, and the record outlives a core reset, which clears the status.
    """

    def __init__(self, words=RECORD_WORDS):
        record_field(words)
        self.words = words
        self.samples = 2 * words
        self.start_cycle = None
        self.memory = {}

    def start(self, cycle):
        self.start_cycle = cycle

    def reset(self):
        self.start_cycle = None

    def status(self, cycle):
        """(capture running, record complete) of a STATUS read in cycle."""
        if self.start_cycle is None:
            return False, False
        running = cycle <= self.start_cycle + lane_busy_cycles(self.words)
        return running, not running

    def store(self, cycle, word):
        """Offer the capture word on corr_data in cycle; returns its address or None."""
        if self.start_cycle is None:
            return None
        address = cycle - self.start_cycle - CAPTURE_DELAY
        if not 0 <= address < self.words:
            return None
        self.memory[address] = join_capture_rows(capture_rows(address, word, self.words))
        return address

    def read(self, cycle, address):
        """(refused, word) of a CAPTURE_READ in cycle; word None where unwritten."""
        if address >> address_bits(self.words):
            raise ValueError("address wider than the control port")
        running, _ = self.status(cycle)
        if running:
            return True, None
        return False, self.memory.get(address)


# ---- Estimator -------------------------------------------------------------

def window_sums(y):
    """Sums of one period of corrected samples, cyclic, per lane (sy, sp, sc)."""
    y = np.asarray(y, dtype=np.int64)
    sums = []
    for m in range(LANES):
        index = np.arange(m, y.size, LANES)
        own = y[index]
        upper = np.roll(y, -1)[index]
        lower = np.roll(y, 1)[index]
        sum_y = int(own.sum())
        sum_p = int((own * own).sum())
        sum_c = int((own * (upper - lower)).sum())
        sums.append((sum_y, sum_p, sum_c))
    return sums


def snapshot(y, window_log2=WINDOW_LOG2):
    """Snapshot of one window for a periodic stream whose period divides 2^K."""
    cycles = len(y) // SLOTS
    repeat = (1 << window_log2) // cycles
    if repeat * cycles != 1 << window_log2:
        raise ValueError("period must divide the window")
    result = []
    for sum_y, sum_p, sum_c in window_sums(y):
        result.append((signed((sum_y * repeat) >> window_log2, 32),
                       ((sum_p * repeat) >> window_log2) & 0xFFFFFFFF,
                       signed((sum_c * repeat) >> window_log2, 32)))
    return result


def snapshot_cycles(cycles, window_log2=WINDOW_LOG2):
    """Snapshot from an explicit list of corrected cycles and their neighbours.

    cycles is a list of 16-sample lists, with one extra cycle at each end that
    only supplies neighbours.  Exactly 2^K cycles must lie between them.
    """
    if len(cycles) - 2 != 1 << window_log2:
        raise ValueError("window length")
    result = []
    for m in range(LANES):
        sum_y = sum_p = sum_c = 0
        for c in range(1, len(cycles) - 1):
            joined = cycles[c - 1] + cycles[c] + cycles[c + 1]
            y0 = joined[SLOTS + m]
            y1 = joined[SLOTS + m + 8]
            sum_y += y0 + y1
            sum_p += y0 * y0 + y1 * y1
            sum_c += y0 * (joined[SLOTS + m + 1] - joined[SLOTS + m - 1])
            sum_c += y1 * (joined[SLOTS + m + 9] - joined[SLOTS + m + 7])
        result.append((signed(sum_y >> window_log2, 32),
                       (sum_p >> window_log2) & 0xFFFFFFFF,
                       signed(sum_c >> window_log2, 32)))
    return result


# ---- Loop ------------------------------------------------------------------

def zero_sum(steps, pointer):
    total = sum(steps)
    q = total >> 3
    r = total - 8 * q
    steps = [wrap40(s - q) for s in steps]
    for i in range(r):
        steps[(pointer + i) % LANES] -= 1
    return steps, (pointer + r) % LANES


class Loop:
    """Coefficient-update loop state: pointers and the pass count."""

    def __init__(self, step_coarse=STEP_COARSE, step_fine=STEP_FINE,
                 coarse_passes=COARSE_PASSES, skew_sign=1):
        self.step_coarse = step_coarse
        self.step_fine = step_fine
        self.coarse_passes = coarse_passes
        self.skew_sign = skew_sign
        self.gain_pointer = 0
        self.skew_pointer = 0
        self.passes = 0
        self.rounded = None

    def shifts(self):
        if self.passes < self.coarse_passes:
            return self.step_coarse
        return self.step_fine

    def steps(self, snap, coef):
        """Increments (dO, dG, dC) for each lane from one snapshot set."""
        shift_offset, shift_gain, shift_skew = self.shifts()
        p_avg = wrap40(sum(s[1] for s in snap)) >> 3
        c_avg = wrap40(sum(s[2] for s in snap)) >> 3

        d_offset = [wrap40(rnd(s[0], shift_offset)) for s in snap]
        d_gain = [wrap40(rnd(wrap40(p_avg - s[1]), shift_gain)) for s in snap]
        if self.skew_sign > 0:
            d_skew = [wrap40(rnd(wrap40(c_avg - s[2]), shift_skew)) for s in snap]
        else:
            d_skew = [wrap40(rnd(wrap40(s[2] - c_avg), shift_skew)) for s in snap]

        self.rounded = (list(d_gain), list(d_skew))
        d_gain, gain_pointer = zero_sum(d_gain, self.gain_pointer)
        d_skew, skew_pointer = zero_sum(d_skew, self.skew_pointer)

        for m in range(LANES):
            if not SAMPLE_MIN <= coef[m][0] + d_offset[m] <= SAMPLE_MAX:
                d_offset[m] = 0

        if all(0 <= coef[m][1] + d_gain[m] <= 0xFFFF for m in range(LANES)):
            self.gain_pointer = gain_pointer
        else:
            d_gain = [0] * LANES

        if all(-0x8000 <= coef[m][2] + d_skew[m] <= 0x7FFF for m in range(LANES)):
            self.skew_pointer = skew_pointer
        else:
            d_skew = [0] * LANES

        return list(zip(d_offset, d_gain, d_skew))

    def apply(self, snap, coef):
        """One pass: returns the new coefficient sets after every INCREMENT."""
        increments = self.steps(snap, coef)
        new = []
        for (offset, gain, skew), (d_offset, d_gain, d_skew) in zip(coef, increments):
            word = pack_increment(d_offset, d_gain, d_skew)
            new.append((signed(offset + word, 12),
                        (gain + (word >> 12)) & 0xFFFF,
                        signed(skew + (word >> 28), 16)))
        self.passes += 1
        return new


RESET_COEF = [(0, GAIN_ONE, 0)] * LANES


def run_periodic(x, passes, loop=None, coef=None, tap_pairs=TAP_PAIRS, window_log2=WINDOW_LOG2,
                 observe=None):
    """Run the loop on a periodic stimulus; returns the state after every pass."""
    loop = loop or Loop()
    coef = list(coef or RESET_COEF)
    states = [coef]
    for p in range(passes):
        y = correct_periodic(x, coef, tap_pairs)
        snap = snapshot(y, window_log2)
        if observe:
            observe(p, coef, y, snap)
        coef = loop.apply(snap, coef)
        states.append(coef)
    return states


# ---- Mismatch stimulus -----------------------------------------------------

class Stimulus:
    """Sub-ADC mismatch stimulus with a period of 256 cycles.

    tones holds (bin, amplitude in LSB, phase); bin k is k / 4096 of the
    sample rate.  tau is in sample periods, gain as a fraction, offset in LSB.
    """

    def __init__(self, tones, offset=None, gain=None, tau=None):
        self.tones = tones
        self.offset = list(offset or [0.0] * LANES)
        self.gain = list(gain or [0.0] * LANES)
        self.tau = list(tau or [0.0] * LANES)

    def ideal(self, t):
        value = 0.0
        for k, amplitude, phase in self.tones:
            value += amplitude * math.sin(2 * math.pi * k * t / (PERIOD * SLOTS) + phase)
        return value

    def samples(self):
        # Scalar libm sine on purpose: vector sine kernels differ between hosts
        # in the last bit, which could move a quantization step in the vectors.
        x = []
        for n in range(PERIOD * SLOTS):
            lane = n % LANES
            value = (1 + self.gain[lane]) * self.ideal(n + self.tau[lane]) + self.offset[lane]
            x.append(min(max(math.floor(value + 0.5), SAMPLE_MIN), SAMPLE_MAX))
        return np.array(x, dtype=np.int64)

    def cycles(self):
        x = self.samples()
        return [list(map(int, x[c * SLOTS:(c + 1) * SLOTS])) for c in range(PERIOD)]


# ---- Measurements ----------------------------------------------------------

def spur_level(y, tones):
    """Largest mismatch spur against the largest tone, in dB."""
    spectrum = np.abs(np.fft.rfft(np.asarray(y, dtype=float)))
    size = len(y)
    carrier = max(spectrum[k] for k, _, _ in tones)
    spur_bins = set()
    for j in range(LANES + 1):
        base = j * size // LANES
        for k, _, _ in tones:
            for b in (base + k, base - k):
                b = abs(b) % size
                b = min(b, size - b)
                spur_bins.add(b)
        spur_bins.add(min(base % size, size - base % size))
    spur_bins -= {k for k, _, _ in tones}
    spur = max(spectrum[b] for b in spur_bins if b < spectrum.size)
    return 20 * math.log10(max(spur, 1e-3) / carrier)


def lane_response(y, tone):
    """Gain, timing (samples) and mean of each lane, from one tone of a period."""
    k, amplitude, phase = tone
    y = np.asarray(y, dtype=float)
    size = y.size
    result = []
    for m in range(LANES):
        n = np.arange(m, size, LANES)
        basis = np.exp(-2j * np.pi * k * n / size)
        z = 2 * (y[n] * basis).sum() / n.size
        ideal = 2 * amplitude * np.exp(1j * (phase - np.pi / 2))
        ratio = z / ideal
        omega = 2 * np.pi * k / size
        result.append((abs(ratio) - 1.0,
                       float(np.angle(ratio)) / omega,
                       float(y[n].mean()) / 2))
    return result


# ---- Named stimuli ---------------------------------------------------------

TWO_TONES = [(459, 900.0, 0.4), (781, 500.0, 1.1)]


def all_mismatch():
    return Stimulus(TWO_TONES,
                    offset=[12, -20, 7, 18, -5, -14, 3, -9],
                    gain=[0.015, -0.02, 0.008, 0.02, -0.012, -0.004, 0.011, -0.018],
                    tau=[0.02, -0.015, 0.004, -0.02, 0.012, 0.017, -0.008, -0.01])


def skew_one():
    return Stimulus(TWO_TONES, tau=[0.0, 0.032, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
