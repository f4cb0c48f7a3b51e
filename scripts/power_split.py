#!/usr/bin/env python3
"""Power split of a sign-off run by clock network, registers, logic and SRAMs, or its prediction on a stage database."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import Counter
from pathlib import Path

TCL = Path(__file__).with_name("power_split.tcl")
CELL_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
RESIDUAL_LIMIT_MW = 0.05
CLOCK_ROWS = [
    ("trunk", "input buffers and trunk"),
    ("clock_gate", "clock gates"),
    ("gated_buffer", "buffers below clock gates"),
    ("local_driver", "local drivers"),
    ("delay_cell", "delay cells"),
]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    sys.exit(f"power_split: FAIL {message}")


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def read_tsv(path, header, numeric):
    with open(need(path)) as file:
        first = file.readline().rstrip("\n").split("\t")
        if first != header:
            fail(f"{path}:1: header is {first}, not {header}")
        rows = {}
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(field) if column in numeric else field for column, field in zip(header, fields)]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            if any(isinstance(value, float) and not math.isfinite(value) for value in values):
                fail(f"{path}:{number}: value is not finite")
            rows[fields[0]] = dict(zip(header[1:], values[1:]))
    return rows


def read_activity(path):
    """Toggle rate per second and static probability by pin name, from the workload's activity file."""
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set "):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity found")
    return activity


def clock_pin_energies(lib_paths):
    """Per SRAM cell and clock pin: (when, energy per rising plus falling edge in joules) from the Liberty."""
    energies = {}
    for path in lib_paths:
        text = need(path).read_text()
        if 'voltage_unit : "1V"' not in text or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text):
            fail(f"{path}: expected 1 V and 1 pF units, so that internal energies are in pJ")
        cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
        if not cell:
            fail(f"{path}: no cell group")
        for pin in ("clk0", "clk1"):
            start = text.find(f"pin({pin})")
            if start < 0:
                fail(f"{path}: no pin({pin}) group")
            depth, end = 0, text.index("{", start)
            for end in range(end, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            groups = re.findall(
                r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*'
                r'rise_power\s*\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}\s*'
                r'fall_power\s*\(scalar\)\s*\{\s*values\("([^"]+)"\);\s*\}',
                text[start:end],
            )
            if not groups or len(groups) != text[start:end].count("internal_power"):
                fail(f"{path}: cannot parse the internal power of pin {pin}")
            energies[cell.group(1), pin] = [(when, (float(rise) + float(fall)) * 1e-12) for when, rise, fall in groups]
    return energies


def when_probability(when, macro, activity, skip=None):
    probability = 1.0
    for literal in when.split("&"):
        literal = literal.strip()
        name = literal.lstrip("!")
        if name == skip:
            continue
        if f"{macro}.{name}" not in activity:
            fail(f"no activity for {macro}.{name}")
        high = activity[f"{macro}.{name}"][1]
        probability *= 1 - high if literal.startswith("!") else high
    return probability


def run_openroad(work, settings):
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, POWER_OUT=str(work), **settings)
    log = work / "openroad.log"
    start = time.time()
    with open(log, "w") as file:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit", str(TCL)],
                                env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    lines = log.read_text().splitlines()
    if status != 0 or "POWER SPLIT DONE" not in lines:
        print("\n".join(lines[-15:]), file=sys.stderr)
        fail(f"openroad ended with status {status} and without its last line, see {log}")
    report = {}
    for line in lines:
        for key in ("CLOCK PORTS", "INSTANCES", "REGISTERS", "PARASITICS", "CLOCK PIN ACTIVITY", "UNANNOTATED PINS",
                    "DESIGN POWER"):
            if line.startswith(key + " "):
                report[key] = line[len(key) + 1:]
        if line.startswith("MACRO "):
            report.setdefault("MACRO", {})[line.split()[1]] = line.split()[2]
    for key in ("CLOCK PORTS", "INSTANCES", "REGISTERS", "MACRO"):
        if key not in report:
            fail(f"{log}: no {key} line")
    return report, seconds


