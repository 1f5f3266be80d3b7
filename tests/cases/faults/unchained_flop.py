#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

# the new flop joins the clk_in leaf that clocks the CTRL register, as the voice-qualified interrupt's flops do,
# and is placed on top of that register's flop, since no check that it fails on looks at overlaps
NEIGHBOUR = r"u_core\.u_regs\.ctrl_q\\\[3\\\]\$_DFF_PP0_"
NAME = "u_core.u_regs.unchained_q"
MASTERS = {"plain": "sg13g2_dfrbpq_1", "scan": "sg13g2_sdfrbpq_1"}


def net_of(nets, inst, pin):
    match = re.search(rf"^\s*-\s+(\S+)\s[^;]*?\(\s*{inst}\s+{pin}\s*\)", nets, re.M | re.S)
    if not match:
        sys.exit(f"no net reaches {inst} {pin}")
    return match.group(1)


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MASTERS:
        sys.exit("usage: tests/cases/faults/unchained_flop.py plain|scan DEF")
    kind, path = sys.argv[1], Path(sys.argv[2])
    text = path.read_text()

    place = re.search(rf"^\s*-\s+{NEIGHBOUR}\s+\S+\s+\+\s+(PLACED|FIXED)\s+(\(\s*-?\d+\s+-?\d+\s*\)\s+\w+)", text, re.M)
    if not place:
        sys.exit(f"the CTRL register's flop is not placed in {path}")
    nets_start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
    nets = text[nets_start:text.index("\nEND NETS", nets_start)]

    # a plain flop takes the clock alone; a scan flop also takes scan enable, and no chain reaches its scan data
    pins = {"CLK": net_of(nets, NEIGHBOUR, "CLK")}
    if kind == "scan":
        pins["SCE"] = net_of(nets, NEIGHBOUR, "SCE")

    count = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
    end = text.index("\nEND COMPONENTS")
    text = text[:end] + f"\n    - {NAME} {MASTERS[kind]} + PLACED {place.group(2)} ;" + text[end:]
    for pin, net in pins.items():
        pattern = re.compile(rf"^(\s*-\s+{re.escape(net)})(\s)", re.M)
        nets_start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
        match = pattern.search(text, nets_start)
        text = text[:match.end(1)] + f" ( {NAME} {pin} )" + text[match.end(1):]

    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)
    print(f"{NAME} ({MASTERS[kind]}) added on {', '.join(f'{net} at {pin}' for pin, net in pins.items())} in {path}")


if __name__ == "__main__":
    main()
