# Scan chain faults planted in a netlist copy

import argparse
import csv
import re
import sys


def read_chain(path, chain):
    with open(path, newline="") as handle:
        rows = [row for row in csv.reader(handle, delimiter="\t")][1:]
    members = sorted((int(position), name) for port, position, name in rows if port == chain)
    if not members:
        sys.exit(f"break_chain: no chain {chain} in {path}")
    return [name for _, name in members]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Find the scan data connection of one register instance
def scan_data(text, name):
    start = text.find(" " + escaped(name) + " (")
    if start < 0:
        sys.exit(f"break_chain: register {name} is not in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.SCD\(((?:\\\S+ |[^()])*)\)").search(text, start, end)
    if not match:
        sys.exit(f"break_chain: register {name} has no scan data pin")
    return match.start(1), match.end(1)


def replace_spans(text, changes):
    for (start, end), value in sorted(changes, reverse=True):
        text = text[:start] + value + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the netlist's block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", required=True, help="scan input of the chain, as in the table")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut", type=int, metavar="POSITION", help="leave this register's scan input open")
    fault.add_argument("--swap", type=int, nargs=2, metavar="POSITION", help="exchange two registers' places")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chain = read_chain(args.chains, args.chain)

    # Open one link
    if args.cut is not None:
        name = chain[args.cut - 1]
        text = replace_spans(text, [(scan_data(text, name), "")])
        print(f"break_chain: {args.chain} cut ahead of position {args.cut}, {name}")

    # Swap two registers, and the registers behind them, on their scan inputs
    else:
        first, second = sorted(args.swap)
        if second - first < 2 or second >= len(chain):
            sys.exit("break_chain: swap needs two registers at least two apart, neither of them last")
        names = [chain[first - 1], chain[second - 1], chain[first], chain[second]]
        spans = [scan_data(text, name) for name in names]
        values = [text[start:end] for start, end in spans]
        text = replace_spans(text, [
            (spans[0], values[1]), (spans[1], values[0]),
            (spans[2], values[3]), (spans[3], values[2]),
        ])
        print(f"break_chain: {args.chain} positions {first} and {second} swapped, {names[0]} and {names[1]}")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
