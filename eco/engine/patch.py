#!/usr/bin/env python3
"""Cells and reconnections that turn the base layout netlist into the ECO netlist."""

import argparse
import copy
import json
import os
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from engine.aig import Aig, build  # noqa: E402
from engine.common import (Log, add_common_arguments, default_libraries, entry, spare_literals,  # noqa: E402
                           spare_registers, spare_rows)
from engine.liberty import read_liberty  # noqa: E402
from engine.sweep import ONES, Sweeper  # noqa: E402
from engine.techmap import Mapper, remap  # noqa: E402
from engine.verilog import CONSTANT_ONE, CONSTANT_ZERO, Instance, read_verilog  # noqa: E402

INVERTER = "sky130_fd_sc_hd__inv_2"
GENERATED = re.compile(r"^(_\d+_|net\d+)$")


def read_points(path):
    """Change points, base terms, correction cells and endpoint corrections."""
    points, terms, cells, endpoints = [], [], {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] == "point" and len(fields) in (4, 5):
                points.append((*fields[1:4], fields[4] if len(fields) == 5 else None))
            elif fields[0] == "term" and len(fields) == 3:
                terms.append(tuple(fields[1:]))
            elif fields[0] == "cell" and len(fields) >= 5 and all("=" in item for item in fields[3:-1]):
                cells[fields[1]] = (fields[2], dict(item.split("=", 1) for item in fields[3:-1]), fields[-1])
            elif fields[0] == "endpoint" and len(fields) == 3:
                endpoints.append(tuple(fields[1:]))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line {line.strip()!r}")
    for name in [point[2] for point in points] + [point[3] for point in points if point[3]] + \
            [cell for _, cell in endpoints]:
        if name not in cells:
            raise SystemExit(f"{path}: no correction cell {name}")
    return points, terms, cells, endpoints


