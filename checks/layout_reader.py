import re
from pathlib import Path

ROTATED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


def lef_number(text):
    try:
        return float(text)
    except ValueError:
        raise LayoutError(f"not a number in LEF: {text}") from None


def read_lef(paths):
    """Layers, fixed vias and macros of the given LEF files."""
    layers, vias, macros = {}, {}, {}
    for path in paths:
        lines = Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split("#")[0].split()
            index += 1
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                while index < len(lines) and lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                    index += 1
            elif words[0] == "LAYER" and len(words) == 2:
                index = layer_block(lines, index, words[1], layers)
            elif words[0].upper() == "VIA" and len(words) >= 2:
                index = via_block(lines, index, words[1], vias)
            elif words[0] == "MACRO" and len(words) == 2:
                index = macro_block(lines, index, words[1], macros)
    return layers, vias, macros


def block_lines(lines, index, name):
    body = []
    while index < len(lines):
        words = lines[index].split("#")[0].split()
        index += 1
        if words[:2] == ["END", name]:
            return body, index
        body.append(words)
    raise LayoutError(f"LEF block {name} has no END")


def layer_block(lines, index, name, layers):
    body, index = block_lines(lines, index, name)
    layer = {"name": name, "type": None, "width": None, "spacing": None, "dc_average": None, "level": len(layers)}
    table = False
    for words in body:
        if not words:
            continue
        if words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "SPACINGTABLE":
            table = True
        elif words[0] == "WIDTH" and table:
            # the table's first row holds the least spacing of the layer
            if layer["spacing"] is None:
                layer["spacing"] = min(lef_number(value) for value in words[2:] if value != ";")
            if words[-1] == ";":
                table = False
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
            layer["width"] = lef_number(words[1])
        elif words[0] == "SPACING" and len(words) == 3 and words[2] == ";":
            value = lef_number(words[1])
            layer["spacing"] = value if layer["spacing"] is None else min(layer["spacing"], value)
        elif words[0] == "DCCURRENTDENSITY":
            if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                raise LayoutError(f"layer {name}: DCCURRENTDENSITY is not one average value: {' '.join(words)}")
            layer["dc_average"] = lef_number(words[2])
    layers[name] = layer
    return index


def via_block(lines, index, name, vias):
    body, index = block_lines(lines, index, name)
    rects, current = {}, None
    for words in body:
        if words[:1] == ["LAYER"]:
            current = words[1]
            rects.setdefault(current, [])
        elif words[:1] == ["RECT"] and current is not None:
            rects[current].append(tuple(lef_number(value) for value in words[1:5]))
    vias[name] = {"rects": rects}
    return index


def macro_block(lines, index, name, macros):
    body, index = block_lines(lines, index, name)
    macro = {"class": None, "size": None, "pins": {}}
    pin, port_layer = None, None
    for words in body:
        if not words:
            continue
        if words[0] == "CLASS" and pin is None:
            macro["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            macro["size"] = (lef_number(words[1]), lef_number(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            port_layer = words[1]
        elif pin is not None and words[0] == "RECT":
            values = [lef_number(value) for value in words[1:] if value != ";"]
            pin["shapes"].append((port_layer, tuple(values[-4:])))
    macros[name] = macro
    return index


def def_sections(path, names):
    """Statements of the named DEF sections, each as one string, with the file's units."""
    wanted = set(names)
    found = {name: [] for name in names}
    units = None
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if text == f"END {section}":
                if pending:
                    raise LayoutError(f"{path}: unfinished statement in {section}")
                section = None
                continue
            pending.append(text)
            if text.endswith(";"):
                found[section].append(" ".join(pending))
                pending = []
    if units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    return found, units


def def_components(statements):
    components = {}
    for statement in statements:
        words = statement.split()
        name, master = words[1], words[2]
        place = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
        components[name] = {"master": master, "place": place}
    return components


def cell_box(component, macros, units):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def transform(point, component, macros, units):
    """A point of a macro's own frame, in the design's frame."""
    x, y, orient = component["place"]
    width, height = (round(value * units) for value in macros[component["master"]]["size"])
    px, py = point
    placed = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return (x + placed[0], y + placed[1])


def def_vias(statements, units):
    """Vias of a DEF's VIAS section: the rectangles of each layer around the via's origin, in um."""
    vias = {}
    for statement in statements:
        words = statement.split()
        name = words[1]
        options = {}
        rects = {}
        position = 2
        while position < len(words) and words[position] != ";":
            if words[position] != "+":
                raise LayoutError(f"via {name}: unexpected {words[position]}")
            keyword = words[position + 1]
            position += 2
            if keyword == "RECT":
                layer = words[position]
                values = [int(value) / units for value in words[position + 1:position + 9] if value not in "()"]
                rects.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                                    max(values[0], values[2]), max(values[1], values[3])))
                position += 7
                continue
            values = []
            while position < len(words) and words[position] not in ("+", ";"):
                values.append(words[position])
                position += 1
            options[keyword] = values
        if "VIARULE" in options:
            if "PATTERN" in options:
                raise LayoutError(f"via {name}: cut patterns are not read")
            bottom, cut, top = options["LAYERS"]
            cut_x, cut_y = (int(value) / units for value in options["CUTSIZE"])
            space_x, space_y = (int(value) / units for value in options["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) / units for value in options["ENCLOSURE"])
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) / units for value in options.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) / units for value in options.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            array = (-width / 2 + origin_x, -height / 2 + origin_y, width / 2 + origin_x, height / 2 + origin_y)
            cuts = []
            for row in range(rows):
                for column in range(columns):
                    x = array[0] + column * (cut_x + space_x)
                    y = array[1] + row * (cut_y + space_y)
                    cuts.append((x, y, x + cut_x, y + cut_y))
            rects = {
                bottom: [(array[0] - bottom_x + offsets[0], array[1] - bottom_y + offsets[1],
                          array[2] + bottom_x + offsets[0], array[3] + bottom_y + offsets[1])],
                cut: cuts,
                top: [(array[0] - top_x + offsets[2], array[1] - top_y + offsets[3],
                       array[2] + top_x + offsets[2], array[3] + top_y + offsets[3])],
            }
        vias[name] = {"rects": rects}
    return vias


