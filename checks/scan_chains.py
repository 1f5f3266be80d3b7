#!/usr/bin/env python3

import argparse
import itertools
import sys

import liberty
from netlist import Netlist


class Cells:
    """Pin directions and output functions of the Liberty cells."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            for cell in liberty.read(path).children("cell"):
                self.cells.setdefault(cell.arguments[0], cell)

    def outputs(self, cell_name):
        cell = self.cells.get(cell_name)
        if cell is None:
            return []
        return [pin.arguments[0] for pin in cell.children("pin") if pin.get("direction", "").strip('"') in ("output", "inout")]

    def function(self, cell_name, pin_name):
        cell = self.cells[cell_name]
        internal = {pin.arguments[0] for pin in cell.children("pin") if pin.get("direction", "").strip('"') == "internal"}
        states = set()
        for kind in ("ff", "latch"):
            for group in cell.children(kind):
                states.update(group.arguments)
        for pin in cell.children("pin"):
            if pin.arguments[0] == pin_name:
                return pin.get("function") or pin.get("state_function"), internal | states
        return None, internal | states


def unate(function, variable):
    """+1 or -1 where the function rises or falls with the variable, 0 where it does not depend on it."""
    names = sorted(liberty.names_in(function))
    text = liberty.expression(function, {name: f"value_{index}" for index, name in enumerate(names)})
    text = text.replace("1'b0", "0").replace("1'b1", "1")
    position = names.index(variable)
    rises = falls = False
    for values in itertools.product((0, 1), repeat=len(names) - 1):
        low = list(values[:position]) + [0] + list(values[position:])
        high = list(values[:position]) + [1] + list(values[position:])
        before = eval(text, {}, {f"value_{index}": value for index, value in enumerate(low)}) & 1
        after = eval(text, {}, {f"value_{index}": value for index, value in enumerate(high)}) & 1
        rises |= after > before
        falls |= after < before
    if rises and falls:
        raise ValueError(f"'{function}' is binate in {variable}, so a clock through it has no polarity")
    return 1 if rises else -1 if falls else 0


class ClockTrace:
    """Which input ports reach a net through combinational cells, and with what polarity."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.known = {}
        for instance in netlist.instances.values():
            for pin in cells.outputs(instance.cell):
                net = netlist.single_net(instance, pin) if pin in instance.pins else None
                if net is not None:
                    self.drivers[net] = (instance, pin)

    def sources(self, net, depth=0):
        if net in self.known:
            return self.known[net]
        if depth > 200:
            raise ValueError(f"clock trace through {net} runs in a loop")
        found = set()
        if self.netlist.ports.get(net) == "input":
            found.add((net, 1))
        elif net in self.drivers:
            instance, pin = self.drivers[net]
            function, stops = self.cells.function(instance.cell, pin)
            if function:
                for variable in liberty.names_in(function) - stops:
                    source_net = self.netlist.single_net(instance, variable)
                    reached = self.sources(source_net, depth + 1) if source_net is not None else set()
                    if not reached:
                        continue
                    sense = unate(function, variable)
                    for port, polarity in reached:
                        found.add((port, polarity * sense))
        self.known[net] = found
        return found


def scan_source(netlist, cells, trace, net):
    """The flop or input pad that drives a net through buffers, delay cells and inverter pairs, as (instance, pin).

    An odd number of inverters makes the last inverter the source, so that the chain check reports it."""
    polarity = 1
    inverter = None
    while net in trace.drivers:
        instance, pin = trace.drivers[net]
        function, stops = cells.function(instance.cell, pin)
        variables = liberty.names_in(function or "") - stops
        if len(variables) != 1 or cells.cells[instance.cell].children("ff") or instance.cell.startswith("sg13g2_IOPad"):
            return (instance, pin) if polarity == 1 else inverter
        variable = variables.pop()
        sense = unate(function, variable)
        if sense not in (1, -1):
            return instance, pin
        if sense == -1:
            inverter = (instance, pin)
        polarity *= sense
        net = netlist.single_net(instance, variable)
    return (None, net) if polarity == 1 else inverter