def split(work, table, report):
    """Rows of the split in mW, keyed by name, each with its instance count."""
    classes = read_tsv(work / "clock.tsv", ["instance", "cell", "class", "root", "gate"], [])
    registers = read_tsv(work / "registers.tsv", ["instance", "cell", "internal_w", "clock_internal_w"],
                         ["internal_w", "clock_internal_w"])
    strays = read_tsv(work / "strays.tsv", ["pin", "cell", "root"], [])
    macros = report["MACRO"]
    if len(table) != int(report["INSTANCES"]):
        fail(f"the power table holds {len(table)} instances, the database {report['INSTANCES']}")
    if len(registers) != int(report["REGISTERS"]):
        fail(f"registers.tsv holds {len(registers)} registers, openroad counted {report['REGISTERS']}")
    for name in list(classes) + list(registers) + list(macros):
        if name not in table:
            fail(f"{name} is missing from the power table")
    sinks = read_tsv(work / "sinks.tsv", ["pin", "kind", "root", "gate", "driver"], [])
    unclocked = set(registers) | set(macros)
    unclocked -= {pin.rsplit("/", 1)[0] for pin in sinks}
    if unclocked:
        fail(f"{len(unclocked)} registers or SRAMs have no clock pin on the clock network, {sorted(unclocked)[:3]}")

    rows = {}
    for name in sorted(macros):
        rows[f"SRAM {name}"] = [table[name]["total_w"] * 1e3, 1]
    for key, _ in CLOCK_ROWS:
        members = [name for name, entry in classes.items() if entry["class"] == key]
        rows[key] = [sum(table[name]["total_w"] for name in members) * 1e3, len(members)]
    clock_pins = sum(entry["clock_internal_w"] for entry in registers.values()) * 1e3
    rows["register_clock_pins"] = [clock_pins, len(registers)]
    rows["registers"] = [sum(table[name]["total_w"] for name in registers) * 1e3 - clock_pins, len(registers)]
    rest = set(table) - set(classes) - set(registers) - set(macros)
    rows["combinational"] = [sum(table[name]["total_w"] for name in rest) * 1e3, len(rest)]
    check = sum(entry["internal_w"] for entry in registers.values()) * 1e3
    table_check = sum(table[name]["internal_w"] for name in registers) * 1e3
    return rows, classes, strays, check, table_check


def macro_adders(limits, macros):
    settings = tomllib.loads(need(limits).read_text()).get("power", {}).get("macro_mw")
    if not settings:
        fail(f"{limits}: no [power] macro_mw")
    adders = {}
    for name, cell in macros.items():
        if cell not in settings:
            fail(f"{limits}: no macro_mw for {cell}")
        adders[name] = float(settings[cell])
    return adders


def format_table(rows, adders):
    lines = [f"{'part':<52} {'count':>7} {'mW':>10}"]
    sram_sum = sum(value for key, (value, _) in rows.items() if key.startswith("SRAM "))
    for key, (value, count) in rows.items():
        if key.startswith("SRAM "):
            lines.append(f"{key:<52} {count:>7} {value:>10.3f}")
    lines.append(f"{'SRAM macro_mw adders':<52} {len(adders):>7} {sum(adders.values()):>10.3f}")
    lines.append(f"{'  SRAMs':<52} {'':>7} {sram_sum + sum(adders.values()):>10.3f}")
    clock = 0.0
    for key, label in CLOCK_ROWS + [("register_clock_pins", "register clock pins (OpenSTA)")]:
        value, count = rows[key]
        clock += value
        lines.append(f"{'clock network: ' + label:<52} {count:>7} {value:>10.3f}")
    lines.append(f"{'  clock network':<52} {'':>7} {clock:>10.3f}")
    for key, label in (("registers", "registers, clock pins aside"), ("combinational", "combinational (incl. tie, fill, decap, diode)")):
        value, count = rows[key]
        lines.append(f"{label:<52} {count:>7} {value:>10.3f}")
    total = sum(value for value, _ in rows.values()) + sum(adders.values())
    lines.append(f"{'total':<52} {'':>7} {total:>10.3f}")
    return lines, clock, total


