#!/usr/bin/env python3
"""Base and ECO next-state functions proved equal under the given assumptions."""

import argparse
import itertools
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from engine.common import (Log, add_common_arguments, entry, load, net_expression, spare_literals,  # noqa: E402
                           spare_registers, spare_rows)
from engine.sweep import Sweeper  # noqa: E402


def cut_nodes(aig, literals, size):
    """The most shared AND nodes of the miter's cone, as the split variables."""
    cone = aig.cone(literals)
    inside = set(cone)
    fanout = {}
    for node in cone:
        for fanin in (aig.fanin0[node] >> 1, aig.fanin1[node] >> 1):
            if fanin in inside:
                fanout[fanin] = fanout.get(fanin, 0) + 1
    ranked = sorted(fanout, key=lambda node: (-fanout[node], node))
    return [2 * node for node in ranked[:size]]


def split_on_cut(prover, aig, a, b, assumptions, size, budget):
    """Case split on the cut's assignments, SAT per case: True, False or None."""
    cut = cut_nodes(aig, [a, b], size)
    undecided = 0
    for values in itertools.product((0, 1), repeat=len(cut)):
        case = [literal ^ value for literal, value in zip(cut, values)]
        result = prover.differ(a, b, budget, extra=[*assumptions, *case])
        if result:
            return True, len(cut)
        if result is None:
            undecided += 1
    return (None if undecided else False), len(cut)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_common_arguments(parser)
    parser.add_argument("--assume", action="append", default=[],
                        help="Boolean expression over ECO net names that holds wherever the proof applies")
    parser.add_argument("--ignore", action="append", default=[], metavar="REGEX",
                        help="endpoint left out of the proof, each with its reason in the report")
    parser.add_argument("--output-budget", type=int, default=20000, help="SAT conflicts per endpoint")
    parser.add_argument("--cut-size", type=int, default=6, help="nodes in the case-split cut")
    parser.add_argument("--cut-budget", type=int, default=50000, help="SAT conflicts per case")
    parser.add_argument("--no-lemmas", action="store_true", help="prove the endpoints without lemmas")
    arguments = parser.parse_args()

    log = Log()
    aig, (base, eco) = load(arguments, log)

    # Assumptions, taken from the ECO netlist's own nets
    assumption_literals = [net_expression(aig, eco, text) for text in arguments.assume]
    for text, literal in zip(arguments.assume, assumption_literals):
        log(f"assume {text}")

    # Spare registers are endpoints of the layout netlist alone, with no partner to pair with, so they
    # are named by pattern and proved constant instead. Where a spare's Q reaches a compared endpoint,
    # it is a free input on the layout side and the comparison decides.
    spare_names, spare_endpoints = spare_registers(base, eco, arguments.spare)
    spares = spare_literals(aig, base, spare_names)
    base_endpoints = set(base.endpoints) - spare_endpoints

    # Endpoints paired by name
    ignore = [re.compile(pattern) for pattern in arguments.ignore]
    ignored = sorted(name for name in base_endpoints | set(eco.endpoints)
                     if any(pattern.fullmatch(name) for pattern in ignore))
    base_only = sorted(base_endpoints - set(eco.endpoints) - set(ignored))
    eco_only = sorted(set(eco.endpoints) - base_endpoints - set(ignored))
    names = sorted(base_endpoints & set(eco.endpoints) - set(ignored))
    pairs = [(name, a, eco.endpoints[name][0]) for name in names for a in base.endpoints[name]]
    if any(len(eco.endpoints[name]) > 1 for name in names):
        raise SystemExit("ECO netlist has two endpoints of one name")
    log(f"{len(names)} endpoints paired ({len(pairs)} pairs), {len(ignored)} ignored, "
        f"{len(base_only)} base only, {len(eco_only)} ECO only, {len(spares)} spare registers")

    # Lemmas
    roots = [literal for _, a, b in pairs for literal in (a, b)] + assumption_literals
    roots += [literal for _, fields in spares for _, literal, _ in fields]
    sweeper = Sweeper(aig, roots, words=arguments.words, budget=arguments.lemma_budget, log=log)
    if not arguments.no_lemmas:
        sweeper.run()
    else:
        sweeper.figures["seconds"] = 0.0
    prover = sweeper.prover
    find = sweeper.find

    if assumption_literals:
        satisfiable = prover.satisfiable([find(x) for x in assumption_literals], 0)
        if not satisfiable:
            raise SystemExit("the assumptions contradict each other: the proof would be vacuous")
        log("assumptions are satisfiable together")
    assumed = [find(x) for x in assumption_literals]

    # Endpoints: equal by lemmas, by SAT, or by a case split on a cut
    rows = []
    changed = []
    failed = []
    undecided = []
    for name, a, b in pairs:
        start = time.time()
        a, b = find(a), find(b)
        if a == b:
            rows.append((name, "equal", "equal", "lemmas", time.time() - start))
            continue
        free = prover.differ(a, b, arguments.output_budget)
        if free is False:
            rows.append((name, "equal", "equal", "sat", time.time() - start))
            continue
        if free:
            changed.append(name)
        free_text = "differs" if free else "undecided"
        strategy = "sat"
        held = prover.differ(a, b, arguments.output_budget, extra=assumed) if assumed else True
        if held is None:
            held, size = split_on_cut(prover, aig, a, b, assumed, arguments.cut_size, arguments.cut_budget)
            strategy = f"cut {size}"
        if held is False:
            rows.append((name, free_text, "equal", strategy, time.time() - start))
        elif held:
            rows.append((name, free_text, "DIFFERS", strategy, time.time() - start))
            failed.append(name)
        else:
            rows.append((name, free_text, "UNDECIDED", strategy, time.time() - start))
            undecided.append(name)

    # Spares: next state constant, asynchronous controls constant and inactive, in functional mode
    # without the assumptions
    spare_lines = spare_rows(prover, find, arguments.output_budget, spares)
    spare_failed = [name for name, _, result in spare_lines if result != "proved"]

    # Report
    strategies = {}
    for row in rows:
        strategies.setdefault(row[3], [0, 0.0])
        strategies[row[3]][0] += 1
        strategies[row[3]][1] += row[4]
    verdict = "PASS" if not failed and not undecided and not eco_only and not base_only and not spare_failed \
        else "FAIL"
    summary = [
        f"verdict {verdict}",
        f"base {arguments.base}",
        f"eco {arguments.eco}",
        *(f"assume {text}" for text in arguments.assume),
        *(f"constant {item}" for item in arguments.constant),
        "lemmas {candidates} candidates, {proved} proved, {disproved} disproved, {undecided} undecided, "
        "{seconds} s".format(**sweeper.figures),
        f"endpoints {len(names)}, pairs {len(pairs)}, changed without assumptions {len(changed)}, "
        f"undecided without assumptions {sum(1 for row in rows if row[1] == 'undecided')}, "
        f"differ under assumptions {len(failed)}, undecided {len(undecided)}",
        *(f"strategy {name}: {count} pairs, {seconds:.1f} s" for name, (count, seconds) in sorted(strategies.items())),
        f"spares {len(spare_lines)}, proved {len(spare_lines) - len(spare_failed)}, failed {len(spare_failed)}",
        *(f"spare pattern {pattern}" for pattern in arguments.spare),
        *(line for _, line, _ in spare_lines),
        *(f"ignored {name}" for name in ignored),
        *(f"base only {name}" for name in base_only),
        *(f"ECO only {name}" for name in eco_only),
        f"run time {time.time() - log.start:.1f} s",
    ]
    with open(arguments.report, "w") as report:
        for line in summary:
            report.write(line + "\n")
        report.write("\nendpoint\twithout assumptions\twith assumptions\tstrategy\tseconds\n")
        for row in sorted(rows, key=lambda row: (row[1] == "equal", row[0])):
            report.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]:.3f}\n")
        report.write("\nlog\n")
        for line in log.lines:
            report.write(line + "\n")

    for line in summary:
        if not line.startswith(("ignored ", "base only ", "ECO only ", "spare ")):
            log(line)
    if changed:
        log(f"changed endpoints (without assumptions): {', '.join(changed[:12])}"
            f"{' ...' if len(changed) > 12 else ''}")
    for name in failed[:20]:
        log(f"DIFFERS under the assumptions: {name}")
    for name in undecided[:20]:
        log(f"UNDECIDED: {name}")
    for name in base_only + eco_only:
        log(f"unpaired endpoint: {name}")
    for _, line, spare_verdict in spare_lines:
        if spare_verdict != "proved":
            log(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    entry(main)
