#!/usr/bin/env python3
"""Copy of a layout netlist with spare flip-flops on live nets, which the proof must reject."""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spare", action="append", required=True, metavar="GLOB", help="spare instance names")
    parser.add_argument("layout", help="layout netlist")
    parser.add_argument("output", help="faulty copy")
    arguments = parser.parse_args()

    with open(arguments.layout) as handle:
        text = handle.read()

    # Flip-flops with an asynchronous reset: spares and functional ones
    spares = []
    live = None
    for match in STATEMENT.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: (net, match.start(3) + found.start(2), match.start(3) + found.end(2))
                for found in PIN.finditer(match.group(3)) for pin, net in [found.groups()]}
        if not {"CLK", "D", "Q", "RESET_B"} <= set(pins):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.spare):
            spares.append((name, pins))
        elif live is None and pins["Q"][0].strip() and pins["RESET_B"][0].strip():
            live = (name, pins)
    if not spares:
        raise SystemExit(f"{arguments.layout}: no spare flip-flop with a reset named by {arguments.spare}")
    if live is None:
        raise SystemExit(f"{arguments.layout}: no functional flip-flop with a reset")

    # The first spare's D moves to a register output, the second spare's reset to the live reset net
    changes = [(spares[0], "D", live[1]["Q"][0], "next")]
    if len(spares) > 1:
        changes.append((spares[1], "RESET_B", live[1]["RESET_B"][0], "reset"))
    for (name, pins), pin, net, field in sorted(changes, key=lambda change: -change[0][1][change[1]][1]):
        old, start, end = pins[pin]
        text = text[:start] + net + text[end:]
        print(f"{name}/{pin}: {old.strip()} -> {net.strip()} (from {live[0]})", file=sys.stderr)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    for (name, _), _, _, field in changes:
        print(name, field)
    return 0


if __name__ == "__main__":
    sys.exit(main())
