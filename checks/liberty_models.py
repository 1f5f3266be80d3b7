#!/usr/bin/env python3

import argparse
import sys

import liberty
from netlist import Netlist


def verilog_name(name):
    return name if name.replace("_", "a").isalnum() and not name[0].isdigit() else f"\\{name} "


def pins_of(cell):
    return [pin for pin in cell.children("pin") if pin.get("direction", "").strip('"') != "internal"]


def table_rows(text, inputs, outputs):
    rows = []
    for row in text.replace("\\", " ").split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != len(outputs):
            raise ValueError(f"statetable row '{row.strip()}' does not match its inputs and outputs")
        rows.append(fields)
    return rows


def sequential_lines(cell, names):
    """Lines for the ff, latch or statetable group of a cell, in four states.

    An unknown clock, enable, clear or preset gives X unless every value the cell could take is the same.
    """
    lines = []
    for kind in ("ff", "latch"):
        for group in cell.children(kind):
            state, inverse = group.arguments
            names[state] = state
            names[inverse] = inverse
            clear = group.get("clear")
            preset = group.get("preset")
            lines.append(f"  reg {state};")
            lines.append(f"  wire {inverse};")
            conditions = []
            if clear:
                lines.append(f"  wire {state}_clear = {liberty.expression(clear, names)};")
                conditions.append(f"{state}_clear")
            if preset:
                lines.append(f"  wire {state}_preset = {liberty.expression(preset, names)};")
                conditions.append(f"{state}_preset")
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}
            inactive = " && ".join(f"{condition} === 1'b0" for condition in conditions) or "1'b1"
            if kind == "ff":
                lines.append(f"  wire {state}_clock = {liberty.expression(group.get('clocked_on'), names)};")
                lines.append(f"  wire {state}_next = {liberty.expression(group.get('next_state'), names)};")
                starts = []
                if conditions:
                    # a clear or preset that holds from the start of a run has no edge, so a pulse just after
                    # time zero takes it on its level, as the cell does; a register behind a closed clock gate
                    # would otherwise keep its random start through reset
                    lines.append(f"  reg {state}_start = 1'b0;")
                    lines.append("  initial begin")
                    lines.append(f"    #0.001 {state}_start = 1'b1;")
                    lines.append(f"    #0.001 {state}_start = 1'b0;")
                    lines.append("  end")
                    starts.append(f"{state}_start")
                events = " or ".join(f"posedge {name}" for name in [f"{state}_clock"] + conditions + starts)
                lines.append(f"  always @({events}) begin")
                taken = f"{inactive} && {state}_clock === 1'b1"
                assign = "<="
            else:
                lines.append(f"  wire {state}_enable = {liberty.expression(group.get('enable'), names)};")
                lines.append(f"  wire {state}_next = {liberty.expression(group.get('data_in'), names)};")
                lines.append("  always @* begin")
                taken = f"{inactive} && {state}_enable === 1'b1"
                assign = "="
            if clear and preset:
                lines.append(f"    if ({state}_clear === 1'b1 && {state}_preset === 1'b1)")
                lines.append(f"      {state} {assign} {both[group.get('clear_preset_var1', 'X')]};")
                lines.append(f"    else if ({state}_clear === 1'b1)")
            elif clear:
                lines.append(f"    if ({state}_clear === 1'b1)")
            elif preset:
                lines.append(f"    if ({state}_preset === 1'b1)")
            else:
                lines.append("    if (1'b0)")
            first_value = "1'b1" if preset and not clear else "1'b0"
            lines.append(f"      {state} {assign} {first_value};")
            if clear and preset:
                lines.append(f"    else if ({state}_preset === 1'b1)")
                lines.append(f"      {state} {assign} 1'b1;")
            if kind == "ff" and conditions:
                lines.append(f"    else if ({state}_start === 1'b1) begin")
                lines.append("    end")
            lines.append(f"    else if ({taken})")
            lines.append(f"      {state} {assign} {state}_next;")
            if kind == "latch":
                lines.append(f"    else if ({inactive} && {state}_enable === 1'b0) begin")
                lines.append("    end")
            agree = [f"{state} === {state}_next"]
            if clear:
                agree.append(f"{state} === 1'b0")
            if preset:
                agree.append(f"{state} === 1'b1")
            lines.append("    else")
            lines.append(f"      {state} {assign} ({' && '.join(agree)}) ? {state} : 1'bx;")
            lines.append("  end")
            if clear and preset:
                lines.append(f"  assign {inverse} = ({state}_clear === 1'b1 && {state}_preset === 1'b1) ? "
                             f"{both[group.get('clear_preset_var2', 'X')]} : ~{state};")
            else:
                lines.append(f"  assign {inverse} = ~{state};")
    for group in cell.children("statetable"):
        inputs = group.arguments[0].split()
        outputs = group.arguments[1].split()
        for output in outputs:
            names[output] = output
            lines.append(f"  reg {output};")
        lines.append("  always @* begin")
        first = True
        for row_inputs, _, row_outputs in table_rows(group.get("table"), inputs, outputs):
            terms = []
            for name, symbol in zip(inputs, row_inputs):
                if symbol in ("L", "H"):
                    terms.append(f"{names[name]} === 1'b{'1' if symbol == 'H' else '0'}")
                elif symbol != "-":
                    raise ValueError(f"{cell.arguments[0]}: statetable symbol {symbol} is not supported")
            keyword = "if" if first else "else if"
            condition = " && ".join(terms) or "1'b1"
            lines.append(f"    {keyword} ({condition}) begin")
            for output, symbol in zip(outputs, row_outputs):
                if symbol == "N":
                    continue
                value = {"L": "1'b0", "H": "1'b1", "X": "1'bx"}.get(symbol)
                if value is None:
                    raise ValueError(f"{cell.arguments[0]}: statetable symbol {symbol} is not supported")
                lines.append(f"      {output} = {value};")
            lines.append("    end")
            first = False
        lines.append("    else begin")
        for output in outputs:
            lines.append(f"      {output} = 1'bx;")
        lines.append("    end")
        lines.append("  end")
    return lines


