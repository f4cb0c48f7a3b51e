#!/usr/bin/env python3
"""Copies a SPEF file without the D_NET sections of the named nets.

The ECO stage reads the base layout's extraction for the nets that the patch
left alone, and keeps placement estimates for the nets that it changed or
added: usage spef_filter.py IN.spef NETS.txt OUT.spef, with one net name a
line in NETS.txt. Backslash escapes are ignored when names are compared."""

import sys


def plain(name):
    return name.replace("\\", "")


def main(spef_in, names_path, spef_out):
    with open(names_path) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    index = {}
    dropped = 0
    skipping = False
    in_map = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index[fields[0]] = plain(fields[1])
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"{spef_in}: unparsed line: {line.rstrip()}")
                name = index.get(fields[1], plain(fields[1]))
                skipping = name in drop
                if skipping:
                    dropped += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if dropped == 0 and drop:
        sys.exit(f"{spef_in}: none of the {len(drop)} named nets found")
    print(f"spef_filter: {dropped} of {len(drop)} named nets dropped from {spef_in}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_filter.py IN.spef NETS.txt OUT.spef")
    main(*sys.argv[1:])
