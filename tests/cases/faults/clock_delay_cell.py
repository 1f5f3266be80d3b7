#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

DELAY_CELLS = ("sg13g2_dlygate4sd3_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd1_1")
LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SITE_WIDTH = 0.48
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def master(lef, name):
    body = re.search(rf"^MACRO {name}\n(.*?)^END {name}", lef, re.M | re.S).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups())
    pins = {}
    for pin in ("A", "X"):
        shape = re.search(rf"PIN {pin}\n(.*?)END {pin}", body, re.S).group(1)
        pins[pin] = [tuple(map(float, rect)) for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", shape)]
    return width, height, pins


def in_master(orient, x, y, width, height):
    return (width - x if orient in ("FN", "S") else x, height - y if orient in ("FS", "S") else y)


def fit(buffer, width, height, pins):
    """Orientation and shift along the row at which the cell's A and X pins cover the routes' via on each."""
    for orient in (buffer["orient"], MIRROR[buffer["orient"]]):
        for step in range(-8, 9):
            shift = step * SITE_WIDTH
            covered = 0
            for pin in ("A", "X"):
                x, y = buffer["access"][pin][0]
                if not 0 <= x - shift <= width:
                    break
                point = in_master(orient, x - shift, y, width, height)
                if any(left <= point[0] <= right and bottom <= point[1] <= top for left, bottom, right, top in pins[pin]):
                    covered += 1
            if covered == 2:
                return orient, shift
    return None


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("leaf", "branch"):
        sys.exit("usage: tests/cases/faults/clock_delay_cell.py leaf|branch DEF")
    level, path = sys.argv[1], Path(sys.argv[2])
    text = path.read_text()
    lef = LEF.read_text()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # clock buffers of the tree builder
    buffers = {}
    for match in re.finditer(r"^\s*-\s+(clkbuf_\S+)\s+(sg13g2_buf_\d+)\s.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
        name, cell, x, y, orient = match.groups()
        buffers[name] = {"cell": cell, "x": int(x) / scale, "y": int(y) / scale, "orient": orient, "access": {}, "loads": []}

    # vias where the routes reach each buffer's pins, and the loads that each buffer drives
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in re.split(r";\s*\n", nets):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
        vias = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"Metal1\s+\(\s*(\d+)\s+(\d+)\s*\)\s+Via1_\w+", statement)]
        for inst, pin in pins:
            if inst not in buffers:
                continue
            buffer = buffers[inst]
            width, height, _ = master(lef, buffer["cell"])
            buffer["access"][pin] = [(x - buffer["x"], y - buffer["y"]) for x, y in vias
                                     if 0 <= x - buffer["x"] <= width and 0 <= y - buffer["y"] <= height]
            if pin == "X":
                buffer["loads"] = [load for load, _ in pins if load != inst]

    # the delay cell must sit where the routes still reach both of its pins, or the new layout does not extract
    def place(names):
        for name in names:
            buffer = buffers[name]
            if any(len(buffer["access"].get(pin, [])) != 1 for pin in ("A", "X")):
                continue
            for cell in DELAY_CELLS:
                fitted = fit(buffer, *master(lef, cell))
                if fitted:
                    return (name, cell) + fitted
        return None

    def load_rank(name):
        return -len(buffers[name]["loads"]), name

    # a leaf by its load; or the highest branch buffer that takes the cell and drives a clock buffer that takes one
    # too, the one of most loads, so that the sinks below see both delays in series
    if level == "leaf":
        choices = [place(sorted((name for name in buffers if name.startswith("clkbuf_leaf_")), key=load_rank))]
    else:
        roots = [name for name in buffers if not name.startswith("clkbuf_leaf_")]
        choices = [None]
        for name in sorted(roots, key=lambda name: (int(re.match(r"clkbuf_(\d+)_", name).group(1)),) + load_rank(name)):
            root = place([name])
            below = root and place(sorted((load for load in buffers[name]["loads"] if load in buffers), key=load_rank))
            if below:
                choices = [root, below]
                break
    if None in choices:
        sys.exit(f"no {level} clock buffer in {path} can take a delay cell over its routed pins")

    for name, cell, orient, shift in choices:
        buffer = buffers[name]
        pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+)sg13g2_buf_\d+(\s.*?PLACED\s+)\(\s*-?\d+\s+(-?\d+)\s*\)\s+\w+", re.M)
        replacement = rf"\g<1>{cell}\g<2>( {round((buffer['x'] + shift) * scale)} \g<3> ) {orient}"
        text, count = pattern.subn(replacement, text)
        if count != 1:
            sys.exit(f"{name} was not rewritten in {path}")
        print(f"{name} ({buffer['cell']}, {len(buffer['loads'])} sinks) is now {cell} {orient}, {shift:+.2f} um along its row, in {path}")

    # a new file in place of the old one, which may be shared with another copy
    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)


if __name__ == "__main__":
    main()
