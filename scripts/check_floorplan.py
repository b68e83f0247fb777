# Floorplan and scan target check

import json
import math
import re
import sys

import odb

# Kit cells that a trace may pass through: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"^sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"^sg13g2_dlygate\w*$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]
CLOCK_CELLS = PASS_CELLS + [
    (re.compile(r"^sg13g2_slgcp_\d+$"), "CLK", "GCLK", False),
    (re.compile(r"^sg13g2_lgcp_\d+$"), "CLK", "GCLK", False),
]
PLAIN_SEQUENTIAL = re.compile(r"^sg13g2_(df|dl[hl])")
SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
CLOCK_PIN = "CLK"

TARGET_KEYS = {
    "block", "utilization", "macros", "macro_order", "keep_out_um", "pins", "edge_tolerance_um",
    "notch", "channels", "scan", "routing_layers",
}

results = []


def report(name, ok, detail):
    line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
    print(line, flush=True)
    results.append(ok)


def stop(message):
    print(f"FAIL {message}", flush=True)
    print("floorplan check: stopped, nothing further judged", flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def matches(pattern, name):
    expression = "".join(".*" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern))
    return re.fullmatch(expression, name) is not None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def sample(names, count=3):
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# Read the arguments
arguments = sys.argv[1:]
if arguments and arguments[0] == "--":
    arguments = arguments[1:]
if len(arguments) < 4:
    stop("usage: check_floorplan.py TARGETS.json LAYOUT.def CORE.json LEF...")
targets_path, def_path, core_path, lef_paths = arguments[0], arguments[1], arguments[2], arguments[3:]

try:
    with open(targets_path) as handle:
        targets = json.load(handle)
    with open(core_path) as handle:
        core_um = json.load(handle)["core_um"]
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read the targets or the core box: {error}")
unknown = sorted(set(targets) - TARGET_KEYS)
if unknown:
    stop(f"unknown target keys in {targets_path}: {', '.join(unknown)}")
print(f"floorplan check: {targets.get('block', '?')} from {def_path}", flush=True)

# Load the layout
db = odb.dbDatabase.create()
for path in lef_paths:
    odb.read_lef(db, path)
if db.getTech() is None:
    stop(f"no technology among {', '.join(lef_paths)}")
