#!/usr/bin/env python3

import os
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import ssl_model as model  # noqa: E402

RTL = ["fft_engine.sv", "cordic_polar.sv", "vad.sv", "clock_gate.sv", "quarter_cosine.sv"]
BIST_MOMENTS = (700, 1030, 5500, 20000, 45765)


def build(build_dir, top, sources):
    cells = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--top-module", top, "--Mdir", str(build_dir / top), "-o", top]
    command += [str(ROOT / "tb/unit" / name) for name in sources]
    command += [str(ROOT / "rtl" / name) for name in RTL]
    command += ["-v", str(cells / "sg13g2_stdcell.v"), "-v", str(cells / "sg13g2_udp.v")]
    with open(build_dir / f"{top}.build.log", "w") as log:
        subprocess.run(command, check=True, stdout=log, stderr=subprocess.STDOUT)
    return build_dir / top / top


def tone(frequency, amplitude, phase=0.0):
    value = amplitude * np.sin(2 * np.pi * frequency * np.arange(1024) / 1024 + phase)
    return np.clip(np.floor(value + 0.5), -32768, 32767).astype(np.int64)


def hop_samples(kind, rng):
    t = np.arange(1024)
    hop = np.zeros((8, 1024), dtype=np.int64)
    for mic in range(8):
        if kind == "random":
            hop[mic] = rng.integers(-32768, 32768, 1024)
        elif kind == "clipped":
            hop[mic] = tone(37.0 + 3.3 * mic, 32767 * (1.2 + 0.4 * mic), 0.3 * mic)
        elif kind == "full_tone":
            hop[mic] = tone(16 * (mic + 1), 32767, 0.7 * mic)
        elif kind == "square":
            hop[mic] = np.where(tone(8 * (mic + 1) + 0.5 * mic, 1.0, 0.2 * mic) >= 0, 32767, -32768)
        elif kind == "extreme":
            patterns = [np.where(t % 2 == 0, 32767, -32768), np.full(1024, -32768), np.full(1024, 32767),
                        np.where(t < 512, 32767, -32768), np.where(t % 3 == 0, -32768, 32767),
                        tone(255.5, 40000), tone(256.0, 32767), tone(0.5 + t / 8.0, 50000)]
            hop[mic] = patterns[mic]
        elif kind == "small":
            hop[mic] = rng.integers(-3, 4, 1024) if mic % 2 else 0
            if mic == 6:
                hop[mic, rng.integers(0, 1024)] = -32768
        elif kind == "voice":
            harmonics = sum(tone(11.5 * h, 3000 / h, 0.9 * h + mic) for h in range(1, 9))
            hop[mic] = np.clip(harmonics + rng.integers(-40, 41, 1024), -32768, 32767)
        else:
            raise ValueError(kind)
    return hop


def thresholds(energy, spread, rng):
    # half of the hops sit exactly on a threshold or one above it
    choice = int(rng.integers(0, 4))
    if choice == 0:
        return int(rng.integers(0, 2)), int(rng.integers(0, 65536)), int(rng.integers(0, 65536))
    if choice == 1:
        return 0, energy + int(rng.integers(0, 2)), max(0, spread - 1)
    if choice == 2:
        return 0, energy + int(rng.integers(0, 2)), spread + int(rng.integers(0, 2))
    return 0, max(0, energy - 1), spread + int(rng.integers(0, 2))


def parse(log_name):
    hops = []
    current = {"B": [], "P": [], "D": [], "W": []}
    for line in open(log_name):
        fields = line.split()
        if fields[0] == "X":
            current = {"B": [], "P": [], "D": [], "W": []}
        elif fields[0] == "T":
            current["T"] = [int(v) for v in fields[1:]]
            hops.append(current)
            current = {"B": [], "P": [], "D": [], "W": []}
        else:
            current[fields[0]].append([int(v) for v in fields[1:]])
    return hops


