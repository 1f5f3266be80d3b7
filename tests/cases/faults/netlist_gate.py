#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

# the exclusive-or of the hop counter's increment becomes an exclusive-nor, so that the count that the registers
# report runs wrong from its eleventh bit; the kit names the output X on the one and Y on the other
NET = r"\u_core.u_samples.hop_count[11] "


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tests/cases/faults/netlist_gate.py NETLIST")
    path = Path(sys.argv[1])
    text = path.read_text()
    pattern = re.compile(r"^(\s*)sg13g2_xor2_1(\s+(\S+)\s+\([^;]*?" + re.escape(NET) + r")", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no sg13g2_xor2_1 reads {NET.strip()} in {path}")
    end = text.index(";", match.end())
    instance = text[match.end():end]
    if instance.count(".X(") != 1:
        sys.exit(f"{match.group(3)} in {path} has no single output pin X")
    text = (text[:match.start()] + match.group(1) + "sg13g2_xnor2_1" + match.group(2) + instance.replace(".X(", ".Y(")
            + text[end:])
    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)
    print(f"{match.group(3)} made sg13g2_xnor2_1 in {path}")


main()
