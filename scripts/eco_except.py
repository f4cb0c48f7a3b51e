#!/usr/bin/env python3
"""Writes the gates that the ECO stage removed, and the base cells that it
resized and moved, into [frozen].except of the revision 1 sign-off
configuration, between its generated-block markers."""

import re
import sys

BEGIN = "# begin: removed gates, written by scripts/eco_except.py from the ECO stage's removed.txt"
END = "# end: removed gates"


def read_names(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    for name in names:
        if not re.fullmatch(r"[\w.\[\]\\$]+", name):
            sys.exit(f"{path}: unexpected name {name!r}")
    return names


def main(removed_path, config_path, moved_path=None):
    names = read_names(removed_path)
    if not names:
        sys.exit(f"{removed_path}: no removed gates listed")
    moved = read_names(moved_path) if moved_path else []
    names += moved

    with open(config_path) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"{config_path}: the generated block's markers are missing")

    quoted = [f"'{name}'" for name in names]
    lines = []
    for start in range(0, len(quoted), 8):
        lines.append("    " + ", ".join(quoted[start:start + 8]) + ",")
    block = f"{BEGIN}\nexcept = [\n" + "\n".join(lines) + "\n]\n" + END
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(config_path, "w") as handle:
        handle.write(head + block + tail)
    print(f"{config_path}: {len(names) - len(moved)} removed gates and {len(moved)} moved cells "
          "under [frozen].except")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: eco_except.py REMOVED_TXT CONFIG_TOML [MOVED_TXT]")
    main(*sys.argv[1:])
