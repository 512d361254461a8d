# Structural Verilog netlist reader for the checks

import dataclasses
import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


@dataclasses.dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin -> list of bit names, most significant first


@dataclasses.dataclass
class Module:
    name: str
    ports: list = dataclasses.field(default_factory=list)        # (name, direction)
    ranges: dict = dataclasses.field(default_factory=dict)       # name -> (msb, lsb) or None
    instances: list = dataclasses.field(default_factory=list)
    assigns: list = dataclasses.field(default_factory=list)      # (left bits, right bits)

    def port_bits(self, name):
        return expand(name, self.ranges)


class ParseError(Exception):
    pass


def expand(name, ranges):
    """Bits of a whole declared net, most significant first."""
    span = ranges.get(name)
    if span is None:
        return [name]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    """Bits of a sized constant such as 4'b10x1 or 8'h3f, most significant first."""
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, text):
        self.tokens = [(m.lastgroup, m.group(m.lastgroup)) for m in TOKEN.finditer(COMMENTS.sub("", text))]
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None or (expected is not None and value != expected):
            raise ParseError(f"expected {expected!r}, found {value!r} at token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind == "escaped":
            self.position += 1
            return value[1:]
        if kind == "name":
            self.position += 1
            return value
        raise ParseError(f"expected a name, found {value!r} at token {self.position}")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def span(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, ranges):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(ranges)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.position += 1
            return constant_bits(value)
        if kind == "number":
            self.position += 1
            return constant_bits(f"32'd{value}")
        name = self.identifier()
        if self.peek()[1] != "[":
            return expand(name, ranges)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def parse(path):
    """Modules of a structural netlist by name."""
    reader = Reader(open(path).read())
    modules = {}
    while reader.peek()[0] is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.identifier())
        reader.skip_statement()
        while True:
            word = reader.peek()[1]
            if word == "endmodule":
                reader.take()
                break
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                reader.take()
                span = reader.span() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.identifier()
                    module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.ports.append((name, word))
                    if reader.take() == ";":
                        break
            elif word == "assign":
                reader.take()
                left = reader.expression(module.ranges)
                reader.take("=")
                right = reader.expression(module.ranges)
                reader.take(";")
                module.assigns.append((left, right))
            else:
                cell = reader.identifier()
                if reader.peek()[1] == "#":
                    reader.take("#")
                    depth = 0
                    while True:
                        token = reader.take()
                        depth += {"(": 1, ")": -1}.get(token, 0)
                        if depth == 0:
                            break
                name = reader.identifier()
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = reader.expression(module.ranges) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append(Instance(cell, name, pins))
        modules[module.name] = module
    return modules
