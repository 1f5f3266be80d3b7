import math

import numpy as np

MICS = 8
FRAMES_PER_SAMPLE = 64
HOP = 256
WINDOW = 1024
BINS = 256
LAGS = 256
PAIRS = [(i, j) for i in range(MICS) for j in range(i + 1, MICS)]

FIR_HALF = {0: -4, 2: 35, 4: -124, 6: 321, 8: -708, 10: 1441, 12: -3050, 14: 10281, 15: 16384}
FIR_TAPS = np.array([FIR_HALF.get(min(t, 30 - t), 0) for t in range(31)], dtype=np.int64)

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
CORDIC_BITS = 27

VAD_ENERGY_TH = 0x2000
VAD_SPREAD_TH = 0x1000


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


# decimation

def frame_bits(frames):
    frames = np.asarray(frames, dtype=np.int64)
    return (frames[:, None] >> np.arange(MICS)) & 1


def cic(frames):
    # the integrators are running sums, so wrapping each cumulative sum equals
    # wrapping after every frame
    u = 2 * frame_bits(frames) - 1
    integrator1 = wrap(np.cumsum(u, axis=0), 17)
    integrator2 = wrap(np.cumsum(integrator1, axis=0), 17)
    integrator3 = wrap(np.cumsum(integrator2, axis=0), 17)

    rounds = len(u) // 32
    sampled = integrator3[31:32 * rounds:32]
    comb = sampled
    for _ in range(3):
        delayed = np.vstack([np.zeros((1, MICS), dtype=np.int64), comb[:-1]])
        comb = wrap(comb - delayed, 17)
    return np.clip(comb, -32768, 32767)


def half_band_unclamped(c):
    samples = len(c) // 2
    padded = np.vstack([np.zeros((30, MICS), dtype=np.int64), c])
    x = np.zeros((samples, MICS), dtype=np.int64)
    for n in range(samples):
        history = padded[2 * n + 1:2 * n + 32][::-1]
        x[n] = (FIR_TAPS @ history + (1 << 14)) >> 15
    return x


def half_band(c):
    return np.clip(half_band_unclamped(c), -32768, 32767)


def decimate(frames):
    return half_band(cic(frames))


# trigonometric tables

QUARTER = [int(math.floor(32767 * math.cos(2 * math.pi * j / 1024) + 0.5)) for j in range(257)]


def cos1024(j):
    i = j % 1024
    if i <= 256:
        return QUARTER[i]
    if i <= 512:
        return -QUARTER[512 - i]
    if i <= 768:
        return -QUARTER[i - 512]
    return QUARTER[1024 - i]


def sin1024(j):
    return cos1024(j - 256)


COS_TABLE = np.array([cos1024(j) for j in range(1024)], dtype=np.int64)
SIN_TABLE = np.array([sin1024(j) for j in range(1024)], dtype=np.int64)
HANN = (32767 - COS_TABLE) >> 1
COS8 = np.array([int(math.floor(127 * math.cos(2 * math.pi * q / 256) + 0.5)) for q in range(256)],
                dtype=np.int64)


# sample history and hops

def window_start(hop):
    return HOP * hop - 3 * HOP


def hop_window(x_mic, hop):
    start = window_start(hop)
    window = np.zeros(WINDOW, dtype=np.int64)
    first = max(0, -start)
    window[first:] = x_mic[start + first:start + WINDOW]
    return window


class SampleStore:
    # word-level view of the ring and the staging rows, which gives the same
    # window as hop_window and shows the addressing
    def __init__(self):
        self.history = np.zeros((4, 512), dtype=np.uint64)
        self.phase_rows = np.zeros((512, MICS), dtype=np.int64)

    @staticmethod
    def address(mic, n):
        return mic // 2, 256 * (mic % 2) + (n // 4) % 256, 16 * (n % 4)

    def write(self, mic, n, value):
        macro, word, bit = self.address(mic, n)
        field = np.uint64((int(value) & 0xFFFF) << bit)
        mask = np.uint64(0xFFFF << bit)
        self.history[macro, word] = (self.history[macro, word] & ~mask) | field

    def read(self, mic, n):
        macro, word, bit = self.address(mic, n)
        value = (int(self.history[macro, word]) >> bit) & 0xFFFF
        return value - 0x10000 if value & 0x8000 else value

    def stage(self, hop):
        start = window_start(hop)
        base = 256 * (1 - hop % 2)
        for t in range(32):
            for mic in range(MICS):
                self.phase_rows[base + t, mic] = self.read(mic, start + t) if start + t >= 0 else 0

    def window(self, mic, hop):
        start = window_start(hop)
        base = 256 * (1 - hop % 2)
        window = np.zeros(WINDOW, dtype=np.int64)
        for t in range(WINDOW):
            if t < 32:
                window[t] = self.phase_rows[base + t, mic]
            elif start + t >= 0:
                window[t] = self.read(mic, start + t)
        return window


# transform