def sram_count(sinks_path, activity, energies, macros, figures):
    sinks = read_tsv(sinks_path, ["pin", "kind", "root", "gate", "driver"], [])
    workload_s = figures["workload_ns"] * 1e-9
    lines = [f"{'SRAM clock pin':<44} {'deselected':>10} {'cycles':>9} {'mW':>8}"]
    total_cycles = total_power = 0.0
    pins = sorted(pin for pin, entry in sinks.items() if entry["kind"] == "macro")
    for pin in pins:
        macro, port = pin.rsplit("/", 1)
        root = sinks[pin]["root"]
        if f"period_{root}_ns" not in figures or (macros[macro], port) not in energies:
            fail(f"no period_{root}_ns figure in report.json or no Liberty clock power for {pin}")
        period_s = figures[f"period_{root}_ns"] * 1e-9
        cycles = workload_s / period_s
        name = f"{macro}.{port}"
        select = f"{macro}.csb{port[-1]}"
        if name not in activity or select not in activity:
            fail(f"no activity for {name} or {select}")
        clocked = min(activity[name][0] / 2 * workload_s, cycles)
        deselected = activity[select][1]
        energy = sum(edge * when_probability(when, macro, activity, skip=f"csb{port[-1]}")
                     for when, edge in energies[macros[macro], port]
                     if re.search(rf"(^|&)\s*csb{port[-1]}\b", when))
        count = clocked * deselected
        power = count * energy / workload_s * 1e3
        total_cycles += count
        total_power += power
        lines.append(f"{pin:<44} {count / cycles:>10.3f} {count:>9.0f} {power:>8.3f}")
    lines.append(f"{'sum of ' + str(len(pins)) + ' pins':<44} {'':>10} {total_cycles:>9.0f} {total_power:>8.3f}")
    return lines, total_power


def signoff_mode(arguments):
    signoff = Path(arguments.signoff)
    figures = json.loads(need(signoff / "report.json").read_text())["figures"]
    for key in ("power_mw", "clock_power_mw", "workload_ns", "period_core_clk_ns"):
        if key not in figures:
            fail(f"{signoff}/report.json has no figure {key}")
    libs = [need(signoff / "power" / name) for name in ("macro0.lib", "macro1.lib")]
    work = Path(arguments.work)
    report, seconds = run_openroad(work, {
        "POWER_MODE": "signoff",
        "POWER_DB": str(need(signoff / "layout/final.odb")),
        "POWER_SPEF": str(need(signoff / "parasitics/tt_025C_1v80.spef")),
        "POWER_LIBS": " ".join(str(path) for path in [need(CELL_LIB)] + libs),
        "POWER_SDC": str(need(signoff / "power/ports.sdc")),
        "POWER_ACTIVITY": str(need(signoff / "activity/activity.tcl")),
    })
    table = read_tsv(signoff / "power/instances.tsv", TABLE_HEADER, TABLE_HEADER[2:])
    rows, classes, strays, check, table_check = split(work, table, report)
    adders = macro_adders(arguments.limits, report["MACRO"])
    lines, clock, total = format_table(rows, adders)
    residual = total - figures["power_mw"]
    stray_cells = Counter(entry["cell"] for entry in strays.values()).most_common()

    out = [f"Power split of {signoff} (tt, workload activity), in mW",
           "Written by scripts/power_split.py (make power-split).", ""] + lines + [
        f"{'report.json power_mw':<52} {'':>7} {figures['power_mw']:>10.3f}",
        f"{'residual':<52} {'':>7} {residual:>10.4f}",
        "",
        "Clock network: walked in the database from the clock ports "
        f"({report['CLOCK PORTS']}) through buffers, inverters and clock gates",
        "to register and macro clock pins. Local drivers are the ungated buffers that drive such a pin, delay cells",
        "are clkdlybuf* and clkbuf_1 on the network, and the rest of the ungated buffers are the input buffers and",
        "trunk, including the tree builder's dummy loads.",
        f"Other pins on clock nets: {len(strays)} ({', '.join(f'{count} {cell}' for cell, count in stray_cells)}).",
        "Register clock pins: OpenSTA on final.odb, the tt Liberty and the run's SRAM Liberty, the tt SPEF, ports.sdc",
        "and activity.tcl, with every non-clock pin of every flip-flop and latch set to zero toggles at its own",
        "static probability; the registers' internal power left is the clock pins' share.",
        f"Registers' internal power in that session before zeroing {check:.3f} mW, in instances.tsv {table_check:.3f} mW.",
        f"OpenROAD run {seconds:.0f} s.",
        "",
    ]

    # Sign-off's clock group
    out += compare_clock_group(signoff, table, classes, rows, clock, figures)

    activity = read_activity(signoff / "activity/activity.tcl")
    energies = clock_pin_energies(libs)
    sram_lines, sram_power = sram_count(work / "sinks.tsv", activity, energies, report["MACRO"], figures)
    full = sum(activity[f"{macro}.{port}"][0] / 2 * sum(edge * when_probability(when, macro, activity)
                                                       for when, edge in energies[cell, port])
               for macro, cell in report["MACRO"].items() for port in ("clk0", "clk1")) * 1e3
    internal = sum(table[macro]["internal_w"] for macro in report["MACRO"]) * 1e3
    out += [
        "",
        "SRAM clock pins clocked while deselected (csb high)",
        f"Cycles: report.json's workload_ns ({figures['workload_ns']:.1f} ns, {figures['workload_ns'] / figures['period_core_clk_ns']:.0f} "
        "core_clk cycles) over each pin's clock period, as the report has no bench_cycles figure.",
        "A pin that toggles below its clock's full rate is gated already, and only the cycles it is clocked in count.",
        "Deselected share: csb's static probability in activity.tcl, taken as independent of the clock gating.",
        "Energy: rise_power plus fall_power of the pin's csb-high when groups in the run's SRAM Liberty (pJ).",
        "",
    ] + sram_lines + [
        f"Check: Liberty clock-pin energy times toggle rate gives {full:.3f} mW for the {len(report['MACRO'])} SRAMs, "
        f"instances.tsv internal {internal:.3f} mW.",
    ]
    text = "\n".join(out) + "\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    Path(arguments.out).with_suffix(".json").write_text(json.dumps({
        "signoff": str(signoff.resolve()), "rows": rows, "adders": adders, "clock_mw": clock, "total_mw": total,
        "sram_deselected_mw": sram_power}, indent=1) + "\n")
    print(text, end="")
    if abs(residual) > RESIDUAL_LIMIT_MW:
        fail(f"residual {residual:.4f} mW against report.json power_mw is over {RESIDUAL_LIMIT_MW} mW")


