#!/usr/bin/env python3
"""Timing excerpt of a sign-off run: slack per mode and corner, and each mode's worst paths."""

import argparse
import datetime
import json
import os
import re
import sys

SETUP_KINDS = ("setup", "output_setup", "recovery")
HOLD_KINDS = ("hold", "output_hold", "removal")
MAX_PATH_LINES = 40


class ExcerptError(Exception):
    pass


def failing_endpoints(item):
    """Endpoints that miss, from a slack item's text."""
    match = re.search(r"(\d+) of (\d+) endpoints miss", item["text"])
    if match:
        return int(match.group(1))
    if not re.match(r"-?[\d.]+(e[-+]?\d+)? ns \(at least", item["text"]):
        raise ExcerptError(f"slack item {item['name']}: text not understood: {item['text']}")
    if item["status"] == "fail":
        raise ExcerptError(f"slack item {item['name']} fails without a count of endpoints")
    return 0


def read_paths(path):
    """Paths of a report_checks listing, each as (slack, lines)."""
    if not os.path.isfile(path):
        raise ExcerptError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text.strip()):
        if not block.startswith("Startpoint: "):
            raise ExcerptError(f"{path}: text before the first path")
        match = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$", block, re.MULTILINE)
        if not match:
            raise ExcerptError(f"{path}: a path without its slack line")
        paths.append((float(match.group(1)), block.rstrip().splitlines()))
    if not paths:
        raise ExcerptError(f"{path} holds no path")
    return paths


def trim(lines):
    """A path listing cut to MAX_PATH_LINES, clock trees first."""
    pin_line = re.compile(r"^\s{10,}-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[v^]\s")
    trimmed = []
    index = 0
    while index < len(lines):
        line = lines[index]
        trimmed.append(line)
        index += 1
        if not line.strip().endswith("clock source latency"):
            continue
        end = index
        while end < len(lines) and not pin_line.match(lines[end]) and "data arrival time" not in lines[end]:
            end += 1
        # Port and last buffer of the tree stay, the stages between are counted
        if end < len(lines) and pin_line.match(lines[end]) and end - index > 3:
            trimmed.append(lines[index])
            trimmed.append(f"{'':>48}({end - index - 2} clock tree stages)")
            trimmed.append(lines[end - 1])
            index = end
    if len(trimmed) > MAX_PATH_LINES:
        head = MAX_PATH_LINES // 2
        tail = MAX_PATH_LINES - head - 1
        trimmed = trimmed[:head] + [f"{'':>48}({len(trimmed) - head - tail} lines left out)"] + trimmed[-tail:]
    return trimmed


def excerpt(run, title):
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise ExcerptError(f"{report_path} is missing")
    with open(report_path) as stream:
        report = json.load(stream)
    for key in ("figures", "checks", "inputs", "verdict"):
        if key not in report:
            raise ExcerptError(f"{report_path} has no {key}")
    slack = report["checks"].get("slack")
    if not slack or "items" not in slack:
        raise ExcerptError(f"{report_path} has no slack check")
    items = {item["name"]: item for item in slack["items"]}

    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise ExcerptError(f"{timing} is missing")
    modes = sorted(os.listdir(timing))
    if not modes:
        raise ExcerptError(f"{timing} holds no mode")

    # Slack and failing endpoints per mode and corner
    rows = []
    worst = {}
    for mode in modes:
        corners = sorted(os.listdir(os.path.join(timing, mode)))
        if not corners:
            raise ExcerptError(f"{timing}/{mode} holds no corner")
        for corner in corners:
            row = [mode, corner]
            for check, kinds in (("setup", SETUP_KINDS), ("hold", HOLD_KINDS)):
                figure = f"{check}_slack_{mode}_{corner}_ns"
                if figure not in report["figures"]:
                    raise ExcerptError(f"{report_path} has no figure {figure}")
                value = report["figures"][figure]
                found = [items[f"{kind}/{mode}/{corner}"] for kind in kinds if f"{kind}/{mode}/{corner}" in items]
                if f"{check}/{mode}/{corner}" not in items:
                    raise ExcerptError(f"{report_path} has no slack item {check}/{mode}/{corner}")
                failing = sum(failing_endpoints(item) for item in found)
                row += [f"{value:.4f}", str(failing)]
                if (mode, check) not in worst or value < worst[(mode, check)][1]:
                    worst[(mode, check)] = (corner, value)
            rows.append(row)

    modified = datetime.datetime.fromtimestamp(os.path.getmtime(report_path), datetime.timezone.utc)
    layout = [f"{name} {digest[:16]}" for name, digest in sorted(report["inputs"].items())
              if name.endswith((".odb", ".gds"))]
    out = [f"Generated by scripts/timing_excerpt.py from the sign-off run in {run}",
           f"{title}",
           f"run: {report.get('name', '?')}, signoff {report.get('version', '?')}, verdict {report['verdict']}",
           f"report.json written {modified:%Y-%m-%d %H:%M} UTC; the run records no commit, its layout is "
           + ", ".join(layout) + " (sha256, first 16 digits)",
           "",
           "Worst slack in ns and failing endpoints. Setup covers the setup, output setup and recovery",
           "checks, and hold the hold, output hold and removal checks.",
           ""]
    header = ["mode", "corner", "setup", "failing", "hold", "failing"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        out.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    # Worst path of each mode at its binding corner
    for mode in modes:
        for check, report_name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
            corner, value = worst[(mode, check)]
            path = os.path.join(timing, mode, corner, report_name)
            slack_value, lines = min(read_paths(path), key=lambda entry: entry[0])
            if abs(slack_value - value) > 0.00051:
                raise ExcerptError(f"{path}: worst path slack {slack_value} is not the run's {check} figure {value}")
            out += ["", f"Worst {check} path, {mode} mode at {corner} ({path})", ""]
            out += trim(lines)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run (build/signoff)")
    parser.add_argument("output")
    parser.add_argument("--title", required=True, help="line naming the revision")
    args = parser.parse_args()
    try:
        text = excerpt(args.run, args.title)
    except (ExcerptError, OSError, ValueError, KeyError) as error:
        print(f"timing_excerpt: {error}", file=sys.stderr)
        sys.exit(1)
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"{args.output}: {len(text.splitlines())} lines")


if __name__ == "__main__":
    main()