def cell_model(cell):
    name = cell.arguments[0]
    pins = pins_of(cell)
    names = {pin.arguments[0]: verilog_name(pin.arguments[0]) for pin in pins}
    lines = [f"module {name} ({', '.join(names[pin.arguments[0]] for pin in pins)});"]
    for pin in pins:
        lines.append(f"  {pin.get('direction').strip(chr(34))} {names[pin.arguments[0]]};")
    lines.extend(sequential_lines(cell, names))
    for pin in pins:
        pin_name = pin.arguments[0]
        function = pin.get("function") or pin.get("state_function")
        direction = pin.get("direction").strip('"')
        if direction == "input" or not function:
            continue
        if pin_name in liberty.names_in(function):
            continue
        value = liberty.expression(function, names)
        three_state = pin.get("three_state")
        if three_state:
            value = f"({liberty.expression(three_state, names)}) ? 1'bz : {value}"
        lines.append(f"  assign {names[pin_name]} = {value};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Verilog models, in four states, of the Liberty cells that a netlist uses")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--external", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("--output", required=True)
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.libraries:
        for cell in liberty.read(path).children("cell"):
            cells.setdefault(cell.arguments[0], cell)

    netlist = Netlist(arguments.netlist)
    used = {}
    for instance in netlist.instances.values():
        used.setdefault(instance.cell, []).append(instance)

    lines = []
    physical = []
    for cell_name in sorted(used):
        if cell_name in arguments.external:
            continue
        if cell_name in cells:
            lines.extend(cell_model(cells[cell_name]))
            continue
        # a cell that no library describes, such as a bond pad, stands empty and drives nothing, so it may
        # touch only constants and the top's ports
        pins = set()
        for instance in used[cell_name]:
            for pin, connection in instance.pins.items():
                names = [token for token in connection if token[0].isalpha() or token[0] == "_"]
                if any(name not in netlist.ports for name in names):
                    sys.exit(f"liberty_models: {cell_name} is in no library, and {instance.name}.{pin} reaches the core")
                pins.add(pin)
        physical.append(cell_name)
        lines.append(f"module {cell_name} ({', '.join(sorted(pins))});")
        lines.extend(f"  input {pin};" for pin in sorted(pins))
        lines.append("endmodule")

    with open(arguments.output, "w") as output:
        output.write("// written by checks/liberty_models.py from the kit's Liberty files\n")
        output.write("`timescale 1ns / 1ps\n")
        output.write("\n".join(lines) + "\n")
    modelled = len([name for name in used if name in cells and name not in arguments.external])
    print(f"liberty_models: {len(netlist.instances)} instances, {modelled} cells from Liberty, "
          f"{len(physical)} without a library and left empty ({', '.join(physical) or 'none'})")


if __name__ == "__main__":
    main()
