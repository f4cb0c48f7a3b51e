#!/usr/bin/env python3
"""Chain lengths and register probes for the scan shift bench, from the chain report."""

import re
import sys

HEADER = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)")
MEMBER = re.compile(r"(register|lockup) (core_clk|ring_clk) (\S+)")


def read_report(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = HEADER.fullmatch(line)
            member = MEMBER.fullmatch(line)
            if header:
                index, port_in, port_out, length = map(int, header.groups())
                if index != len(chains) or port_in != index or port_out != index:
                    sys.exit(f"{path}:{number}: chain {index} out of order or on other ports")
                chains.append({"length": length, "registers": [], "domains": []})
            elif member and chains:
                kind, domain, name = member.groups()
                chain = chains[-1]
                if kind == "register":
                    chain["registers"].append(name)
                if chain["domains"] and domain != chain["domains"][-1][0] and chain["domains"][-1][1] != "lockup":
                    sys.exit(f"{path}:{number}: {name} changes clock without a lockup latch")
                if kind == "lockup" and domain != "core_clk":
                    sys.exit(f"{path}:{number}: lockup latch {name} is not on core_clk")
                chain["domains"].append((domain, kind))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
    if not chains:
        sys.exit(f"{path}: no chain")
    for index, chain in enumerate(chains):
        if len(chain["registers"]) != chain["length"] or chain["length"] == 0:
            sys.exit(f"{path}: chain {index} lists {len(chain['registers'])} registers for a length of {chain['length']}")
        if chain["domains"][-1][1] == "lockup":
            sys.exit(f"{path}: chain {index} ends on its lockup latch")
    return chains


def packed(values):
    """Words of 32 bits in one vector, the first on the right"""
    return "{" + ", ".join("32'd%d" % value for value in reversed(values)) + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chain_probes.py REPORT INCLUDE")
    chains = read_report(sys.argv[1])
    lengths = [chain["length"] for chain in chains]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    with open(sys.argv[2], "w") as out:
        out.write(f"// Written by tests/scan_chain_probes.py from {sys.argv[1]}\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int REGISTERS = {sum(lengths)};\n")
        out.write(f"localparam int LONGEST = {max(lengths)};\n")
        out.write(f"localparam bit [32*CHAINS-1:0] LENGTH = {packed(lengths)};\n")
        out.write(f"localparam bit [32*CHAINS-1:0] OFFSET = {packed(offsets)};\n")
        out.write("wire [REGISTERS-1:0] state;\n")
        position = 0
        for chain in chains:
            for name in chain["registers"]:
                out.write(f"assign state[{position}] = dut.\\{name} .Q;\n")
                position += 1
    print(" ".join(map(str, lengths)))


if __name__ == "__main__":
    main()