def apply_window(samples):
    return (np.asarray(samples, dtype=np.int64) * HANN + (1 << 14)) >> 15


def bit_reverse(value, bits=9):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIT_REVERSE = np.array([bit_reverse(i) for i in range(512)], dtype=np.int64)


def fft512(y, stages=None):
    y = np.asarray(y, dtype=np.int64)
    real = (128 * y[0::2])[BIT_REVERSE]
    imag = (128 * y[1::2])[BIT_REVERSE]
    if stages is not None:
        stages.append((real.copy(), imag.copy()))

    positions = np.arange(512)
    for stage in range(9):
        span = 1 << stage
        upper = positions[(positions & span) == 0]
        lower = upper + span
        exponent = (upper % span) << (8 - stage)
        c = COS_TABLE[(2 * exponent) % 1024]
        s = SIN_TABLE[(2 * exponent) % 1024]

        a_re = real[upper]
        a_im = imag[upper]
        b_re = real[lower]
        b_im = imag[lower]
        t_re = b_re * c + b_im * s
        t_im = b_im * c - b_re * s

        real[upper] = ((a_re << 15) + t_re + (1 << 15)) >> 16
        imag[upper] = ((a_im << 15) + t_im + (1 << 15)) >> 16
        real[lower] = ((a_re << 15) - t_re + (1 << 15)) >> 16
        imag[lower] = ((a_im << 15) - t_im + (1 << 15)) >> 16
        if stages is not None:
            stages.append((real.copy(), imag.copy()))

    assert np.all((real >= -(1 << 23)) & (real < (1 << 23)))
    assert np.all((imag >= -(1 << 23)) & (imag < (1 << 23)))
    return real, imag


def real_split(z_re, z_im):
    k = np.arange(1, BINS + 1)
    mirror = (512 - k) % 512
    p_re = z_re[k]
    p_im = z_im[k]
    r_re = z_re[mirror]
    r_im = z_im[mirror]

    e_re = p_re + r_re
    e_im = p_im - r_im
    d_re = p_re - r_re
    d_im = p_im + r_im
    c = COS_TABLE[k]
    s = SIN_TABLE[k]

    x_re = ((e_re << 15) + c * d_im - s * d_re + (1 << 15)) >> 16
    x_im = ((e_im << 15) - c * d_re - s * d_im + (1 << 15)) >> 16
    assert np.all(np.abs(x_re) < (1 << 24)) and np.all(np.abs(x_im) < (1 << 24))
    return x_re, x_im


def spectrum(samples, stages=None):
    return real_split(*fft512(apply_window(samples), stages))


def largest_part(stages):
    return max(int(max(np.abs(real).max(), np.abs(imag).max())) for real, imag in stages)


# polar conversion

def cordic(x_re, x_im):
    x = np.array(x_re, dtype=np.int64)
    y = np.array(x_im, dtype=np.int64)
    turn = x < 0
    x = np.where(turn, -x, x)
    y = np.where(turn, -y, y)
    z = np.where(turn, 32768, 0).astype(np.int64)

    for i, angle in enumerate(CORDIC_ANGLES):
        up = y >= 0
        x_next = np.where(up, x + (y >> i), x - (y >> i))
        y_next = np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
        x = x_next
        y = y_next
        assert np.all(wrap(x, CORDIC_BITS) == x) and np.all(wrap(y, CORDIC_BITS) == y)

    phase = ((z + 8) >> 4) % 4096
    magnitude_class = np.zeros_like(x)
    large = x >= 1024
    log2 = np.array([int(v).bit_length() - 1 for v in np.where(large, x, 1)], dtype=np.int64)
    magnitude_class[large] = np.minimum(15, log2[large] - 9)
    return phase, magnitude_class


# voice detector

def detector(classes, force, energy_th=VAD_ENERGY_TH, spread_th=VAD_SPREAD_TH):
    classes = np.asarray(classes, dtype=np.int64)
    energy_mic = classes.sum(axis=1)
    peak_mic = classes.max(axis=1)
    energy = int(energy_mic.sum())
    spread = int((256 * peak_mic - energy_mic).sum())
    fire = bool(force) or (energy >= energy_th and spread >= spread_th)
    return fire, energy, spread


# correlation, fold and peak

LAG_STEP = np.arange(LAGS, dtype=np.int64) - 128
THETA = (np.arange(1, BINS + 1, dtype=np.int64)[:, None] * LAG_STEP[None, :]) % 8192


def lane_theta():
    # the lane accumulator starts at zero before bin 1 and steps by l - 128
    theta = np.zeros((BINS, LAGS), dtype=np.int64)
    accumulator = np.zeros(LAGS, dtype=np.int64)
    for k in range(BINS):
        accumulator = (accumulator + LAG_STEP) % 8192
        theta[k] = accumulator
    return theta


