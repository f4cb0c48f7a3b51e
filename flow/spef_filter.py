#!/usr/bin/env python3
"""Copies a SPEF file without the D_NET sections of the named nets, and can
put the named nets' sections from a second SPEF in their place.

The ECO stage reads the base layout's extraction for the nets that the patch
left alone, and placement estimates for the nets that it changed or added:
usage spef_filter.py IN.spef NETS.txt OUT.spef [ESTIMATE.spef], with one net
name a line in NETS.txt. With ESTIMATE.spef, the named nets' D_NET sections
are taken from it, their name-map indices written out as names and their
capacitances and resistances scaled to IN.spef's units, since one read_spef
replaces every net's parasitics: a net that the file leaves out is then timed
with its pins' capacitance alone. Backslash escapes are ignored when names
are compared."""

import re
import sys

UNITS = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
INDEX = re.compile(r"^\*(\d+)(:.*)?$")
SCALE = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def unit_value(path, units, unit):
    """The size of a capacitance or resistance unit, in farads or ohms."""
    fields = units.get(unit, "").split()
    if len(fields) != 2 or fields[1] not in SCALE:
        sys.exit(f"{path}: unparsed {unit}: {units.get(unit)}")
    return float(fields[0]) * SCALE[fields[1]]


def plain(name):
    return name.replace("\\", "")


def read_header(path):
    """Name map and units of a SPEF file."""
    index = {}
    units = {}
    in_map = False
    with open(path) as source:
        for line in source:
            fields = line.split()
            if fields and fields[0] in UNITS:
                units[fields[0]] = " ".join(fields[1:])
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if len(fields) == 2 and INDEX.match(fields[0]) and ":" not in fields[0]:
                    index[fields[0]] = fields[1]
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                break
    return index, units


def sections(path, index):
    """Yields (plain net name, lines) for each D_NET section of a SPEF file."""
    name = None
    lines = []
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{path}: unparsed line: {line.rstrip()}")
                name = plain(index.get(fields[1], fields[1]))
                lines = []
            if name is not None:
                lines.append(line)
                if line.startswith("*END"):
                    yield name, lines
                    name = None
    if name is not None:
        sys.exit(f"{path}: D_NET section of {name} has no *END")


def spelled_out(line, index, path, scale):
    """A SPEF line with each name-map index replaced by its name, and the
    value of a *D_NET, *CAP or *RES line scaled by scale[section]."""
    out = []
    fields = line.split()
    section = scale.get("section")
    if fields and fields[0] == "*D_NET":
        fields[2] = format(float(fields[2]) * scale["*CAP"], ".6g")
    elif fields and fields[0] in ("*CAP", "*RES", "*CONN", "*END"):
        scale["section"] = fields[0]
    elif fields and fields[0].startswith("*"):
        if section != "*CONN" or fields[0] not in ("*I", "*P"):
            sys.exit(f"{path}: unparsed line: {line.rstrip()}")
    elif fields and section in ("*CAP", "*RES"):
        if len(fields) not in (3, 4):
            sys.exit(f"{path}: unparsed line: {line.rstrip()}")
        fields[-1] = format(float(fields[-1]) * scale[section], ".6g")
    for field in fields:
        match = INDEX.match(field)
        if match:
            key = "*" + match.group(1)
            if key not in index:
                sys.exit(f"{path}: {key} is not in the name map: {line.rstrip()}")
            field = index[key] + (match.group(2) or "")
        out.append(field)
    return " ".join(out) + "\n"


def main(spef_in, names_path, spef_out, estimate=None):
    with open(names_path) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    index, units = read_header(spef_in)
    taken = {}
    if estimate:
        estimate_index, estimate_units = read_header(estimate)
        for unit in ("*T_UNIT", "*L_UNIT"):
            if units.get(unit) != estimate_units.get(unit):
                sys.exit(f"{estimate}: {unit} {estimate_units.get(unit)} differs from {spef_in}'s {units.get(unit)}")
        scale = {section: unit_value(estimate, estimate_units, unit) / unit_value(spef_in, units, unit)
                 for section, unit in (("*CAP", "*C_UNIT"), ("*RES", "*R_UNIT"))}
        for name, lines in sections(estimate, estimate_index):
            if name in drop:
                scale["section"] = None
                taken[name] = [spelled_out(line, estimate_index, estimate, scale) for line in lines]
        missing = sorted(drop - set(taken))
        if missing:
            sys.exit(f"{estimate}: no section for {len(missing)} named nets, {missing[0]} first")
    dropped = 0
    skipping = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{spef_in}: unparsed line: {line.rstrip()}")
                skipping = plain(index.get(fields[1], fields[1])) in drop
                if skipping:
                    dropped += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
        for name in sorted(taken):
            target.write("\n")
            target.writelines(taken[name])
    if dropped == 0 and drop and not estimate:
        sys.exit(f"{spef_in}: none of the {len(drop)} named nets found")
    print(f"spef_filter: {dropped} of {len(drop)} named nets dropped from {spef_in}"
          + (f", {len(taken)} taken from {estimate}" if estimate else ""))


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spef_filter.py IN.spef NETS.txt OUT.spef [ESTIMATE.spef]")
    main(*sys.argv[1:])
