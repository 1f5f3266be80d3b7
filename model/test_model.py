import math
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import pdm
import ssl_model

FFT_SCALE = 128 / 512
FFT_TOLERANCE_LSB = 8
FFT_TOLERANCE_RELATIVE = 2.0 ** -12
CORDIC_TOLERANCE_LSB = 2

built = {}


def built_case(name):
    if name not in built:
        built[name] = cases.build(cases.case_by_name(name))
    return built[name]


def circular_distance(a, b, modulus):
    difference = (np.asarray(a) - np.asarray(b)) % modulus
    return np.minimum(difference, modulus - difference)


# tables

def test_fir_taps():
    taps = ssl_model.FIR_TAPS
    assert taps.sum() == 32768, "taps sum to %d" % taps.sum()
    assert np.array_equal(taps, taps[::-1]), "taps not symmetric"
    odd = [t for t in range(1, 31, 2) if t != 15]
    assert np.all(taps[odd] == 0), "odd taps not zero"

    frequency = np.linspace(0, 48000, 4801)
    response = np.abs(np.exp(-2j * np.pi * np.outer(frequency / 96000, np.arange(31))) @ taps) / 32768
    decibel = 20 * np.log10(np.maximum(response, 1e-12))
    passband = np.abs(decibel[frequency <= 19000]).max()
    stopband = decibel[frequency >= 29000].max()
    assert passband <= 0.22, "passband ripple %.3f dB" % passband
    assert stopband <= -32, "stopband %.1f dB" % stopband


def test_cordic_angles():
    expected = [math.floor(65536 * math.atan(2.0 ** -i) / (2 * math.pi) + 0.5) for i in range(14)]
    assert ssl_model.CORDIC_ANGLES == expected, "angle table %s" % ssl_model.CORDIC_ANGLES


def test_trig_tables():
    j = np.arange(1024)
    cosine = 32767 * np.cos(2 * np.pi * j / 1024)
    sine = 32767 * np.sin(2 * np.pi * j / 1024)
    assert np.abs(ssl_model.COS_TABLE - cosine).max() <= 0.5 + 1e-9, "cos1024 off"
    assert np.abs(ssl_model.SIN_TABLE - sine).max() <= 0.5 + 1e-9, "sin1024 off"
    hann = 32767 * (1 - np.cos(2 * np.pi * j / 1024)) / 2
    assert np.abs(ssl_model.HANN - hann).max() <= 1.0, "Hann window off"
    cos8 = 127 * np.cos(2 * np.pi * np.arange(256) / 256)
    assert np.abs(ssl_model.COS8 - cos8).max() <= 0.5 + 1e-9, "COS8 off"


# decimation

def test_cic_moving_sum():
    frames = built_case("workload")["frames"][:20000]
    tone = built_case("tone")["frames"][:20000]
    for stream in (frames, tone):
        u = 2 * ssl_model.frame_bits(stream) - 1
        box = np.ones(32, dtype=np.int64)
        kernel = np.convolve(np.convolve(box, box), box)
        model = ssl_model.cic(stream)
        for mic in range(ssl_model.MICS):
            full = np.convolve(u[:, mic], kernel)
            reference = np.clip(full[31:32 * len(model):32], -32768, 32767)
            assert np.array_equal(model[:, mic], reference), "CIC differs at microphone %d" % mic