def correlate(phases):
    phases = np.asarray(phases, dtype=np.int64)
    first = np.array([i for i, _ in PAIRS])
    second = np.array([j for _, j in PAIRS])
    difference = 2 * phases[first] - 2 * phases[second]
    d = (difference[:, :, None] - THETA[None, :, :]) % 8192
    terms = COS8[((d + 16) >> 5) % 256]
    return terms.sum(axis=1)


def fold(plane, correlation, smooth):
    plane = np.asarray(plane, dtype=np.int64)
    return plane + ((np.asarray(correlation, dtype=np.int64) - plane) >> smooth)


def peaks(plane):
    lags = np.argmax(plane, axis=1)
    heights = plane[np.arange(len(PAIRS)), lags]
    return lags.astype(np.int64), heights.astype(np.int64)


def plane_address(pair, lag):
    return pair // 8, 64 * (pair % 8) + lag // 4, 16 * (lag % 4)


def phase_row(hop, k):
    return 256 * (hop % 2) + k - 1


# chip level

def hops_available(sample_count):
    return sample_count // HOP


class Chip:
    def __init__(self, smooth=2, force=False, energy_th=VAD_ENERGY_TH, spread_th=VAD_SPREAD_TH):
        self.smooth = smooth
        self.force = force
        self.energy_th = energy_th
        self.spread_th = spread_th
        self.plane = np.zeros((len(PAIRS), LAGS), dtype=np.int64)
        self.peak_lag = np.zeros(len(PAIRS), dtype=np.int64)
        self.peak_height = np.zeros(len(PAIRS), dtype=np.int64)
        self.fft_peak = 0

    def process(self, x, hop):
        phases = np.zeros((MICS, BINS), dtype=np.int64)
        classes = np.zeros((MICS, BINS), dtype=np.int64)
        for mic in range(MICS):
            stages = []
            x_re, x_im = spectrum(hop_window(x[:, mic], hop), stages)
            self.fft_peak = max(self.fft_peak, largest_part(stages))
            phases[mic], classes[mic] = cordic(x_re, x_im)

        fire, energy, spread = detector(classes, self.force, self.energy_th, self.spread_th)
        correlation = None
        if fire:
            correlation = correlate(phases)
            self.plane = fold(self.plane, correlation, self.smooth)
            self.peak_lag, self.peak_height = peaks(self.plane)

        return {
            "hop": hop,
            "fire": fire,
            "energy": energy,
            "spread": spread,
            "peak_lag": self.peak_lag.copy(),
            "peak_height": self.peak_height.copy(),
            "plane": self.plane.copy(),
            "correlation": correlation,
            "phases": phases,
            "classes": classes,
        }


def run(frames, hops, smooth=2, force=False, energy_th=VAD_ENERGY_TH, spread_th=VAD_SPREAD_TH):
    x = decimate(frames)
    if hops_available(len(x)) < hops:
        raise ValueError("too few frames for %d hops" % hops)
    chip = Chip(smooth, force, energy_th, spread_th)
    results = [chip.process(x, hop) for hop in range(hops)]
    return x, results, chip


# registers and TDM

HOP_DONE = 0x0001
VAD = 0x0002
FRESH = 0x0004
BUSY = 0x0008
VOICE_DONE = 0x0010

IRQ_EN = 0x0008
IRQ_VOICE = 0x0080
CTRL_RESET = 0x0020
CTRL_BITS = 0x00FF


class Interrupt:
    # report flags and irq, one step a clk_in cycle; cleared holds the STATUS bits written with 1 in the step
    # irq is loaded from the flags and CTRL that the step leaves, so a report, a clear or a CTRL write shows on it
    # in the same step
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = CTRL_RESET
        self.hop_done = False
        self.voice_done = False
        self.irq = False

    def step(self, report=False, fire=False, cleared=0, ctrl_write=None):
        if ctrl_write is not None:
            self.control = ctrl_write & CTRL_BITS

        # a set wins over a host clear in the same step
        self.hop_done = report or (self.hop_done and not cleared & HOP_DONE)
        self.voice_done = (report and fire) or (self.voice_done and not cleared & VOICE_DONE)
        source = self.voice_done if self.control & IRQ_VOICE else self.hop_done
        self.irq = bool(self.control & IRQ_EN) and source
        return self.irq

    def status(self):
        return (HOP_DONE if self.hop_done else 0) | (VOICE_DONE if self.voice_done else 0)


def register_view(result):
    # STATUS as read right after the report, HOP_DONE and VOICE_DONE set and not yet cleared
    view = {
        0x02: HOP_DONE | VAD | VOICE_DONE if result["fire"] else HOP_DONE,
        0x08: result["energy"],
        0x09: result["spread"],
    }
    for p in range(len(PAIRS)):
        view[0x10 + p] = int(result["peak_lag"][p])
        view[0x30 + p] = int(result["peak_height"][p]) & 0xFFFF
    return view


def tdm_frame(x, frame):
    n = frame - 2
    if n < 0:
        return [0] * MICS
    return [(int(x[n, mic]) & 0xFFFF) << 16 for mic in range(MICS)]
