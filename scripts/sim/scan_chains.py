# Scan chain probes for the shift bench

import argparse
import csv
import re
import sys


def read_chains(path):
    chains = {}
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["chain", "position", "register"]:
        sys.exit(f"scan_chains: {path} has no chain table header")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 3:
            sys.exit(f"scan_chains: {path}:{number}: unparsed line")
        match = re.fullmatch(r"scan_in\[(\d+)\]", row[0])
        if not match or not row[1].isdigit():
            sys.exit(f"scan_chains: {path}:{number}: unparsed line")
        chains.setdefault(int(match.group(1)), []).append((int(row[1]), row[2]))

    # Positions run from 1 without a gap
    ordered = {}
    for port, members in chains.items():
        members.sort()
        if [position for position, _ in members] != list(range(1, len(members) + 1)):
            sys.exit(f"scan_chains: {path}: chain scan_in[{port}] has gaps in its positions")
        ordered[port] = [name for _, name in members]
    return ordered


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the simulated block")
    parser.add_argument("--part-chains", help="scan_chains.tsv of the partition, for the top")
    parser.add_argument("--partitions", nargs="*", default=[], help="partition instances, west to east")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Chains of the block, then each partition's chains on the top's ports
    chains = {port: [("dut", name) for name in names] for port, names in read_chains(args.chains).items()}
    if args.partitions:
        if not args.part_chains:
            sys.exit("scan_chains: partitions given without their chain table")
        part = read_chains(args.part_chains)
        width = len(part)
        for index, instance in enumerate(args.partitions):
            for local, names in part.items():
                port = index * width + local
                if port in chains:
                    sys.exit(f"scan_chains: scan_in[{port}] is both a partition chain and a top chain")
                chains[port] = [(f"dut.{instance}", name) for name in names]

    ports = sorted(chains)
    if ports != list(range(len(ports))):
        sys.exit(f"scan_chains: chains do not cover scan_in[0] to scan_in[{len(ports) - 1}]")
    longest = max(len(chains[port]) for port in ports)

    with open(args.out, "w") as out:
        out.write("// Scan chains of the simulated netlist\n\n")
        out.write(f"localparam int CHAINS = {len(ports)};\n")
        out.write(f"localparam int LONGEST = {longest};\n")
        lengths = ", ".join(str(len(chains[port])) for port in ports)
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n\n")
        out.write("logic [LONGEST:1] probe_q [CHAINS];\n")
        out.write("logic [LONGEST:1] probe_clock [CHAINS];\n\n")

        # Tie the unused probe bits of shorter chains
        for port in ports:
            length = len(chains[port])
            if length < longest:
                out.write(f"assign probe_q[{port}][LONGEST:{length + 1}] = '0;\n")
                out.write(f"assign probe_clock[{port}][LONGEST:{length + 1}] = '0;\n")
        for port in ports:
            for position, (scope, name) in enumerate(chains[port], start=1):
                register = f"{scope}.{escaped(name)}"
                out.write(f"assign probe_q[{port}][{position}] = {register}.Q;\n")
                out.write(f"assign probe_clock[{port}][{position}] = {register}.CLK;\n")

    total = sum(len(chains[port]) for port in ports)
    print(f"scan chains: {len(ports)} chains, {total} registers, longest {longest}, written to {args.out}")


if __name__ == "__main__":
    main()
