#!/usr/bin/env python3

import argparse
import fnmatch
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import liberty  # noqa: E402
from netlist import Netlist  # noqa: E402

# cells with no logic, such as bond pads on a pad's outer net
PASSIVE = {"bondpad_70x70"}
WIDTH = int(__import__('os').environ.get('ECO_CONES_WIDTH', 16384))
MASK = (1 << WIDTH) - 1


def python_function(text, names):
    """A Python expression over integers for a Liberty function; the result is masked by the caller."""
    verilog = liberty.expression(text, names)
    return verilog.replace("1'b0", "0").replace("1'b1", "-1")


def read_cells(paths):
    cells = {}
    for path in paths:
        for cell in liberty.read(path).children("cell"):
            pins = {}
            outputs = {}
            for bus in cell.children("bus"):
                pins[bus.arguments[0].strip('"')] = bus.get("direction", "").strip('"')
            for pin in cell.children("pin"):
                direction = pin.get("direction", "").strip('"')
                name = pin.arguments[0].strip('"')
                pins[name] = direction
                if direction == "output" and pin.get("function"):
                    outputs[name] = pin.get("function").strip('"')
            states = []
            for kind in ("ff", "latch"):
                for group in cell.children(kind):
                    states += [argument.strip('"') for argument in group.arguments]
            sequential = bool(states) or bool(cell.children("statetable"))
            names = {pin: f"v['{pin}']" for pin in pins}
            names.update({state: f"v['{state}']" for state in states})
            code = {}
            reads = {}
            for pin, function in outputs.items():
                code[pin] = compile(python_function(function, names), f"{cell.arguments[0]}.{pin}", "eval")
                reads[pin] = [name for name in liberty.names_in(function) if name in pins]
            cells[cell.arguments[0].strip('"')] = {"pins": pins, "outputs": code, "reads": reads, "states": states,
                                                    "sequential": sequential}
    return cells