class Layout:
    """Loads and combinational cones of a flat netlist."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.loads = {}
        self.outputs = set(design.netlist.outputs)
        for instance in design.instances.values():
            cell = cells[instance.master]
            if not cell.outputs:
                # antenna diodes stay with the routing they protect
                continue
            for pin in cell.inputs:
                for offset, bit in enumerate(instance.pins.get(pin, [])):
                    self.loads.setdefault(bit, []).append((instance.name, pin, offset))
        for left, right in design.netlist.assigns:
            self.loads.setdefault(right, []).append(("assign", left, 0))

    def combinational(self, name):
        cell = self.cells[self.design.instances[name].master]
        return not cell.sequential

    def single_input(self, net):
        """Input net of the buffer or inverter that drives net, else None."""
        driver = self.design.drivers.get(net)
        if driver is None or driver[0] != "cell" or driver[2].sequential or len(driver[2].inputs) != 1:
            return None
        bits = driver[1].pins.get(driver[2].inputs[0], [])
        return bits[0] if bits else None

    def fanin_cells(self, net):
        """Combinational cells in the transitive fan-in of net."""
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.design.drivers.get(current)
            if driver is None or driver[0] == "port":
                continue
            if driver[0] == "assign":
                stack.append(driver[1])
                continue
            _, instance, cell, _, _ = driver
            if cell.sequential:
                continue
            found.add(instance.name)
            stack.extend(bits[0] for pin, bits in instance.pins.items() if pin in cell.inputs and bits)
        return found

    def fanout_nets(self, names):
        """Nets driven by the given cells and by every combinational cell downstream of them."""
        nets = set()
        stack = list(names)
        seen = set()
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            if name == "assign":
                continue
            instance = self.design.instances[name]
            cell = self.cells[instance.master]
            if cell.sequential:
                continue
            for pin in cell.outputs:
                for bit in instance.pins.get(pin, []):
                    pending = [bit]
                    while pending:
                        net = pending.pop()
                        if net in nets:
                            continue
                        nets.add(net)
                        for load, _, _ in self.loads.get(net, []):
                            if load == "assign":
                                pending.extend(left for left, right in self.design.netlist.assigns if right == net)
                            else:
                                stack.append(load)
        return nets


class Rectifier:
    """Copies an ECO cone into the base netlist up to nets that the base already has."""

    def __init__(self, aig, base, eco, find, prefix, usable=None, inverter=INVERTER):
        self.aig = aig
        self.inverter = inverter
        self.eco = eco
        self.find = find
        self.prefix = prefix
        self.instances = []
        self.copied = {}
        self.pulled = {}
        self.base_net = {}
        for net, literal in base.nets.items():
            if net in (CONSTANT_ZERO, CONSTANT_ONE) or (usable is not None and not usable(net)):
                continue
            key = find(literal)
            # named nets first, since they are easier to find in the layout
            if key not in self.base_net or (GENERATED.match(self.base_net[key]) and not GENERATED.match(net)):
                self.base_net[key] = net

    def new_name(self, kind):
        return f"{self.prefix}{kind}_{len(self.instances)}"

    def add(self, master, pins, output, endpoint):
        name = self.new_name("cell")
        net = f"{name}_{output}"
        self.instances.append(Instance(master, name, {**{pin: [bit] for pin, bit in pins.items()}, output: [net]}))
        self.pulled.setdefault(endpoint, []).append(name)
        return net

    def inverted(self, net, endpoint):
        """The complement of net, from the inverter that made net where there is one."""
        for instance in self.instances:
            if instance.master.startswith(INVERTER[:-1]) and instance.pins["Y"] == [net]:
                return instance.pins["A"][0]
        key = ("not", net)
        if key not in self.copied:
            self.copied[key] = self.add(self.inverter, {"A": net}, "Y", endpoint)
        return self.copied[key]

    def resolve(self, net, endpoint):
        """Base net that carries the ECO net's function, adding cells where none does."""
        if net in self.copied:
            return self.copied[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.copied:
                stack.pop()
                continue
            literal = self.find(self.eco.literal(current))
            if literal in self.base_net:
                self.copied[current] = self.base_net[literal]
                stack.pop()
                continue
            if literal ^ 1 in self.base_net:
                self.copied[current] = self.inverted(self.base_net[literal ^ 1], endpoint)
                stack.pop()
                continue
            driver = self.eco.drivers.get(current)
            if driver is None or driver[0] == "port" or (driver[0] == "cell" and driver[2].sequential):
                raise SystemExit(f"ECO net {current} has no base equivalent and no combinational driver "
                                 f"(a new register or port would be needed), reached from {endpoint}")
            if driver[0] == "assign":
                if driver[1] not in self.copied:
                    stack.append(driver[1])
                    continue
                self.copied[current] = self.copied[driver[1]]
                stack.pop()
                continue
            _, instance, cell, pin, _ = driver
            missing = [bits[0] for name, bits in instance.pins.items()
                       if name in cell.inputs and bits and bits[0] not in self.copied]
            if missing:
                stack.extend(missing)
                continue
            name = self.new_name("cell")
            pins = {}
            for pin_name, bits in instance.pins.items():
                if pin_name in cell.inputs:
                    pins[pin_name] = [self.copied[bits[0]]] if bits else []
            for output in cell.outputs:
                if instance.pins.get(output):
                    pins[output] = [f"{name}_{output}"]
                    self.copied.setdefault(instance.pins[output][0], f"{name}_{output}")
            self.instances.append(Instance(cell.name, name, pins))
            self.pulled.setdefault(endpoint, []).append(name)
            stack.pop()
        return self.copied[net]


def apply(netlist, instances, reconnections):
    """Netlist with new instances and moved input pins."""
    patched = copy.copy(netlist)
    patched.instances = [copy.copy(instance) for instance in netlist.instances]
    by_name = {instance.name: instance for instance in patched.instances}
    for change in reconnections:
        if change["instance"] == "assign":
            raise SystemExit(f"net {change['old']} reaches an output port through an assign, not supported")
        instance = by_name[change["instance"]]
        instance.pins = dict(instance.pins)
        bits = list(instance.pins[change["pin"]])
        if bits[change["bit"]] != change["old"]:
            raise SystemExit(f"{change['instance']}/{change['pin']} is not on {change['old']}")
        bits[change["bit"]] = change["net"]
        instance.pins[change["pin"]] = bits
    patched.instances.extend(instances)
    return patched


def load_cells(arguments):
    cells = {}
    for path in arguments.liberty or default_libraries():
        read_liberty(path, cells)
    return cells


def read_masters(items, cells):
    """Master names, given one by one or in files of one a line."""
    masters = []
    for item in items:
        if os.path.isfile(item):
            with open(item) as handle:
                masters += [line.split("#")[0].strip() for line in handle if line.split("#")[0].strip()]
        else:
            masters.append(item)
    unknown = [master for master in masters if master not in cells]
    if unknown:
        raise SystemExit(f"allowed masters without a Liberty cell: {' '.join(unknown)}")
    return list(dict.fromkeys(masters))


def constants_of(arguments):
    return {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.constant}


def compare(cells, base_netlist, eco_netlist, arguments, log, extra=(), named=()):
    """Sweep of the base against an ECO netlist: the endpoints that differ, with the graph."""
    clone = re.compile(arguments.clone_pattern) if arguments.clone_pattern else None
    aig = Aig()
    base = build(aig, base_netlist, cells, "base", constants_of(arguments), clone)
    eco = build(aig, eco_netlist, cells, "eco", constants_of(arguments), clone)
    base.netlist, eco.netlist = base_netlist, eco_netlist
    others = [build(aig, netlist, cells, label, constants_of(arguments), clone) for label, netlist in extra]
    for design, (_, netlist) in zip(others, extra):
        design.netlist = netlist
    violations = base.scan_violations + eco.scan_violations
    if violations:
        raise SystemExit(f"scan enable not held at 0: {violations[:5]}")
    # Spares, the layout's own registers, stay unpaired
    spare_names, spare_endpoints = spare_registers(base, eco, arguments.spare)
    base.spares = spare_literals(aig, base, spare_names)
    base_endpoints = set(base.endpoints) - spare_endpoints
    ignore = [re.compile(pattern) for pattern in arguments.ignore]
    names = sorted(name for name in base_endpoints & set(eco.endpoints)
                   if not any(pattern.fullmatch(name) for pattern in ignore))
    unpaired = sorted((base_endpoints ^ set(eco.endpoints))
                      - {name for name in base_endpoints | set(eco.endpoints)
                         if any(pattern.fullmatch(name) for pattern in ignore)})
    roots = [literal for name in names for literal in (*base.endpoints[name], *eco.endpoints[name])]
    roots += [literal for _, fields in base.spares for _, literal, _ in fields]
    for design in others:
        roots.extend(literal for literals in design.endpoints.values() for literal in literals)
    # kept nets that drive nothing are outside every endpoint's cone
    for label, net in named:
        design = {"eco": eco, **{design.label: design for design in others}}[label]
        if net not in design.drivers and net not in design.nets:
            raise SystemExit(f"{label}: no net {net}; is it kept?")
        roots.append(design.literal(net))
    sweeper = Sweeper(aig, roots, words=arguments.words, budget=arguments.lemma_budget, log=log).run()
    changed = []
    undecided = []
    for name in names:
        target = sweeper.find(eco.endpoints[name][0])
        for literal in base.endpoints[name]:
            literal = sweeper.find(literal)
            if literal == target:
                continue
            result = sweeper.prover.differ(literal, target, arguments.output_budget)
            if result is None:
                undecided.append(name)
                break
            if result:
                changed.append(name)
                break
    return aig, base, eco, others, sweeper, names, changed, undecided, unpaired


def endpoint_net(design, name):
    instance, pin, offset = design.endpoint_pins[name][0]
    return pin if instance == "port" else design.instances[instance].pins[pin][offset]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_common_arguments(parser)
    parser.add_argument("--keep", required=True, help="ECO netlist with the change points kept")
    parser.add_argument("--base-keep", help="base netlist with the change points kept, for the match report")
    parser.add_argument("--points", required=True, help="change points, terms and endpoint corrections")
    parser.add_argument("--patch", required=True, help="patch file (JSON)")
    parser.add_argument("--limit", type=int, default=150, help="cells the patch may add")
    parser.add_argument("--output-budget", type=int, default=20000, help="SAT conflicts per endpoint")
    parser.add_argument("--ignore", action="append", default=[], metavar="REGEX",
                        help="endpoint left alone by the patch")
    parser.add_argument("--masters", nargs="+", action="extend", metavar="MASTER|FILE",
                        help="the only masters the patch may use; other cells are re-mapped into them")
    arguments = parser.parse_args()

    log = Log()
    cells = load_cells(arguments)
    mapper = Mapper(cells, read_masters(arguments.masters, cells)) if arguments.masters else None
    inverter = INVERTER
    if mapper is not None and INVERTER not in mapper.masters and mapper.inverter is not None:
        inverter = mapper.inverter[0]
    points, terms, corrections, endpoint_corrections = read_points(arguments.points)
    layout_netlist = read_verilog(arguments.base)
    keep_netlist = read_verilog(arguments.keep)
    eco_netlist = read_verilog(arguments.eco)
    extra = [("base-keep", read_verilog(arguments.base_keep))] if arguments.base_keep else []
    log(f"layout {arguments.base}, {len(layout_netlist.instances)} instances; kept ECO {arguments.keep}; "
        f"ECO {arguments.eco}")

    # Layout against the kept ECO netlist, so that every kept term finds its layout net
    named = [("eco", net) for _, old, *_ in [*points, *terms] for net in [old]]
    named += [("base-keep", base) for base, *_ in [*points, *terms] if extra]
    named += [("eco", source.lstrip("!")) for _, pins, _ in corrections.values() for source in pins.values()
              if source != "@old" and source not in corrections]
    aig, layout, keep, others, sweeper, names, changed, undecided, unpaired = compare(
        cells, layout_netlist, keep_netlist, arguments, log, extra, named)
    if undecided:
        raise SystemExit(f"undecided whether {len(undecided)} endpoints change, e.g. {undecided[:5]}")
    first_changed = list(changed)
    log(f"{len(changed)} endpoints change")
    find = sweeper.find
    graph = Layout(layout, cells)
    equivalents = {}
    for net, literal in layout.nets.items():
        if net not in (CONSTANT_ZERO, CONSTANT_ONE):
            equivalents.setdefault(find(literal), []).append(net)

    def layout_match(literal):
        """Named layout nets of the literal's function, and whether they are its complement."""
        literal = find(literal)
        for phase in (0, 1):
            nets = equivalents.get(literal ^ phase, [])
            if nets:
                nets = sorted(nets, key=lambda net: (bool(GENERATED.match(net)), net))
                return nets, phase
        return [], 0

    def prove_match(literal, name):
        """Layout class of the literal's function where the sweep left it unmerged, by SAT with a larger budget.
        The layout net of the base term's own name is tried first, since a rarely true term shares its
        simulation signature with many others."""
        literal = find(literal)
        values = sweeper.simulator.run(words=arguments.words)
        signature = {}
        for net, other in layout.nets.items():
            if net not in (CONSTANT_ZERO, CONSTANT_ONE):
                row = values[other >> 1]
                signature.setdefault((row ^ ONES if other & 1 else row).tobytes(), []).append(net)
        target = values[literal >> 1] ^ ONES if literal & 1 else values[literal >> 1]
        for phase in (0, 1):
            wanted = target ^ ONES if phase else target
            candidates = sorted(signature.get(wanted.tobytes(), []),
                                key=lambda net: (net != name, bool(GENERATED.match(net)), net))
            log(f"{name}: {len(candidates)} layout nets of its simulation signature{' (own name first)' if candidates and candidates[0] == name else ''}")
            for net in candidates[:64]:
                other = find(layout.nets[net])
                result = sweeper.prover.differ(other, literal ^ phase, 10 * arguments.output_budget)
                if net == name:
                    log(f"{name}: layout net of that name {'differs' if result else 'undecided' if result is None else 'equal'}")
                if result is False:
                    sweeper.prover.assume_equal(other, literal ^ phase)
                    return other ^ phase
        return None

    def kept(design, net):
        if net not in design.drivers and net not in design.nets:
            raise SystemExit(f"{design.label}: no net {net}; is it kept?")
        return design.literal(net)

    # Match of the kept base terms
    base_keep = others[0] if others else None
    match_lines = []
    for base_name, keep_name, *_ in [*points, *terms]:
        literal = kept(keep, keep_name)
        nets, phase = layout_match(literal)
        consistent = "-"
        if base_keep is not None:
            other = find(kept(base_keep, base_name))
            result = False if other == find(literal) else sweeper.prover.differ(other, find(literal),
                                                                                arguments.output_budget)
            consistent = {False: "same", True: "DIFFERENT", None: "UNDECIDED"}[result]
        match_lines.append(f"{base_name}\t{consistent}\t{'!' if phase else ''}{nets[0] if nets else 'none'}"
                           f"\t{len(nets)}")
        if consistent != "same" and base_keep is not None:
            raise SystemExit(f"kept base {base_name} and ECO copy {keep_name}: {consistent}")

    # Points with a layout net: the loads of the net (and of its complement) move to the corrected net
    # (and its complement), except loads that compute another point's base term, which the
    # corrections read
    matched = []
    unmatched = []
    for base_name, old, new, complement in points:
        literal = find(kept(keep, old))
        phases = [sorted(equivalents.get(literal ^ phase, []), key=lambda net: (bool(GENERATED.match(net)), net))
                  for phase in (0, 1)]
        if not phases[0] and not phases[1]:
            other = prove_match(literal, base_name)
            if other is not None:
                phases = [sorted(equivalents.get(other ^ phase, []),
                                 key=lambda net: (bool(GENERATED.match(net)), net)) for phase in (0, 1)]
                log(f"{base_name}: layout {' '.join(phases[0])} and complements {' '.join(phases[1])} "
                    f"proved equal outside the sweep")
        if phases[0] or phases[1]:
            matched.append((base_name, new, complement, phases))
        else:
            unmatched.append(base_name)
    point_nets = [net for *_, phases in matched for nets in phases for net in nets]
    if set(point_nets) & graph.outputs:
        raise SystemExit("a change point's layout net is an output port")

    # A net that a buffer or inverter makes from another net of its point follows that net, so the
    # buffer tree stays, as long as the buffer itself moves; every other net of a point is a root
    fanin = {net: graph.fanin_cells(net) for net in point_nets}
    followers = {}
    for _, _, _, phases in matched:
        members = set(phases[0]) | set(phases[1])
        for net in members:
            source = graph.single_input(net)
            if source in members:
                followers[net] = (source, graph.design.drivers[net][1].name)
    while True:
        roots = [net for net in point_nets if net not in followers]
        protected = set().union(*(fanin[net] for net in roots))
        invalid = set()
        for net, (source, driver) in followers.items():
            current, seen = net, set()
            while current in followers and current not in seen:
                seen.add(current)
                source, driver = followers[current]
                if driver in protected:
                    invalid.add(net)
                    break
                current = source
            if current in followers:
                invalid.add(net)
        if not invalid:
            break
        for net in invalid:
            del followers[net]
    moves = []
    for base_name, _, _, phases in matched:
        for phase, nets in enumerate(phases):
            for net in nets:
                if net in followers:
                    continue
                for instance, pin, offset in graph.loads.get(net, []):
                    if instance not in protected:
                        moves.append((base_name, phase, net, instance, pin, offset))
    changed_nets = graph.fanout_nets({move[3] for move in moves})
    log(f"{len(matched)} points on layout nets, {len(unmatched)} without ({', '.join(unmatched) or 'none'}), "
        f"{len(followers)} nets follow through buffers, {len(moves)} loads move, "
        f"{len(changed_nets)} layout nets downstream")

    # Correction cells, reading kept ECO nets through layout nets that the moves leave alone (their
    # cones copied from the kept ECO netlist where the layout has none), and the endpoint's own net
    rectifier = Rectifier(aig, layout, keep, find, "new_", usable=lambda net: net not in changed_nets,
                          inverter=inverter)
    built = {}

    def correction(name, endpoint, old=None):
        if name in built:
            return built[name]
        master, pins, output = corrections[name]
        if master not in cells:
            raise SystemExit(f"correction {name}: no Liberty cell {master}")
        nets = {}
        for pin, source in pins.items():
            if source == "@old":
                if old is None:
                    raise SystemExit(f"correction {name} reads @old outside an endpoint correction")
                nets[pin] = old
            elif source in corrections:
                nets[pin] = correction(source, endpoint, old)
            elif source.startswith("!"):
                literal = find(kept(keep, source[1:])) ^ 1
                if literal in rectifier.base_net:
                    nets[pin] = rectifier.base_net[literal]
                else:
                    nets[pin] = rectifier.inverted(rectifier.resolve(source[1:], endpoint), endpoint)
            else:
                kept(keep, source)
                nets[pin] = rectifier.resolve(source, endpoint)
        built[name] = rectifier.add(master, nets, output, endpoint)
        return built[name]

    reconnections = []
    new_of_point = {}
    for base_name, new, complement, phases in matched:
        output = correction(new, base_name)
        inverse = None
        if phases[1]:
            inverse = correction(complement, base_name) if complement else rectifier.inverted(output, base_name)
        new_of_point[base_name] = (output, inverse)
    for base_name, phase, old, instance, pin, offset in moves:
        reconnections.append({"endpoint": f"load of {base_name}", "instance": instance, "pin": pin,
                              "bit": offset, "old": old, "net": new_of_point[base_name][phase]})
    for endpoint, name in endpoint_corrections:
        if endpoint not in layout.endpoint_pins:
            raise SystemExit(f"no layout endpoint {endpoint}")
        pins = layout.endpoint_pins[endpoint]
        olds = {layout.instances[instance].pins[pin][offset] for instance, pin, offset in pins}
        if len(olds) != 1 or olds & changed_nets:
            raise SystemExit(f"endpoint {endpoint} is not on one layout net that the moves leave alone")
        old = olds.pop()
        built.pop(name, None)
        net = correction(name, endpoint, old)
        for instance, pin, offset in pins:
            reconnections.append({"endpoint": endpoint, "instance": instance, "pin": pin, "bit": offset,
                                  "old": old, "net": net})

    instances = list(rectifier.instances)
    pulled = dict(rectifier.pulled)
    patched = apply(layout_netlist, instances, reconnections)
    log(f"corrections: {len(instances)} cells, {len(reconnections)} pins moved")

    # Endpoints still different get a copy of their ECO cone
    aig, base, keep, _, sweeper, names, wrong, undecided, _ = compare(cells, patched, keep_netlist, arguments, log)
    if undecided:
        raise SystemExit(f"undecided whether {len(undecided)} patched endpoints change, e.g. {undecided[:5]}")
    fallback = Rectifier(aig, base, keep, sweeper.find, "copy_", inverter=inverter)
    copies = []
    for name in wrong:
        new_net = fallback.resolve(endpoint_net(keep, name), name)
        for instance, pin, offset in base.endpoint_pins[name]:
            old = base.instances[instance].pins[pin][offset]
            copies.append({"endpoint": name, "instance": instance, "pin": pin, "bit": offset,
                           "old": old, "net": new_net})
    log(f"{len(wrong)} endpoints still differ, corrected with {len(fallback.instances)} cells")
    instances += fallback.instances
    pulled.update({f"copy for {name}": cells_ for name, cells_ in fallback.pulled.items()})
    reconnections += copies
    patched = apply(patched, fallback.instances, copies)

    # An inverter in front of an active-low input is absorbed by the cell's plain form
    plain_forms = {"sky130_fd_sc_hd__a21bo_1": "sky130_fd_sc_hd__a21o_1",
                   "sky130_fd_sc_hd__a21boi_0": "sky130_fd_sc_hd__a21oi_1"}
    inverter_input = {instance.pins["Y"][0]: instance.pins["A"][0] for instance in instances
                      if instance.master.startswith(INVERTER[:-1])}
    if mapper is not None:
        plain_forms = {master: plain for master, plain in plain_forms.items() if plain in mapper.masters}
    for instance in instances:
        if instance.master in plain_forms and instance.pins["B1_N"][0] in inverter_input:
            instance.master = plain_forms[instance.master]
            pins = dict(instance.pins)
            pins["B1"] = [inverter_input[pins.pop("B1_N")[0]]]
            instance.pins = pins

    # Cells whose outputs drive nothing (left by a complement taken from an inverter's input)
    while True:
        read = {bit for instance in instances for pin, bits in instance.pins.items()
                if pin in cells[instance.master].inputs for bit in bits}
        read |= {change["net"] for change in reconnections}
        dead = [instance for instance in instances
                if not any(bit in read for pin, bits in instance.pins.items()
                           if pin in cells[instance.master].outputs for bit in bits)]
        if not dead:
            break
        instances = [instance for instance in instances if instance not in dead]
        for cells_ in pulled.values():
            cells_[:] = [name for name in cells_ if name not in {instance.name for instance in dead}]

    # Cells outside the allowed masters, re-mapped and each checked over all its input values
    remapped = {}
    if mapper is not None:
        instances, replaced, remapped = remap(instances, cells, mapper)
        for cells_ in pulled.values():
            cells_[:] = [piece for name in cells_ for piece in replaced.get(name, [name])]
        log(f"re-mapped {len(replaced)} cells into {sum(len(pieces) for pieces in replaced.values())} "
            f"of the {len(mapper.masters)} allowed masters")

    # New names
    names_map = {}
    for number, instance in enumerate(instances, 1):
        for pin, bits in instance.pins.items():
            if pin in cells[instance.master].outputs:
                for bit in bits:
                    names_map[bit] = f"eco_net_{len(names_map) + 1}"
        names_map[instance.name] = f"eco_{number}"
    for instance in [*instances]:
        instance.pins = {pin: [names_map.get(bit, bit) for bit in bits] for pin, bits in instance.pins.items()}
        instance.name = names_map[instance.name]
    for change in reconnections:
        change["net"] = names_map.get(change["net"], change["net"])
        change["old"] = names_map.get(change["old"], change["old"])
    patched = apply(layout_netlist, instances, reconnections)

    # Check: the patched layout equals the ECO netlist at every endpoint
    _, final, _, _, final_sweeper, names, wrong, undecided, unpaired = compare(
        cells, patched, eco_netlist, arguments, log)
    log(f"patched layout against ECO: {len(names) - len(wrong) - len(undecided)} of {len(names)} endpoints "
        f"equal, {len(wrong)} differ, {len(undecided)} undecided, {len(unpaired)} unpaired")
    spare_lines = spare_rows(final_sweeper.prover, final_sweeper.find, arguments.output_budget, final.spares)
    spare_failed = [name for name, _, result in spare_lines if result != "proved"]

    by_master = {}
    for instance in instances:
        by_master[instance.master] = by_master.get(instance.master, 0) + 1
    foreign = sorted(master for master in by_master if mapper is not None and master not in mapper.masters)
    new_nets = sorted({bit for instance in instances for bits in instance.pins.values() for bit in bits
                       if bit.startswith("eco_net_")}, key=lambda net: int(net.rsplit("_", 1)[1]))
    # Names as the layout database holds them: an escaped Verilog name keeps its brackets escaped
    ports = set(layout_netlist.inputs) | set(layout_netlist.outputs)

    def database(name):
        return name if name in ports else name.replace("[", "\\[").replace("]", "\\]")

    patch = {
        "nets": new_nets,
        "cells": [{"name": instance.name, "master": instance.master,
                   "pins": {pin: database(bits[0]) for pin, bits in instance.pins.items() if bits}}
                  for instance in instances],
        "endpoints": [{"instance": database(change["instance"]), "pin": change["pin"] if len(
            patched_pin_bits(layout_netlist, change)) == 1 else f"{change['pin']}[{bit_index(layout_netlist, change)}]",
            "net": change["net"], "old": database(change["old"]), "reason": change["endpoint"]}
            for change in reconnections],
    }
    with open(arguments.patch, "w") as handle:
        json.dump(patch, handle, indent=1)
        handle.write("\n")

    verdict = "PASS" if not wrong and not undecided and not unpaired and not spare_failed and not foreign \
        and len(instances) <= arguments.limit else "FAIL"
    lines = [
        f"verdict {verdict}",
        f"layout {arguments.base}",
        f"eco {arguments.eco}",
        f"kept eco {arguments.keep}",
        f"changed endpoints {len(first_changed)}",
        f"change points on layout nets {len(matched)}, without {len(unmatched)}: {' '.join(unmatched)}",
        f"endpoint corrections {len(endpoint_corrections)}",
        f"endpoint pins given a copied cone {len(copies)}",
        f"cells added {len(instances)} (limit {arguments.limit})",
        *(f"  {master} {count}" for master, count in sorted(by_master.items())),
        f"allowed masters {' '.join(mapper.masters) if mapper else 'any'}",
        f"cells re-mapped {sum(count for count, _ in remapped.values())} into "
        f"{sum(sum(used.values()) for _, used in remapped.values())}",
        *(f"  {master} {count} into {', '.join(f'{piece} {number}' for piece, number in sorted(used.items()))}"
          for master, (count, used) in sorted(remapped.items())),
        f"cells outside the allowed masters {len(foreign)}{': ' if foreign else ''}{' '.join(foreign)}",
        f"pins moved {len(reconnections)}",
        f"patched layout against ECO: {len(wrong)} endpoints differ, {len(undecided)} undecided, "
        f"{len(unpaired)} unpaired",
        f"spares {len(spare_lines)}, proved {len(spare_lines) - len(spare_failed)}, failed {len(spare_failed)}",
        *(f"ignored {pattern}" for pattern in arguments.ignore),
        *(f"spare pattern {pattern}" for pattern in arguments.spare),
        *(line for _, line, _ in spare_lines),
        "",
        "kept base term\tagainst ECO copy\tlayout net\tlayout nets",
        *match_lines,
        "",
        "cells by change point",
        *(f"{name}\t{len(cells_)}\t{' '.join(names_map[cell] for cell in cells_)}"
          for name, cells_ in pulled.items()),
        "",
        "pins moved by change point",
        *(f"{reason}\t{count}" for reason, count in sorted(
            {r: sum(1 for c in reconnections if c['endpoint'] == r) for r in {c['endpoint'] for c in reconnections}}
            .items())),
        "",
        "changed endpoints",
        *first_changed,
        f"run time {time.time() - log.start:.1f} s",
    ]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n\nlog\n" + "\n".join(log.lines) + "\n")
    for line in lines[:lines.index(f"pins moved {len(reconnections)}") + 3]:
        log(line)
    for name in (wrong + undecided + unpaired)[:20]:
        log(f"patched layout differs from ECO at {name}")
    for _, line, spare_verdict in spare_lines:
        if spare_verdict != "proved":
            log(line)
    return 0 if verdict == "PASS" else 1


def patched_pin_bits(netlist, change):
    if not hasattr(netlist, "by_name"):
        netlist.by_name = {instance.name: instance for instance in netlist.instances}
    return netlist.by_name[change["instance"]].pins[change["pin"]]


def bit_index(netlist, change):
    bits = patched_pin_bits(netlist, change)
    return len(bits) - 1 - change["bit"]


if __name__ == "__main__":
    entry(main)