def check_hop(name, log, samples, control):
    faults = []
    expected_bins = []
    phases = np.zeros((8, 256), dtype=np.int64)
    classes = np.zeros((8, 256), dtype=np.int64)
    for mic in range(8):
        x_re, x_im = model.spectrum(samples[mic])
        expected_bins.append((x_re, x_im))
        phases[mic], classes[mic] = model.cordic(x_re, x_im)
    fire, energy, spread = model.detector(classes, *control)

    order = [(mic, k) for mic in range(8) for k in range(1, 257)]
    if [(m, k) for m, k, _, _ in log["B"]] != order:
        faults.append("bins missing, repeated or out of order")
    if sorted((m, k) for m, k, _, _ in log["P"]) != order:
        faults.append("polar items missing or repeated")
    bins = {(m, k): (re, im) for m, k, re, im in log["B"]}
    polar = {(m, k): (p, c) for m, k, p, c in log["P"]}
    wrong = 0
    for mic, k in order:
        want_bin = (int(expected_bins[mic][0][k - 1]), int(expected_bins[mic][1][k - 1]))
        want_polar = (int(phases[mic, k - 1]), int(classes[mic, k - 1]))
        if bins.get((mic, k)) != want_bin or polar.get((mic, k)) != want_polar:
            if wrong < 3:
                faults.append(f"mic {mic} bin {k}: {bins.get((mic, k))} {polar.get((mic, k))}, "
                              f"model {want_bin} {want_polar}")
            wrong += 1
    if wrong:
        faults.append(f"{wrong} bins differ")
    if log["D"] != [[int(fire), energy, spread]]:
        faults.append(f"decision {log['D']}, model {[int(fire), energy, spread]}")
    for fault in faults:
        print(f"FAIL {name}: {fault}")
    return not faults, classes


