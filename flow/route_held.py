#!/usr/bin/env python3
"""Routing of changed nets on a routed block, with every other net's wires held."""

import argparse
import os
import re
import subprocess
import sys
import time

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
DIODE = "sky130_fd_sc_hd__diode_2"
ATTEMPTS = 5
EARLY_END_ITERATION = 12
BIN = 10000
CLOCK_REACH = 10.0


class RouteError(Exception):
    pass


# DEF sections
# An entry starts with "- NAME" and ends with the first line whose last token
# is ";". write_def puts every entry on lines of its own.
def read_sections(path, names):
    """Header, entries and end line of each named section, and the text around them."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if len(words) == 3 and words[0] in names and words[2] == ";" and words[0] not in sections:
            name = words[0]
            start = index
            entries = []
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                if not lines[index].strip():
                    index += 1
                    continue
                if not lines[index].lstrip().startswith("- "):
                    raise RouteError(f"{path}:{index + 1}: unparsed line in {name}: {lines[index]!r}")
                first = index
                while not lines[index].rstrip().endswith(";"):
                    index += 1
                    if index >= len(lines):
                        raise RouteError(f"{path}: {name} entry at line {first + 1} has no end")
                entries.append("\n".join(lines[first:index + 1]))
                index += 1
            if index >= len(lines):
                raise RouteError(f"{path}: no END {name}")
            if int(words[1]) != len(entries):
                raise RouteError(f"{path}: {name} says {words[1]} entries, holds {len(entries)}")
            sections[name] = (start, index, entries)
        index += 1
    for name in names:
        if name not in sections and name != "VIAS":
            raise RouteError(f"{path}: no {name} section")
    return lines, sections


def entry_name(entry):
    return entry.split()[1]


def by_name(entries):
    found = {}
    for entry in entries:
        name = entry_name(entry)
        if name in found:
            raise RouteError(f"{name} appears twice")
        found[name] = entry
    return found


def connections(entry):
    """Pins of a NETS entry, up to its first wiring statement."""
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", entry, maxsplit=1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def has_wiring(entry):
    return re.search(r"\+ (ROUTED|FIXED|COVER)\b", entry) is not None


# Router patches
# A patch is written as "NEW met1 ( 2315425 732870 ) RECT ( 0 -70 340 70 )",
# relative to the point before it. odb's wire path iterator leaves patches
# out, so they are read from the DEF text.
PATCH = re.compile(r"(?:NEW|ROUTED|FIXED|COVER)\s+(\S+)\s+(?:(?:TAPER|TAPERRULE\s+\S+|STYLE\s+\d+)\s+)*\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s*"
                   r"(?:MASK\s+\d+\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def patches(entry):
    found = []
    for layer, x, y, x1, y1, x2, y2 in PATCH.findall(entry):
        x, y = int(x), int(y)
        found.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    if len(found) != len(re.findall(r"\bRECT\b", entry)):
        raise RouteError(f"unparsed patch in net {entry_name(entry)}")
    return found


# Net list
# Names are taken as write_def prints them, which is also what odb getName
# returns (a bus bit as data\[3\], a hierarchy divider as a plain dot). A
# name given without the escapes (data[3]) is matched to the escaped one if
# exactly one net fits.
def read_net_list(path, nets):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    if not names:
        raise RouteError(f"{path} lists no net")
    plain = {}
    for name in nets:
        plain.setdefault(name.replace("\\", ""), []).append(name)
    found = []
    for name in names:
        if name in nets:
            found.append(name)
        elif len(plain.get(name.replace("\\", ""), [])) == 1:
            found.append(plain[name.replace("\\", "")][0])
        else:
            raise RouteError(f"{path}: net {name} is not in the DEF")
    return sorted(set(found))


def setup_lefs(lefs):
    """The technology and cell LEF of the block setup, and the SRAM LEFs unless given."""
    script = ("source flow/gcp/setup.tcl\n"
              "puts $tech_lef\nputs $cell_lef\nputs [join $sram_lefs \\n]\n")
    result = subprocess.run(["tclsh"], input=script, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RouteError(f"flow/gcp/setup.tcl: {result.stderr.strip()}")
    found = result.stdout.split()
    paths = found[:2] + (lefs if lefs else found[2:])
    for path in paths:
        if not os.path.isfile(os.path.join(ROOT, path)):
            raise RouteError(f"LEF {path} is missing")
    return [os.path.join(ROOT, path) for path in paths]


def openroad(args, log, env=None):
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(["openroad", "-exit", "-no_init"] + args, cwd=ROOT, stdout=handle,
                              stderr=subprocess.STDOUT, env=env).returncode
    return code, time.time() - start


def log_tail(log, count=15):
    with open(log) as handle:
        return "".join(handle.readlines()[-count:])


# Scratch database
# Every routed net but the listed ones becomes special, with each shape of its
# wire as a special box. The routers take special wires as fixed shapes and
# leave their nets alone. Nets without wire and with fewer than two pins are
# made special too, so that only the listed nets are routed.
def hold_session(args):
    import odb
    import openroad as ord_py

    tech = ord_py.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = ord_py.Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        sys.exit(f"route_held: no block read from {args.def_file}")
    with open(args.nets) as handle:
        routed = set(line.strip() for line in handle if line.strip())

    held_patches = {}
    with open(args.patches) as handle:
        for line in handle:
            name, layer, *box = line.split()
            held_patches.setdefault(name, []).append((layer, *map(int, box)))
    layers = {layer.getName(): layer for layer in tech.getTech().getLayers()}
    for name, boxes in held_patches.items():
        for layer, *_ in boxes:
            if layer not in layers:
                sys.exit(f"route_held: patch of net {name} on unknown layer {layer}")

    # Held nets on the pin access of a changed cell
    # Pin access checks its vias against the cell's own shapes only and
    # leaves special wires out, so an access point of a new, resized or moved
    # cell can lie under a held wire, and the router then has no legal way
    # into the pin. A held net is routed too when one of its shapes comes
    # within the layer spacing of the cell's signal pins, or of the upper pad
    # of an access via centred on a track over such a pin. In the first
    # round of run 13, releasing the nets that the violations named found a
    # new held wire over the same pins at each attempt, and releasing every
    # net within 2 um of the cells (253 nets) left 26 violations.
    listed = set(routed)
    bins = {}

    def keep_out(layer, x1, y1, x2, y2):
        for column in range(x1 // BIN, x2 // BIN + 1):
            for row in range(y1 // BIN, y2 // BIN + 1):
                bins.setdefault((column, row), []).append((layer, x1, y1, x2, y2, cell))

    def access_via(layer):
        """Bottom half size and upper pad half sizes of the narrowest via from layer up."""
        upper = layer.getUpperLayer().getUpperLayer()
        horizontal = upper.getDirection() == "HORIZONTAL"
        best = None
        for via in tech.getTech().getVias():
            if via.getBottomLayer() != layer or via.getTopLayer() != upper:
                continue
            bottom = [box for box in via.getBoxes() if box.getTechLayer() == layer]
            top = [box for box in via.getBoxes() if box.getTechLayer() == upper]
            if len(bottom) != 1 or len(top) != 1:
                continue
            size = ((bottom[0].xMax() - bottom[0].xMin()) // 2,
                    (top[0].xMax() - top[0].xMin()) // 2, (top[0].yMax() - top[0].yMin()) // 2)
            if best is None or (size[2] if horizontal else size[1]) < (best[2] if horizontal else best[1]):
                best = size
        if best is None:
            sys.exit(f"route_held: no via from {layer.getName()} to {upper.getName()}")
        return upper, horizontal, best

    if args.cells:
        with open(args.cells) as handle:
            for line in handle:
                if not line.strip():
                    continue
                inst = block.findInst(line.strip())
                if inst is None:
                    sys.exit(f"route_held: changed cell {line.strip()} is not in the DEF")
                cell = inst.getName()
                for iterm in inst.getITerms():
                    if iterm.getSigType() not in ("SIGNAL", "CLOCK"):
                        continue
                    pin_shapes = odb.dbITermShapeItr()
                    pin_shapes.begin(iterm)
                    pin_shape = odb.dbShape()
                    while pin_shapes.next(pin_shape):
                        layer = pin_shape.getTechLayer()
                        if layer is None or layer.getType() != "ROUTING":
                            continue
                        x1, y1, x2, y2 = pin_shape.xMin(), pin_shape.yMin(), pin_shape.xMax(), pin_shape.yMax()
                        space = layer.getSpacing()
                        keep_out(layer.getName(), x1 - space + 1, y1 - space + 1, x2 + space - 1, y2 + space - 1)
                        if layer.getUpperLayer() is None or layer.getUpperLayer().getUpperLayer() is None:
                            continue
                        upper, horizontal, (half, pad_x, pad_y) = access_via(layer)
                        space = upper.getSpacing()
                        grid = block.findTrackGrid(upper)
                        if grid is None:
                            sys.exit(f"route_held: no tracks on {upper.getName()}")
                        low, high = (y1 + half, y2 - half) if horizontal else (x1 + half, x2 - half)
                        if low > high:
                            continue
                        tracks = [track for track in (grid.getGridY() if horizontal else grid.getGridX())
                                  if low <= track <= high] or [(low + high) // 2]
                        for track in tracks:
                            if horizontal:
                                keep_out(upper.getName(), x1 + half - pad_x - space + 1, track - pad_y - space + 1,
                                         x2 - half + pad_x + space - 1, track + pad_y + space - 1)
                            else:
                                keep_out(upper.getName(), track - pad_x - space + 1, y1 + half - pad_y - space + 1,
                                         track + pad_x + space - 1, y2 - half + pad_y + space - 1)

    def on_pin_access(layer, x1, y1, x2, y2):
        for column in range(x1 // BIN, x2 // BIN + 1):
            for row in range(y1 // BIN, y2 // BIN + 1):
                for area_layer, ax1, ay1, ax2, ay2, cell in bins.get((column, row), ()):
                    if area_layer == layer and x2 >= ax1 and x1 <= ax2 and y2 >= ay1 and y1 <= ay2:
                        return cell
        return None

    held = 0
    shapes = 0
    released = []
    clock_blocked = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        wire = net.getWire()
        if name in routed:
            routed.discard(name)
            if wire is not None:
                odb.dbWire_destroy(wire)
            continue
        if wire is not None and bins:
            over = None
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            item = odb.dbWirePathShape()
            while not over and paths.getNextPath(path):
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        x, y = shape.getViaXY()
                        boxes = [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                                 for box in via.getBoxes()]
                    else:
                        boxes = [(shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
                    over = next((cell for cell in (on_pin_access(*box) for box in boxes) if cell), None)
                    if over:
                        break
            # A clock net keeps its wires under --hold-clocks, and the
            # changed cell whose pin access it covers is named instead.
            if over and args.hold_clocks and net.getSigType() == "CLOCK":
                clock_blocked.setdefault(over, set()).add(name)
            elif over:
                odb.dbWire_destroy(wire)
                released.append(name)
                continue
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                sys.exit(f"route_held: net {name} is neither routed nor listed")
            net.setSpecial()
            continue
        # The router reads a special box of shape NONE as a path with half
        # half its width added at both ends, so that every held segment would
        # stand past its real end (70 nm on met1 and met2). A box of any other
        # shape keeps its size.
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "BLOCKAGEWIRE")
                shapes += 1
        for layer, x1, y1, x2, y2 in held_patches.get(name, []):
            odb.dbSBox_create(swire, layers[layer], x1, y1, x2, y2, "BLOCKAGEWIRE")
            shapes += 1
        odb.dbWire_destroy(wire)
        net.setSpecial()
        held += 1
    if routed:
        sys.exit("route_held: listed nets missing from the scratch database: " + " ".join(sorted(routed)))
    if clock_blocked:
        with open(os.path.join(os.path.dirname(os.path.abspath(args.nets)), "clock_blocked.txt"), "w") as handle:
            handle.write("".join(f"{cell} {' '.join(sorted(nets))}\n" for cell, nets in sorted(clock_blocked.items())))
        sys.exit("route_held: clock wires on the pin access of changed cells: "
                 + " ".join(f"{cell} ({' '.join(sorted(nets))})" for cell, nets in sorted(clock_blocked.items())))
    if released:
        with open(args.nets, "w") as handle:
            handle.write("\n".join(sorted(listed | set(released))) + "\n")
    # The released nets by cause, for the stage's report
    with open(os.path.join(os.path.dirname(os.path.abspath(args.nets)), "released_pin_access.txt"), "w") as handle:
        handle.write("".join(name + "\n" for name in sorted(released)))
    print(f"route_held: {held} nets held with {shapes} special shapes, {len(released)} on changed cells' pin access released: {' '.join(released)}")
    design.writeDef(args.out)


# Connectivity
# Each routed net's wire shapes, via layers and pin shapes are joined where
# they touch on a layer. Every pin of the net must end up in one group.
def connected_groups(items):
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, (boxes, _) in enumerate(items):
        for layer, box in boxes:
            by_layer.setdefault(layer, []).append((box, index))
    for boxes in by_layer.values():
        boxes.sort()
        for position, (box, index) in enumerate(boxes):
            for other, other_index in boxes[position + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and other[3] >= box[1]:
                    parent[root(index)] = root(other_index)
    return [root(index) for index in range(len(items))]


def net_opens(odb, net):
    items = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                boxes = [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                         for box in via.getBoxes()]
            else:
                boxes = [(shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
            items.append((boxes, None))
    for iterm in net.getITerms():
        boxes = []
        shapes = odb.dbITermShapeItr()
        shapes.begin(iterm)
        shape = odb.dbShape()
        while shapes.next(shape):
            if shape.getTechLayer() is not None:
                boxes.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        items.append((boxes, iterm.getInst().getName() + "/" + iterm.getMTerm().getName()))
    for bterm in net.getBTerms():
        boxes = []
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        items.append((boxes, bterm.getName()))
    groups = connected_groups(items)
    pins = [(group, name) for group, (_, name) in zip(groups, items) if name is not None]
    if len(pins) < 2:
        return []
    main = max(set(group for group, _ in pins), key=lambda group: sum(1 for other, _ in pins if other == group))
    return [name for group, name in pins if group != main]


def finish_session(args):
    import odb
    import openroad as ord_py

    tech = ord_py.Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = ord_py.Design(tech)
    design.readDef(args.def_file)
    block = design.getBlock()
    if block is None:
        sys.exit(f"route_held: no block read from {args.def_file}")
    with open(args.nets) as handle:
        routed = [line.strip() for line in handle if line.strip()]
    failures = []
    for name in routed:
        net = block.findNet(name)
        if net is None:
            failures.append(f"{name}: not in the final DEF")
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            continue
        if net.getWire() is None:
            failures.append(f"{name}: no wire")
            continue
        for pin in net_opens(odb, net):
            failures.append(f"{name}: pin {pin} is not connected")
    for failure in failures:
        print(f"route_held: open {failure}")
    if failures:
        sys.exit(f"route_held: {len(failures)} opens on the routed nets")
    print(f"route_held: {len(routed)} routed nets connected")

    # Global connections and block properties
    # A DEF holds neither. The supply rules are rebuilt from the special
    # nets' pins, "( * VPWR ) ( * VPB )" or the same pins listed cell by cell
    # giving the rule ^(VPWR|VPB)$ on VPWR. They connect the new diodes' supply
    # pins, and a later global_connect still reaches new cells. Properties
    # (the Verilog reader's bus order, the resizer's limits) come from the
    # stage's own database when it is given.
    _, sections = read_sections(args.def_file, ["COMPONENTS", "SPECIALNETS", "NETS"])
    for entry in sections["SPECIALNETS"][2]:
        pins = []
        for inst, pin in connections(entry):
            if inst != "PIN" and pin not in pins:
                pins.append(pin)
        if not pins:
            continue
        net = block.findNet(entry_name(entry))
        odb.dbGlobalConnect_create(net, None, ".*", "^(" + "|".join(pins) + ")$")
        print(f"route_held: global connection {net.getName()} {'|'.join(pins)}")
    block.globalConnect(False, False)
    floating = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    if floating:
        sys.exit(f"route_held: {len(floating)} supply pins unconnected, first {' '.join(floating[:5])}")
    if args.base:
        base_db = odb.dbDatabase.create()
        odb.read_db(base_db, args.base)
        base_block = base_db.getChip().getBlock()
        copied = 0
        for prop in odb.dbProperty.getProperties(base_block):
            name = prop.getName()
            for kind, create in ((odb.dbStringProperty, odb.dbStringProperty_create),
                                 (odb.dbIntProperty, odb.dbIntProperty_create),
                                 (odb.dbBoolProperty, odb.dbBoolProperty_create),
                                 (odb.dbDoubleProperty, odb.dbDoubleProperty_create)):
                found = kind.find(base_block, name)
                if found is not None:
                    if kind.find(block, name) is None:
                        create(block, name, found.getValue())
                        copied += 1
                    break
            else:
                sys.exit(f"route_held: block property {name} of {args.base} has an unknown type")
        print(f"route_held: {copied} block properties from {args.base}")

        # dont_touch
        # A DEF does not carry it either, and without it the resizer of a
        # later stage may size or remove the spare cells.
        touched_cells = 0
        for base_inst in base_block.getInsts():
            if not base_inst.isDoNotTouch():
                continue
            inst = block.findInst(base_inst.getName())
            if inst is None:
                sys.exit(f"route_held: dont_touch cell {base_inst.getName()} of {args.base} is not in the final DEF")
            inst.setDoNotTouch(True)
            touched_cells += 1
        # A net may have gone with the edits, such as a spare's tie net.
        touched_nets = 0
        gone_nets = 0
        for base_net in base_block.getNets():
            if not base_net.isDoNotTouch():
                continue
            net = block.findNet(base_net.getName())
            if net is None:
                gone_nets += 1
                continue
            net.setDoNotTouch(True)
            touched_nets += 1
        print(f"route_held: dont_touch on {touched_cells} cells and {touched_nets} nets from {args.base}, "
              f"{gone_nets} of its dont_touch nets gone")
    odb.write_db(design.getDb(), args.out)


# Splice
# The final DEF is the patched DEF with the routed nets' entries, the new
# diodes and any new vias taken from the routed scratch DEF.
def splice(patched_path, routed_path, routed_names, out_path):
    sections = ["VIAS", "COMPONENTS", "SPECIALNETS", "NETS"]
    lines, patched = read_sections(patched_path, sections)
    _, routed = read_sections(routed_path, sections)

    patched_cells = by_name(patched["COMPONENTS"][2])
    routed_cells = by_name(routed["COMPONENTS"][2])
    for name, entry in patched_cells.items():
        if name not in routed_cells:
            raise RouteError(f"component {name} is missing after routing")
        if entry.split() != routed_cells[name].split():
            raise RouteError(f"component {name} changed in routing: {routed_cells[name].strip()}")
    diodes = [entry for name, entry in routed_cells.items() if name not in patched_cells]
    for entry in diodes:
        if entry.split()[2] != DIODE:
            raise RouteError(f"routing added a cell that is not a diode: {entry.strip()}")
    diode_names = set(entry_name(entry) for entry in diodes)

    patched_nets = by_name(patched["NETS"][2])
    routed_nets = by_name(routed["NETS"][2])
    for name in routed_nets:
        if name not in patched_nets:
            raise RouteError(f"routing added net {name}")
    replaced = {}
    for name, entry in routed_nets.items():
        if name in routed_names or name not in patched_nets or not re.search(r"\+ USE (POWER|GROUND)\b", entry):
            continue
        before = set(connections(patched_nets[name]))
        after = set(connections(entry))
        if not before <= after or any(inst not in diode_names for inst, _ in after - before):
            raise RouteError(f"supply net {name} changed its pins in routing")
        replaced[name] = entry
    for name in routed_names:
        entry = routed_nets.get(name)
        if entry is None:
            raise RouteError(f"routed net {name} is missing from the routed DEF")
        before = set(connections(patched_nets[name]))
        after = set(connections(entry))
        if not before <= after or any(inst not in diode_names for inst, _ in after - before):
            raise RouteError(f"net {name} changed its pins in routing")
        if not has_wiring(entry) and len(after) > 1:
            raise RouteError(f"net {name} has no wiring in the routed DEF")
        replaced[name] = entry

    new_vias = []
    if "VIAS" in routed:
        patched_vias = by_name(patched["VIAS"][2]) if "VIAS" in patched else {}
        for name, entry in by_name(routed["VIAS"][2]).items():
            if name not in patched_vias:
                new_vias.append(entry)
            elif patched_vias[name].split() != entry.split():
                raise RouteError(f"via {name} differs between the patched and the routed DEF")
        if new_vias and "VIAS" not in patched:
            raise RouteError("the routed DEF has vias and the patched DEF no VIAS section")

    def section(name, entries):
        start, end, _ = patched[name]
        indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
        return [f"{indent}{name} {len(entries)} ;"] + entries + [lines[end]]

    output = []
    index = 0
    for name in sorted(patched, key=lambda name: patched[name][0]):
        start, end, entries = patched[name]
        output.extend(lines[index:start])
        if name == "COMPONENTS":
            output.extend(section(name, entries + diodes))
        elif name == "NETS":
            output.extend(section(name, [replaced.get(entry_name(entry), entry) for entry in entries]))
        elif name == "VIAS":
            output.extend(section(name, entries + new_vias))
        else:
            output.extend(lines[start:end + 1])
        index = end + 1
    output.extend(lines[index:])
    with open(out_path, "w") as handle:
        handle.write("\n".join(output))
    return len(diodes), len(patched_nets)


def near_violations(def_path, cells_path, report, reach, nets=None):
    """For each violation of the report, the changed cell whose origin lies
    nearest to it, within reach (um) along each axis. With nets, only the
    violations that one of those nets takes part in count, or all of them if
    none does."""
    if not cells_path:
        return []
    with open(cells_path) as handle:
        cells = {line.strip() for line in handle if line.strip()}
    _, sections = read_sections(def_path, ["COMPONENTS", "SPECIALNETS", "NETS"])
    with open(def_path) as handle:
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(), re.M)
    if units is None:
        raise RouteError(f"{def_path}: no UNITS DISTANCE")
    scale = int(units.group(1))
    places = {}
    for entry in sections["COMPONENTS"][2]:
        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if entry_name(entry) in cells and found:
            places[entry_name(entry)] = (int(found.group(1)) / scale, int(found.group(2)) / scale)
    with open(report) as handle:
        text = handle.read()
    boxes = []
    named = []
    wanted = {net.replace("\\", "") for net in nets} if nets else set()
    for block in re.split(r"(?=violation type:)", text):
        found = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", block)
        if found is None:
            continue
        box = tuple(map(float, found.groups()))
        boxes.append(box)
        sources = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", block)}
        if sources & wanted:
            named.append(box)
    chosen = set()
    for x1, y1, x2, y2 in named or boxes:
        best = None
        for cell, (x, y) in places.items():
            dx = max(x1 - x, 0.0, x - x2)
            dy = max(y1 - y, 0.0, y - y2)
            if dx <= reach and dy <= reach and (best is None or dx + dy < best[0]):
                best = (dx + dy, cell)
        if best is not None:
            chosen.add(best[1])
    return sorted(chosen)


def count_violations(report):
    if not os.path.isfile(report):
        raise RouteError(f"no router DRC report {report}")
    with open(report) as handle:
        return sum(1 for line in handle if line.lstrip().startswith("violation type"))


def route(args):
    start = time.time()
    os.makedirs(args.dir, exist_ok=True)
    work = os.path.abspath(args.dir)
    lefs = setup_lefs(args.lef)

    # Nets to route
    _, sections = read_sections(args.def_file, ["COMPONENTS", "SPECIALNETS", "NETS"])
    nets = by_name(sections["NETS"][2])
    supplies = set(by_name(sections["SPECIALNETS"][2]))
    routed = read_net_list(args.nets, nets)
    listed = len(routed)
    listed_nets = set(routed)
    for name in routed:
        if name in supplies:
            raise RouteError(f"listed net {name} is a special net")
    pin_net = {}
    for name, entry in nets.items():
        if name in supplies:
            continue
        pins = connections(entry)
        for inst, pin in pins:
            pin_net[f"{inst}/{pin}"] = name
        if name not in routed and len(pins) > 1 and not has_wiring(entry):
            raise RouteError(f"net {name} has {len(pins)} pins and no wiring, and is not listed")

    with open(os.path.join(work, "held_patches.txt"), "w") as handle:
        for name, entry in nets.items():
            if name in supplies:
                continue
            for patch in patches(entry):
                handle.write(name + " " + " ".join(str(value) for value in patch) + "\n")

    drc_report = args.drc_report or os.path.join(work, "route_drc.rpt")
    antenna_report = args.antenna_report or os.path.join(work, "route_antennas.rpt")
    router_time = 0.0
    released = []
    # Each held net that is routed again, with its cause: a held wire on a
    # changed cell's pin access (found before the router starts), a pin of it
    # without an access point (DRT-1231), or a held wire that the violations
    # of an attempt named (in the way)
    causes = {}
    for attempt in range(1, args.attempts + 1):
        for stale in ("blocking.txt", "route_summary.txt", "routed.def"):
            if os.path.isfile(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        with open(os.path.join(work, "routed_nets.txt"), "w") as handle:
            handle.write("\n".join(routed) + "\n")

        log = os.path.join(work, "hold.log")
        code, _ = openroad(["-python", os.path.abspath(__file__), "--session", "hold", "--def", args.def_file,
                            "--nets", os.path.join(work, "routed_nets.txt"), "--patches", os.path.join(work, "held_patches.txt"),
                            "--out", os.path.join(work, "held.def")] + sum((["--lef", lef] for lef in lefs), [])
                           + (["--cells", os.path.abspath(args.cells)] if args.cells else [])
                           + (["--hold-clocks"] if args.hold_clocks else []), log)
        if code != 0:
            blocked = os.path.join(work, "clock_blocked.txt")
            if os.path.isfile(blocked):
                raise RouteError(f"clock wires on changed cells' pin access, listed in {blocked}")
            raise RouteError(f"scratch database failed, see {log}:\n{log_tail(log)}")
        with open(os.path.join(work, "routed_nets.txt")) as handle:
            routed = [line.strip() for line in handle if line.strip()]
        with open(os.path.join(work, "released_pin_access.txt")) as handle:
            for line in handle:
                if line.strip():
                    causes.setdefault(line.strip(), "pin access")

        # Attempts that can still release nets stop the router early.
        log = os.path.join(work, f"route_{attempt}.log")
        env = dict(os.environ, ROUTE_HELD_DIR=work, ROUTE_HELD_THREADS=str(args.threads),
                   ROUTE_HELD_LEFS=" ".join(lefs), ROUTE_HELD_DRC=drc_report,
                   ROUTE_HELD_ANTENNAS=antenna_report, ROUTE_HELD_DIODE="" if args.no_diodes else DIODE,
                   ROUTE_HELD_END_ITER=str(args.end_iteration or "") if attempt == args.attempts
                   else str(EARLY_END_ITERATION))
        code, elapsed = openroad([os.path.join(FLOW, "route_held_route.tcl")], log, env)
        router_time += elapsed
        print(f"route_held: attempt {attempt}, {len(routed)} nets, {elapsed:.0f} s, exit {code}")
        if code == 0:
            break
        with open(log) as handle:
            text = handle.read()
        blocking = os.path.join(work, "blocking.txt")
        access = re.search(r"Pin (\S+) does not have access point", text)
        if access is not None:
            # A pin without an access point (DRT-1231) on a held net: that net
            # gives up its wires and is routed too.
            net = pin_net.get(access.group(1))
            if net is None or net in routed:
                raise RouteError(f"DRT-1231 on {access.group(1)}, which no held net owns, see {log}")
            release = [net]
            grid = []
            cause = "no access point"
        elif os.path.isfile(blocking):
            with open(blocking) as handle:
                named = set(line.strip() for line in handle if line.strip())
            release = sorted(named - set(routed) - supplies)
            grid = sorted(named & supplies)
            if not release and not grid:
                raise RouteError(f"violations between routed nets alone, see {drc_report} and {log}")
            cause = "in the way"
        else:
            raise RouteError(f"routing failed, see {log}:\n{log_tail(log)}")
        if attempt == args.attempts:
            raise RouteError(f"routing failed after {args.attempts} attempts, see {log}:\n{log_tail(log)}")
        for net in release:
            if net not in nets:
                raise RouteError(f"the router names net {net}, which is not in the DEF")
        # The grid is never released, nor under --hold-clocks a clock net,
        # where a changed cell lies within reach of the violations: the cell
        # nearest each violation is named instead, for an assignment without
        # it. Without --hold-clocks that happens only when the grid alone is
        # in the way.
        if args.hold_clocks:
            kept = [net for net in release if "+ USE CLOCK" in nets[net]] + grid
        else:
            kept = [] if release else grid
        if kept:
            blocked = near_violations(args.def_file, args.cells, drc_report, CLOCK_REACH, kept)
            if not blocked and not grid:
                # A clock net in the way away from every changed cell is
                # routed again rather than given up: [frozen] keeps the
                # tree's cells, places and sinks, and the judging round
                # times the new wires.
                print(f"route_held: held clock nets routed again (in the way of no changed cell): {' '.join(kept)}")
                kept = []
            elif not blocked:
                raise RouteError(f"held net {' '.join(kept)} in the way ({cause}) of no changed cell, see {log}")
        if kept:
            with open(os.path.join(work, "clock_blocked.txt"), "w") as handle:
                handle.write("".join(f"{cell} {' '.join(kept)}\n" for cell in blocked))
            raise RouteError(f"held net {' '.join(kept)} in the way ({cause}) of {' '.join(blocked)}, see {log}")
        print(f"route_held: held nets routed again ({cause}): {' '.join(release)}")
        for net in release:
            causes.setdefault(net, cause)
        released.extend(release)
        routed = sorted(set(routed) | set(release))

    with open(os.path.join(work, "route_summary.txt")) as handle:
        summary = dict(line.split(None, 1) for line in handle.read().strip().split("\n"))
    violations = count_violations(drc_report)
    antennas = int(summary["antenna_violations"])
    # With --keep-antennas a routing whose only faults are antenna violations
    # is still written out, so that the next attempt adds diodes to it and
    # routes only their nets.
    kept = bool(antennas and args.no_diodes and args.keep_antennas and not violations)
    if antennas and args.no_diodes:
        with open(antenna_report) as handle:
            antenna_nets = sorted(set(re.findall(r"^\s*Net:\s*(\S+)", handle.read(), re.M)))
        if len(antenna_nets) == 0:
            raise RouteError(f"{antennas} antenna violations, but no net read from {antenna_report}")
        with open(os.path.join(work, "antenna_nets.txt"), "w") as handle:
            handle.write("".join(name + "\n" for name in antenna_nets))
    if (violations or antennas) and not kept:
        raise RouteError(f"{violations} DRC violations ({drc_report}), {antennas} antenna violations "
                         f"({antenna_report}) on the routed nets")

    final_def = os.path.join(work, "final.def")
    diodes, _ = splice(args.def_file, os.path.join(work, "routed.def"), routed, final_def)
    if diodes != int(summary["diodes"]):
        raise RouteError(f"the router reports {summary['diodes']} diodes, the routed DEF holds {diodes}")

    log = os.path.join(work, "finish.log")
    code, _ = openroad(["-python", os.path.abspath(__file__), "--session", "finish", "--def", final_def,
                        "--nets", os.path.join(work, "routed_nets.txt"), "--out", os.path.abspath(args.out)]
                       + (["--base", os.path.abspath(args.base)] if args.base else [])
                       + sum((["--lef", lef] for lef in lefs), []), log)
    if code != 0:
        raise RouteError(f"final database failed, see {log}:\n{log_tail(log)}")

    if released:
        print(f"route_held: {len(released)} held nets were routed again: {' '.join(released)}")
    if sorted(causes) != sorted(set(routed) - listed_nets):
        raise RouteError(f"{len(set(routed) - listed_nets)} held nets released, {len(causes)} of them with a cause")
    with open(os.path.join(work, "released.txt"), "w") as handle:
        handle.write("".join(f"{net} {causes[net]}\n" for net in sorted(causes)))
    by_cause = {cause: sum(1 for value in causes.values() if value == cause)
                for cause in ("pin access", "no access point", "in the way")}
    print(f"held route: {len(routed)} nets routed ({listed} listed, {len(routed) - listed} held nets released: "
          f"{by_cause['pin access']} on changed cells' pin access, {by_cause['no access point']} without an access point, "
          f"{by_cause['in the way']} in the way of the router), "
          f"{len(nets) - len(supplies) - len(routed)} held, {diodes} diodes added, "
          f"{router_time:.0f} s in the router, {violations} violations ({time.time() - start:.0f} s in all)")
    if kept:
        raise RouteError(f"{antennas} antenna violations ({antenna_report}) on the routed nets, "
                         f"and no other: the routing is kept in {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Route the listed nets of a DEF and hold every other net's wires.")
    parser.add_argument("--def", dest="def_file", required=True, help="patched DEF, changed nets without wires")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True, help="routed database")
    parser.add_argument("--dir", help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--drc-report")
    parser.add_argument("--antenna-report")
    parser.add_argument("--lef", action="append", default=[],
                        help="macro LEF, repeatable (default: the SRAM LEFs of flow/gcp/setup.tcl)")
    parser.add_argument("--attempts", type=int, default=ATTEMPTS, help="routing attempts, each releasing the held nets in the way")
    parser.add_argument("--end-iteration", type=int, help="the last attempt's last detailed-routing iteration (the router's own default if not given)")
    parser.add_argument("--cells", help="new, resized and moved cells, one a line: held nets over them are routed too")
    parser.add_argument("--base", help="database that the patched DEF came from, for its block properties")
    parser.add_argument("--hold-clocks", action="store_true",
                        help="never route a clock net again: a clock wire on a changed cell's pin access fails the run")
    parser.add_argument("--no-diodes", action="store_true",
                        help="add no diode: antenna violations fail the run, their nets listed in antenna_nets.txt")
    parser.add_argument("--keep-antennas", action="store_true",
                        help="with --no-diodes, write the routed database when antenna violations are the only faults, and fail")
    parser.add_argument("--patches", help=argparse.SUPPRESS)
    parser.add_argument("--session", choices=["hold", "finish"], help=argparse.SUPPRESS)
    args = parser.parse_args()

    args.lef = [os.path.abspath(lef) for lef in args.lef]
    if args.session == "hold":
        hold_session(args)
        return
    if args.session == "finish":
        finish_session(args)
        return
    if not args.dir:
        parser.error("--dir is required")
    args.def_file = os.path.abspath(args.def_file)
    try:
        route(args)
    except (RouteError, OSError, ValueError, KeyError) as error:
        sys.exit(f"route_held: {error}")


if __name__ == "__main__":
    main()
