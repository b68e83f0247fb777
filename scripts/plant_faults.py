# Planted faults for the floorplan check

import argparse
import copy
import glob
import json
import os
import re
import subprocess
import sys

COMPONENT = r"^(\s*- {name} \S+ (?:\+ SOURCE \w+ )?\+ \w+ \( )(-?\d+) (-?\d+)( \) )(\w+)( ;)$"


def component(text, name):
    found = list(re.finditer(COMPONENT.format(name=re.escape(name)), text, re.MULTILINE))
    if len(found) != 1:
        raise ValueError(f"{len(found)} components named {name}")
    return found[0]


def replace_at(text, match, group, value):
    return text[:match.start(group)] + value + text[match.end(group):]


def die_top(text):
    found = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \) ;", text, re.MULTILINE)
    if not found:
        raise ValueError("no DIEAREA")
    return int(found.group(1))


def units(text):
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not found:
        raise ValueError("no UNITS")
    return int(found.group(1))


def damage_layout(text, edit):
    # Turn a macro or cell
    if "orient" in edit:
        match = component(text, edit["orient"])
        return replace_at(text, match, 5, edit["to"])

    # Move a component by an offset, or onto another one
    if "move" in edit:
        match = component(text, edit["move"])
        if "onto" in edit:
            target = component(text, edit["onto"])
            text = replace_at(text, match, 3, target.group(3))
            return replace_at(text, component(text, edit["move"]), 2, target.group(2))
        offset = round(edit["dx_um"] * units(text))
        return replace_at(text, match, 2, str(int(match.group(2)) + offset))

    # Move the first standard cell onto a macro
    if "cell_onto" in edit:
        first = re.search(r"^\s*- (\S+) sg13g2_\w+ ", text, re.MULTILINE)
        if not first:
            raise ValueError("no standard cell")
        return damage_layout(text, {"move": first.group(1), "onto": edit["cell_onto"]})

    # Mirror a south pin onto the north edge
    if "pin_to_north" in edit:
        name = re.escape(edit["pin_to_north"])
        found = list(re.finditer(rf"(- {name} \+ NET [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )N( ;)", text))
        if len(found) != 1:
            raise ValueError(f"{len(found)} south pins named {edit['pin_to_north']}")
        match = found[0]
        text = text[:match.end(4)] + "S" + text[match.end(4) + 1:]
        return replace_at(text, match, 3, str(die_top(text) - int(match.group(3))))

    # Route the first signal net on a given layer
    if "route_layer" in edit:
        start = text.index("\nNETS ")
        found = re.compile(r"\+ USE SIGNAL ;").search(text, start)
        if not found:
            raise ValueError("no signal net")
        wire = f"+ ROUTED {edit['route_layer']} ( 10000 10000 ) ( 20000 * ) "
        return text[:found.start()] + wire + text[found.start():]

    raise ValueError(f"unknown edit {edit}")


def damage_targets(targets, edit):
    targets = copy.deepcopy(targets)
    place = targets
    for key in edit["set"][:-1]:
        place = place[key]
    place[edit["set"][-1]] = edit["value"]
    return targets


def run_check(command, targets, layout, core, lefs, log):
    result = subprocess.run(command + [targets, layout, core] + lefs, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout)
    items = {}
    for line in result.stdout.splitlines():
        found = re.match(r"^(PASS|FAIL) ([^:]+): (.*)$", line)
        if found:
            items[found.group(2)] = (found.group(1), line)
    return result.returncode, items


parser = argparse.ArgumentParser()
parser.add_argument("--block", required=True)
parser.add_argument("--faults", required=True)
parser.add_argument("--targets", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--core", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("command", nargs="+")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)

faults = []
for path in sorted(glob.glob(os.path.join(options.faults, "*.json"))):
    with open(path) as handle:
        fault = json.load(handle)
    if fault["block"] == options.block:
        faults.append((os.path.splitext(os.path.basename(path))[0], fault))
if not faults:
    print(f"FAIL faults: none planned for {options.block}")
    sys.exit(1)

# Check the undamaged inputs once
print(f"faults: {options.block}, the undamaged layout first", flush=True)
with open(options.layout) as handle:
    layout = handle.read()
with open(options.targets) as handle:
    targets = json.load(handle)
clean_log = os.path.join(options.out, f"{options.block}_clean.log")
_, clean = run_check(options.command, options.targets, options.layout, options.core, options.lef, clean_log)
if not clean:
    print(f"FAIL faults: the check printed no items on the undamaged layout; see {clean_log}")
    sys.exit(1)

# Plant each fault and check that the check catches it
caught = 0
for name, fault in faults:
    folder = os.path.join(options.out, name)
    os.makedirs(folder, exist_ok=True)
    item = fault["item"]
    print(f"fault {name}: {fault['damage']}", flush=True)
    try:
        damaged_layout = options.layout
        if fault.get("def"):
            text = layout
            for edit in fault["def"]:
                text = damage_layout(text, edit)
            damaged_layout = os.path.join(folder, os.path.basename(options.layout))
            with open(damaged_layout, "w") as handle:
                handle.write(text)
        damaged_targets = options.targets
        if fault.get("targets"):
            changed = targets
            for edit in fault["targets"]:
                changed = damage_targets(changed, edit)
            damaged_targets = os.path.join(folder, "targets.json")
            with open(damaged_targets, "w") as handle:
                json.dump(changed, handle, indent=2)
    except (ValueError, KeyError, IndexError) as error:
        print(f"FAIL fault {name}: cannot plant it: {error}", flush=True)
        continue
    if damaged_layout == options.layout and damaged_targets == options.targets:
        print(f"FAIL fault {name}: it changes nothing", flush=True)
        continue

    log = os.path.join(folder, "check.log")
    status, items = run_check(options.command, damaged_targets, damaged_layout, options.core, options.lef, log)
    before = clean.get(item, ("missing", ""))[0]
    after, line = items.get(item, ("missing", ""))
    if before != "PASS":
        print(f"FAIL fault {name}: item '{item}' is {before} on the undamaged layout, so it proves nothing", flush=True)
    elif status != 1 or after != "FAIL" or not re.search(fault["message"], line):
        print(f"FAIL fault {name}: not caught (exit {status}, item '{item}' {after}); see {log}", flush=True)
        if line:
            print(f"  {line}", flush=True)
    else:
        print(f"PASS fault {name}: caught, {line}", flush=True)
        caught += 1

print(f"faults: {options.block}, {caught} of {len(faults)} caught", flush=True)
sys.exit(0 if caught == len(faults) else 1)