def test_fir_convolution():
    for name in ("workload", "tone"):
        c = ssl_model.cic(built_case(name)["frames"])
        x = ssl_model.half_band(c)
        for mic in range(ssl_model.MICS):
            full = np.convolve(c[:, mic], ssl_model.FIR_TAPS)
            reference = np.clip((full[1:2 * len(x):2] + 16384) // 32768, -32768, 32767)
            assert np.array_equal(x[:, mic], reference), "FIR differs at microphone %d" % mic


def test_pdm_source():
    # the modulator passes the signal with two frames of delay
    signals = cases.case_by_name("workload").signals(16384)
    x = ssl_model.decimate(pdm.modulate(signals))
    box = np.ones(32)
    kernel = np.convolve(np.convolve(box, box), box)
    for mic in range(ssl_model.MICS):
        source = np.concatenate([[0.0, 0.0], np.asarray(signals[mic])[:-2]])
        c = np.convolve(source, kernel)[31::32][:len(source) // 32]
        reference = np.convolve(c, ssl_model.FIR_TAPS / 32768.0)[1:2 * len(x):2]
        error = x[50:, mic] - reference[50:]
        ratio = 10 * np.log10(np.mean(reference[50:] ** 2) / np.mean(error ** 2))
        assert ratio >= 60, "microphone %d signal to noise %.1f dB" % (mic, ratio)


def test_sample_store():
    x = built_case("workload")["x"]
    store = ssl_model.SampleStore()
    n = 0
    for hop in range(3):
        last = 256 * hop + 255
        while n <= last:
            for mic in range(ssl_model.MICS):
                store.write(mic, n, x[n, mic])
            n += 1
        store.stage(hop)

        # the last window read may come 20 samples after the hop end
        for _ in range(20):
            for mic in range(ssl_model.MICS):
                store.write(mic, n, x[n, mic])
            n += 1
        for mic in range(ssl_model.MICS):
            window = store.window(mic, hop)
            assert np.array_equal(window, ssl_model.hop_window(x[:, mic], hop)), \
                "window of hop %d microphone %d" % (hop, mic)


# transform

def fft_windows():
    rng = np.random.default_rng(7)
    windows = [rng.integers(-32768, 32768, 1024) for _ in range(12)]
    windows += [np.round(20000 * np.cos(2 * np.pi * f * np.arange(1024) / 1024)).astype(np.int64)
                for f in (1.0, 37.3, 255.0, 256.0)]
    tone = built_case("tone")["x"]
    windows += [ssl_model.hop_window(tone[:, mic], 2) for mic in (0, 5)]
    windows += [np.full(1024, -32768), np.full(1024, 32767)]
    return windows


def test_fft_against_rfft():
    worst = 0.0
    for samples in fft_windows():
        y = ssl_model.apply_window(samples)
        x_re, x_im = ssl_model.spectrum(samples)
        reference = np.fft.rfft(y.astype(float))[1:257] * FFT_SCALE
        error = np.abs((x_re + 1j * x_im) - reference).max()
        bound = FFT_TOLERANCE_LSB + FFT_TOLERANCE_RELATIVE * np.abs(reference).max()
        worst = max(worst, error / bound)
        assert error <= bound, "FFT error %.1f above %.1f" % (error, bound)


def scalar_transform(samples):
    cos1024 = ssl_model.cos1024
    hann = [(32767 - cos1024(t)) >> 1 for t in range(1024)]
    y = [(int(samples[t]) * hann[t] + 16384) >> 15 for t in range(1024)]
    z = [[0, 0] for _ in range(512)]
    for k in range(512):
        position = int("{:09b}".format(k)[::-1], 2)
        z[position] = [128 * y[2 * k], 128 * y[2 * k + 1]]
    for stage in range(9):
        span = 1 << stage
        for i in range(512):
            if i & span:
                continue
            e = (i % span) * (1 << (8 - stage))
            c = cos1024(2 * e)
            s = cos1024(2 * e - 256)
            a = z[i]
            b = z[i + span]
            t_re = b[0] * c + b[1] * s
            t_im = b[1] * c - b[0] * s
            z[i] = [((a[0] << 15) + t_re + 32768) >> 16, ((a[1] << 15) + t_im + 32768) >> 16]
            z[i + span] = [((a[0] << 15) - t_re + 32768) >> 16, ((a[1] << 15) - t_im + 32768) >> 16]
    result = []
    for k in range(1, 257):
        p = z[k]
        r = z[(512 - k) % 512]
        e_re, e_im = p[0] + r[0], p[1] - r[1]
        d_re, d_im = p[0] - r[0], p[1] + r[1]
        c = cos1024(k)
        s = cos1024(k - 256)
        result.append((((e_re << 15) + c * d_im - s * d_re + 32768) >> 16,
                       ((e_im << 15) - c * d_re - s * d_im + 32768) >> 16))
    return result


def test_fft_scalar():
    for samples in fft_windows()[::3]:
        x_re, x_im = ssl_model.spectrum(samples)
        assert list(zip(x_re.tolist(), x_im.tolist())) == scalar_transform(samples), "vector and scalar FFT differ"


def test_fft_range():
    for samples in fft_windows():
        stages = []
        ssl_model.fft512(ssl_model.apply_window(samples), stages)
        part = ssl_model.largest_part(stages)
        assert part < (1 << 23), "FFT part %d beyond 24 bits" % part
        magnitudes = [np.abs(real + 1j * imag.astype(float)).max() for real, imag in stages]
        assert magnitudes[0] <= 2 ** 22.5, "input magnitude %.0f" % magnitudes[0]
        for stage in range(1, len(stages)):
            assert magnitudes[stage] <= magnitudes[stage - 1] + 1.0, \
                "stage %d grew the largest magnitude to %.1f" % (stage - 1, magnitudes[stage])


def test_cordic_phase():
    rng = np.random.default_rng(11)
    magnitude = 2.0 ** rng.uniform(12, 23.5, 20000)
    angle = rng.uniform(-np.pi, np.pi, 20000)
    x_re = np.round(magnitude * np.cos(angle)).astype(np.int64)
    x_im = np.round(magnitude * np.sin(angle)).astype(np.int64)
    x_re = np.concatenate([x_re, [4096, -4096, 0, 0, 4096, -4096]])
    x_im = np.concatenate([x_im, [0, 0, 4096, -4096, -4096, 4096]])

    phase, magnitude_class = ssl_model.cordic(x_re, x_im)
    reference = np.round(np.angle(x_re + 1j * x_im) / (2 * np.pi) * 4096) % 4096
    distance = circular_distance(phase, reference, 4096)
    assert distance.max() <= CORDIC_TOLERANCE_LSB, "phase off by %d" % distance.max()

    scaled = 1.6468 * np.abs(x_re + 1j * x_im)
    expected = np.minimum(15, np.floor(np.log2(scaled)) - 9)
    far = np.abs(np.log2(scaled) - np.round(np.log2(scaled))) > 0.001
    assert np.array_equal(magnitude_class[far], expected[far]), "magnitude class off"


def test_cordic_small():
    # r reaches 1,024 from |X| = 621 on, just below 1024 / 1.6468
    phase, magnitude_class = ssl_model.cordic(np.array([0, 100, -300, 600, 0]), np.array([0, -50, 20, 0, -610]))
    assert np.all(magnitude_class == 0), "small vectors not class 0"
    phase, magnitude_class = ssl_model.cordic(np.array([640, 0, -450]), np.array([0, -640, 450]))
    assert np.all(magnitude_class == 1), "vectors above 1024 / 1.6468 not class 1"


# correlation

def test_lane_accumulator():
    assert np.array_equal(ssl_model.lane_theta(), ssl_model.THETA), "lane phase accumulator"


def test_correlation_synthetic():
    rng = np.random.default_rng(5)
    k = np.arange(1, ssl_model.BINS + 1)
    shifts = np.array([0, 26, -14, 40, -78, 6, 100, -126])
    reference = rng.integers(0, 4096, ssl_model.BINS)
    phases = (reference[None, :] - k[None, :] * shifts[:, None] // 2) % 4096
    correlation = ssl_model.correlate(phases)
    checked = 0
    for p, (i, j) in enumerate(ssl_model.PAIRS):
        lag = 128 + shifts[j] - shifts[i]
        if 0 <= lag < 256:
            assert correlation[p, lag] == 256 * 127, "pair %d height %d" % (p, correlation[p, lag])
            assert np.argmax(correlation[p]) == lag and np.sum(correlation[p] == 256 * 127) == 1, \
                "pair %d peak at %d, expected %d" % (p, np.argmax(correlation[p]), lag)
            checked += 1
    assert checked >= 20, "only %d pairs on the grid" % checked


def test_correlation_float():
    phases = built_case("workload")["results"][2]["phases"]
    correlation = ssl_model.correlate(phases)
    for p, (i, j) in enumerate(ssl_model.PAIRS):
        angle = (2 * phases[i] - 2 * phases[j])[:, None] - ssl_model.THETA
        reference = (127 * np.cos(2 * np.pi * angle / 8192)).sum(axis=0)
        assert np.abs(correlation[p] - reference).max() <= 256 * 2.1, "pair %d far from float" % p


def test_fold_and_peak():
    plane = np.zeros((28, 256), dtype=np.int64)
    correlation = np.full((28, 256), -5, dtype=np.int64)
    correlation[:, 40] = 1000
    correlation[:, 200] = 1000
    correlation[3, 7] = -32512
    plane = ssl_model.fold(plane, correlation, 2)
    assert plane[0, 40] == 250 and plane[0, 0] == -2 and plane[3, 7] == -8128, "fold values"
    lags, heights = ssl_model.peaks(plane)
    assert np.all(lags == 40) and np.all(heights == 250), "lowest lag on ties"


def test_address_maps():
    plane_words = {ssl_model.plane_address(p, l) for p in range(28) for l in range(256)}
    assert len(plane_words) == 28 * 256, "plane fields overlap"
    assert all(macro < 4 and word < 512 and bit in (0, 16, 32, 48) for macro, word, bit in plane_words), \
        "plane field outside PL0 to PL3"
    rows = [ssl_model.phase_row(hop, k) for hop in (0, 1) for k in range(1, 257)]
    assert sorted(rows) == list(range(512)), "phase rows of two hops do not tile PH0 and PH1"
    history = {ssl_model.SampleStore.address(m, n) for m in range(8) for n in range(1024)}
    assert len(history) == 8 * 1024, "sample history fields overlap"


# cases

def test_workload_peaks():
    delays = pdm.talker_delays()
    truth = pdm.true_lags(delays)
    result = built_case("workload")["results"][-1]
    distance = np.abs(result["peak_lag"] - truth)
    assert distance.max() <= 1.0, "peak %.2f lags from truth" % distance.max()
    assert result["fire"], "workload not fired"


def test_voice_sequence():
    voice = built_case("voice")
    workload = built_case("workload")
    assert np.array_equal(voice["frames"], workload["frames"]), "voice does not replay the workload"
    silent, first, second = voice["results"]
    assert not silent["fire"] and first["fire"] and second["fire"], "voice hops must be silent, voiced, voiced"
    assert np.all(silent["plane"] == 0) and np.all(silent["peak_height"] == 0), "the silent hop changed the plane"
    assert silent["energy"] == workload["results"][0]["energy"], "silent hop figures"
    plane = ssl_model.fold(np.zeros_like(first["plane"]), first["correlation"], 2)
    assert np.array_equal(first["plane"], plane), "first voiced hop not folded into a zero plane"
    assert not np.array_equal(first["plane"], workload["results"][1]["plane"]), "voice equals the workload"


def test_silence_quiet():
    for result in built_case("silence")["results"]:
        assert not result["fire"], "silence fired at hop %d" % result["hop"]
        assert result["energy"] < ssl_model.VAD_ENERGY_TH, "silence energy %d" % result["energy"]
        assert np.all(result["plane"] == 0), "silence changed the plane"


def test_tone_full_scale():
    tone = built_case("tone")
    x = tone["x"]
    assert x.max() == 32767 and x.min() == -32768, "tone misses the clamp"
    assert tone["cic_clamps"] > 0 and tone["fir_clamps"] > 0, "no clamp exercised"
    assert tone["fft_peak"] == 128 * 32767, "largest FFT part %d" % tone["fft_peak"]


def test_tdm_and_registers():
    x = built_case("workload")["x"]
    assert ssl_model.tdm_frame(x, 0) == [0] * 8 and ssl_model.tdm_frame(x, 1) == [0] * 8, "first frames"
    words = ssl_model.tdm_frame(x, 300)
    assert all(words[m] >> 16 == (int(x[298, m]) & 0xFFFF) and words[m] & 0xFFFF == 0 for m in range(8)), \
        "slot words"
    result = built_case("workload")["results"][1]
    view = ssl_model.register_view(result)
    assert view[0x02] == 0x0013 and view[0x08] == result["energy"], "register view"
    silent = built_case("silence")["results"][0]
    assert ssl_model.register_view(silent)[0x02] == 0x0001, "register view of a silent hop"


# interrupt

def test_interrupt_source():
    for control in (0x0020, 0x0028, 0x00A0, 0x00A8):
        for fire in (False, True):
            flags = ssl_model.Interrupt()
            assert not flags.step(ctrl_write=control), "irq before any report"
            irq = flags.step(report=True, fire=fire)
            expected = bool(control & ssl_model.IRQ_EN) and (fire or not control & ssl_model.IRQ_VOICE)
            assert irq == expected, "irq %d for CTRL 0x%04x, fire %d" % (irq, control, fire)
            assert flags.status() == (0x0011 if fire else 0x0001), "STATUS 0x%04x after a report" % flags.status()

            # sticky until the host clears the flag that irq follows
            assert flags.step() == expected, "irq fell without a host write"
            source = ssl_model.VOICE_DONE if control & ssl_model.IRQ_VOICE else ssl_model.HOP_DONE
            assert not flags.step(cleared=source), "irq high after its flag was cleared"


def test_interrupt_races():
    # a set wins over a host clear of 1 in the same step, for either flag
    for cleared in (0x0001, 0x0010, 0x0011, 0xFFFF):
        flags = ssl_model.Interrupt()
        flags.step(ctrl_write=0x00A8)
        flags.step(report=True, fire=True)
        assert flags.step(report=True, fire=True, cleared=cleared), "clear won over a set"
        assert flags.status() == 0x0011, "STATUS 0x%04x after a set met a clear" % flags.status()

    # a silent hop's report does not hold VOICE_DONE against a clear
    flags = ssl_model.Interrupt()
    flags.step(ctrl_write=0x00A8)
    flags.step(report=True, fire=True)
    assert not flags.step(report=True, fire=False, cleared=0x0010), "VOICE_DONE set by a silent hop"
    assert flags.status() == 0x0001, "STATUS 0x%04x" % flags.status()

    # a CTRL write acts on irq in the step that takes it, IRQ_VOICE as IRQ_EN
    flags = ssl_model.Interrupt()
    flags.step(ctrl_write=0x0028)
    flags.step(report=True, fire=False)
    assert flags.irq, "irq low with HOP_DONE and IRQ_EN"
    assert not flags.step(ctrl_write=0x00A8), "IRQ_VOICE set, VOICE_DONE clear, irq high"
    assert flags.step(ctrl_write=0x0028), "IRQ_VOICE cleared, irq low"
    assert not flags.step(ctrl_write=0x0020), "IRQ_EN cleared, irq high"
    assert flags.step(ctrl_write=0x0128) and flags.control == 0x0028, "CTRL bits above 7"

    # rst_n clears both flags and CTRL
    flags.step(ctrl_write=0x00A8)
    flags.step(report=True, fire=True)
    flags.reset()
    assert flags.status() == 0 and flags.control == 0x0020 and not flags.irq, "state after reset"


def test_hop_records():
    for name in ("workload", "tone", "silence", "voice"):
        path = os.path.join(cases.CASES_DIR, "hops_%s.hex" % name)
        with open(path) as handle:
            words = [int(line, 16) for line in handle.read().split()]
        expected = []
        for result in built_case(name)["results"]:
            expected += cases.hop_record(result)
        assert words == expected, "%s differs from the model" % path


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % test.__name__)
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print("pass %s" % test.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