def net_connections(statement):
    words = statement.split()
    connections = []
    position = 2
    while position < len(words) and words[position] == "(":
        connections.append((words[position + 1], words[position + 2]))
        position = words.index(")", position) + 1
    return words[1], connections, words[position:]


PATH_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def parse_routing(words):
    """Pieces of the routed paths that follow the connections of a net statement.

    Each piece is a dict with kind (wire, via or rect) and layer, and the path's rule (None, TAPER or a rule's
    name), its width (given on special wires only) and the path's SHAPE. A wire has two points, a via a name, a
    point and a count of placements, a rect a box.
    """
    pieces = []
    path = None
    last = None
    after_via = False
    position = 0

    def start(position):
        path = {"layer": words[position], "rule": None, "width": None, "shape": None}
        position += 1
        if re.fullmatch(r"\d+", words[position]):
            path["width"] = int(words[position])
            position += 1
        return path, position

    def point(position, last):
        end = words.index(")", position)
        values = words[position + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y), end + 1

    while position < len(words):
        word = words[position]
        if word == ";":
            break
        if word == "+":
            keyword = words[position + 1]
            position += 2
            if keyword in PATH_STARTS:
                if keyword == "SHIELD":
                    position += 1
                path, position = start(position)
                last = None
                after_via = False
            elif keyword == "SHAPE" and path is not None:
                path["shape"] = words[position]
                position += 1
            elif keyword == "RECT":
                layer = words[position]
                first, position = point(position + 1, None)
                second, position = point(position, first)
                pieces.append({"kind": "rect", "layer": layer, "rule": None, "width": None, "shape": None,
                               "box": (*map(min, first, second), *map(max, first, second))})
                path = None
            elif keyword == "POLYGON":
                raise LayoutError("special net polygons are not read")
            else:
                path = None
            continue
        if path is None:
            position += 1
            continue
        if word == "NEW":
            path, position = start(position + 1)
            last = None
            after_via = False
        elif word == "TAPER":
            path["rule"] = "TAPER"
            position += 1
        elif word == "TAPERRULE":
            path["rule"] = words[position + 1]
            position += 2
        elif word in ("STYLE", "MASK"):
            position += 2
        elif word == "(":
            new, position = point(position, last)
            if after_via:
                raise LayoutError("a routed path goes on after a via, which is not read")
            if last is not None:
                pieces.append({"kind": "wire", "layer": path["layer"], "rule": path["rule"], "width": path["width"],
                               "shape": path["shape"], "points": (last, new)})
            last = new
        elif word == "RECT":
            end = words.index(")", position)
            values = [int(value) for value in words[position + 2:end]]
            pieces.append({"kind": "rect", "layer": path["layer"], "rule": path["rule"], "width": None,
                           "shape": path["shape"],
                           "box": (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])})
            position = end + 1
        elif word == "VIRTUAL":
            last, position = point(position + 1, last)
        elif last is not None and re.fullmatch(r"[A-Za-z_][^\s()]*", word):
            count = 1
            position += 1
            if position < len(words) and words[position] in ORIENTS:
                position += 1
            if position < len(words) and words[position] == "DO":
                count = int(words[position + 1]) * int(words[position + 3])
                position += 7
            pieces.append({"kind": "via", "layer": path["layer"], "rule": path["rule"], "width": None,
                           "shape": path["shape"], "via": word, "point": last, "count": count})
            after_via = True
        else:
            raise LayoutError(f"unexpected word in a routed path: {word}")
    return pieces
