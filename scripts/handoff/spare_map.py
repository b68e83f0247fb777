# Spare-cell map of a level

import argparse
import collections
import csv
import os
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CLUSTER = re.compile(r"^(spare_c\d+)_")


def log(text):
    print(text, flush=True)


def read_components(path, prefix):
    """Spare components of a DEF, with its distance unit."""
    found = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no UNITS DISTANCE line")
    units = int(match.group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no COMPONENTS section")
    for statement in text[start:end].split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith(f"- {prefix}"):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise ValueError(f"{path}: unplaced or unread spare component: {statement[:100]}")
        name, cell, status, x, y, orient = match.groups()
        found.append((name, cell, status, int(x) / units, int(y) / units, orient))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="spare_")
    args = parser.parse_args()

    log(f"spare map: {args.level} from {args.def_file}")
    if not os.path.isfile(args.def_file):
        log(f"spare map: FAIL, no DEF {args.def_file}")
        return 1
    try:
        components = read_components(args.def_file, args.prefix)
    except ValueError as error:
        log(f"spare map: FAIL, {error}")
        return 1
    if not components:
        log(f"spare map: FAIL, no component named {args.prefix}* in {args.def_file}")
        return 1

    # Group by cluster and check each one
    clusters = collections.OrderedDict()
    problems = []
    for component in components:
        match = CLUSTER.match(component[0])
        if not match:
            problems.append(f"{component[0]} belongs to no cluster")
            continue
        clusters.setdefault(match.group(1), []).append(component)
    for cluster, members in clusters.items():
        flops = [m for m in members if "sdf" in m[1]]
        ties = [m for m in members if m[1] in ("sg13g2_tielo", "sg13g2_tiehi")]
        if len(flops) != 1:
            problems.append(f"{cluster} has {len(flops)} flip-flops, not one")
        if not ties:
            problems.append(f"{cluster} has no tie cell")
        unfixed = [m[0] for m in members if m[2] not in ("FIXED", "FIRM")]
        if unfixed:
            problems.append(f"{cluster} has cells that are not fixed: {' '.join(unfixed[:4])}")
    if problems:
        for problem in problems:
            log(f"spare map: {problem}")
        log(f"spare map: FAIL, {len(problems)} problems")
        return 1

    # Write the map and the count by cell
    os.makedirs(args.out, exist_ok=True)
    map_file = os.path.join(args.out, f"{args.level}_spares.csv")
    with open(map_file, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "cell", "cluster", "x_um", "y_um", "orientation"])
        for cluster, members in clusters.items():
            for name, cell, _, x, y, orient in sorted(members, key=lambda m: (m[4], m[3])):
                writer.writerow([name, cell, cluster, f"{x:.2f}", f"{y:.2f}", orient])
    counts = collections.Counter(c[1] for c in components)
    count_file = os.path.join(args.out, f"{args.level}_spare_counts.txt")
    with open(count_file, "w") as handle:
        for cell, count in sorted(counts.items()):
            handle.write(f"{cell}\t{count}\n")
    tie_count = counts["sg13g2_tielo"] + counts["sg13g2_tiehi"]
    log(f"spare map: {args.level}, {len(clusters)} clusters, {len(components) - tie_count} spare cells "
        f"and {tie_count} tie cells, written to {map_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
