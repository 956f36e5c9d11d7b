# ======================================================================
# netlist.py  Reader for flat structural Verilog netlists
# ======================================================================

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise ValueError(f"cannot read the netlist near: {text[position:position + 40]!r}")


def bits_of(name, ranges, msb=None, lsb=None):
    """Bit names of a reference, most significant first."""
    if msb is None:
        if name not in ranges:
            return [name]
        msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise ValueError("the netlist ends early")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, read {value!r}")
        self.index += 1
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def reference(self, ranges):
        """Bits of one expression in a port connection."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(ranges)
                if self.take() == "}":
                    return bits
        value = self.take()
        if re.match(r"\d", value):
            match = re.match(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", value)
            if not match:
                return [f"1'b{value}"]
            width = int(match.group(1) or 32)
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
            digits = match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return ["1'bx"] * width
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return bits_of(value, ranges, msb, lsb)
            self.take("]")
            return [f"{value}[{msb}]"]
        return bits_of(value, ranges)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.port_order.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if self.take() == ";":
                        break
                continue
            if word == "assign":
                left = self.reference(module.ranges)
                self.take("=")
                right = self.reference(module.ranges)
                self.take(";")
                module.instances.append(Instance("assign", f"assign_{len(module.instances)}", {"A": right, "X": left}))
                continue
            cell = word
            if self.peek() == "#":
                raise ValueError(f"parameters on instance of {cell} are not read")
            name = self.take()
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.reference(module.ranges)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(Path(path).read_text())
        while parser.peek() is not None:
            word = parser.take()
            if word != "module":
                raise ValueError(f"{path}: expected a module, read {word!r}")
            module = parser.module()
            modules[module.name] = module
    return modules


def cell_directions(path):
    """Pin directions of the cell models, from their declarations."""
    directions = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            current = directions.setdefault(match.group(1), {})
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?([\w,\s]+);", line)
        if match and current is not None:
            for name in match.group(2).replace(",", " ").split():
                current[name] = match.group(1)
    return directions
