import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import ssl_model  # noqa: E402

OUT = os.path.join(sys.argv[1] if len(sys.argv) > 1 else ".", "vectors")
TIE_WIDTH = 8
PAIRS = [(i, j) for i in range(8) for j in range(i + 1, 8)]
COS8 = [math.floor(127 * math.cos(2 * math.pi * q / 256) + 0.5) for q in range(256)]


def own_correlation(phases):
    k = np.arange(1, 257)[:, None]
    l = np.arange(256)[None, :]
    theta = (k * (l - 128)) % 8192
    table = np.array(COS8)
    result = np.zeros((28, 256), dtype=np.int64)
    for p, (i, j) in enumerate(PAIRS):
        d = (2 * phases[i][:, None] - 2 * phases[j][:, None] - theta) % 8192
        result[p] = table[((d + 16) >> 5) % 256].sum(axis=0)
    return result


def hop_phases(rng, delays):
    k = np.arange(1, 257)
    base = rng.integers(0, 4096, 256)
    phases = np.zeros((8, 256), dtype=np.int64)
    for m in range(8):
        if delays[m] is None:
            phases[m] = rng.integers(0, 4096, 256)
        else:
            noise = rng.integers(-300, 301, 256)
            phases[m] = (base - np.round(k * delays[m] / 2).astype(np.int64) + noise) % 4096
    return phases


def pair_terms(first, second, bins=slice(None)):
    theta = (np.arange(1, 257)[bins, None] * (np.arange(256)[None, :] - 128)) % 8192
    d = (2 * first[:, None] - 2 * second[:, None] - theta) % 8192
    return np.array(COS8)[((d + 16) >> 5) % 256]


def tie_score(row, near):
    inside = np.zeros(256, dtype=bool)
    tops = []
    single = True
    for lag in near:
        inside[lag - TIE_WIDTH:lag + TIE_WIDTH + 1] = True
        region = row[lag - TIE_WIDTH:lag + TIE_WIDTH + 1]
        tops.append(region.max())
        single = single and (region == region.max()).sum() == 1
    return abs(tops[0] - tops[1]), single and min(tops) > row[~inside].max()


def tied_phases(rng, near):
    # two delays on alternate bins give two broad peaks; single bins of the second
    # microphone are then nudged until the two peak values are exactly equal
    k = np.arange(1, 257)
    first = rng.integers(0, 4096, 256)
    lag = np.where(k % 2 == 0, near[0], near[1]) - 128
    second = (first - np.round(k * lag / 2).astype(np.int64)) % 4096
    table = pair_terms(first, second)
    row = table.sum(axis=0)
    gap, clear = tie_score(row, near)
    for _ in range(20000):
        if gap == 0 and clear:
            return first, second
        b = rng.integers(0, 256)
        trial = second.copy()
        trial[b] = (trial[b] + rng.integers(-24, 25)) % 4096
        terms = pair_terms(first[b:b + 1], trial[b:b + 1], slice(b, b + 1))[0]
        trial_row = row - table[b] + terms
        trial_gap, trial_clear = tie_score(trial_row, near)
        if trial_clear and (trial_gap < gap or not clear):
            second, row, gap, clear = trial, trial_row, trial_gap, trial_clear
            table[b] = terms
    raise RuntimeError("no tie near lags %s" % list(near))


def tie_slots(lags):
    # configurations in which the higher of two tied lags finishes in a lower slot
    return {(slots, lanes) for slots in range(2, 6) for lanes in range(4, 9)
            if (lags[1] // lanes) % slots < (lags[0] // lanes) % slots}


def write(name, values, digits):
    with open(os.path.join(OUT, name), "w") as f:
        for v in values:
            f.write("%0*x\n" % (digits, int(v) & ((1 << (4 * digits)) - 1)))


def rows(phases, classes):
    lines = []
    for b in range(256):
        word = 0
        for m in range(8):
            word |= ((int(classes[m][b]) << 12) | int(phases[m][b])) << (16 * m)
        lines.append(word)
    return lines


def ties(plane):
    return int(sum((plane[p] == plane[p].max()).sum() > 1 for p in range(28)))


def main():
    rng = np.random.default_rng(20240611)
    phase_a = hop_phases(rng, [0, 12, -40, 100, None, 7, -127, 60])
    phase_b = hop_phases(rng, [5, None, 30, -90, 127, -128, 0, 3])
    class_a = rng.integers(0, 16, (8, 256))
    class_b = rng.integers(0, 16, (8, 256))

    corr_a = ssl_model.correlate(phase_a)
    corr_b = ssl_model.correlate(phase_b)
    assert (corr_a == own_correlation(phase_a)).all()
    assert (corr_b == own_correlation(phase_b)).all()

    # equal maxima on two far lags of pairs 0 and 27, for the lowest-lag rule
    tie_rng = np.random.default_rng(20261221)
    phase_c = hop_phases(tie_rng, [None, None, 20, -60, 90, -11, None, None])
    phase_c[0], phase_c[1] = tied_phases(tie_rng, (189, 242))
    phase_c[6], phase_c[7] = tied_phases(tie_rng, (119, 252))
    class_c = tie_rng.integers(0, 16, (8, 256))
    corr_c = ssl_model.correlate(phase_c)
    assert (corr_c == own_correlation(phase_c)).all()
    covered = set()
    for p in (0, 27):
        tied = np.nonzero(corr_c[p] == corr_c[p].max())[0]
        assert len(tied) == 2 and tied[1] - tied[0] > 40
        covered |= tie_slots(tied)
        print("hop c: pair %d has its maximum %d at lags %d and %d" % (p, corr_c[p].max(), tied[0], tied[1]))
    assert len(covered) == 20

    zero = np.zeros((28, 256), dtype=np.int64)
    plane_1 = ssl_model.fold(zero, corr_a, 0)
    plane_2 = ssl_model.fold(plane_1, corr_b, 3)
    plane_4 = ssl_model.fold(zero, corr_b, 7)
    plane_5 = ssl_model.fold(plane_4, corr_c, 0)
    assert (plane_5 == corr_c).all()
    assert (plane_1 == corr_a).all()
    assert (plane_2 == plane_1 + ((corr_b - plane_1) >> 3)).all()

    write("rows_a.hex", rows(phase_a, class_a), 32)
    write("rows_b.hex", rows(phase_b, class_b), 32)
    write("corr_a.hex", corr_a.flatten(), 4)
    write("corr_b.hex", corr_b.flatten(), 4)
    write("rows_c.hex", rows(phase_c, class_c), 32)
    write("corr_c.hex", corr_c.flatten(), 4)
    for name, plane in (("1", plane_1), ("2", plane_2), ("4", plane_4), ("5", plane_5)):
        lags, heights = ssl_model.peaks(plane)
        for p in range(28):
            best = plane[p].max()
            assert lags[p] == int(np.nonzero(plane[p] == best)[0][0])
        write("plane_%s.hex" % name, plane.flatten(), 4)
        write("peak_lag_%s.hex" % name, lags, 2)
        write("peak_height_%s.hex" % name, heights, 4)
        print("step %s: pairs with a tied peak %d, peak lags %s" % (name, ties(plane), list(lags[:8])))
    print("C range", corr_a.min(), corr_a.max(), corr_b.min(), corr_b.max(), corr_c.min(), corr_c.max())


main()
