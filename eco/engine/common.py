"""Loading of libraries and netlists shared by the proof and the patch."""

import fnmatch
import glob
import os
import re
import sys
import time

from .aig import FALSE, TRUE, Aig, build
from .liberty import parse_expression
from .liberty import read_liberty
from .verilog import read_verilog


def default_libraries():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
    srams = sorted(glob.glob(f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_TT_1p8V_25C.lib"))
    return [cells, *srams]


def add_common_arguments(parser):
    parser.add_argument("--base", required=True, help="base netlist")
    parser.add_argument("--eco", required=True, help="ECO netlist")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: sky130_fd_sc_hd tt and the SRAMs)")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="mode constant on an input port")
    parser.add_argument("--clone-pattern", default=r"(u_icg)_\d+$",
                        help="regular expression whose group 1 names the original of a cloned clock gate")
    parser.add_argument("--spare", action="append", default=[], metavar="GLOB",
                        help="base register instances that are spares, proved constant instead of paired")
    parser.add_argument("--lemma-budget", type=int, default=2000, help="SAT conflicts per lemma")
    parser.add_argument("--words", type=int, default=64, help="random simulation words of 64 patterns")
    parser.add_argument("--report", required=True, help="report file")


class Log:
    def __init__(self):
        self.start = time.time()
        self.lines = []

    def __call__(self, text):
        line = f"[{time.time() - self.start:7.1f} s] {text}"
        self.lines.append(line)
        print(line, flush=True)


def load(arguments, log):
    cells = {}
    for path in arguments.liberty or default_libraries():
        if not os.path.exists(path):
            raise SystemExit(f"missing Liberty file {path}")
        read_liberty(path, cells)
    log(f"{len(cells)} Liberty cells")

    constants = {}
    for item in arguments.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"bad mode constant {item}")
        constants[port] = int(value)

    aig = Aig()
    clone = re.compile(arguments.clone_pattern) if arguments.clone_pattern else None
    designs = []
    for label, path in (("base", arguments.base), ("eco", arguments.eco)):
        if not os.path.exists(path):
            raise SystemExit(f"missing netlist {path}")
        netlist = read_verilog(path)
        missing = [port for port in constants if port not in netlist.inputs]
        if missing:
            raise SystemExit(f"{path}: no input port {missing}")
        design = build(aig, netlist, cells, label, constants, clone)
        design.netlist = netlist
        log(f"{label}: {path}, {len(netlist.instances)} instances, {design.sequential} sequential, "
            f"{design.ignored} without function, {len(design.endpoints)} endpoints, graph {len(aig)} nodes")
        if design.undriven:
            log(f"{label}: {len(design.undriven)} undriven nets taken as free inputs, e.g. {design.undriven[:3]}")
        if design.scan_violations:
            raise SystemExit(f"{label}: scan enable not held at 0 in functional mode at "
                             f"{len(design.scan_violations)} pins, e.g. {design.scan_violations[:5]}")
        designs.append(design)
    return aig, designs


def net_expression(aig, design, text):
    """Literal of a Boolean expression over the design's net names."""
    tree = parse_expression(text)

    def literals(node, values):
        if node[0] == "var":
            name = node[1]
            if name not in design.drivers and name not in design.nets:
                raise SystemExit(f"{design.label}: no net named {name} (in {text!r})")
            values[name] = design.literal(name)
        elif node[0] != "const":
            for child in node[1:]:
                literals(child, values)
        return values

    return aig.evaluate(tree, literals(tree, {}))


def spare_registers(base, eco, patterns):
    """Base registers that the spare patterns name, and the endpoints that they own."""

    def spare(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    shared = sorted(name for name in eco.registers if spare(name))
    if shared:
        raise SystemExit(f"spare pattern names registers of the {eco.label} netlist too, e.g. {shared[:5]}")
    names = sorted(name for name in base.registers if spare(name))
    chosen = set(names)
    endpoints = set()
    for endpoint, pins in base.endpoint_pins.items():
        owners = {instance in chosen for instance, _, _ in pins}
        if True in owners:
            if len(owners) > 1 or endpoint in eco.endpoints:
                raise SystemExit(f"spare endpoint {endpoint} is shared with a register that is no spare")
            endpoints.add(endpoint)
    return names, endpoints


def _pins(tree, names=None):
    names = set() if names is None else names
    if tree[0] == "var":
        names.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            _pins(child, names)
    return names


def _pin_literal(aig, design, instance, pin):
    bits = instance.pins.get(pin, [])
    if bits:
        return design.literal(bits[0])
    # an open input may float to either value
    return aig.input(f"{design.label}:open/{instance.name}/{pin}")


def spare_literals(aig, design, names):
    """Next state and asynchronous controls of each spare flip-flop, as (label, literal, required value)."""
    endpoint_pins = {}
    for pins in design.endpoint_pins.values():
        for instance, pin, _ in pins:
            endpoint_pins.setdefault(instance, set()).add(pin)
    spares = []
    for name in names:
        instance = design.instances[name]
        cell = design.registers[name]
        if not cell.next_state:
            raise SystemExit(f"spare {name}: {cell.name} is not a flip-flop")
        tree = parse_expression(cell.next_state)
        covered = _pins(tree)
        fields = [("next", aig.evaluate(tree, {pin: _pin_literal(aig, design, instance, pin) for pin in covered}),
                   None)]
        for expression, label in ((cell.clear, "reset"), (cell.preset, "set")):
            if not expression:
                continue
            tree = parse_expression(expression)
            pins = _pins(tree)
            if len(pins) != 1:
                raise SystemExit(f"spare {name}: {cell.name} has {label} {expression!r} on more than one pin")
            pin = pins.pop()
            inactive = 0 if aig.evaluate(tree, {pin: TRUE}) == TRUE else 1
            fields.append((label, _pin_literal(aig, design, instance, pin), inactive))
            covered.add(pin)
        uncovered = endpoint_pins.get(name, set()) - covered
        if uncovered:
            raise SystemExit(f"spare {name}: inputs {sorted(uncovered)} are neither next state nor "
                             f"asynchronous control")
        spares.append((name, fields))
    return spares


def constant_value(prover, find, literal, budget):
    """0 or 1 where the literal is constant, else varies or undecided."""
    literal = find(literal)
    if literal in (FALSE, TRUE):
        return literal
    one = prover.satisfiable([literal], budget)
    if one is False:
        return 0
    zero = prover.satisfiable([literal ^ 1], budget)
    if zero is False:
        return 1
    return "varies" if one and zero else "undecided"


def spare_rows(prover, find, budget, spares):
    """Report line and verdict of each spare: its next state constant, its resets constant and inactive."""
    rows = []
    for name, fields in spares:
        values = [(label, constant_value(prover, find, literal, budget), required)
                  for label, literal, required in fields]
        if all(value in (0, 1) and required in (None, value) for _, value, required in values):
            verdict = "proved"
        elif any(value == "varies" or value in (0, 1) and required not in (None, value)
                 for _, value, required in values):
            verdict = "FAIL"
        else:
            verdict = "UNDECIDED"
        text = " ".join(f"{label} {value}" for label, value, _ in values)
        rows.append((name, f"spare {name} {text} {verdict}", verdict))
    return rows


def entry(main):
    try:
        sys.exit(main())
    except SystemExit:
        raise
    except Exception as error:
        print(f"error: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(2)
