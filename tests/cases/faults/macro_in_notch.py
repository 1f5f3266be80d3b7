#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

# the phase macro east of the lane channel stands right under the notch, so a step north takes it inside
MACRO = "u_core.u_ph1.u_macro"
STEP_NORTH_UM = 100.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tests/cases/faults/macro_in_notch.py DEF")
    path = Path(sys.argv[1])
    text = path.read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    pattern = re.compile(rf"^(\s*-\s+{re.escape(MACRO)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+)(-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{MACRO} is not placed in {path}")
    y = int(match.group(2)) + round(STEP_NORTH_UM * scale)
    text = text[:match.start(2)] + str(y) + text[match.end(2):]

    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)
    print(f"{MACRO} moved {STEP_NORTH_UM:g} um north to y {y / scale:.2f} um in {path}")


if __name__ == "__main__":
    main()
