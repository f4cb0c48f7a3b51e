"""Cell pins and functions read from Liberty."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"\s*(?:([A-Za-z_\\][A-Za-z0-9_.\[\]\\$/]*)|(.))")


def parse_expression(text):
    """Boolean expression of Liberty (and of the proof's assumptions) as a nested tuple."""
    tokens = []
    for match in TOKEN.finditer(text):
        name, symbol = match.groups()
        if name is not None:
            tokens.append(("name", name))
        elif symbol is not None and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "|"), ("op", "+")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == ("op", "^"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def starts_factor(token):
        return token[0] == "name" or token in (("op", "!"), ("op", "("), ("op", "0"), ("op", "1"))

    def parse_and():
        terms = [parse_factor()]
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
                terms.append(parse_factor())
            elif starts_factor(token):
                # juxtaposition is AND in Liberty
                terms.append(parse_factor())
            else:
                break
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def parse_factor():
        kind, value = take()
        if (kind, value) == ("op", "!"):
            node = ("not", parse_factor())
        elif (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in {text!r}")
        elif (kind, value) in (("op", "0"), ("op", "1")):
            node = ("const", int(value))
        elif kind == "name":
            node = ("var", value)
        else:
            raise ValueError(f"unexpected {value!r} in {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"trailing text in {text!r}")
    return tree


@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    clocks: set = field(default_factory=set)
    scan_enable: set = field(default_factory=set)
    scan_data: set = field(default_factory=set)
    state: str = ""
    state_outputs: dict = field(default_factory=dict)
    next_state: str = ""
    clear: str = ""
    preset: str = ""

    @property
    def sequential(self):
        return bool(self.state)

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
BUS_RANGE = re.compile(r"\[(\d+):(\d+)\]")


def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, argument = group.groups()
                argument = argument.strip().strip('"')
                stack.append(kind)
                depth = len(stack)
                if kind == "cell" and depth == 2:
                    cell = Cell(argument.strip())
                    cells[cell.name] = cell
                elif cell is not None and "test_cell" not in stack:
                    if kind in ("pin", "bus") and stack[-2] in ("cell", "bus"):
                        name = BUS_RANGE.sub("", argument).strip()
                        if stack[-2] == "bus":
                            pin = pin or name
                        else:
                            pin = name
                        bits = BUS_RANGE.search(argument)
                        if bits:
                            cell.widths[pin] = abs(int(bits.group(1)) - int(bits.group(2))) + 1
                    elif kind in ("ff", "latch") and depth == 3:
                        cell.state = kind
                        names = [item.strip().strip('"') for item in argument.split(",")]
                        cell.state_outputs = {names[0]: False}
                        if len(names) > 1:
                            cell.state_outputs[names[1]] = True
                    elif kind == "statetable" and depth == 3:
                        cell.state = cell.state or "statetable"
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None and "test_cell" not in stack:
                key, value = attribute.groups()
                value = value.strip()
                top = stack[-1] if stack else ""
                if top in ("pin", "bus") and pin is not None:
                    if key == "direction":
                        cell.directions[pin] = value
                    elif key == "function":
                        cell.functions[pin] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                        cell.clocks.add(pin)
                    elif key == "nextstate_type" and value == "scan_enable":
                        cell.scan_enable.add(pin)
                    elif key == "clock_gate_test_pin" and value == "true":
                        cell.scan_enable.add(pin)
                    elif key == "nextstate_type" and value == "scan_in":
                        cell.scan_data.add(pin)
                elif top == "ff" and key in ("next_state", "clear", "preset"):
                    setattr(cell, key, value)
                elif top == "cell" and key == "clock_gating_integrated_cell":
                    cell.state = "clock_gate"
                elif top == "cell" and key == "is_macro_cell" and value == "true":
                    cell.state = cell.state or "macro"
            if line.strip().startswith("}"):
                closing = line.count("}") - line.count("{")
                for _ in range(max(closing, 0)):
                    if stack:
                        kind = stack.pop()
                        if kind in ("pin", "bus") and (not stack or stack[-1] == "cell"):
                            pin = None
                        if kind == "cell":
                            cell = None
    for cell in cells.values():
        # a macro has outputs without functions (SRAM read data)
        if not cell.state and any(pin not in cell.functions for pin in cell.outputs):
            cell.state = "macro"
        if cell.state == "ff" and "SCD" in cell.directions:
            cell.scan_data.add("SCD")
            cell.scan_enable.add("SCE")
    return cells
