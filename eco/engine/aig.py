"""And-inverter graph of flat netlists, cut at sequential cells."""

import re
from dataclasses import dataclass, field

from .liberty import parse_expression
from .verilog import CONSTANT_ONE, CONSTANT_ZERO

FALSE = 0
TRUE = 1
PHYSICAL = re.compile(r"__(tap|tapvpwrvgnd|fill|decap|diode|fakediode)\w*$")


class Aig:
    def __init__(self):
        self.fanin0 = [0]
        self.fanin1 = [0]
        self.input_of = [None]
        self.inputs = {}
        self.strash = {}

    def __len__(self):
        return len(self.fanin0)

    def is_and(self, node):
        return node > 0 and self.input_of[node] is None

    def input(self, name):
        node = self.inputs.get(name)
        if node is None:
            node = len(self.fanin0)
            self.fanin0.append(0)
            self.fanin1.append(0)
            self.input_of.append(name)
            self.inputs[name] = node
        return 2 * node

    def and_(self, a, b):
        if a > b:
            a, b = b, a
        if a == FALSE or a == b ^ 1:
            return FALSE
        if a == TRUE or a == b:
            return b
        key = (a, b)
        literal = self.strash.get(key)
        if literal is None:
            literal = 2 * len(self.fanin0)
            self.fanin0.append(a)
            self.fanin1.append(b)
            self.input_of.append(None)
            self.strash[key] = literal
        return literal

    def or_(self, a, b):
        return self.and_(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.or_(self.and_(a, b ^ 1), self.and_(a ^ 1, b))

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return TRUE if tree[1] else FALSE
        if kind == "not":
            return self.evaluate(tree[1], values) ^ 1
        literals = [self.evaluate(child, values) for child in tree[1:]]
        result = literals[0]
        for literal in literals[1:]:
            if kind == "and":
                result = self.and_(result, literal)
            elif kind == "or":
                result = self.or_(result, literal)
            else:
                result = self.xor(result, literal)
        return result

    def cone(self, literals):
        """AND nodes in the transitive fanin of the literals, in topological order."""
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or not self.is_and(node):
                continue
            seen.add(node)
            stack.append(self.fanin0[node] >> 1)
            stack.append(self.fanin1[node] >> 1)
        return sorted(seen)


@dataclass
class Design:
    """One netlist inside a shared graph: net literals and endpoint functions."""

    label: str
    nets: dict = field(default_factory=dict)
    endpoints: dict = field(default_factory=dict)
    endpoint_pins: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    registers: dict = field(default_factory=dict)
    undriven: list = field(default_factory=list)
    scan_violations: list = field(default_factory=list)
    sequential: int = 0
    ignored: int = 0


def bus_bits(cell, pin, bits):
    if len(bits) == 1 and cell.widths.get(pin, 1) == 1:
        return [pin]
    width = len(bits)
    return [f"{pin}[{width - 1 - offset}]" for offset in range(width)]


def build(aig, netlist, cells, label, constants=None, clone_pattern=None):
    constants = constants or {}
    design = Design(label)
    functions = {}

    def canonical(name):
        return clone_pattern.sub(r"\1", name) if clone_pattern else name

    # Drivers of every net
    drivers = design.drivers
    for bit in netlist.inputs:
        drivers[bit] = ("port", bit)
    for left, right in netlist.assigns:
        drivers[left] = ("assign", right)
    sequential = []
    for instance in netlist.instances:
        cell = cells.get(instance.master)
        if cell is None:
            if PHYSICAL.search(instance.master):
                design.ignored += 1
                continue
            raise ValueError(f"{label}: no Liberty cell for {instance.master} ({instance.name})")
        design.instances[instance.name] = instance
        if not cell.outputs:
            design.ignored += 1
            continue
        if cell.sequential:
            sequential.append((instance, cell))
            design.registers[instance.name] = cell
        for pin in cell.outputs:
            for offset, bit in enumerate(instance.pins.get(pin, [])):
                if bit in (CONSTANT_ZERO, CONSTANT_ONE):
                    continue
                drivers[bit] = ("cell", instance, cell, pin, offset)

    # Pseudo-inputs at sequential outputs
    nets = design.nets
    nets[CONSTANT_ZERO] = FALSE
    nets[CONSTANT_ONE] = TRUE
    for instance, cell in sequential:
        design.sequential += 1
        name = canonical(instance.name)
        state = None
        for pin in cell.outputs:
            if cell.functions.get(pin) in cell.state_outputs and not cell.state_outputs[cell.functions[pin]]:
                state = aig.input(f"{name}/{pin}")
        for pin in cell.outputs:
            bits = instance.pins.get(pin, [])
            names = bus_bits(cell, pin, bits)
            function = cell.functions.get(pin)
            for bit, pin_name in zip(bits, names):
                if bit in (CONSTANT_ZERO, CONSTANT_ONE):
                    continue
                if state is not None and function in cell.state_outputs:
                    nets[bit] = state ^ int(cell.state_outputs[function])
                else:
                    nets[bit] = aig.input(f"{name}/{pin_name}")

    # Combinational nets, evaluated without recursion
    def literal(net):
        if net in nets:
            return nets[net]
        stack = [net]
        pending = set()
        while stack:
            current = stack[-1]
            if current in nets:
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None:
                design.undriven.append(current)
                nets[current] = aig.input(f"{label}:undriven/{current}")
                stack.pop()
                continue
            kind = driver[0]
            if kind == "port":
                value = constants.get(current)
                nets[current] = aig.input(current) if value is None else (TRUE if value else FALSE)
                stack.pop()
                continue
            if kind == "assign":
                needed = [driver[1]]
            else:
                _, instance, cell, pin, _ = driver
                tree = functions.get((cell.name, pin))
                if tree is None:
                    tree = functions[(cell.name, pin)] = parse_expression(cell.functions[pin])
                needed = [instance.pins[name][0] for name in sorted(_names(tree)) if name in instance.pins]
                missing_pins = [name for name in _names(tree) if name not in instance.pins]
                if missing_pins:
                    raise ValueError(f"{label}: {instance.name} leaves {missing_pins} unconnected")
            missing = [bit for bit in needed if bit not in nets]
            if missing:
                if current in pending:
                    raise ValueError(f"{label}: combinational loop through {current}")
                pending.add(current)
                stack.extend(missing)
                continue
            if kind == "assign":
                nets[current] = nets[driver[1]]
            else:
                values = {name: nets[instance.pins[name][0]] for name in _names(tree)}
                nets[current] = aig.evaluate(tree, values)
            pending.discard(current)
            stack.pop()
        return nets[net]

    design.literal = literal

    # Endpoints: output ports and sequential inputs
    endpoints = design.endpoints
    for bit in netlist.outputs:
        endpoints.setdefault(f"port/{bit}", []).append(literal(bit))
        design.endpoint_pins.setdefault(f"port/{bit}", []).append(("port", bit, 0))
    for instance, cell in sequential:
        name = canonical(instance.name)
        for pin in cell.inputs:
            if pin in cell.clocks or pin in cell.scan_data:
                continue
            bits = instance.pins.get(pin, [])
            if pin in cell.scan_enable:
                # functional mode: the scan enable must reduce to 0 under the mode constants
                if any(literal(bit) != FALSE for bit in bits) or not bits:
                    design.scan_violations.append(f"{instance.name}/{pin}")
                continue
            for offset, (bit, pin_name) in enumerate(zip(bits, bus_bits(cell, pin, bits))):
                endpoints.setdefault(f"{name}/{pin_name}", []).append(literal(bit))
                design.endpoint_pins.setdefault(f"{name}/{pin_name}", []).append((instance.name, pin, offset))
    return design


_NAMES = {}


def _names(tree):
    key = id(tree)
    names = _NAMES.get(key)
    if names is None:
        names = _NAMES[key] = _collect(tree, set())
    return names


def _collect(tree, names):
    if tree[0] == "var":
        names.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            _collect(child, names)
    return names
