# Nets across the macro stack

import argparse
import collections
import re
import sys


def log(text):
    print(text, flush=True)


def read_def(path):
    # Split the sections into statements
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        body = match.group(1) if match else ""
        sections[name] = [" ".join(part.split()) for part in body.split(";") if part.strip().startswith("-")]
    return units, sections


def place_of(statement, units):
    match = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
    if not match:
        return None
    return int(match.group(1)) / units, int(match.group(2)) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macro-lef", required=True, help="LEF of the stack's memory macro")
    parser.add_argument("--pair", nargs=2, required=True, metavar=("SOUTH", "NORTH"),
                        help="the two macros that stand back to back")
    parser.add_argument("--single", required=True, help="the macro above the channel")
    parser.add_argument("--register-master", default="sg13g2_sdf")
    args = parser.parse_args()

    log(f"stack crossings: {args.def_file}")
    units, sections = read_def(args.def_file)

    # Macro master and height from its LEF
    with open(args.macro_lef) as handle:
        lef = handle.read()
    macro_master = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
    macro_height = float(re.search(r"SIZE [\d.]+ BY ([\d.]+) ;", lef).group(1))

    # Cells and macro edges
    cells = {}
    macros = {}
    for statement in sections["COMPONENTS"]:
        fields = statement.split()
        name, master = fields[1].replace("\\", ""), fields[2]
        place = place_of(statement, units)
        if place is None:
            continue
        cells[name] = (master, place)
        if master == macro_master:
            macros[name.split("/")[0]] = place[1]
    for name in (*args.pair, args.single):
        if name not in macros:
            sys.exit(f"stack crossings: no macro {name} of {macro_master}")
    spans = {
        f"{args.pair[0]} and {args.pair[1]}": (macros[args.pair[0]], macros[args.pair[1]] + macro_height),
        args.single: (macros[args.single], macros[args.single] + macro_height),
    }
    ports = {}
    for statement in sections["PINS"]:
        place = place_of(statement, units)
        if place is not None:
            ports[statement.split()[1]] = place

    # Count nets with pins on both sides of each span
    crossing = collections.Counter()
    for statement in sections["NETS"]:
        heights = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement):
            if instance == "PIN":
                if pin in ports:
                    heights.append(ports[pin][1])
            elif instance.replace("\\", "") in cells:
                heights.append(cells[instance.replace("\\", "")][1][1])
        if not heights:
            continue
        for span, (bottom, top) in spans.items():
            if min(heights) < bottom and max(heights) > top:
                crossing[span] += 1
    for span, (bottom, top) in spans.items():
        log(f"nets across {span} (y {bottom:.1f} to {top:.1f} um): {crossing[span]}")

    # Count each unit's registers on either side
    stack_bottom = min(bottom for bottom, _ in spans.values())
    sides = collections.defaultdict(lambda: [0, 0])
    for name, (master, (_, y)) in cells.items():
        if master.startswith(args.register_master) and "/" in name:
            sides[name.split("/")[0]][y > stack_bottom] += 1
    for unit, (south, north) in sorted(sides.items()):
        log(f"registers of {unit}: {south} south of the stack, {north} north of it")


if __name__ == "__main__":
    main()
