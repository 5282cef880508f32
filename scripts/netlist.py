import re
from collections import defaultdict

INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+)$", re.S)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def statements(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        for statement in statements(path):
            header = re.search(r"\bmodule\s+(\w+)", statement)
            if header:
                cell = header.group(1)
                outputs[cell] = set()
                statement = ""
            words = statement.replace(",", " ").split()
            if cell and words and words[0] == "output":
                outputs[cell].update(word for word in words[1:] if not word.startswith("["))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for statement in statements(path):
            if statement.startswith(("module", "endmodule", "wire", "reg", "supply")):
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, high, low, name = declaration.groups()
                self.ports[plain(name)] = (direction, int(high) + 1 if high else 0)
                continue
            alias = ASSIGN.match(statement)
            if alias:
                self.add(f"assign {plain(alias.group(1))}", "assign", {"A": alias.group(2), "X": alias.group(1)},
                         {"X"})
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: statement not understood: {statement[:120]}")
            cell, name, body = instance.groups()
            connections = dict(CONNECTION.findall(body))
            if cell not in outputs:
                raise ValueError(f"{path}: no model of cell {cell} ({plain(name)})")
            self.add(plain(name), cell, connections, outputs[cell])

    def add(self, name, cell, connections, outputs):
        self.cells[name] = cell
        self.pins[name] = {pin: plain(net) for pin, net in connections.items() if net.strip()}
        for pin, net in self.pins[name].items():
            (self.drivers if pin in outputs else self.loads)[net].append((name, pin))

    def bus(self, name):
        return [f"{name}[{bit}]" for bit in range(self.ports.get(name, (None, 0))[1])]
