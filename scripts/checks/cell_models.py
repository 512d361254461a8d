# Cell views from Liberty: pin directions, functions and simulation models

import dataclasses
import gzip
import os
import pathlib
import re

CELL = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{")
PIN = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
STORAGE = re.compile(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{")
ATTRIBUTE = r"\b{}\s*:\s*\"?([^\";]*)\"?\s*;"


class LibertyError(Exception):
    pass


@dataclasses.dataclass
class Cell:
    name: str
    pins: dict                  # pin -> {"direction": ..., "function": ..., attributes}
    storage: list               # (kind, var1, var2, {attribute: value})
    clock_gating: str = ""

    def inputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "input"]

    def outputs(self):
        return [pin for pin, info in self.pins.items() if info["direction"] == "output"]


def library_files(corner="TT"):
    """Standard-cell Liberty files of the kit at one corner."""
    folder = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = sorted(folder.glob(f"asap7sc7p5t_*_{corner}_nldm_*.lib*"))
    if not files:
        raise LibertyError(f"no Liberty files in {folder}")
    return files


def block(text, start):
    """Text of the brace group that opens just before start."""
    depth = 1
    index = start
    while depth:
        brace = min((p for p in (text.find("{", index), text.find("}", index)) if p >= 0), default=-1)
        if brace < 0:
            raise LibertyError("unbalanced braces")
        depth += 1 if text[brace] == "{" else -1
        index = brace + 1
    return text[start:index - 1]


def top_level(text):
    """Text of a group with its nested groups removed."""
    out, depth = [], 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(text, name):
    found = re.search(ATTRIBUTE.format(name), text)
    return found.group(1).strip() if found else None


def read_cells(names, corner="TT"):
    """Cells of the given names from the kit's Liberty files."""
    wanted = set(names)
    cells = {}
    for path in library_files(corner):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            if match.group(1) not in wanted:
                continue
            body = block(text, match.end())
            pins = {}
            for pin in PIN.finditer(body):
                own = top_level(block(body, pin.end()))
                info = {"direction": attribute(own, "direction"), "function": attribute(own, "function")}
                for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                            "clock_gate_out_pin"):
                    info[key] = attribute(own, key) == "true"
                pins[pin.group(1)] = info
            storage = []
            for group in STORAGE.finditer(body):
                own = block(body, group.end())
                values = {key: attribute(own, key) for key in ("clocked_on", "next_state", "enable", "data_in",
                                                              "clear", "preset", "clear_preset_var1",
                                                              "clear_preset_var2")}
                storage.append((group.group(1), group.group(2), group.group(3), values))
            cells[match.group(1)] = Cell(match.group(1), pins, storage,
                                         attribute(top_level(body), "clock_gating_integrated_cell") or "")
    return cells


# Liberty Boolean functions

def tokens(expression):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", expression)


def parse_function(expression):
    """Syntax tree of a Liberty function: ('or'|'xor'|'and', a, b), ('not', a), ('var', name) or ('const', v)."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise LibertyError(f"unbalanced parentheses in {expression!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise LibertyError(f"unexpected {token!r} in {expression!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "!(" or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(items):
        raise LibertyError(f"cannot read {expression!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        inner = verilog(tree[1])
        return f"~({inner})" if inner.startswith("~") else f"~{inner}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


# Classification used by the chain tracer

def buffer_inversion(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    if cell.storage or cell.clock_gating or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    tree = parse_function(cell.pins[cell.outputs()[0]]["function"] or "")
    source = cell.inputs()[0]
    if variables(tree) != {source}:
        return None
    low, high = evaluate(tree, {source: 0}), evaluate(tree, {source: 1})
    return {(0, 1): 0, (1, 0): 1}.get((low, high))


def scan_inversion(cell):
    """For a scan flop, whether its output in shift mode is the inverse of SI; None if it is not a scan flop."""
    if "SI" not in cell.pins or "SE" not in cell.pins or len(cell.storage) != 1 or cell.storage[0][0] != "ff":
        return None
    _, var1, var2, values = cell.storage[0]
    next_state = parse_function(values["next_state"])
    output = parse_function(cell.pins[cell.outputs()[0]]["function"])
    result = []
    for bit in (0, 1):
        inputs = {name: 0 for name in cell.inputs()}
        inputs.update(SE=1, SI=bit)
        stored = evaluate(next_state, inputs)
        result.append(evaluate(output, {**inputs, var1: stored, var2: 1 - stored}))
    return {(0, 1): 0, (1, 0): 1}.get(tuple(result))


# Simulation models

def model(cell):
    """Behavioural Verilog of one cell, from its Liberty function, storage group or clock-gating type."""
    inputs, outputs = cell.inputs(), cell.outputs()
    lines = [f"module {cell.name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]

    if cell.clock_gating:
        if not cell.clock_gating.startswith("latch_posedge"):
            raise LibertyError(f"{cell.name}: clock gate type {cell.clock_gating} not modelled")
        clock = next(p for p, info in cell.pins.items() if info["clock_gate_clock_pin"])
        enables = [p for p, info in cell.pins.items() if info["clock_gate_enable_pin"] or info["clock_gate_test_pin"]]
        out = next(p for p, info in cell.pins.items() if info["clock_gate_out_pin"])
        lines += ["  reg enable_latch;",
                  f"  always @* if (!{clock}) enable_latch = {' | '.join(enables)};",
                  f"  assign {out} = {clock} & enable_latch;"]
    elif cell.storage:
        if len(cell.storage) != 1:
            raise LibertyError(f"{cell.name}: {len(cell.storage)} storage groups not modelled")
        kind, var1, var2, values = cell.storage[0]
        lines += [f"  reg {var1};", f"  reg {var2};"]
        clear = verilog(parse_function(values["clear"])) if values["clear"] else None
        preset = verilog(parse_function(values["preset"])) if values["preset"] else None
        both = {"L": "1'b0", "H": "1'b1", "N": None, "T": None, "X": "1'bx"}
        var1_both = both.get(values["clear_preset_var1"] or "X", "1'bx") or "1'bx"
        var2_both = both.get(values["clear_preset_var2"] or "X", "1'bx") or "1'bx"
        if kind == "ff":
            clocked = verilog(parse_function(values["clocked_on"]))
            data = verilog(parse_function(values["next_state"]))
            lines.append(f"  wire clocked = {clocked};")
            events = ["posedge clocked"]
        else:
            clocked = verilog(parse_function(values["enable"]))
            data = verilog(parse_function(values["data_in"]))
            lines.append(f"  wire open_latch = {clocked};")
            events = None
        if clear:
            lines.append(f"  wire clear = {clear};")
        if preset:
            lines.append(f"  wire preset = {preset};")
        if kind == "ff":
            events += ["posedge clear"] * bool(clear) + ["posedge preset"] * bool(preset)
            lines.append(f"  always @({' or '.join(events)}) begin")
            assign = "<="
        else:
            lines.append("  always @* begin")
            assign = "="
        branches = []
        if clear and preset:
            branches.append(("clear && preset", var1_both, var2_both))
        if clear:
            branches.append(("clear", "1'b0", "1'b1"))
        if preset:
            branches.append(("preset", "1'b1", "1'b0"))
        first = True
        for condition, one, two in branches:
            lines.append(f"    {'if' if first else 'else if'} ({condition}) begin {var1} {assign} {one}; "
                         f"{var2} {assign} {two}; end")
            first = False
        if kind == "ff":
            lines.append(f"    {'' if first else 'else '}begin {var1} {assign} {data}; {var2} {assign} ~({data}); end")
        else:
            lines.append(f"    {'if' if first else 'else if'} (open_latch) begin {var1} {assign} {data}; "
                         f"{var2} {assign} ~({data}); end")
        lines.append("  end")
        for pin in outputs:
            lines.append(f"  assign {pin} = {verilog(parse_function(cell.pins[pin]['function']))};")
    else:
        for pin in outputs:
            function = cell.pins[pin]["function"]
            if function is None:
                raise LibertyError(f"{cell.name}/{pin} has no function")
            lines.append(f"  assign {pin} = {verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"