def compare_clock_group(signoff, table, classes, rows, clock, figures):
    log = need(signoff / "power/clocks.log")
    group = {line.split()[2] for line in log.read_text().splitlines() if line.startswith("GROUP clock ")}
    if not group:
        fail(f"{log}: no GROUP clock lines")
    theirs_only = group - set(classes)
    ours_only = set(classes) - group
    drivers = clock - rows["register_clock_pins"][0]

    def describe(names):
        power = sum(table[name]["total_w"] for name in names if name in table) * 1e3
        cells = Counter(table[name]["cell"] if name in table else "?" for name in names).most_common(4)
        return f"{len(names)} instances, {power:.3f} mW" + (f" ({', '.join(f'{n} {c}' for c, n in cells)})" if names else "")

    return [
        f"{'clock network here':<52} {'':>7} {clock:>10.3f}",
        f"{'  without register clock pins':<52} {'':>7} {drivers:>10.3f}",
        f"{'report.json clock_power_mw':<52} {'':>7} {figures['clock_power_mw']:>10.3f}",
        "Sign-off's clock figure (power/clocks.tcl) sums every instance with an output that carries a clock in the",
        "func mode, so it holds the clock drivers and gates only. The register clock pins are in its",
        "sequential_power_mw and the SRAM clock pins in its macro_power_mw.",
        f"In sign-off's clock group, not in the clock network here: {describe(theirs_only)}.",
        f"In the clock network here, not in sign-off's clock group: {describe(ours_only)}.",
    ]