def fft_run(binary, work, name, kinds, seed, bist_at=-1, bist_hop=0):
    rng = np.random.default_rng(seed)
    data = [hop_samples(kind, rng) for kind in kinds]
    controls = []
    for samples in data:
        classes = np.array([model.cordic(*model.spectrum(samples[mic]))[1] for mic in range(8)])
        _, energy, spread = model.detector(classes, False, 0, 0)
        controls.append(thresholds(energy, spread, rng))

    input_name = work / f"{name}.hex"
    input_name.write_text("".join(f"{int(v) & 0xFFFF:04x}\n" for samples in data for v in samples.reshape(-1)))
    pathlib.Path(f"{input_name}.ctl").write_text("".join("%d %d %d\n" % control for control in controls))
    log_name = work / f"{name}.log"
    result = subprocess.run([str(binary), f"+input={input_name}", f"+log={log_name}", f"+hops={len(data)}",
                             f"+bist_at={bist_at}", f"+bist_hop={bist_hop}", f"+verilator+seed+{seed}"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(f"FAIL {name}: bench exit {result.returncode}\n{result.stdout[-1500:]}")
        return 0, 1, []
    logs = parse(log_name)
    if len(logs) != len(data):
        print(f"FAIL {name}: {len(logs)} hops logged, {len(data)} run")
        return 0, 1, []
    passed = failed = 0
    for number, (log, samples, control) in enumerate(zip(logs, data, controls)):
        good, _ = check_hop(f"{name} hop {number} ({kinds[number]})", log, samples, control)
        passed += good
        failed += not good
    return passed, failed, logs


def polar_run(binary, work):
    rng = np.random.default_rng(7)
    limit = (1 << 24) - 1
    re_lines = []
    im_lines = []
    controls = []
    expected = []
    for hop in range(8):
        if hop == 0:
            magnitude = np.full(2048, float(limit))
        elif hop == 2:
            magnitude = np.where(np.arange(2048) % 256 == 5, float(limit), 3.0)
        else:
            magnitude = np.exp(rng.uniform(0, np.log(2.0 ** 24), 2048)) * rng.uniform(0, 1, 2048) ** (hop % 2)
        angle = rng.uniform(-np.pi, np.pi, 2048)
        re = np.clip(np.round(magnitude * np.cos(angle)), -limit - 1, limit).astype(np.int64)
        im = np.clip(np.round(magnitude * np.sin(angle)), -limit - 1, limit).astype(np.int64)
        if hop == 3:
            edges = [(-limit - 1, -limit - 1), (limit, limit), (-limit - 1, 0), (0, -limit - 1), (0, 0),
                     (-1, 0), (0, -1), (-1, -1), (1, 0), (0, 1), (-limit - 1, limit), (5, -7)]
            for n, (a, b) in enumerate(edges):
                re[n], im[n] = a, b
        phase, classes = model.cordic(re, im)
        _, energy, spread = model.detector(classes.reshape(8, 256), False, 0, 0)
        force, energy_threshold, spread_threshold = thresholds(energy, spread, rng)
        controls.append((force, energy_threshold, spread_threshold, hop % 2))
        decision = model.detector(classes.reshape(8, 256), force, energy_threshold, spread_threshold)
        expected.append((phase, classes, [int(decision[0]), decision[1], decision[2]]))
        re_lines += [f"{int(v) & 0x1FFFFFF:07x}\n" for v in re]
        im_lines += [f"{int(v) & 0x1FFFFFF:07x}\n" for v in im]

    (work / "polar_re.hex").write_text("".join(re_lines))
    (work / "polar_im.hex").write_text("".join(im_lines))
    (work / "polar.ctl").write_text("".join("%d %d %d %d\n" % control for control in controls))
    log_name = work / "polar.log"
    result = subprocess.run([str(binary), f"+input={work / 'polar'}", f"+log={log_name}", "+hops=8"],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        print(f"FAIL polar: bench exit {result.returncode}\n{result.stdout[-1500:]}")
        return 0, 1
    items = [[int(v) for v in line.split()[1:]] for line in open(log_name) if line.startswith("P")]
    decisions = [[int(v) for v in line.split()[1:]] for line in open(log_name) if line.startswith("D")]
    passed = failed = 0
    for hop, (phase, classes, decision) in enumerate(expected):
        want = [[n // 256, n % 256 + 1, int(phase[n]), int(classes[n])] for n in range(2048)]
        got = items[2048 * hop:2048 * (hop + 1)]
        good = got == want and hop < len(decisions) and decisions[hop] == decision
        if not good:
            wrong = sum(a != b for a, b in zip(got, want)) + abs(len(got) - len(want))
            print(f"FAIL polar hop {hop}: {wrong} items differ, decision "
                  f"{decisions[hop] if hop < len(decisions) else None}, model {decision}")
        passed += good
        failed += not good
    return passed, failed


def main():
    build_dir = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build/unit_fft").resolve()
    work = build_dir / "cases"
    work.mkdir(parents=True, exist_ok=True)
    fft_bench = build(build_dir, "tb_fft", ["fft_memory_model.sv", "tb_fft.sv"])
    polar_bench = build(build_dir, "tb_polar", ["tb_polar.sv"])

    runs = [("random", ["random", "random", "random"], 1, -1, 0),
            ("full_scale", ["clipped", "full_tone", "square"], 2, -1, 0),
            ("corners", ["small", "voice", "extreme"], 3, -1, 0)]
    runs += [(f"seed{seed}", ["random", "voice", "clipped"], seed, -1, 0) for seed in range(10, 20)]
    runs += [(f"bist{moment}", ["random", "voice"], 4, moment, 1) for moment in BIST_MOMENTS]
    passed = failed = 0
    timing = None
    for name, kinds, seed, bist_at, bist_hop in runs:
        good, bad, logs = fft_run(fft_bench, work, name, kinds, seed, bist_at, bist_hop)
        passed += good
        failed += bad
        for log in logs:
            if timing is None:
                timing = log
            elif log["T"] != timing["T"]:
                print(f"FAIL {name}: hop timing {log['T']} differs from {timing['T']}")
                failed += 1
    good, bad = polar_run(polar_bench, work)
    passed += good
    failed += bad

    if timing is not None:
        starts = [cycle for _, cycle in timing["W"]]
        print("first window request of each microphone, cycles after hop_start:", starts)
        print("last window request %d, last bin %d, fft_engine idle %d, last polar item %d, decision %d" %
              tuple(timing["T"]))
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
