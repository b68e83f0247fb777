# Supply electromigration check

import argparse
import csv
import glob
import json
import math
import os
import re
import shutil
import sys

import odb

BOLTZMANN_EV = 8.617333262e-5
KELVIN = 273.15
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 10000


def log(text):
    print(text, flush=True)


class CheckError(Exception):
    pass


def read_limits(path):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or per cut."""
    if not os.path.exists(path):
        raise CheckError(f"missing technology LEF {path}")
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    limits = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\b([^;]*);", body)
        if density is None:
            continue
        value = density.group(1).split()
        # A table by width or cut area needs the shape's own entry, which
        # this check does not read.
        if len(value) != 1:
            raise CheckError(f"unparsed DCCURRENTDENSITY table on {name} in {path}")
        limits[name] = float(value[0])
    if not limits:
        raise CheckError(f"no DCCURRENTDENSITY in {path}")
    return limits


def derating(activation, exponent, table_celsius, use_celsius):
    """Black's equation: the current that keeps the table's lifetime at a hotter junction."""
    table = table_celsius + KELVIN
    use = use_celsius + KELVIN
    return math.exp(activation / (exponent * BOLTZMANN_EV) * (1 / use - 1 / table))


class Shapes:
    """Rectangles of one net on each routing layer, bucketed for lookup."""

    def __init__(self):
        self.buckets = {}

    def add(self, layer, rect):
        x0, y0, x1, y1 = rect
        for i in range(x0 // BUCKET, x1 // BUCKET + 1):
            for j in range(y0 // BUCKET, y1 // BUCKET + 1):
                self.buckets.setdefault((layer, i, j), []).append(rect)

    def around(self, layer, first, second):
        found = set()
        for i in range(min(first[0], second[0]) // BUCKET, max(first[0], second[0]) // BUCKET + 1):
            for j in range(min(first[1], second[1]) // BUCKET, max(first[1], second[1]) // BUCKET + 1):
                found.update(self.buckets.get((layer, i, j), ()))
        return found


def corners(transform, box):
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def read_layout(block, net):
    """The net's wires, via enclosures, pins and vias as the solver saw them."""
    shapes = Shapes()
    vias = {}
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                shapes.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = []
            for part in via.getBoxes():
                layer = part.getTechLayer()
                rect = (part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                if layer.getType() == "CUT":
                    cuts.append((layer.getName(), rect))
                else:
                    shapes.add(layer.getName(), rect)
            if not cuts:
                raise CheckError(f"via {via.getName()} at ({x / 1000:.3f}, {y / 1000:.3f}) has no cut")
            layer = cuts[0][0]
            outline = (min(r[0] for _, r in cuts), min(r[1] for _, r in cuts),
                       max(r[2] for _, r in cuts), max(r[3] for _, r in cuts))
            vias.setdefault(layer, []).append({"outline": outline, "cuts": len(cuts), "current": 0.0,
                                               "name": via.getName(), "records": 0})
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                    shapes.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for terminal in net.getITerms():
        transform = terminal.getInst().getTransform()
        for pin in terminal.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and not box.isVia():
                    shapes.add(layer.getName(), corners(transform, box))
    return shapes, vias


def read_currents(path):
    if not os.path.exists(path):
        raise CheckError(f"missing current file {path}")
    records = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise CheckError(f"unparsed header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                first = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                second = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                current = float(row[6])
            except ValueError:
                raise CheckError(f"unparsed line {number} of {path}: {','.join(row)}")
            if not math.isfinite(current):
                raise CheckError(f"unparsed current on line {number} of {path}: {row[6]}")
            records.append((first, second, abs(current)))
    if not records:
        raise CheckError(f"no segments in {path}")
    return records


def flow_axis(direction, first, second):
    """0 where the segment's current runs along x, 1 along y."""
    dx = abs(second[0] - first[0])
    dy = abs(second[1] - first[1])
    # The solver cuts a layer's metal into strips across its direction and
    # puts its nodes on the strips' shared edges, so two nodes apart along the
    # direction pass current along it, however far apart they are across it.
    if direction == "HORIZONTAL" and dx:
        return 0
    if direction == "VERTICAL" and dy:
        return 1
    if direction in ("HORIZONTAL", "VERTICAL"):
        return 0 if dx else 1
    return 0 if dx >= dy else 1


def samples(rects, axis, first, second):
    """Places between the shape edges along the segment, each with the segment's line at that place."""
    other = 1 - axis
    low, high = sorted((first[axis], second[axis]))
    edges = sorted({low, high} | {edge for rect in rects for edge in (rect[axis], rect[axis + 2])
                                  if low < edge < high})
    places = [(a + b) / 2 for a, b in zip(edges, edges[1:])] or [low]
    if first[axis] == second[axis]:
        return [(place, first[other]) for place in places]
    slope = (second[other] - first[other]) / (second[axis] - first[axis])
    return [(place, first[other] + (place - first[axis]) * slope) for place in places]


def joined_width(rects, axis, first, second):
    """Narrowest width of the joined wires across the current, in dbu; 0 where they leave a gap."""
    other = 1 - axis
    side_low, side_high = sorted((first[other], second[other]))
    narrowest = None
    for place, side in samples(rects, axis, first, second):
        runs = []
        for start, end in sorted((rect[other], rect[other + 2]) for rect in rects
                                 if rect[axis] <= place <= rect[axis + 2]):
            if runs and start <= runs[-1][1]:
                runs[-1][1] = max(runs[-1][1], end)
            else:
                runs.append([start, end])
        # The nodes can sit off the wire, on the pins beside it
        meeting = [run for run in runs if run[0] <= side_high and run[1] >= side_low]
        if not meeting:
            return 0
        run = min(meeting, key=lambda run: max(run[0] - side, 0, side - run[1]))
        narrowest = run[1] - run[0] if narrowest is None else min(narrowest, run[1] - run[0])
    return narrowest


def shape_width(rects, axis, first, second):
    """Narrowest of the widest single shapes that hold the flow line, in dbu; 0 where none does."""
    other = 1 - axis
    narrowest = None
    for place, side in samples(rects, axis, first, second):
        # A current that crosses a wire spreads over a square of it at most,
        # so a strap's length never counts as its width
        widths = [min(rect[2] - rect[0], rect[3] - rect[1]) for rect in rects
                  if rect[axis] <= place <= rect[axis + 2] and rect[other] <= side <= rect[other + 2]]
        if not widths:
            return 0
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def wire_width(shapes, layer, direction, first, second):
    """Metal width across the segment's current, in dbu; 0 where no shape holds it."""
    axis = flow_axis(direction, first, second)
    rects = list(shapes.around(layer, first, second))

    # Pin fingers that cross a rail widen it only over their own width, so
    # current along the layer's direction is judged on the wires that run
    # along it
    if (direction, axis) in (("HORIZONTAL", 0), ("VERTICAL", 1)):
        along = [rect for rect in rects if rect[axis + 2] - rect[axis] >= rect[3 - axis] - rect[1 - axis]]
        width = joined_width(along, axis, first, second)
        if width:
            return width
    return shape_width(rects, axis, first, second)


def distance(rect, point):
    dx = max(rect[0] - point[0], 0, point[0] - rect[2])
    dy = max(rect[1] - point[1], 0, point[1] - rect[3])
    return math.hypot(dx, dy)


def nearest_via(index, first, second, reach):
    """The via whose cuts lie nearest both nodes of a via record."""
    best, best_gap = None, None
    for via in index.get((first[0] // BUCKET, first[1] // BUCKET), ()):
        gap = max(distance(via["outline"], first), distance(via["outline"], second))
        if best_gap is None or gap < best_gap:
            best, best_gap = via, gap
    if best is None or best_gap > reach:
        return None
    return best


def check_net(name, records, shapes, vias, tech, limits, bound, scale, reach):
    """Ratios of scaled current to the bound for each wire segment and via of one net."""
    results = []
    unmatched = []
    indexes = {}
    for layer, layer_vias in vias.items():
        index = indexes.setdefault(layer, {})
        for via in layer_vias:
            x0, y0, x1, y1 = via["outline"]
            for i in range(int(x0 - reach) // BUCKET, int(x1 + reach) // BUCKET + 1):
                for j in range(int(y0 - reach) // BUCKET, int(y1 + reach) // BUCKET + 1):
                    index.setdefault((i, j), []).append(via)

    directions = {layer.getName(): layer.getDirection() for layer in tech.getLayers()}
    for first, second, current in records:
        if first[0] == second[0]:
            layer = first[0]
            if layer not in limits:
                raise CheckError(f"no current limit for {layer} in the technology LEF")
            width = wire_width(shapes, layer, directions[layer], first[1:], second[1:])
            if not width:
                unmatched.append(f"{layer} ({first[1] / 1000:.3f}, {first[2] / 1000:.3f}) to "
                                 f"({second[1] / 1000:.3f}, {second[2] / 1000:.3f})")
                continue
            limit_ma = limits[layer] * width / 1000
            ratio = current * scale * 1000 / (limit_ma * bound)
            results.append({"layer": layer, "kind": "wire", "ratio": ratio, "current": current,
                            "limit_ma": limit_ma, "width_um": width / 1000,
                            "place": f"({first[1] / 1000:.3f}, {first[2] / 1000:.3f}) to "
                                     f"({second[1] / 1000:.3f}, {second[2] / 1000:.3f})"})
            continue

        lower, upper = sorted([first, second], key=lambda node: tech.findLayer(node[0]).getRoutingLevel())
        cut = tech.findLayer(lower[0]).getUpperLayer()
        if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper[0]:
            raise CheckError(f"via record between {lower[0]} and {upper[0]}, which are not adjacent")
        layer = cut.getName()
        if layer not in limits:
            raise CheckError(f"no current limit for {layer} in the technology LEF")
        via = nearest_via(indexes.get(layer, {}), lower[1:], upper[1:], reach)
        if via is None:
            unmatched.append(f"{layer} ({lower[1] / 1000:.3f}, {lower[2] / 1000:.3f}) to "
                             f"({upper[1] / 1000:.3f}, {upper[2] / 1000:.3f})")
            continue
        via["current"] += current
        via["records"] += 1

    # The solver splits a via array over several records: the cuts share their sum
    for layer, layer_vias in vias.items():
        for via in layer_vias:
            if not via["records"]:
                continue
            limit_ma = limits[layer] * via["cuts"]
            ratio = via["current"] * scale * 1000 / (limit_ma * bound)
            x0, y0, x1, y1 = via["outline"]
            results.append({"layer": layer, "kind": "via", "ratio": ratio, "current": via["current"],
                            "limit_ma": limit_ma, "cuts": via["cuts"],
                            "place": f"({(x0 + x1) / 2000:.3f}, {(y0 + y1) / 2000:.3f}), {via['cuts']} cuts"})
    return results, unmatched


def run_check(args, currents_folder, limits_file):
    factor = derating(args.activation, args.exponent, args.table_temperature, args.temperature)
    bound = args.share * factor
    log(f"em: Black's derating from {args.table_temperature:g} C to {args.temperature:g} C "
        f"(Ea {args.activation:g} eV, n {args.exponent:g}): factor {factor:.4f}")
    log(f"em: currents scaled by {args.scale:g}, bound {args.share:.0%} of the derated limit, "
        f"{bound:.4f} of the table")
    limits = read_limits(limits_file)
    log(f"em: limits from {limits_file}: " + ", ".join(f"{name} {value:g}" for name, value in limits.items()))

    files = sorted(glob.glob(os.path.join(currents_folder, "*.current.csv")))
    if not files:
        raise CheckError(f"no current files in {currents_folder}")
    layout = os.path.join(args.run, "layout", "final.odb")
    if not os.path.exists(layout):
        raise CheckError(f"missing layout {layout}")
    database = odb.dbDatabase.create()
    odb.read_db(database, layout)
    block = database.getChip().getBlock()
    tech = database.getTech()
    log(f"em: layout {layout}")

    # Places are read and written in um against a grid of 1 nm
    if block.getDbUnitsPerMicron() != 1000:
        raise CheckError(f"{layout} has {block.getDbUnitsPerMicron()} units per um, not 1000")

    # Every supply net with wires needs its currents
    supplies = [net.getName() for net in block.getNets()
                if net.getSigType() in ("POWER", "GROUND") and len(net.getSWires())]
    names = [os.path.basename(path)[:-len(".current.csv")] for path in files]
    for name in supplies:
        if name not in names:
            raise CheckError(f"missing current file {os.path.join(currents_folder, name + '.current.csv')}")

    results = []
    for path in files:
        name = os.path.basename(path)[:-len(".current.csv")]
        net = block.findNet(name)
        if net is None or net.getSigType() not in ("POWER", "GROUND"):
            raise CheckError(f"{name} of {path} is no supply net of {layout}")
        records = read_currents(path)
        shapes, vias = read_layout(block, net)
        net_results, unmatched = check_net(name, records, shapes, vias, tech, limits, bound, args.scale,
                                           args.reach * block.getDbUnitsPerMicron())
        if unmatched:
            for place in unmatched[:10]:
                log(f"em: {name} unmatched {place}")
            raise CheckError(f"{len(unmatched)} records of {path} lie on no shape of {name}")
        wires = sum(1 for item in net_results if item["kind"] == "wire")
        log(f"em: {name} {len(records)} records, {wires} wire segments and {len(net_results) - wires} vias")
        for item in net_results:
            item["net"] = name
        results.extend(net_results)

    # Worst ratio per layer
    layers = {}
    for item in results:
        layers.setdefault(item["layer"], []).append(item)
    order = {layer.getName(): index for index, layer in enumerate(tech.getLayers())}
    over = [item for item in results if item["ratio"] > 1]
    for layer in sorted(layers, key=order.get):
        items = layers[layer]
        worst = max(items, key=lambda item: item["ratio"])
        count = sum(1 for item in items if item["ratio"] > 1)
        unit = "mA/um" if items[0]["kind"] == "wire" else "mA/cut"
        log(f"em: layer {layer} ({limits[layer]:g} {unit}): {len(items)} {items[0]['kind']}s, "
            f"worst ratio {worst['ratio']:.3f} on {worst['net']} at {worst['place']}, {count} over the bound")

    # Worst places
    ranked = sorted(results, key=lambda item: -item["ratio"])
    os.makedirs(args.out, exist_ok=True)
    table = os.path.join(args.out, "worst.tsv")
    with open(table, "w") as handle:
        handle.write("net\tlayer\tkind\tratio\tcurrent_ma\tscaled_ma\tbound_ma\tplace\n")
        for item in ranked[:args.keep]:
            handle.write(f"{item['net']}\t{item['layer']}\t{item['kind']}\t{item['ratio']:.4f}\t"
                         f"{item['current'] * 1000:.5f}\t{item['current'] * args.scale * 1000:.5f}\t"
                         f"{item['limit_ma'] * bound:.5f}\t{item['place']}\n")
    for item in ranked[:args.worst]:
        log(f"em: worst {item['net']} {item['layer']} {item['kind']} ratio {item['ratio']:.3f}, "
            f"{item['current'] * args.scale * 1000:.4f} mA scaled against {item['limit_ma'] * bound:.4f} mA, "
            f"at {item['place']}")
    log(f"em: worst places in {table}")
    if args.tables:
        write_tables(args, results, limits, tech, order, factor, bound)
    if over:
        raise CheckError(f"{len(over)} of {len(results)} segments and vias over the bound, "
                         f"worst ratio {ranked[0]['ratio']:.3f}")
    log(f"em: {len(results)} segments and vias within the bound, worst ratio {ranked[0]['ratio']:.3f}")


def write_tables(args, results, limits, tech, order, factor, bound):
    """The bound's derivation and the worst wires and vias, as text and CSV."""
    wires = sorted((item for item in results if item["kind"] == "wire"), key=lambda item: -item["ratio"])
    vias = sorted((item for item in results if item["kind"] == "via"), key=lambda item: -item["ratio"])
    lines = [
        f"# generated by scripts/em/check_em.py from {args.run}",
        "",
        "Bound",
        f"  limits of the technology LEF (DCCURRENTDENSITY AVERAGE) hold at {args.table_temperature:g} C",
        f"  Black's equation to {args.temperature:g} C, activation energy {args.activation:g} eV, "
        f"current exponent {args.exponent:g}: factor {factor:.4f}",
        f"  share of the derated limit {args.share:.0%}: bound {bound:.4f} of the LEF's limit",
        f"  currents of the run scaled by {args.scale:g}",
        "",
        f"  {'layer':10s} {'unit':7s} {'LEF':>8s} {'derated':>8s} {'bound':>8s}",
    ]
    with open(os.path.join(args.out, "em_bound.csv"), "w") as handle:
        handle.write("layer,unit,lef_limit,derated_limit,bound\n")
        for layer in sorted(limits, key=lambda name: order.get(name, len(order))):
            unit = "mA/cut" if tech.findLayer(layer) is not None and tech.findLayer(layer).getType() == "CUT" else "mA/um"
            lines.append(f"  {layer:10s} {unit:7s} {limits[layer]:8.3f} {limits[layer] * factor:8.4f} "
                         f"{limits[layer] * bound:8.4f}")
            handle.write(f"{layer},{unit},{limits[layer]:g},{limits[layer] * factor:.5f},{limits[layer] * bound:.5f}\n")

    with open(os.path.join(args.out, "em_worst.csv"), "w") as handle:
        handle.write("kind,rank,net,layer,width_um,cuts,current_ma,bound_ma,ratio,place\n")
        for kind, ranked in (("wire", wires), ("via", vias)):
            title = "wires" if kind == "wire" else "vias"
            size = "width um" if kind == "wire" else "cuts"
            lines += ["", f"Worst {min(args.worst, len(ranked))} supply {title}, currents at {args.scale:g} times the run's",
                      f"  {'':3s}{'net':5s} {'layer':10s} {size:>9s} {'mA':>9s} {'bound mA':>9s} {'ratio':>7s}  place"]
            for rank, item in enumerate(ranked[:args.worst], start=1):
                scaled = item["current"] * args.scale * 1000
                limit = item["limit_ma"] * bound
                width = f"{item['width_um']:.3f}" if kind == "wire" else ""
                cuts = str(item["cuts"]) if kind == "via" else ""
                place = item["place"].split(", " + cuts + " cuts")[0] if cuts else item["place"]
                lines.append(f"  {rank:<3d}{item['net']:5s} {item['layer']:10s} {width or cuts:>9s} {scaled:9.4f} "
                             f"{limit:9.4f} {item['ratio']:7.3f}  {place}")
                handle.write(f"{kind},{rank},{item['net']},{item['layer']},{width},{cuts},{scaled:.5f},{limit:.5f},"
                             f"{item['ratio']:.4f},\"{place}\"\n")
    report = os.path.join(args.out, "em_report.txt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log(f"em: tables in {report}, {os.path.join(args.out, 'em_worst.csv')} and {os.path.join(args.out, 'em_bound.csv')}")


def damage(fault, args, folder):
    """A copy of the run's current files, or of the LEF, with the fault planted."""
    os.makedirs(folder, exist_ok=True)
    currents = os.path.join(folder, "ir")
    shutil.rmtree(currents, ignore_errors=True)
    os.makedirs(currents)
    for path in glob.glob(os.path.join(args.run, "ir", "*.current.csv")):
        target = os.path.join(currents, os.path.basename(path))
        if "scale" in fault and os.path.basename(path) == f"{fault['net']}.current.csv":
            # A segment names one record by its layer and both nodes in um
            segment = fault.get("segment")
            if segment:
                layer, ends = segment[0], [tuple(round(value * 1000) for value in segment[i:i + 2]) for i in (1, 3)]
            scaled = 0
            with open(path, newline="") as source, open(target, "w", newline="") as copy:
                reader = csv.reader(source)
                writer = csv.writer(copy, lineterminator="\n")
                writer.writerow(next(reader))
                for row in reader:
                    nodes = [(round(float(row[1]) * 1000), round(float(row[2]) * 1000)),
                             (round(float(row[4]) * 1000), round(float(row[5]) * 1000))]
                    if not segment or (row[0] == row[3] == layer and sorted(nodes) == sorted(ends)):
                        row[6] = f"{float(row[6]) * fault['scale']:.3e}"
                        scaled += 1
                    writer.writerow(row)
            if not scaled:
                raise CheckError(f"no record of {segment} in {path}")
            log(f"em: {scaled} records of {fault['net']} scaled by {fault['scale']:g}")
        else:
            shutil.copy(path, target)
    limits = args.lef
    if "drop_limit" in fault:
        with open(args.lef) as handle:
            text = handle.read()
        block = re.search(rf"^LAYER {re.escape(fault['drop_limit'])}\s*$.*?^END {re.escape(fault['drop_limit'])}\s*$",
                          text, re.MULTILINE | re.DOTALL)
        if block is None:
            raise CheckError(f"no layer {fault['drop_limit']} in {args.lef}")
        layer = re.sub(r"^\s*DCCURRENTDENSITY[^;]*;\s*\n", "", block.group(0), flags=re.MULTILINE)
        limits = os.path.join(folder, os.path.basename(args.lef))
        with open(limits, "w") as handle:
            handle.write(text[:block.start()] + layer + text[block.end():])
    return currents, limits


def main():
    kit_lef = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run's folder, with ir/ and layout/")
    parser.add_argument("--lef", default=kit_lef)
    parser.add_argument("--out", default=None)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--share", type=float, default=0.70)
    parser.add_argument("--temperature", type=float, default=125.0)
    parser.add_argument("--table-temperature", type=float, default=105.0)
    parser.add_argument("--activation", type=float, default=0.9)
    parser.add_argument("--exponent", type=float, default=2.0)
    parser.add_argument("--reach", type=float, default=5.0, help="um from a via's cuts to its nodes")
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--keep", type=int, default=1000)
    parser.add_argument("--fault", help="a damage from tests/faults/em, which must fail")
    parser.add_argument("--tables", action="store_true",
                        help="write the bound's derivation and the worst wires and vias to --out")
    args = parser.parse_args()
    level = os.path.basename(os.path.normpath(args.run))
    if args.out is None:
        args.out = os.path.join("build", "flat_em", "em", level)
    log(f"em: run {args.run}")

    if args.fault:
        with open(args.fault) as handle:
            fault = json.load(handle)
        name = os.path.splitext(os.path.basename(args.fault))[0]
        args.out = os.path.join(args.out, "faults", name)
        log(f"em: fault {args.fault}: {fault['damage']}")
        try:
            currents, limits = damage(fault, args, args.out)
            run_check(args, currents, limits)
        except CheckError as error:
            caught = fault["message"] in str(error)
            log(f"em: FAIL, {error}")
            log(f"em: fault {name} {'caught' if caught else 'missed'}, "
                f"the check failed {'with' if caught else 'without'} '{fault['message']}'")
            sys.exit(0 if caught else 1)
        log(f"em: fault {name} missed, the check passed")
        sys.exit(1)

    try:
        run_check(args, os.path.join(args.run, "ir"), args.lef)
    except CheckError as error:
        log(f"em: FAIL, {error}")
        sys.exit(1)
    log("em: PASS")


if __name__ == "__main__":
    main()
