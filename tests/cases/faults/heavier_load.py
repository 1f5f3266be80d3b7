#!/usr/bin/env python3

import csv
import os
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tests/cases/faults/heavier_load.py INSTANCES FACTOR")
    path, factor = Path(sys.argv[1]), float(sys.argv[2])

    part = path.with_name(path.name + ".part")
    total = 0.0
    with open(path, newline="") as source, open(part, "w", newline="") as target:
        reader = csv.DictReader(source, delimiter="\t")
        writer = csv.DictWriter(target, fieldnames=reader.fieldnames, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in reader:
            row["total_w"] = repr(float(row["total_w"]) * factor)
            total += float(row["total_w"])
            writer.writerow(row)
    os.replace(part, path)
    print(f"every instance of {path} draws {factor:g} times its power, {1e3 * total:.3f} mW in all")


if __name__ == "__main__":
    main()
