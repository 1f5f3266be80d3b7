import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """Ports, instances and pin connections of one flat structural module."""

    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}
        self.instances = {}
        self._read()

    def _read(self):
        tokens = [token.group(0) for token in TOKEN.finditer(_strip_comments(self.path.read_text()))]
        index = 0
        while index < len(tokens) and tokens[index] != "module":
            index += 1
        if index == len(tokens):
            raise ValueError(f"{self.path}: no module")
        self.module = tokens[index + 1]
        index = tokens.index(";", index) + 1
        declarations = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")
        while index < len(tokens) and tokens[index] != "endmodule":
            word = tokens[index]
            end = tokens.index(";", index)
            if word in declarations:
                if word in ("input", "output", "inout"):
                    for name in tokens[index + 1:end]:
                        if name not in ("[", "]", ":", ",") and not name[0].isdigit():
                            self.ports[_bare(name)] = word
                index = end + 1
                continue
            if word == "assign":
                raise ValueError(f"{self.path}: assign statements are not read")
            instance = Instance(word, _bare(tokens[index + 1]))
            position = index + 3
            while position < end - 1:
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while True:
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        position += 1
                    instance.pins[pin] = [_bare(token) for token in tokens[start:position]]
                position += 1
            self.instances[instance.name] = instance
            index = end + 1

    def single_net(self, instance, pin):
        """The net on a pin that carries one bit, or None for an open pin or a constant."""
        connection = instance.pins.get(pin)
        if not connection:
            return None
        if len(connection) == 1 and not connection[0][0].isdigit():
            return connection[0]
        if len(connection) == 4 and connection[1] == "[" and connection[3] == "]":
            return f"{connection[0]}[{connection[2]}]"
        if len(connection) == 1:
            return None
        raise ValueError(f"{instance.name}.{pin}: connection {' '.join(connection)} is not one bit")


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _bare(name):
    return name[1:] if name.startswith("\\") else name
