# Spare-cell map of a level

import argparse
import collections
import csv
import os
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CLUSTER = re.compile(r"^(spare_c\d+)_")
MACRO = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SCAN_INPUT = "SCD"
SCAN_OUTPUT = re.compile(r"scan_out(\[\d+\])?$")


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


def read_pins(paths):
    """Input and output signal pins of every cell in the LEF files."""
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in MACRO.finditer(text):
            found = {"INPUT": set(), "OUTPUT": set()}
            for pin in PIN.finditer(macro.group(2)):
                direction = re.search(r"^\s*DIRECTION\s+(\S+)", pin.group(2), re.MULTILINE)
                power = re.search(r"^\s*USE\s+(POWER|GROUND)\b", pin.group(2), re.MULTILINE)
                if direction and direction.group(1) in found and not power:
                    found[direction.group(1)].add(pin.group(1))
            pins[macro.group(1)] = (found["INPUT"], found["OUTPUT"])
    return pins


def read_nets(path):
    """Cell of every component and the pins driven from every output, from a DEF."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    for statement in text[start:end].split(";")[1:]:
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            cells[fields[1]] = fields[2]
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS section")
    nets = []
    for statement in text[start:end].split(";")[1:]:
        # The connections come before the first property, such as the wiring
        nets.append(CONNECTION.findall(statement.split("+", 1)[0]))
    return cells, nets


def used_spares(components, cells, nets, pins):
    """The spares that a change has put to use.

    A gate is used when its output drives a net. The flip-flop drives the next
    register's scan input or a scan output from the start, through any buffers
    and inverters that repair put on the way, so it is used when Q reaches any
    other pin. A tie cell is used when it gives a constant to a used spare or
    to any cell that is not a spare.
    """
    loads = {}
    for connections in nets:
        for inst, pin in connections:
            if pin in pins.get(cells.get(inst), (set(), set()))[1]:
                loads[inst, pin] = [other for other in connections if other != (inst, pin)]

    def reached(inst, pin, seen):
        """The pins that an output reaches through buffers and inverters."""
        found = []
        for load, load_pin in loads.get((inst, pin), []):
            inputs, outputs = pins.get(cells.get(load), (set(), set()))
            passing = load not in spares and len(inputs) == 1 and len(outputs) == 1
            if passing and load not in seen:
                seen.add(load)
                found += reached(load, next(iter(outputs)), seen)
            elif not passing:
                found.append((load, load_pin))
        return found

    spares = {name: "tie" if cell in TIES else "flop" if "sdf" in cell else "gate" for name, cell, *_ in components}
    driven = {name: [load for pin in pins[cells[name]][1] for load in loads.get((name, pin), [])] for name in spares}
    used = set()
    for name, kind in spares.items():
        if kind == "gate" and driven[name]:
            used.add(name)
        elif kind == "flop":
            ends = [end for pin in pins[cells[name]][1] for end in reached(name, pin, set())]
            if any(pin != SCAN_INPUT and not (inst == "PIN" and SCAN_OUTPUT.match(pin)) for inst, pin in ends):
                used.add(name)
    for name, kind in spares.items():
        if kind == "tie" and any(inst not in spares or inst in used for inst, _ in driven[name]):
            used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the spare cells, for their output pins")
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
    try:
        pins = read_pins(args.lef)
        cells, nets = read_nets(args.def_file)
        missing = sorted({cell for _, cell, *_ in components if not pins.get(cell, (set(), set()))[1]})
        if missing:
            raise ValueError(f"no output pin in {', '.join(args.lef)} for {', '.join(missing)}")
        used = used_spares(components, cells, nets, pins)
    except (OSError, ValueError) as error:
        log(f"spare map: FAIL, {error}")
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
        writer.writerow(["instance", "cell", "cluster", "x_um", "y_um", "orientation", "used"])
        for cluster, members in clusters.items():
            for name, cell, _, x, y, orient in sorted(members, key=lambda m: (m[4], m[3])):
                writer.writerow([name, cell, cluster, f"{x:.2f}", f"{y:.2f}", orient, "yes" if name in used else "no"])
    counts = collections.Counter(c[1] for c in components)
    count_file = os.path.join(args.out, f"{args.level}_spare_counts.txt")
    with open(count_file, "w") as handle:
        for cell, count in sorted(counts.items()):
            handle.write(f"{cell}\t{count}\n")
    tie_count = counts["sg13g2_tielo"] + counts["sg13g2_tiehi"]
    log(f"spare map: {args.level}, {len(clusters)} clusters, {len(components) - tie_count} spare cells "
        f"and {tie_count} tie cells, written to {map_file}")
    used_ties = sum(1 for name in used if cells[name] in TIES)
    touched = sorted({CLUSTER.match(name).group(1) for name in used})
    log(f"spare map: {args.level}, {len(used) - used_ties} spare cells and {used_ties} tie cells used"
        + (f", in {' '.join(touched)}" if touched else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
