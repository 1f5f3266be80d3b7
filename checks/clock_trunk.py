#!/usr/bin/env python3

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import LayoutError, cell_box, def_components, def_sections, net_connections, parse_routing, read_lef


def rules_of(statements, units):
    rules = {}
    for statement in statements:
        words = statement.split()
        layers = {}
        for position, word in enumerate(words):
            if word == "LAYER" and words[position - 1] == "+":
                entry = {}
                for key in ("WIDTH", "SPACING"):
                    rest = words[position + 2:]
                    stop = rest.index("+") if "+" in rest else len(rest)
                    if key in rest[:stop]:
                        entry[key.lower()] = int(rest[rest.index(key) + 1]) / units
                layers[words[position + 1]] = entry
        rules[words[1]] = layers
    return rules


def net_option(rest, keyword):
    for position, word in enumerate(rest[:-1]):
        if word == keyword and rest[position - 1] == "+":
            return rest[position + 1]
    return None


def distance(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return max(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pad", default="u_pad_clk_in.u_cell")
    parser.add_argument("--pad-pin", default="p2c")
    parser.add_argument("--root", default="clk_in_root", help="name prefix of the tree's root buffer")
    parser.add_argument("--layers", nargs="+", default=["Metal4", "Metal5"])
    parser.add_argument("--factor", type=float, default=2.0)
    parser.add_argument("--access", type=float, default=2.0, help="um of narrower or lower wire allowed at a pin")
    args = parser.parse_args()

    layers, _, macros = read_lef(args.lef)
    for name in args.layers:
        if name not in layers or layers[name]["width"] is None or layers[name]["spacing"] is None:
            raise LayoutError(f"the LEF gives no width or spacing for {name}")
    sections, units = def_sections(args.def_file, ["COMPONENTS", "NETS", "NONDEFAULTRULES"])
    components = def_components(sections["COMPONENTS"])
    rules = rules_of(sections["NONDEFAULTRULES"], units)

    # connectivity
    nets, net_of = {}, {}
    for statement in sections["NETS"]:
        name, connections, rest = net_connections(statement)
        nets[name] = (connections, rest)
        for connection in connections:
            net_of[connection] = name

    def direction(instance, pin):
        if instance == "PIN":
            return "PORT"
        return macros[components[instance]["master"]]["pins"][pin]["direction"]

    def sinks(net):
        return [(instance, pin) for instance, pin in nets[net][0] if direction(instance, pin) == "INPUT"]

    def output_net(instance):
        outputs = [net_of[(instance, pin)] for pin, entry in macros[components[instance]["master"]]["pins"].items()
                   if entry["direction"] == "OUTPUT" and (instance, pin) in net_of]
        if len(outputs) != 1:
            raise LayoutError(f"{instance} drives {len(outputs)} nets")
        return outputs[0]

    if args.pad not in components:
        raise LayoutError(f"no component {args.pad}")
    if (args.pad, args.pad_pin) not in net_of:
        raise LayoutError(f"{args.pad}/{args.pad_pin} is on no net")

    # trunk, from the pad to the root buffer or to the first cell whose output fans out
    trunk = []
    net = net_of[(args.pad, args.pad_pin)]
    end = None
    while end is None:
        loads = sinks(net)
        if len(loads) != 1:
            raise LayoutError(f"{net} fans out to {len(loads)} loads before any root buffer")
        trunk.append(net)
        cell = loads[0][0]
        if cell.startswith(args.root):
            end = (cell, "the tree's root buffer")
            break
        following = output_net(cell)
        if len(sinks(following)) > 1:
            end = (cell, f"the first branch, driving {len(sinks(following))} loads")
            break
        if len(trunk) > 20:
            raise LayoutError("no branch within 20 cells of the pad")
        net = following
    print(f"clock_tree: trunk {' '.join(trunk)} from {args.pad}/{args.pad_pin} to {end[0]} "
          f"({components[end[0]]['master']}), {end[1]}")

    misses = []

    # the nets' rule against the layers' least width and spacing
    for net in trunk:
        rule = net_option(nets[net][1], "NONDEFAULTRULE")
        if rule is None:
            print(f"clock_tree: {net} has no non-default rule")
            continue
        if rule not in rules:
            raise LayoutError(f"{net} names the rule {rule}, which the DEF does not define")
        for name in args.layers:
            entry = rules[rule].get(name, {})
            least = layers[name]
            width = entry.get("width", least["width"])
            spacing = entry.get("spacing", least["spacing"])
            text = (f"{name} width {width:.3f} um ({width / least['width']:.2f} x {least['width']:.3f}), "
                    f"spacing {spacing:.3f} um ({spacing / least['spacing']:.2f} x {least['spacing']:.3f})")
            print(f"clock_tree: rule {rule} {text}")
            if width < args.factor * least["width"] - 1e-6 or spacing < args.factor * least["spacing"] - 1e-6:
                misses.append(f"rule {rule} gives {text}")

    # every wire of the trunk
    access = round(args.access * units)
    totals = {}
    for net in trunk:
        connections, rest = nets[net]
        rule = net_option(rest, "NONDEFAULTRULE")
        ends = [cell_box(components[instance], macros, units) for instance, _ in connections if instance != "PIN"]
        pieces = parse_routing(rest)
        if not any(piece["kind"] == "wire" for piece in pieces):
            misses.append(f"{net} has no routed wire")

        def width_of(piece):
            layer = piece["layer"]
            if piece["rule"] == "TAPER" or rule is None:
                return layers[layer]["width"]
            if piece["rule"] is not None:
                return rules[piece["rule"]].get(layer, {}).get("width", layers[layer]["width"])
            return rules[rule].get(layer, {}).get("width", layers[layer]["width"])

        def drawn(piece, width):
            # a path's metal: its centre line grown by half its width on every side, the default extension
            if piece["kind"] == "rect":
                return piece["box"]
            half = width * units / 2
            (x0, y0), (x1, y1) = piece["points"]
            return (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)

        # the drawn metal of the wide pieces, by layer
        wide_metal = {}
        for piece in pieces:
            if piece["kind"] == "via" or piece["layer"] not in args.layers:
                continue
            width = width_of(piece)
            if piece["kind"] == "rect":
                box = piece["box"]
                width = min(box[2] - box[0], box[3] - box[1]) / units
            if width >= args.factor * layers[piece["layer"]]["width"] - 1e-6:
                wide_metal.setdefault(piece["layer"], []).append(drawn(piece, width))

        for piece in pieces:
            if piece["kind"] == "via":
                continue
            layer = piece["layer"]
            width = width_of(piece)
            if piece["kind"] == "rect":
                box = piece["box"]
                width = min(box[2] - box[0], box[3] - box[1]) / units
                corners = [box[:2], box[2:]]
                length = max(box[2] - box[0], box[3] - box[1]) / units
            else:
                corners = list(piece["points"])
                length = sum(abs(a - b) for a, b in zip(*corners)) / units
            wide = layer in args.layers and width >= args.factor * layers[layer]["width"] - 1e-6
            # a narrow piece whose whole metal lies inside a wide piece's metal on its layer narrows nothing
            box = drawn(piece, width)
            inside = not wide and any(outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and
                                      box[3] <= outer[3] for outer in wide_metal.get(layer, []))
            key = (layer, round(width, 3), "wide" if wide else "inside wide metal" if inside else "narrow")
            totals[key] = totals.get(key, 0.0) + length
            if wide:
                continue
            if inside:
                print(f"clock_tree: inside wide metal {net} {layer} {piece['kind']} {length:.3f} um at {width:.3f} um, "
                      f"({corners[0][0] / units:.3f}, {corners[0][1] / units:.3f})")
                continue
            # a narrower or lower piece is pin access only where it lies at a pin's cell
            near = all(min(distance(box, corner) for box in ends) <= access for corner in corners)
            where = f"({corners[0][0] / units:.3f}, {corners[0][1] / units:.3f})"
            if near and length <= args.access:
                print(f"clock_tree: pin access {net} {layer} {piece['kind']} {length:.3f} um at {width:.3f} um, {where}")
            else:
                misses.append(f"{net} {layer} {piece['kind']} {length:.3f} um at {width:.3f} um, {where}")

    wide_length = sum(length for key, length in totals.items() if key[2] == "wide")
    all_length = sum(totals.values())
    for (layer, width, kind), length in sorted(totals.items()):
        print(f"clock_tree: trunk {layer} at {width:.3f} um: {length:.3f} um" +
              (f", {kind}" if kind == "inside wide metal" else ""))
    print(f"clock_tree: trunk {wide_length:.3f} of {all_length:.3f} um on {' or '.join(args.layers)} "
          f"at {args.factor:g} x least width or more")
    if wide_length <= 0:
        misses.append("no trunk wire at the required width and layer")

    # past the root buffer to the first branch, for information
    if end[1].startswith("the tree's root"):
        net = output_net(end[0])
        steps = 0
        while len(sinks(net)) == 1 and steps < 20:
            cell = sinks(net)[0][0]
            following = output_net(cell)
            wires = [piece for piece in parse_routing(nets[net][1]) if piece["kind"] == "wire"]
            length = sum(sum(abs(a - b) for a, b in zip(*piece["points"])) for piece in wires) / units
            print(f"clock_tree: past the root, {net} runs {length:.1f} um to {cell}, whose output drives "
                  f"{len(sinks(following))} loads")
            net = following
            steps += 1

    for miss in misses:
        print(f"clock_tree: FAIL {miss}")
    if misses:
        return 1
    print("clock_tree: PASS trunk on the wide rule")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, KeyError, ValueError, IndexError, OSError) as error:
        print(f"clock_tree: FAIL cannot check the trunk: {type(error).__name__}: {error}")
        sys.exit(1)
