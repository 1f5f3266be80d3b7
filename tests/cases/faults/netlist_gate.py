#!/usr/bin/env python3

import os
import re
import sys
from pathlib import Path

# the inverter in front of the SPI shift register's last bit, which drives spi_miso, becomes a buffer, so that
# every bit that the host reads after the first comes out inverted; the kit names the output Y on the one and X on
# the other. The registers of the sample store, which an earlier form of this fault changed, now lie behind clock
# gates, where the proof's runs found no trace to a port
FLOP_OUTPUT = r"\u_core.u_spi.tx_shift[15] "
CELL = re.compile(r"^(\s*)(\w+)(\s+(\S+)\s+\()([^;]*);", re.M)


def pins(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\s*\)", body)}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tests/cases/faults/netlist_gate.py NETLIST")
    path = Path(sys.argv[1])
    text = path.read_text()
    cells = list(CELL.finditer(text))
    flops = [cell for cell in cells if pins(cell.group(5)).get("Q") == FLOP_OUTPUT.strip()]
    if len(flops) != 1:
        sys.exit(f"{len(flops)} flip-flops drive {FLOP_OUTPUT.strip()} in {path}")
    data = pins(flops[0].group(5)).get("D")
    drivers = [cell for cell in cells if cell.group(2) == "sg13g2_inv_1" and pins(cell.group(5)).get("Y") == data]
    if len(drivers) != 1:
        sys.exit(f"no single sg13g2_inv_1 drives {data}, the data input of {flops[0].group(4)}, in {path}")
    match = drivers[0]
    text = (text[:match.start()] + match.group(1) + "sg13g2_buf_1" + match.group(3) +
            match.group(5).replace(".Y(", ".X(") + ";" + text[match.end():])
    part = path.with_name(path.name + ".part")
    part.write_text(text)
    os.replace(part, path)
    print(f"{match.group(4)}, which drives the data input of {flops[0].group(4)}, made sg13g2_buf_1 in {path}")


main()
