#!/usr/bin/env python3

import argparse
import csv
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_reader import (LayoutError, def_components, def_sections, def_vias, net_connections, parse_routing,
                           read_lef, transform)

# node coordinates in the solver's files carry four decimals
TOLERANCE = 0.0006
BUCKET = 20.0
# the solver joins a via to the nearest nodes of its two metals, which can lie a node pitch away
VIA_REACH = 10.0


class Grid:
    """Rectangles in um, found by the point they contain."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, entry):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                self.buckets[(i, j)].append((box, entry))

    def at(self, point):
        x, y = point
        return [(box, entry) for box, entry in self.buckets.get((int(x // BUCKET), int(y // BUCKET)), ())
                if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]

    def near(self, point, reach):
        x, y = point
        found = {}
        for i in range(int((x - reach) // BUCKET), int((x + reach) // BUCKET) + 1):
            for j in range(int((y - reach) // BUCKET), int((y + reach) // BUCKET) + 1):
                for box, entry in self.buckets.get((i, j), ()):
                    if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                        found[id(entry)] = (box, entry)
        return list(found.values())

    def within(self, box):
        found = {}
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                for other, entry in self.buckets.get((i, j), ()):
                    if other[0] <= box[2] and other[2] >= box[0] and other[1] <= box[3] and other[3] >= box[1]:
                        found[id(entry)] = entry
        return list(found.values())


def inside(box, point):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def wire_box(piece, units):
    (x1, y1), (x2, y2) = piece["points"]
    half = piece["width"] / 2
    if y1 == y2:
        return (min(x1, x2) / units, (y1 - half) / units, max(x1, x2) / units, (y1 + half) / units)
    if x1 == x2:
        return ((x1 - half) / units, min(y1, y2) / units, (x1 + half) / units, max(y1, y2) / units)
    raise LayoutError(f"a special wire that is not straight: {piece['points']}")


def across(box, start, end):
    """Width of a box across the direction from start to end; its narrower side for a slanted step."""
    if abs(start[1] - end[1]) < TOLERANCE:
        return box[3] - box[1]
    if abs(start[0] - end[0]) < TOLERANCE:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--currents", required=True, help="folder of the solver's NET.current.csv files")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.60)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--table", help="file for the worst steps and vias of each layer")
    args = parser.parse_args()
    if args.worst < 1:
        parser.error("--worst is one or more")

    # limits, read from the technology LEF: mA per um of width on routing layers and mA per cut on via layers
    technology, _, _ = read_lef([args.tech_lef])
    limits = {name: layer["dc_average"] for name, layer in technology.items() if layer["dc_average"] is not None}
    levels = {name: layer["level"] for name, layer in technology.items()}

    def share_of(amperes, layer, size):
        if layer not in limits:
            raise LayoutError(f"the technology LEF gives {layer} no DC current limit")
        return args.scale * amperes * 1e3 / (limits[layer] * size)

    print("current_density: DC limits from " + args.tech_lef + ": " +
          ", ".join(f"{name} {value:g} mA/{'cut' if technology[name]['type'] == 'CUT' else 'um'}"
                    for name, value in limits.items()))

    _, lef_vias, macros = read_lef(args.lef)
    sections, units = def_sections(args.def_file, ["VIAS", "COMPONENTS", "SPECIALNETS"])
    vias = dict(lef_vias)
    vias.update(def_vias(sections["VIAS"], units))
    components = def_components(sections["COMPONENTS"])

    # instances by their outline
    cells = Grid()
    for name, component in components.items():
        master = macros.get(component["master"])
        if master is None or master["size"] is None or component["place"] is None:
            continue
        x, y, orient = component["place"]
        width, height = master["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.add((x / units, y / units, x / units + width, y / units + height), name)

    failures = []
    table = []
    pad_table = []
    pad_worst = {}
    for net in args.nets:
        statement = next((text for text in sections["SPECIALNETS"] if text.split()[1] == net), None)
        if statement is None:
            raise LayoutError(f"the DEF has no special net {net}")
        _, connections, rest = net_connections(statement)
        global_pins = {pin for instance, pin in connections if instance == "*"}
        own_pins = {(instance, pin) for instance, pin in connections if instance != "*"}

        # the net's wires and vias
        wires = defaultdict(Grid)
        via_grid = defaultdict(Grid)
        via_list = []
        wire_list = []
        for piece in parse_routing(rest):
            if piece["kind"] == "wire":
                box = wire_box(piece, units)
                entry = {"box": box, "layer": piece["layer"], "shape": piece["shape"], "current": 0.0}
                wire_list.append(entry)
                wires[piece["layer"]].add(box, entry)
            elif piece["kind"] == "rect":
                box = tuple(value / units for value in piece["box"])
                entry = {"box": box, "layer": piece["layer"], "shape": piece["shape"], "current": 0.0}
                wire_list.append(entry)
                wires[piece["layer"]].add(box, entry)
            else:
                if piece["count"] != 1:
                    raise LayoutError(f"via arrays of {net} are not read")
                definition = vias.get(piece["via"])
                if definition is None:
                    raise LayoutError(f"via {piece['via']} of {net} is defined nowhere")
                metals = [layer for layer in definition["rects"] if technology[layer]["type"] == "ROUTING"]
                cut = [layer for layer in definition["rects"] if technology[layer]["type"] == "CUT"]
                if len(metals) != 2 or len(cut) != 1:
                    raise LayoutError(f"via {piece['via']} does not join two metals through one cut layer")
                x, y = (value / units for value in piece["point"])
                rects = [rect for layer in metals for rect in definition["rects"][layer]]
                box = (x + min(rect[0] for rect in rects), y + min(rect[1] for rect in rects),
                       x + max(rect[2] for rect in rects), y + max(rect[3] for rect in rects))
                entry = {"box": box, "centre": (x, y), "via": piece["via"], "metals": metals, "cut": cut[0],
                         "cuts": len(definition["rects"][cut[0]]), "current": 0.0, "rows": 0, "shape": piece["shape"]}
                via_list.append(entry)
                via_grid[frozenset(metals)].add(box, entry)

        pin_cache = {}

        def pin_shapes(instance, layer):
            """Supply pin rectangles of an instance on this net and layer, in um."""
            key = (instance, layer)
            if key not in pin_cache:
                component = components[instance]
                master = macros[component["master"]]
                found = []
                for pin, entry in master["pins"].items():
                    if (instance, pin) not in own_pins and not (pin in global_pins and entry["use"] in ("POWER", "GROUND")):
                        continue
                    for shape_layer, rect in entry["shapes"]:
                        if shape_layer != layer:
                            continue
                        corners = [transform((round(rect[0] * units), round(rect[1] * units)), component, macros, units),
                                   transform((round(rect[2] * units), round(rect[3] * units)), component, macros, units)]
                        found.append((min(corner[0] for corner in corners) / units, min(corner[1] for corner in corners) / units,
                                      max(corner[0] for corner in corners) / units, max(corner[1] for corner in corners) / units))
                pin_cache[key] = (found, master["class"] or "")
            return pin_cache[key]

        def width_at(layer, point, start, end):
            """Widest conductor at a node: the net's wires, else the supply pins of the cells there."""
            best = None
            for box, entry in wires[layer].at(point):
                width = across(box, start, end)
                if best is None or width > best[0]:
                    best = (width, "grid", entry)
            if best is not None:
                return best
            for box, instance in cells.at(point):
                shapes, kind = pin_shapes(instance, layer)
                for rect in shapes:
                    if inside(rect, point):
                        width = across(rect, start, end)
                        sort = ("pad pin" if kind.startswith(("PAD", "COVER")) else "macro pin" if kind.startswith("BLOCK")
                                else "cell pin")
                        if best is None or width > best[0]:
                            best = (width, sort, instance)
            return best

        # steps of the solver
        path = Path(args.currents) / f"{net}.current.csv"
        worst_steps = defaultdict(list)
        layer_worst = {}
        unmatched = []
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader)
            if [name.strip() for name in header] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                                                    "Node1 X location", "Node1 Y location", "Current"]:
                raise LayoutError(f"{path} has the columns {header}, not those of the solver's current file")
            for row in reader:
                rows += 1
                layer0, layer1 = row[0], row[3]
                start = (float(row[1]), float(row[2]))
                end = (float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
                if layer0 == layer1:
                    first = width_at(layer0, start, start, end)
                    second = width_at(layer0, end, start, end)
                    if first is None or second is None:
                        unmatched.append(row)
                        continue
                    width, sort, _ = min(first, second, key=lambda item: item[0])
                    for side in (first, second):
                        if side[1] == "grid":
                            side[2]["current"] = max(side[2]["current"], amperes)
                    share = share_of(amperes, layer0, width)
                    item = (share, f"{layer0} {sort} step ({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f}), "
                            f"{amperes * 1e3:.4g} mA over {width:.3f} um")
                    key = (layer0, sort)
                    if key not in layer_worst or share > layer_worst[key][0]:
                        layer_worst[key] = item
                    steps = worst_steps[layer0]
                    if len(steps) < args.worst or share > steps[-1][0]:
                        steps.append(item)
                        steps.sort(key=lambda entry: -entry[0])
                        del steps[args.worst:]
                else:
                    # the solver joins every node of the lower metal in a via to every node of the upper one, so a
                    # via's current is the sum of its steps
                    grid = via_grid[frozenset((layer0, layer1))]
                    middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                    touching = {id(entry): entry for _, entry in grid.at(start) + grid.at(end)}
                    both = [entry for entry in touching.values() if inside(entry["box"], start) and inside(entry["box"], end)]
                    candidates = both or list(touching.values()) or [entry for _, entry in grid.near(middle, VIA_REACH)]
                    if not candidates:
                        unmatched.append(row)
                        continue
                    entry = min(candidates, key=lambda item: (item["centre"][0] - middle[0]) ** 2
                                + (item["centre"][1] - middle[1]) ** 2)
                    entry["current"] += amperes
                    entry["rows"] += 1
        if rows == 0:
            raise LayoutError(f"{path} holds no step")
        print(f"current_density: {net} {rows} steps from {path}, {len(wire_list)} wires and {len(via_list)} vias in the layout")
        if unmatched:
            kinds = defaultdict(int)
            for row in unmatched:
                kinds[(row[0], row[3])] += 1
            print(f"current_density: {net} steps on nothing of the layout: " +
                  ", ".join(f"{below}-{above} {count}" for (below, above), count in sorted(kinds.items())))
            failures.append(f"{net}: {len(unmatched)} steps lie on no wire, via or supply pin of the layout, "
                            f"first {','.join(unmatched[0])}")

        # vias
        for entry in via_list:
            if entry["rows"] == 0:
                continue
            share = share_of(entry["current"], entry["cut"], entry["cuts"])
            item = (share, f"{entry['cut']} via {entry['via']} at ({entry['centre'][0]:.3f}, {entry['centre'][1]:.3f}), "
                    f"{entry['current'] * 1e3:.4g} mA over {entry['cuts']} cuts")
            key = (entry["cut"], "grid")
            if key not in layer_worst or share > layer_worst[key][0]:
                layer_worst[key] = item
            steps = worst_steps[entry["cut"]]
            steps.append(item)
            steps.sort(key=lambda value: -value[0])
            del steps[args.worst:]
        unused = sum(1 for entry in via_list if entry["rows"] == 0)
        if unused:
            print(f"current_density: {net} {unused} vias carry no step of the solver")

        # the standard cells' own pin fingers are the library's, and are shown without a verdict
        for (layer, sort), (share, text) in sorted(layer_worst.items(), key=lambda item: (levels[item[0][0]], item[0][1])):
            verdict = "NOTE" if sort == "cell pin" else "PASS" if share < args.share else "FAIL"
            bar = "not judged" if verdict == "NOTE" else f"under {100 * args.share:g}%"
            print(f"current_density: {verdict} {net} {layer} {sort}: {100 * share:.2f}% of the DC limit at {args.scale:g} x "
                  f"({bar}), {text}")
            if verdict == "FAIL":
                failures.append(f"{net} {layer} {sort} at {100 * share:.2f}%")
        for layer in sorted(worst_steps, key=lambda name: levels[name]):
            for share, text in worst_steps[layer]:
                table.append((net, layer, share, text))

        # pad connections: the wires that reach into a supply pad, and the pad's pin under them
        pads = defaultdict(list)
        for entry in wire_list:
            if entry["shape"] in ("RING", "FOLLOWPIN"):
                continue
            box = entry["box"]
            for point in ((box[0] - 1, box[1] - 1), (box[2] + 1, box[3] + 1)):
                for _, instance in cells.at(point):
                    kind = macros[components[instance]["master"]]["class"] or ""
                    if kind.startswith("PAD") and entry not in pads[instance]:
                        pads[instance].append(entry)
        if not pads:
            failures.append(f"{net}: no wire reaches a supply pad")
        for instance, straps in sorted(pads.items()):
            under = {}
            for entry in straps:
                box = entry["box"]
                shapes, _ = pin_shapes(instance, entry["layer"])
                under[id(entry)] = [rect for rect in shapes
                                    if rect[0] <= box[2] and rect[2] >= box[0] and rect[1] <= box[3] and rect[3] >= box[1]]

            # a wire that meets no pin on its own layer brings its current through a via to a wire that does, and the
            # solver may have fed the grid at that wire's end, so its table can show the via and pin idle
            def landing(entry):
                for pair, grid in via_grid.items():
                    if entry["layer"] not in pair:
                        continue
                    for via in grid.within(entry["box"]):
                        if not inside(entry["box"], via["centre"]):
                            continue
                        other = next(layer for layer in via["metals"] if layer != entry["layer"])
                        for target in straps:
                            if target["layer"] == other and under[id(target)] and inside(target["box"], via["centre"]):
                                return via, target
                return None

            landed = defaultdict(float)
            through = {}
            loose = []
            for entry in straps:
                if under[id(entry)]:
                    continue
                found = landing(entry)
                if found is None:
                    loose.append(entry)
                    continue
                via, target = found
                landed[id(target)] += entry["current"]
                through.setdefault(id(via), [via, 0.0])[1] += entry["current"]
            for entry in loose:
                box = entry["box"]
                message = (f"{net} pad {instance}: its {entry['layer']} wire ({box[0]:.3f}, {box[1]:.3f}) to "
                           f"({box[2]:.3f}, {box[3]:.3f}) meets its pin on no layer")
                failures.append(message)
                print(f"current_density: FAIL {message}")

            # every part of the connection: the wires that meet the pin, the stubs that a via lands on, the vias,
            # and the pin itself
            parts = []
            for via, current in through.values():
                amperes = max(via["current"], current)
                parts.append((share_of(amperes, via["cut"], via["cuts"]), via["cut"],
                              f"{via['cut']} via {via['via']} at ({via['centre'][0]:.3f}, {via['centre'][1]:.3f}), "
                              f"{amperes * 1e3:.4g} mA over {via['cuts']} cuts"))
            stubs = {id(target) for entry in straps if not under[id(entry)] for found in [landing(entry)] if found
                     for target in [found[1]]}
            pins = defaultdict(lambda: [0.0, 0.0])
            for entry in straps:
                box = entry["box"]
                along_x = box[2] - box[0] >= box[3] - box[1]
                width = box[3] - box[1] if along_x else box[2] - box[0]
                current = max(entry["current"], landed[id(entry)])
                sort = "stub" if id(entry) in stubs else "wire to pin" if under[id(entry)] else "wire to via"
                parts.append((share_of(current, entry["layer"], width), entry["layer"],
                              f"{entry['layer']} {sort} ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}), "
                              f"{current * 1e3:.4g} mA over {width:.3f} um"))
                if under[id(entry)]:
                    pin = pins[entry["layer"]]
                    pin[0] += current
                    pin[1] = max([pin[1]] + [(rect[3] - rect[1]) if along_x else (rect[2] - rect[0])
                                             for rect in under[id(entry)]])
            if sum(current for current, _ in pins.values()) <= 0:
                failures.append(f"{net}: the {len(straps)} wires at {instance} bring no current to its pin")
                print(f"current_density: FAIL {net} pad {instance}: its {len(straps)} wires bring no current to its pin")
                continue
            # the pad's pin takes the current of all its wires on a layer, across its width along the pad's edge
            pin_shares = {layer: share_of(current, layer, width) for layer, (current, width) in pins.items()}
            strap_share = max(share for share, _, _ in parts)
            for layer, (current, width) in pins.items():
                parts.append((pin_shares[layer], layer, f"{layer} pin, {current * 1e3:.4g} mA across {width:.1f} um"))
            verdict = "PASS" if not loose and max(share for share, _, _ in parts) < args.share else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{net} pad {instance}")
            pin_text = ", ".join(f"{current * 1e3:.4g} mA across {width:.1f} um of {layer}, {100 * pin_shares[layer]:.2f}%"
                                 for layer, (current, width) in sorted(pins.items()))
            vias_text = f" and {len(through)} vias" if through else ""
            print(f"current_density: {verdict} {net} pad {instance} ({components[instance]['master']}): {len(straps)} wires"
                  f"{vias_text}, worst {100 * strap_share:.2f}%, pin {pin_text}")
            parts.sort(key=lambda part: (levels[part[1]], part[2]))
            for share, layer, text in parts:
                pad_table.append((net, layer, share, f"pad {instance} {text}"))
                if net not in pad_worst or share > pad_worst[net][0]:
                    pad_worst[net] = (share, layer, f"pad {instance} {text}")
        if net not in pad_worst:
            failures.append(f"{net}: no pad connection was measured")
            continue
        share, layer, text = pad_worst[net]
        print(f"current_density: worst pad connection {net}: {100 * share:.2f}% of the DC limit at {args.scale:g} x, "
              f"{text}")

    for net, layer, share, text in table:
        print(f"current_density: worst {net} {layer} {100 * share:.2f}% {text}")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("net\tlayer\tshare_pct\titem\n")
            for net, layer, share, text in table + pad_table:
                stream.write(f"{net}\t{layer}\t{100 * share:.3f}\t{text}\n")
            for net, (share, layer, text) in sorted(pad_worst.items()):
                stream.write(f"{net}\t{layer}\t{100 * share:.3f}\tworst pad connection: {text}\n")
    for failure in failures:
        print(f"current_density: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, KeyError, ValueError, IndexError, OSError, StopIteration) as error:
        print(f"current_density: FAIL cannot judge the current density: {type(error).__name__}: {error}")
        sys.exit(1)
