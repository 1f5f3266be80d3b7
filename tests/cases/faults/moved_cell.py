#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

# a start cell beside the patch, the CTRL register's IRQ_EN flop, one row north
CELL = r"u_core.u_regs.ctrl_q\[3\]$_DFF_PP0_"
ROW_UM = 3.78


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tests/cases/faults/moved_cell.py DEF")
    path = Path(sys.argv[1])
    text = path.read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    pattern = re.compile(rf"^(\s*-\s+{re.escape(CELL)}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+)(-?\d+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{CELL} is not placed in {path}")
    y = int(match.group(2)) + round(ROW_UM * scale)
    text = text[:match.start(2)] + str(y) + text[match.end(2):]

    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)
    print(f"{CELL} moved {ROW_UM:g} um north to y {y / scale:.2f} um in {path}")


if __name__ == "__main__":
    main()