def cone_sources(netlist, cells, trace, net, limit=20):
    """The flops and pads whose outputs reach a net through combinational cells."""
    found = set()
    pending = [(net, 0)]
    while pending:
        net, depth = pending.pop()
        if net not in trace.drivers or depth > limit:
            continue
        instance, pin = trace.drivers[net]
        function, stops = cells.function(instance.cell, pin)
        variables = liberty.names_in(function or "") - stops
        cell = cells.cells[instance.cell]
        if not variables or cell.children("ff") or cell.children("latch") or instance.cell.startswith("sg13g2_IOPad"):
            found.add(instance)
            continue
        for variable in variables:
            source_net = netlist.single_net(instance, variable)
            if source_net is not None:
                pending.append((source_net, depth + 1))
    return found


def read_chains(path):
    chains = {}
    with open(path) as lines:
        header = lines.readline().split()
        if header != ["chain", "position", "instance"]:
            sys.exit(f"scan_chains: {path} does not start with 'chain position instance'")
        for number, line in enumerate(lines, start=2):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
                sys.exit(f"scan_chains: {path}:{number}: cannot read '{line.strip()}'")
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2]))
    for chain, entries in chains.items():
        positions = sorted(position for position, _ in entries)
        if positions != list(range(len(entries))):
            sys.exit(f"scan_chains: chain {chain} positions are not 0 to {len(entries) - 1}")
        chains[chain] = [name for _, name in sorted(entries)]
    return chains


def shift_delay(edges):
    """Cycles from a bit driven on scan_in just after a rising edge to its sample on scan_out just before one.

    Time runs in half periods: rising edges are even, falling edges odd, and the bit is driven at 0.5. Each
    flop takes the bit at the first edge of its own kind after the previous flop has it.
    """
    time = 0.5
    for edge in edges:
        step = int(time) + 1
        if (step % 2 == 1) != (edge == "fall"):
            step += 1
        time = step
    return int(time) // 2 + 1


def main():
    parser = argparse.ArgumentParser(description="Length, edges and shift delay of each scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--clock", default="clk_in")
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan_chains: chains {sorted(chains)} are not numbered from 0")
    netlist = Netlist(arguments.netlist)
    cells = Cells(arguments.libraries)
    trace = ClockTrace(netlist, cells)

    lengths, falling, delays = [], [], []
    for chain in range(len(chains)):
        edges = []
        previous = netlist.instances.get(f"u_pad_scan_in_{chain}.u_cell")
        for position, name in enumerate(chains[chain]):
            instance = netlist.instances.get(name)
            if instance is None:
                sys.exit(f"scan_chains: chain {chain} names {name}, which the netlist lacks")
            cell = cells.cells.get(instance.cell)
            if cell is None or not cell.children("ff") or "SCD" not in instance.pins:
                sys.exit(f"scan_chains: {name} ({instance.cell}) is not a scan flip-flop")
            source, _ = scan_source(netlist, cells, trace, netlist.single_net(instance, "SCD"))
            if source is None or source is not previous:
                sys.exit(f"scan_chains: chain {chain} position {position} ({name}) takes its scan data from "
                         f"{source.name if source else 'no cell'}, not from {previous.name if previous else 'a scan input pad'}")
            previous = instance
            clock_pin = liberty.names_in(cell.children("ff")[0].get("clocked_on")).pop()
            polarities = {polarity for port, polarity in trace.sources(netlist.single_net(instance, clock_pin))
                          if port == arguments.clock}
            if len(polarities) != 1:
                sys.exit(f"scan_chains: {name} takes {arguments.clock} with polarities {sorted(polarities)}")
            edges.append("rise" if polarities.pop() > 0 else "fall")
        output_pad = netlist.instances.get(f"u_pad_scan_out_{chain}.u_cell")
        if output_pad is None or previous not in cone_sources(netlist, cells, trace, netlist.single_net(output_pad, "c2p")):
            sys.exit(f"scan_chains: scan_out[{chain}] is not reached from the chain's last flop {previous.name}")
        lengths.append(len(edges))
        falling.append(edges.count("fall"))
        delays.append(shift_delay(edges))
        print(f"scan_chains: chain {chain}: {len(edges)} flops, {edges.count('fall')} on the falling edge, "
              f"shift delay {delays[-1]} cycles")

    with open(arguments.output, "w") as output:
        output.write(f"// written by checks/scan_chains.py from {arguments.chains} and {arguments.netlist}\n")
        output.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        output.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam int CHAIN_FALLING [CHAIN_COUNT] = '{{{', '.join(map(str, falling))}}};\n")
        output.write(f"localparam int CHAIN_DELAY [CHAIN_COUNT] = '{{{', '.join(map(str, delays))}}};\n")


if __name__ == "__main__":
    main()
