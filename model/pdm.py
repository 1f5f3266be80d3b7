import numpy as np

from ssl_model import FRAMES_PER_SAMPLE, MICS

SAMPLE_RATE = 48000
PDM_RATE = SAMPLE_RATE * FRAMES_PER_SAMPLE
SPEED_OF_SOUND = 343.0
FULL_SCALE = 1 << 20

# uniform circle of radius 4 cm in the headliner, talker at the driver's mouth
MIC_POSITIONS = np.array([[0.04 * np.cos(2 * np.pi * m / MICS), 0.04 * np.sin(2 * np.pi * m / MICS), 0.0]
                          for m in range(MICS)])
TALKER_POSITION = np.array([0.55, 0.35, -0.45])


def talker_delays():
    distance = np.linalg.norm(MIC_POSITIONS - TALKER_POSITION, axis=1)
    return (distance - distance.min()) / SPEED_OF_SOUND * SAMPLE_RATE


def true_lags(delays):
    from ssl_model import PAIRS
    return np.array([128 + 8 * (delays[j] - delays[i]) for i, j in PAIRS])


def sigma_delta(signal):
    # input and state are integers on FULL_SCALE, so the bits repeat exactly
    # on any machine
    u = np.clip(np.asarray(signal, dtype=np.int64), -FULL_SCALE, FULL_SCALE).tolist()
    limit = 4 * FULL_SCALE
    first = 0
    second = 0
    bits = bytearray(len(u))
    for n, value in enumerate(u):
        bit = 1 if second >= 0 else 0
        feedback = FULL_SCALE if bit else -FULL_SCALE
        second = min(limit, max(-limit, second + first - 2 * feedback))
        first = min(limit, max(-limit, first + value - feedback))
        bits[n] = bit
    return np.frombuffer(bytes(bits), dtype=np.uint8)


def band_noise(rng, samples, low, high):
    bins = samples // 2 + 1
    frequency = np.arange(bins) * SAMPLE_RATE / samples
    spectrum = rng.standard_normal(bins) + 1j * rng.standard_normal(bins)
    spectrum[(frequency < low) | (frequency > high)] = 0
    return spectrum


def delayed(spectrum, samples, delay):
    # fractional delay by a linear phase on the periodic source, then band-limited
    # interpolation to the PDM rate by zero padding the spectrum
    bins = len(spectrum)
    frequency = np.arange(bins) / samples
    shifted = spectrum * np.exp(-2j * np.pi * frequency * delay)
    return np.fft.irfft(shifted, samples * FRAMES_PER_SAMPLE) * FRAMES_PER_SAMPLE


def normalized(signal, rms):
    return signal * (rms / np.sqrt(np.mean(signal ** 2)))


def quantized(signal):
    return np.rint(np.asarray(signal) * FULL_SCALE).astype(np.int64)


def pack_frames(bits):
    frames = np.zeros(bits.shape[1], dtype=np.int64)
    for mic in range(MICS):
        frames |= bits[mic].astype(np.int64) << mic
    return frames


def modulate(signals):
    return pack_frames(np.array([sigma_delta(quantized(signal)) for signal in signals]))


def talker_signals(frames, seed, source_rms=0.18, own_rms=0.006):
    rng = np.random.default_rng(seed)
    samples = 2 * ((frames + FRAMES_PER_SAMPLE - 1) // FRAMES_PER_SAMPLE)
    source = band_noise(rng, samples, 100.0, 16000.0)
    delays = talker_delays()
    signals = []
    for mic in range(MICS):
        talker = normalized(delayed(source, samples, delays[mic]), source_rms)
        own = band_noise(rng, samples, 20.0, 20000.0)
        noise = normalized(delayed(own, samples, 0.0), own_rms)
        signals.append((talker + noise)[:frames])
    return signals


def tone_signals(frames, frequency=250.0, amplitude=4.0, trough_sample=256 - 8):
    # the undelayed trough reaches the window centre of hop 2 after the
    # decimator's delay of about 8 samples
    delays = talker_delays()
    time = np.arange(frames) / PDM_RATE
    signals = []
    for mic in range(MICS):
        shift = (trough_sample + delays[mic]) / SAMPLE_RATE
        tone = -amplitude * np.cos(2 * np.pi * frequency * (time - shift))
        signals.append(np.clip(tone, -1.0, 1.0))
    return signals


def silence_signals(frames, seed, rms=0.003):
    rng = np.random.default_rng(seed)
    samples = 2 * ((frames + FRAMES_PER_SAMPLE - 1) // FRAMES_PER_SAMPLE)
    signals = []
    for mic in range(MICS):
        own = band_noise(rng, samples, 20.0, 20000.0)
        signals.append(normalized(delayed(own, samples, 0.0), rms)[:frames])
    return signals
