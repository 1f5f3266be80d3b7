import argparse
import csv
import re
import sys
from collections import defaultdict

from netlist import Netlist

CLOCK_PORT_PAD = "u_pad_clk_in.u_cell"
PHASE_MACROS = re.compile(r"^u_core\.u_ph[01]\.u_macro$")
BIN_ROW_REGISTERS = re.compile(r"^u_core\.(u_ph[01]\.rdata|u_corr\.(row_q|phase_i_q|phase_j_q|delta_q))")
PHYSICAL = re.compile(r"^sg13g2_(decap|fill|antenna|Filler)|^bondpad|^sg13g2_Corner")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|bondpad)")
MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
REGISTER = re.compile(r"^sg13g2_(s?dfr|dll|dlh|sdfr|dfrbp)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|mux2|dlygate|slgcp)")
UNIT = re.compile(r"^u_core\.(u_[A-Za-z0-9]+)")

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "B_DOUT", "pad_core", "c2p", "p2c", "Z"}


def output_pins(instance):
    return [pin for pin in instance.pins if pin in OUTPUTS or pin.startswith("A_DOUT") or pin == "p2c"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    drivers = {}
    loads = defaultdict(list)
    for instance in netlist.instances.values():
        for pin, connection in instance.pins.items():
            nets = bits(connection)
            if pin in output_pins(instance):
                for net in nets:
                    drivers[net] = instance.name
            else:
                for net in nets:
                    loads[net].append((instance.name, pin))

    # clock network: from the clock pad through buffers, inverters, muxes and gates to the register clock pins
    clock_cells = {}
    if CLOCK_PORT_PAD not in netlist.instances:
        sys.exit(f"power_breakdown: {CLOCK_PORT_PAD} is not in {arguments.netlist}")
    pad = netlist.instances[CLOCK_PORT_PAD]
    frontier = [(net, False) for pin in output_pins(pad) for net in bits(pad.pins[pin])]
    register_gated = {}
    seen = set()
    while frontier:
        net, gated = frontier.pop()
        if (net, gated) in seen:
            continue
        seen.add((net, gated))
        for name, pin in loads.get(net, []):
            instance = netlist.instances[name]
            if REGISTER.match(instance.cell) and pin in ("CLK", "GATE"):
                register_gated[name] = register_gated.get(name, False) or gated
                continue
            if MACRO.match(instance.cell):
                continue
            if CLOCK_PASS.match(instance.cell):
                now_gated = gated or bool(CLOCK_GATE.match(instance.cell))
                if CLOCK_GATE.match(instance.cell) and pin != "CLK":
                    continue
                clock_cells[name] = "clock gate" if CLOCK_GATE.match(instance.cell) else "clock buffer"
                for out in output_pins(instance):
                    for next_net in bits(instance.pins[out]):
                        frontier.append((next_net, now_gated))

    # bin row: from the phase macros' read data through the row, pair select and phase registers to the lanes
    bin_row = set()
    frontier = []
    for instance in netlist.instances.values():
        if MACRO.match(instance.cell) and PHASE_MACROS.match(instance.name):
            for pin in instance.pins:
                if pin.startswith("A_DOUT"):
                    frontier.extend(bits(instance.pins[pin]))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            instance = netlist.instances[name]
            if name in clock_cells or MACRO.match(instance.cell) or PHYSICAL.match(instance.cell):
                continue
            if REGISTER.match(instance.cell) and not BIN_ROW_REGISTERS.match(name):
                continue
            if name in bin_row:
                continue
            bin_row.add(name)
            for out in output_pins(instance):
                frontier.extend(bits(instance.pins[out]))

    # unnamed logic takes the unit of the first named cell that it drives
    unit_of = {}

    def unit(name, depth=0):
        if name in unit_of:
            return unit_of[name]
        match = UNIT.match(name)
        if match:
            unit_of[name] = match.group(1)
            return unit_of[name]
        if name.startswith("u_pad_") or name.startswith("IO_FILL"):
            unit_of[name] = "pads"
            return "pads"
        unit_of[name] = "top"
        if depth > 60:
            return "top"
        instance = netlist.instances.get(name)
        if instance is None:
            return "top"
        found = "top"
        for out in output_pins(instance):
            for net in bits(instance.pins[out]):
                for load, _ in loads.get(net, []):
                    candidate = unit(load, depth + 1)
                    if candidate != "top":
                        found = candidate
                        break
                if found != "top":
                    break
            if found != "top":
                break
        unit_of[name] = found
        return found

    sys.setrecursionlimit(100000)
    table = defaultdict(float)
    kinds = defaultdict(float)
    macros = defaultdict(float)
    flops = defaultdict(int)
    total = 0.0
    pad_total = 0.0
    with open(arguments.instances) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        for row in reader:
            name = row["instance"]
            cell = row["cell"]
            power = float(row["total_w"]) * 1e3
            total += power
            if PAD.match(cell) or name.startswith("u_pad_") or name.startswith("IO_FILL"):
                kind = "pad"
                owner = "pads"
                pad_total += power
            elif MACRO.match(cell):
                kind = "macro"
                owner = unit(name)
                macros[name] = power
            elif name in clock_cells:
                kind = clock_cells[name]
                owner = "clock tree" if kind == "clock buffer" else unit(name)
            elif REGISTER.match(cell):
                gated = register_gated.get(name)
                if gated is None:
                    kind = "flip-flop, other clock"
                else:
                    kind = "flip-flop, gated" if gated else "flip-flop, ungated"
                owner = unit(name)
                flops[(owner, kind)] += 1
            elif PHYSICAL.match(cell):
                kind = "fill, decap, tap"
                owner = "physical"
            else:
                kind = "combinational"
                owner = unit(name)
            if name in bin_row:
                kinds["bin row (" + kind + ")"] += power
            table[(owner, kind)] += power
            kinds[kind] += power

    with open(arguments.table, "w") as out:
        out.write("unit\tkind\tpower_mw\tflip_flops\n")
        for (owner, kind), power in sorted(table.items()):
            out.write(f"{owner}\t{kind}\t{power:.4f}\t{flops.get((owner, kind), '')}\n")
        for name, power in sorted(macros.items()):
            out.write(f"macro\t{name}\t{power:.4f}\t\n")
        for kind, power in sorted(kinds.items()):
            out.write(f"all\t{kind}\t{power:.4f}\t\n")

    print(f"power_breakdown: {total:.3f} mW in all, {pad_total:.3f} mW in pads, {total - pad_total:.3f} mW in the core")
    for kind, power in sorted(kinds.items(), key=lambda item: -item[1]):
        print(f"power_breakdown: kind {kind}: {power:.3f} mW")
    units = defaultdict(float)
    for (owner, kind), power in table.items():
        units[owner] += power
    for owner, power in sorted(units.items(), key=lambda item: -item[1]):
        print(f"power_breakdown: unit {owner}: {power:.3f} mW")
    print(f"power_breakdown: {len(clock_cells)} clock cells, {len(register_gated)} clocked registers "
          f"({sum(register_gated.values())} gated), {len(bin_row)} cells on the bin row")


def bits(connection):
    """Single-bit nets of a pin connection: a name, a bit select, or a concatenation of those."""
    nets = []
    index = 0
    tokens = [token for token in connection if token not in ("{", "}", ",")]
    while index < len(tokens):
        token = tokens[index]
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            nets.append(f"{token}[{tokens[index + 2]}]")
            index += 4
            continue
        if not token[0].isdigit():
            nets.append(token)
        index += 1
    return nets


if __name__ == "__main__":
    main()