if odb.read_def(db.getTech(), def_path) is None or db.getChip() is None:
    stop(f"cannot read {def_path}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
if block.getName() != targets.get("block"):
    stop(f"the layout holds {block.getName()}, the targets are for {targets.get('block')}")


def um(value):
    return value / dbu


def box_um(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


die_box = block.getDieArea()
die = box_um(die_box)
core = tuple(float(value) for value in core_um)
instances = list(block.getInsts())
macros = {plain(inst.getName()): inst for inst in instances if inst.getMaster().isBlock()}
cells = [inst for inst in instances if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
print(f"read {len(cells)} cells, {len(macros)} macros, {len(block.getBTerms())} ports; "
      f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um",
      flush=True)

# Find the notch, cut from the southeast corner
notch = None
if targets.get("notch"):
    corner = [box_um(obstruction.getBBox()) for obstruction in block.getObstructions()]
    corner = [box for box in corner if abs(box[2] - die[2]) < 0.01 and abs(box[1] - die[1]) < 0.01]
    if corner:
        notch = (min(box[0] for box in corner), die[1], die[2], max(box[3] for box in corner))
        report("notch", True, f"{notch[2] - notch[0]:.2f} x {notch[3] - notch[1]:.2f} um at the southeast corner")
    else:
        report("notch", False, "no obstruction marks a notch at the southeast corner")

# Check the utilization as the plan defines it
rule = targets["utilization"]
if rule["region"] == "core":
    region = core
elif rule["region"] == "strip":
    if notch is None:
        stop("the strip needs the notch")
    region = (core[0], core[1], notch[0], notch[3])
else:
    stop(f"unknown utilization region {rule['region']}")
excluded = set(rule.get("exclude_masters", []))
unplaced = [plain(inst.getName()) for inst in instances if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f": {sample(unplaced)}" if unplaced else ""))


def centre_inside(inst, area):
    box = box_um(inst.getBBox())
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return area[0] <= x < area[2] and area[1] <= y < area[3]


cell_area = 0.0
outside = 0
for inst in cells:
    if centre_inside(inst, region):
        cell_area += um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
    else:
        outside += 1
macro_area = 0.0
for name, inst in macros.items():
    if inst.getMaster().getName() not in excluded and centre_inside(inst, region):
        macro_area += um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
region_area = (region[2] - region[0]) * (region[3] - region[1])
utilization = 100.0 * (cell_area + macro_area) / region_area
low, high = rule["accept_pct"]
report("utilization", low <= utilization <= high,
       f"{utilization:.2f}% of the {rule['region']} ({region[2] - region[0]:.1f} x {region[3] - region[1]:.1f} um): "
       f"cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, {outside} cells outside it; "
       f"planned {rule['start_pct']}% at the start, accepted {low} to {high}%")

# Check each macro's orientation and placement status
found = {}
for rule in targets["macros"]:
    hits = [name for name in macros if name == rule["name"] or name.startswith(rule["name"] + "/")]
    if len(hits) != 1:
        report(f"macro {rule['name']}", False, f"{len(hits)} macros match the name")
        continue
    inst = macros[hits[0]]
    found[rule["name"]] = inst
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    ok = orient in rule["orient"] and status in ("FIRM", "FIXED", "LOCKED", "COVER")
    report(f"macro {rule['name']}", ok, f"{hits[0]} {inst.getMaster().getName()} {orient} {status}, "
           f"allowed {' or '.join(rule['orient'])} and fixed")
listed = {plain(inst.getName()) for inst in found.values()}
strays = sorted(set(macros) - listed)
report("macro count", not strays, f"{len(macros)} macros, {len(targets['macros'])} planned"
       + (f", unplanned {sample(strays)}" if strays else ""))

# Check the macro order
order = targets.get("macro_order")
if order:
    names = order["names"]
    boxes = [box_um(found[name].getBBox()) if name in found else None for name in names]
    if None in boxes:
        report("macro order", False, "not every macro of the order was found")
    else:
        if order["direction"] == "north_to_south":
            ok = all(upper[1] >= lower[3] for upper, lower in zip(boxes, boxes[1:]))
            where = ", ".join(f"{name} y {box[1]:.1f} to {box[3]:.1f}" for name, box in zip(names, boxes))
        elif order["direction"] == "west_to_east":
            ok = all(right[0] >= left[2] for left, right in zip(boxes, boxes[1:]))
            where = ", ".join(f"{name} x {box[0]:.1f} to {box[2]:.1f}" for name, box in zip(names, boxes))
        else:
            stop(f"unknown order direction {order['direction']}")
        report("macro order", ok, f"{order['direction'].replace('_', ' ')}: {where}")

# Check the keep-outs round the macros, in database units so that a cell
# abutting the keep-out does not count
halo_x, halo_y = targets["keep_out_um"]
margin_x, margin_y = round(halo_x * dbu), round(halo_y * dbu)
cell_boxes = [(plain(cell.getName()), cell.getBBox()) for cell in cells]
cell_boxes = [(name, (box.xMin(), box.yMin(), box.xMax(), box.yMax())) for name, box in cell_boxes]
for name, inst in sorted(macros.items()):
    box = inst.getBBox()
    zone = (box.xMin() - margin_x, box.yMin() - margin_y, box.xMax() + margin_x, box.yMax() + margin_y)
    intruders = [cell for cell, cell_box in cell_boxes if overlaps(cell_box, zone)]
    report(f"keep-out {name}", not intruders,
           f"{len(intruders)} cells within {halo_x} um beside and {halo_y} um above and below"
           + (f": {sample(intruders)}" if intruders else ""))

# Check the channels between and beneath the partitions
channels = targets.get("channels")
if channels:
    boxes = [box_um(macros[name].getBBox()) if name in macros else None for name in channels["blocks"]]
    if None in boxes or notch is None:
        report("channels", False, "the blocks or the strip's top edge are missing")
    else:
        boxes.sort()
        gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        beneath = min(box[1] for box in boxes) - notch[3]
        low, high = channels["between_um"]
        ok = all(low <= gap <= high and gap < channels["max_um"] for gap in gaps)
        report("channels between", ok, f"{', '.join(f'{gap:.2f}' for gap in gaps)} um, "
               f"target {low} to {high} um, under {channels['max_um']} um")
        low, high = channels["beneath_um"]
        report("channel beneath", low <= beneath <= high and beneath < channels["max_um"],
               f"{beneath:.2f} um above the strip, target {low} to {high} um, under {channels['max_um']} um")

# Edges of the outline, each as a segment from its west or south end
edges = {
    "west": ("vertical", die[0], die[1], die[3]),
    "north": ("horizontal", die[3], die[0], die[2]),
    "east": ("vertical", die[2], notch[3] if notch else die[1], die[3]),
    "south": ("horizontal", die[1], die[0], notch[0] if notch else die[2]),
}
if notch:
    edges["notch_west"] = ("vertical", notch[0], notch[1], notch[3])
    edges["notch_north"] = ("horizontal", notch[3], notch[0], notch[2])


def edge_distance(box, edge):
    direction, level, start, end = edge
    if direction == "vertical":
        across = max(box[0] - level, level - box[2], 0.0)
        along = max(start - box[3], box[1] - end, 0.0)
    else:
        across = max(box[1] - level, level - box[3], 0.0)
        along = max(start - box[2], box[0] - end, 0.0)
    return math.hypot(across, along)


def edge_share(box, edge):
    direction, level, start, end = edge
    middle = (box[1] + box[3]) / 2 if direction == "vertical" else (box[0] + box[2]) / 2
    return (middle - start) / (end - start)


# Check the pin sides
tolerance = targets["edge_tolerance_um"]
ports = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
claimed = {}
for rule in targets["pins"]:
    wrong = []
    count = 0
    farthest = 0.0
    for bterm in ports:
        name = bterm.getName()
        if not any(matches(pattern, name) for pattern in rule["ports"]):
            continue
        claimed.setdefault(name, []).append(rule["name"])
        count += 1
        boxes = [box_um(box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} has no pin shape")
            continue
        for box in boxes:
            if notch and overlaps(box, notch):
                wrong.append(f"{name} lies in the notch")
                continue
            nearest = min(edges, key=lambda side: edge_distance(box, edges[side]))
            distance = edge_distance(box, edges[nearest])
            if nearest != rule["edge"] or distance > tolerance:
                wrong.append(f"{name} on {nearest} at {distance:.2f} um")
                continue
            farthest = max(farthest, distance)
            if "span" in rule:
                share = edge_share(box, edges[nearest])
                if not rule["span"][0] <= share <= rule["span"][1]:
                    wrong.append(f"{name} at {100 * share:.0f}% of the edge")
    detail = f"{count} ports planned on the {rule['edge'].replace('_', ' ')} edge, {farthest:.2f} um from it at most"
    if "span" in rule:
        detail += f", {100 * rule['span'][0]:.0f} to {100 * rule['span'][1]:.0f}% along it"
    report(f"pins {rule['name']}", count > 0 and not wrong,
           detail + (f"; {len(wrong)} misplaced: {sample(wrong)}" if wrong else ""))
unclaimed = sorted(bterm.getName() for bterm in ports if bterm.getName() not in claimed)
doubled = sorted(name for name, rules in claimed.items() if len(rules) > 1)
report("pins covered", not unclaimed and not doubled,
       f"{len(ports)} signal ports, {len(unclaimed)} under no rule, {len(doubled)} under two"
       + (f": {sample(unclaimed + doubled)}" if unclaimed or doubled else ""))


# Scan tracing
def pass_pins(master_name, table):
    for pattern, input_pin, output_pin, inverting in table:
        if pattern.match(master_name):
            return input_pin, output_pin, inverting
    return None


def trace_back(iterm, table=CLOCK_CELLS):
    # Follow a pin back through buffers, inverters and clock gates to its port,
    # counting the inversions on the way
    net = iterm.getNet()
    inversions = 0
    for _ in range(64):
        if net is None:
            return "nothing", inversions
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName(), inversions
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net.getName()}", inversions
        driver = drivers[0].getInst()
        pins = pass_pins(driver.getMaster().getName(), table)
        if pins is None or drivers[0].getMTerm().getName() != pins[1]:
            return f"{plain(driver.getName())} ({driver.getMaster().getName()})", inversions
        inversions += pins[2]
        net = driver.findITerm(pins[0]).getNet()
    return "a path too deep", inversions


def clock_root(iterm):
    return trace_back(iterm)[0]


def scan_sinks(net):
    # Follow a net through buffers and inverters to the scan inputs, block pins
    # and ports it reaches, each with the number of inversions on the way
    flops, block_pins, out_ports = [], [], []
    pending, seen = [(net, 0)], set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                out_ports.append((bterm.getName(), inversions))
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster()
            if master.isBlock():
                block_pins.append((term, inversions))
            elif term.getMTerm().getName() == SCAN_DATA_PIN:
                flops.append((inst, inversions))
            else:
                pins = pass_pins(master.getName(), PASS_CELLS)
                if pins and term.getMTerm().getName() == pins[0]:
                    pending.append((inst.findITerm(pins[1]).getNet(), inversions + pins[2]))
    return flops, block_pins, out_ports


scan = targets["scan"]
first_stage = re.compile(scan["sync_first_stage"])
chained = {}
for chain in scan["chains"]:
    label = f"chain {chain['in']}"
    bterm = block.findBTerm(chain["in"])
    if bterm is None or bterm.getNet() is None or block.findBTerm(chain["out"]) is None:
        report(label, False, "scan ports missing or unconnected")
        continue
    net = bterm.getNet()
    members, domains, problem, through = [], set(), None, None
    while problem is None:
        flops, block_pins, out_ports = scan_sinks(net)
        scan_pins = [(term, inversions) for term, inversions in block_pins
                     if term.getMTerm().getName().startswith("scan_in")]
        out_ports = [(name, inversions) for name, inversions in out_ports if name == chain["out"]]
        ends = bool(out_ports)
        if len(flops) + len(scan_pins) + len(out_ports) != 1:
            where = [plain(inst.getName()) for inst, _ in flops] + \
                    [f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}" for term, _ in scan_pins]
            problem = f"after {len(members)} registers the chain reaches {len(where)} scan inputs" + \
                      (f" ({sample(where)})" if where else "") + (f" and {chain['out']}" if ends else "")
            break
        inversions = (flops + scan_pins + out_ports)[0][1]
        if inversions % 2:
            problem = f"the value is inverted after {plain(members[-1].getName()) if members else chain['in']}"
            break
        if ends:
            break
        if scan_pins:
            term = scan_pins[0][0]
            part = term.getInst()
            pin_out = term.getMTerm().getName().replace("scan_in", "scan_out")
            through = f"{plain(part.getName())}/{term.getMTerm().getName()}"
            if plain(part.getName()) != chain.get("block") or term.getMTerm().getName() != chain.get("block_in"):
                problem = f"enters {through}, planned {chain.get('block')}/{chain.get('block_in')}"
                break
            domains.add(clock_root(part.findITerm(chain.get("block_clock", "clk"))))
            out_term = part.findITerm(pin_out)
            if out_term is None or out_term.getNet() is None:
                problem = f"{plain(part.getName())}/{pin_out} is unconnected"
                break
            net = out_term.getNet()
            continue
        inst = flops[0][0]
        if inst.getId() in chained or inst in members:
            problem = f"{plain(inst.getName())} is met twice"
            break
        members.append(inst)
        clock = inst.findITerm(CLOCK_PIN)
        domains.add(clock_root(clock) if clock else "no clock pin")
        outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        if len(outputs) != 1:
            problem = f"{plain(inst.getName())} has {len(outputs)} connected outputs"
            break
        net = outputs[0].getNet()
    for inst in members:
        chained[inst.getId()] = chain["in"]
    last = plain(members[-1].getName()) if members else None
    detail = f"{len(members)} registers" + (f" through {through}" if through else "") + \
             f", clock {', '.join(sorted(domains)) or 'none'}, planned {chain['clock']}"
    if problem:
        detail += f"; {problem}"
    elif last and first_stage.search(last):
        problem = "ends on a synchronizer's first stage"
        detail += f"; ends on {last}, a synchronizer's first stage"
    elif last:
        detail += f", ends on {last}"
    ok = problem is None and domains == {chain["clock"]} and (members or through)
    report(label, bool(ok), detail)

scan_flops = [inst for inst in cells if inst.getMaster().findMTerm(SCAN_DATA_PIN) is not None]
enable_roots = {}
for inst in cells:
    if inst.getMaster().findMTerm(SCAN_ENABLE_PIN) is not None:
        root, inversions = trace_back(inst.findITerm(SCAN_ENABLE_PIN), PASS_CELLS)
        if inversions % 2:
            root = f"{root} inverted"
        enable_roots.setdefault(root, []).append(plain(inst.getName()))
strays = sorted(root for root in enable_roots if root != scan["enable"])
report("scan enable", bool(enable_roots) and not strays,
       f"{sum(len(names) for names in enable_roots.values())} scan enable pins, "
       f"{len(enable_roots.get(scan['enable'], []))} of them fed by {scan['enable']}"
       + "".join(f"; {len(enable_roots[root])} by {root}, such as {enable_roots[root][0]}" for root in strays))
loose = [plain(inst.getName()) for inst in scan_flops if inst.getId() not in chained]
report("scan coverage", not loose, f"{len(chained)} of {len(scan_flops)} scan registers in the chains"
       + (f", left out {sample(loose)}" if loose else ""))
plain_flops = [plain(inst.getName()) for inst in cells if PLAIN_SEQUENTIAL.match(inst.getMaster().getName())]
report("scan registers", not plain_flops, f"{len(plain_flops)} registers without scan"
       + (f": {sample(plain_flops)}" if plain_flops else ""))


# Routing layers, from the flow's settings and from the shapes
def level(name):
    layer = tech.findLayer(name)
    if layer is None or layer.getRoutingLevel() == 0:
        stop(f"{name} is no routing layer")
    return layer.getRoutingLevel()


rule = targets["routing_layers"]
bottom, top = level(rule["bottom"]), level(rule["top"])
try:
    with open(rule["settings"]) as handle:
        settings = dict(re.findall(r"^\s*set\s+(signal_layers|clock_layers)\s+(\S+)", handle.read(), re.MULTILINE))
except OSError as error:
    stop(f"cannot read the flow's settings: {error}")
for kind in ("signal_layers", "clock_layers"):
    if kind not in settings or settings[kind].count("-") != 1:
        report(f"layers {kind.split('_')[0]}", False, f"{rule['settings']} sets no {kind} range")
        continue
    first, last = settings[kind].split("-")
    ok = bottom <= level(first) <= level(last) <= top
    detail = f"{rule['settings']} routes on {first} to {last}, the plan on {rule['bottom']} to {rule['top']}"

    # Signals end on the plan's top layer, or on the one that the targets name with a reason
    if kind == "signal_layers":
        signal_top = rule.get("signal_top", rule["top"])
        if signal_top != rule["top"] and not rule.get("signal_top_reason"):
            stop("routing_layers names a signal_top without a signal_top_reason")
        ok = ok and level(last) == level(signal_top) <= top
        if signal_top != rule["top"]:
            detail += f", signals to {signal_top} ({rule['signal_top_reason']})"
    report(f"layers {kind.split('_')[0]}", ok, detail)

used = {}


def note_layer(layer, owner):
    if layer is not None:
        used.setdefault(layer.getName(), owner)


def note_via(via, owner):
    if via is not None:
        note_layer(via.getTopLayer(), owner)
        note_layer(via.getBottomLayer(), owner)


routed = 0
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                note_via(shape.getTechVia() or shape.getBlockVia(), net.getName())
            else:
                note_layer(shape.getTechLayer(), net.getName())
    wire = net.getWire()
    if wire is None:
        continue
    routed += 1
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            break
        if step in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            note_via(decoder.getTechVia() if step == odb.dbWireDecoder.TECH_VIA else decoder.getVia(), net.getName())
        else:
            note_layer(decoder.getLayer(), net.getName())
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            note_layer(box.getTechLayer(), bterm.getName())
beyond = sorted(f"{name} ({owner})" for name, owner in used.items()
                if tech.findLayer(name).getRoutingLevel() and not bottom <= tech.findLayer(name).getRoutingLevel() <= top)
shown = sorted((name for name in used if tech.findLayer(name).getRoutingLevel()), key=level)
report("layers drawn", not beyond, f"{routed} routed nets and the supply, pin shapes on {', '.join(shown)}"
       + (f"; beyond {rule['top']}: {sample(beyond)}" if beyond else ""))

failed = results.count(False)
print(f"floorplan check: {len(results) - failed} of {len(results)} items met, {failed} missed", flush=True)
sys.exit(1 if failed else 0)