def predict_mode(arguments):
    if not Path(arguments.reference).is_file():
        fail(f"{arguments.reference} is missing: split the sign-off run first (make power-split)")
    reference = json.loads(need(arguments.reference).read_text())
    signoff = Path(arguments.signoff)
    if Path(reference["signoff"]) != signoff.resolve():
        fail(f"{arguments.reference} is the split of {reference['signoff']}, not of {signoff}")
    figures = json.loads(need(signoff / "report.json").read_text())["figures"]
    database = need(arguments.database)
    libs = [need(signoff / "power" / name) for name in ("macro0.lib", "macro1.lib")]
    work = Path(arguments.work)
    report, seconds = run_openroad(work, {
        "POWER_MODE": "predict",
        "POWER_DB": str(database),
        "POWER_LIBS": " ".join(str(path) for path in [need(CELL_LIB)] + libs),
        "POWER_SDC": str(need(signoff / "power/ports.sdc")),
        "POWER_ACTIVITY": str(need(arguments.activity)),
    })
    for key in ("PARASITICS", "CLOCK PIN ACTIVITY", "UNANNOTATED PINS", "DESIGN POWER"):
        if key not in report:
            fail(f"{work}/openroad.log: no {key} line")
    table = read_tsv(work / "instances.tsv", TABLE_HEADER, TABLE_HEADER[2:])
    rows, classes, strays, check, table_check = split(work, table, report)
    adders = macro_adders(arguments.limits, report["MACRO"])
    lines, clock, total = format_table(rows, adders)
    if len(report["DESIGN POWER"].split()) < 4:
        fail(f"{work}/openroad.log: cannot parse the DESIGN POWER line")
    design = float(report["DESIGN POWER"].split()[3]) * 1e3 + sum(adders.values())
    residual = total - design
    activity_counts = dict(zip(*[iter(report["CLOCK PIN ACTIVITY"].split())] * 2))

    def error(predicted, signed):
        return f"{predicted:>10.3f} {signed:>10.3f} {predicted - signed:>+9.3f} {100 * (predicted - signed) / signed:>+7.1f} %"

    compare = [f"{'part':<52} {'predicted':>10} {'sign-off':>10} {'error':>9}"]
    for key, label in CLOCK_ROWS + [("register_clock_pins", "register clock pins"), ("registers", "registers"),
                                    ("combinational", "combinational")]:
        if reference["rows"][key][0]:
            compare.append(f"{label:<52} " + error(rows[key][0], reference["rows"][key][0]))
        else:
            compare.append(f"{label:<52} {rows[key][0]:>10.3f} {0:>10.3f}")
    sram = sum(value for key, (value, _) in rows.items() if key.startswith("SRAM "))
    sram_signed = sum(value for key, (value, _) in reference["rows"].items() if key.startswith("SRAM "))
    compare.append(f"{'SRAMs without the adder':<52} " + error(sram, sram_signed))
    compare.append(f"{'clock network':<52} " + error(clock, reference["clock_mw"]))
    compare.append(f"{'total':<52} " + error(total, figures["power_mw"]))

    parasitics = report["PARASITICS"].lstrip("-").replace("_", " ")
    out = [f"Power prediction for {database} ({parasitics} parasitics, tt, activity of {arguments.activity}), in mW",
           "Written by scripts/power_split.py (make power-predict).",
           ""] + lines + [
        f"{'OpenSTA design total plus the adders':<52} {'':>7} {design:>10.3f}",
        f"{'residual':<52} {'':>7} {residual:>10.4f}",
        "",
        f"Clock ports {report['CLOCK PORTS']}. Clock-network pins whose activity was named in the activity file: "
        f"{activity_counts.get('named')}. Others took their gate's GCLK activity ({activity_counts.get('gclk')}),",
        f"the port's toggle rate (2 x 78 MHz for core_clk) times the gate's GATE probability, named ({activity_counts.get('enable')}) "
        f"or propagated by OpenSTA from named pins ({activity_counts.get('propagated')}), or, ungated, "
        f"the clock port's activity ({activity_counts.get('port')}).",
        f"Pins without any activity from the file, left to OpenSTA's propagation: {report['UNANNOTATED PINS']}.",
        "Register clock pins as in the sign-off split: OpenSTA with every other register pin at zero toggles.",
        f"OpenROAD run {seconds:.0f} s.",
        "",
        f"Against the sign-off split of {signoff} (error = predicted - sign-off):",
    ] + compare
    text = "\n".join(out) + "\n"
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(text)
    print(text, end="")
    if abs(residual) > RESIDUAL_LIMIT_MW:
        fail(f"residual {residual:.4f} mW against OpenSTA's design total is over {RESIDUAL_LIMIT_MW} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", default="signoff/gcp.limits.toml")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    modes = parser.add_subparsers(dest="mode", required=True)
    split_parser = modes.add_parser("split")
    split_parser.add_argument("signoff")
    predict_parser = modes.add_parser("predict")
    predict_parser.add_argument("database")
    predict_parser.add_argument("--activity", required=True)
    predict_parser.add_argument("--signoff", required=True)
    predict_parser.add_argument("--reference", required=True)
    arguments = parser.parse_args()
    if arguments.mode == "split":
        signoff_mode(arguments)
    else:
        predict_mode(arguments)


if __name__ == "__main__":
    main()