def bits(connection):
    """The nets of a pin's connection, most significant first; None for a constant bit."""
    tokens = [token for token in connection if token not in ("{", "}")]
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ",":
            index += 1
            continue
        if token[0].isdigit():
            width = int(token.split("'")[0]) if "'" in token else 1
            nets += [None] * width
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                nets += [f"{token}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                nets.append(f"{token}[{tokens[index + 2]}]")
                index += 4
            continue
        nets.append(token)
        index += 1
    return nets


def read_macros(paths):
    """Pin directions of macros, whose outputs are free leaves."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        name = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        pins = {}
        for match in re.finditer(r"\b(?:bus|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", text):
            pins.setdefault(match.group(1), match.group(2))
        cells[name] = {"pins": pins, "outputs": {}, "reads": {}, "states": [], "sequential": True}
    return cells


HELD = {}


def leaf_value(name):
    if name in HELD:
        return HELD[name]
    return random.Random(name).getrandbits(WIDTH)


class Design:
    """Signatures of every net of a flat netlist, with registers, latches, macros and ports as free leaves."""

    def __init__(self, path, cells):
        self.netlist = Netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance in self.netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None and (not instance.pins or instance.cell in PASSIVE):
                continue
            if cell is None:
                sys.exit(f"eco_cones: {instance.cell} of {instance.name} is in no Liberty file given")
            for pin, connection in instance.pins.items():
                nets = bits(connection)
                output = cell["pins"].get(pin) == "output"
                for position, net in enumerate(nets):
                    if net is None:
                        continue
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if output:
                        self.driver[net] = (instance.name, key)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, key))
        self.values = {}

    def cut(self, instance):
        cell = self.cells[instance.cell]
        return cell["sequential"] or not cell["outputs"] or instance.cell.startswith("sg13g2_IOPad")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = leaf_value(f"net:{current}")
                stack.pop()
                continue
            name, pin = self.driver[current]
            instance = self.netlist.instances[name]
            cell = self.cells[instance.cell]
            if self.cut(instance) and not cell["sequential"] or pin not in cell["outputs"]:
                self.values[current] = leaf_value(f"pin:{name}/{pin}")
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin in cell["reads"][pin]:
                input_net = self.netlist.single_net(instance, input_pin)
                if input_net is None:
                    connection = instance.pins.get(input_pin)
                    bit = connection[0] if connection else "0"
                    inputs[input_pin] = -1 if bit.endswith("1") else 0
                elif input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                stack += missing
                continue
            for state in cell["states"]:
                seed = leaf_value(f"state:{name}")
                inputs[state] = seed if state == cell["states"][0] else ~seed
            self.values[current] = eval(cell["outputs"][pin], {}, {"v": inputs}) & MASK
            stack.pop()
        return self.values[net]

    def pin_net(self, name, pin):
        instance = self.netlist.instances[name]
        base = pin.split("[")[0]
        if base not in instance.pins:
            return None
        nets = bits(instance.pins[base])
        if base == pin:
            return nets[0] if len(nets) == 1 else None
        return nets[len(nets) - 1 - int(pin.split("[")[1].rstrip("]"))]

    def constant(self, name, pin):
        connection = self.netlist.instances[name].pins.get(pin.split("[")[0])
        if not connection:
            return None
        return -1 & MASK if "".join(connection).endswith("1") else 0

    def input_pins(self, name):
        instance = self.netlist.instances[name]
        pins = []
        for pin, connection in instance.pins.items():
            if self.cells[instance.cell]["pins"].get(pin) != "input":
                continue
            nets = bits(connection)
            pins += [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - position}]" for position in range(len(nets))]
        return pins


def main():
    parser = argparse.ArgumentParser(description="Changed register cones between a routed netlist and a resynthesised one, and the patch that copies them")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--beside", action="append", default=[],
                        help="REGISTER=TERM,BIT: add TERM and BIT at the register's D pin beside its old cone")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ignore", action="append", default=[], help="INSTANCE pattern whose inputs are not compared")
    parser.add_argument("--hold", action="append", default=[], help="INSTANCE/PIN=0 or 1: an output held, in both netlists")
    parser.add_argument("--macro", action="append", default=[], help="a macro's Liberty file, for its pin directions")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    for entry in arguments.hold:
        pin, level = entry.split("=")
        HELD[f"pin:{pin}"] = MASK if level == "1" else 0
    cells = read_cells(arguments.liberty)
    cells.update(read_macros(arguments.macro))
    old = Design(arguments.old, cells)
    new = Design(arguments.new, cells)

    # compare points: every input pin of a register, latch, clock gate, macro or pad that both netlists hold
    changed = []
    added = []
    for name, instance in new.netlist.instances.items():
        if not new.cut(instance) or any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.ignore):
            continue
        if name not in old.netlist.instances:
            if cells.get(instance.cell, {}).get("sequential"):
                added.append(name)
                continue
            sys.exit(f"eco_cones: {name} ({instance.cell}) is new and is no register")
        for pin in new.input_pins(name):
            new_net = new.pin_net(name, pin)
            old_net = old.pin_net(name, pin)
            new_value = new.value(new_net) if new_net else new.constant(name, pin)
            old_value = old.value(old_net) if old_net else old.constant(name, pin)
            if new_value != old_value:
                changed.append((name, pin))
    removed = [name for name, instance in old.netlist.instances.items()
               if name not in new.netlist.instances and cells.get(instance.cell, {}).get("sequential")
               and "$_" in name]

    # old nets by signature, the candidates where a copied cone stops
    by_value = {}
    for net in list(old.driver):
        by_value.setdefault(old.value(net), []).append(net)

    copies = {}
    cells_out = []
    stops = {}

    def copy(net):
        if net in copies:
            return copies[net]
        name, pin = new.driver.get(net, (None, None))
        if name is not None and new.cut(new.netlist.instances[name]):
            if name in old.netlist.instances:
                copies[net] = ("old", [old.pin_net(name, pin)])
            else:
                copies[net] = ("new", net)
            return copies[net]
        value = new.value(net)
        if value in by_value:
            stops[net] = by_value[value]
            copies[net] = ("old", by_value[value])
            return copies[net]
        if name is None:
            sys.exit(f"eco_cones: {net} has no driver and no equal in the routed netlist")
        instance = new.netlist.instances[name]
        connections = {}
        for input_pin, direction in cells[instance.cell]["pins"].items():
            input_net = new.pin_net(name, input_pin)
            if direction == "input" and input_net is not None:
                connections[input_pin] = copy(input_net)
        output = f"eco1_net_{len(cells_out)}"
        cells_out.append((f"eco1_cell_{len(cells_out)}", instance.cell, connections, pin, output))
        copies[net] = ("new", output)
        return copies[net]

    beside = {}
    for entry in arguments.beside:
        register, terms = entry.split("=")
        term, bit = terms.split(",")
        beside[register] = (term, bit)

    targets = []
    for name, pin in changed:
        register = name.split("$")[0]
        if register in beside and pin == "D":
            term, bit = beside[register]
            old_value = old.value(old.pin_net(name, "D"))
            term_value = new.value(term)
            bit_value = new.value(bit)
            if old_value | (term_value & bit_value) != new.value(new.pin_net(name, "D")):
                sys.exit(f"eco_cones: {name}/D is not its old cone or {term} and {bit}")
            term_source = copy(term)
            bit_source = copy(bit)
            output = f"eco1_net_{len(cells_out)}"
            cells_out.append((f"eco1_cell_{len(cells_out)}", "sg13g2_a21o_1",
                              {"A1": term_source, "A2": bit_source, "B1": ("old", [old.pin_net(name, "D")])},
                              "X", output))
            targets.append((name, pin, ("new", output)))
        else:
            targets.append((name, pin, copy(new.pin_net(name, pin))))
    for name in added:
        instance = new.netlist.instances[name]
        for pin in instance.pins:
            if cells[instance.cell]["pins"].get(pin) == "input" and pin != "CLK":
                targets.append((name, pin, copy(new.pin_net(name, pin))))

    def tcl_source(source):
        kind, nets = source
        return f"{{{kind} {{{' '.join('{' + net + '}' for net in nets)}}}}}" if kind == "old" else f"{{new {{{nets}}}}}"

    with open(arguments.tcl, "w") as handle:
        handle.write("# written by flow/eco_cones.py from the routed and the resynthesised netlists\n")
        handle.write("set eco_new_registers {\n")
        for name in added:
            instance = new.netlist.instances[name]
            output = [(pin, new.pin_net(name, pin)) for pin in instance.pins if cells[instance.cell]["pins"].get(pin) == "output"]
            handle.write(f"  {{{{{name}}} {instance.cell} {{{' '.join(f'{pin} {{{net}}}' for pin, net in output)}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_cells {\n")
        for cell_name, master, connections, pin, output in cells_out:
            pins = " ".join(f"{input_pin} {tcl_source(source)}" for input_pin, source in sorted(connections.items()))
            handle.write(f"  {{{cell_name} {master} {pin} {output} {{{pins}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_targets {\n")
        for name, pin, source in targets:
            handle.write(f"  {{{{{name}}} {pin} {tcl_source(source)}}}\n")
        handle.write("}\n")

    with open(arguments.report, "w") as handle:
        handle.write(f"registers and pins whose next-state cone differs: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new registers: {len(added)}\n")
        for name in added:
            handle.write(f"  {name} ({new.netlist.instances[name].cell})\n")
        handle.write(f"registers of the routed netlist missing from the new one: {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name}\n")
        handle.write(f"cells to add: {len(cells_out)}\n")
        for cell_name, master, connections, pin, output in cells_out:
            handle.write(f"  {cell_name} {master}\n")
        handle.write(f"cones stop at {len(stops)} nets equal to routed nets\n")
    print(open(arguments.report).read(), end="")
    if removed:
        sys.exit("eco_cones: FAIL the new netlist lacks registers of the routed one")


if __name__ == "__main__":
    main()
