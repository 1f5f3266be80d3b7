#!/usr/bin/env python3

import argparse
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        if handle.readline().split() != ["check", "endpoint", "slack_ns", "crosses_eco"]:
            sys.exit(f"eco_timing: FAIL {path} does not start with its header")
        for line in handle:
            check, endpoint, slack, crosses = line.rstrip("\n").split("\t")
            slacks[(check, endpoint)] = (float(slack), crosses)
    if not slacks:
        sys.exit(f"eco_timing: FAIL {path} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks of the ECO layout against the frozen one")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    parser.add_argument("--limit-ps", type=float, default=50.0)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    frozen = {key: value for key, (value, _) in read(arguments.frozen).items()}
    marked = read(arguments.eco)
    eco = {key: value for key, (value, _) in marked.items()}
    if any(crosses not in ("0", "1") for _, crosses in marked.values()):
        sys.exit(f"eco_timing: FAIL {arguments.eco} does not mark which paths cross the ECO's nets")

    # a path of the ECO crosses one of its touched nets or cells, or starts or ends on a register that one clocks
    lines = []
    moved = []
    for key in sorted(frozen.keys() & eco.keys()):
        delta = (eco[key] - frozen[key]) * 1000.0
        if abs(delta) > arguments.limit_ps:
            moved.append((key, frozen[key], eco[key], delta))
    new = sorted(key for key in eco.keys() - frozen.keys())
    gone = sorted(key for key in frozen.keys() - eco.keys())
    for check in ("setup", "hold"):
        deltas = [(eco[key] - frozen[key]) * 1000.0 for key in frozen.keys() & eco.keys() if key[0] == check]
        worst_frozen = min(value for key, value in frozen.items() if key[0] == check)
        worst_eco = min(value for key, value in eco.items() if key[0] == check)
        lines.append(f"{check}: worst {worst_frozen:.3f} ns frozen, {worst_eco:.3f} ns ECO; "
                     f"{len(deltas)} endpoints in both, largest change {max(deltas, key=abs):+.1f} ps")
    lines.append(f"endpoints only in the ECO: {len(new)}, only in the frozen layout: {len(gone)}")
    for key in new + gone:
        lines.append(f"  {key[0]} {key[1]}")
    untouched = []
    for key, before, after, delta in moved:
        touched = marked[key][1] == "1"
        lines.append(f"  {key[0]} {key[1]}: {before:.3f} -> {after:.3f} ns ({delta:+.1f} ps), "
                     f"{'through the ECO' if touched else 'on an untouched path'}")
        if not touched:
            untouched.append(key)
    lines.append(f"eco_timing: {'FAIL' if untouched else 'PASS'}, {len(moved)} endpoints moved over "
                 f"{arguments.limit_ps:g} ps, {len(untouched)} of them on untouched paths")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if untouched else 0)


if __name__ == "__main__":
    main()
