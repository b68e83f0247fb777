# Static drop maps

import argparse
import csv
import glob
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy as np
import klayout.db as db

GENERATOR = "scripts/power/drop_map.py"
TEXT_SIZE = 13
SMALL_SIZE = 11
FILL_STEPS = 3
NO_CELLS = (222, 222, 222)
MACRO_FILL = (200, 200, 200)
MACRO_EDGE = (80, 80, 80)

# Anchors of a blue to yellow scale that stays readable in grey
SCALE = np.array([(48, 18, 110), (42, 88, 152), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)


def log(text):
    print(text, flush=True)


class MapError(Exception):
    pass


def read_config(path):
    """The configuration with its included files, for kit, [power] and [[macro]]."""
    if not os.path.exists(path):
        raise MapError(f"missing configuration {path}")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(name, "rb") as handle:
            merge(config, tomllib.load(handle))
    return config


def merge(config, included):
    """Add an included file's keys: tables merge key by key, arrays of tables add up."""
    for key, value in included.items():
        if key not in config:
            config[key] = value
        elif isinstance(config[key], dict) and isinstance(value, dict):
            merge(config[key], value)
        elif isinstance(config[key], list) and isinstance(value, list):
            config[key] = config[key] + value
        elif config[key] != value:
            raise MapError(f"{key} is set both in the configuration and in an included file")


def expand(path):
    return os.path.expandvars(path.replace("$PDK_ROOT", os.environ.get("PDK_ROOT", "/opt/pdk")))


def macro_size(config, master):
    """Width and height in um from the macro's LEF: the configuration's, or the kit's."""
    entry = next((item for item in config.get("macro", []) if item.get("name") == master), {})
    if "lef" in entry:
        paths = [expand(entry["lef"])]
    else:
        kit = config.get("kit", "*")
        paths = glob.glob(os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), kit, "libs.ref", "*", "lef",
                                       f"{master}.lef"))
    for path in paths:
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            text = handle.read()
        match = re.search(rf"^\s*MACRO\s+{re.escape(master)}\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text,
                          re.MULTILINE | re.DOTALL)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise MapError(f"no LEF with the size of {master}")


def read_def(path, masters):
    """Die, layer blockages, placed macros and supply pins of a DEF, in um."""
    if not os.path.exists(path):
        raise MapError(f"missing layout {path}")
    dbu = None
    die = None
    blockages = []
    components = []
    pins = {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word == "UNITS":
                dbu = float(line.split()[3])
            elif word == "DIEAREA":
                points = [tuple(map(float, pair)) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)]
                die = [(x / dbu, y / dbu) for x, y in points]
            elif word in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = word
                text = ""
            elif word == "END" and section is not None and line.split()[1] == section:
                if section == "PINS":
                    pins = parse_pins(text, dbu)
                elif section == "BLOCKAGES":
                    for layer, *box in re.findall(r"-\s+LAYER\s+(\S+)\s+RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                  text):
                        blockages.append((layer, tuple(float(value) / dbu for value in box)))
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, float(x) / dbu, float(y) / dbu, orient))
            elif section in ("PINS", "BLOCKAGES"):
                text += line
    if dbu is None or die is None:
        raise MapError(f"no UNITS or DIEAREA in {path}")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return die, blockages, components, pins


def orient_point(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
            "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x)}[orient]


def parse_pins(text, dbu):
    """Shapes of each power and ground pin, placed, by net."""
    pins = {}
    for block in re.split(r"\n\s*-\s+", "\n" + text):
        match = re.match(r"(\S+)\s+\+\s+NET\s+(\S+)", block)
        if not match or not re.search(r"\+\s+USE\s+(POWER|GROUND)", block):
            continue
        net = match.group(2)
        for port in re.split(r"\+\s+PORT", block)[1:] or [block]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", port)
            if place is None:
                continue
            origin_x, origin_y, orient = float(place.group(1)), float(place.group(2)), place.group(3)
            for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", port):
                x0, y0, x1, y1 = map(float, box)
                corners = [orient_point(x, y, orient) for x, y in ((x0, y0), (x1, y1))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                pins.setdefault(net, []).append((layer, (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)))
    return pins


def outline_region(die, blockages):
    """The die less any corner cut that is blocked on every blocked layer, in nm."""
    region = db.Region(db.Polygon([db.Point(round(x * 1000), round(y * 1000)) for x, y in die]))
    layers = {layer for layer, _ in blockages}
    boxes = {}
    for layer, box in blockages:
        boxes.setdefault(box, set()).add(layer)
    bounds = region.bbox()
    corners = {(bounds.left, bounds.bottom), (bounds.right, bounds.bottom), (bounds.left, bounds.top),
               (bounds.right, bounds.top)}
    for box, blocked in boxes.items():
        nm = db.Box(*(round(value * 1000) for value in box))
        touching = {(nm.left, nm.bottom), (nm.right, nm.bottom), (nm.left, nm.top), (nm.right, nm.top)} & corners
        if blocked == layers and touching:
            region -= db.Region(nm)
    return region


def macro_boxes(components, config):
    """Placed outline of each macro in um, with its master."""
    sizes = {}
    boxes = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            sizes[master] = macro_size(config, master)
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, (x, y, x + width, y + height)))
    return boxes


def supply_volts(run, net):
    path = os.path.join(run, "ir", f"{net}.log")
    if not os.path.exists(path):
        raise MapError(f"missing solver log {path}")
    with open(path) as handle:
        match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", handle.read(), re.MULTILINE)
    if match is None:
        raise MapError(f"no supply voltage in {path}")
    return float(match.group(1))


def read_voltages(path):
    if not os.path.exists(path):
        raise MapError(f"missing voltage file {path}")
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise MapError(f"unparsed header in {path}: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except (ValueError, IndexError):
                raise MapError(f"unparsed line {number} of {path}: {','.join(row)}")
            names.append(row[0])
    if not names:
        raise MapError(f"no terminals in {path}")
    return names, np.array(xs), np.array(ys), np.array(volts)


def read_segments(path):
    """Layers, end points and current magnitude of each solver segment."""
    if not os.path.exists(path):
        raise MapError(f"missing current file {path}")
    data = np.genfromtxt(path, delimiter=",", skip_header=1, dtype=None, encoding=None,
                         names=["layer0", "x0", "y0", "layer1", "x1", "y1", "current"])
    if data.size == 0 or np.isnan(data["current"]).any():
        raise MapError(f"unparsed current file {path}")
    return data


def edge_currents(segments, box):
    """Current in mA on the wires that cross each side of a box; the file gives magnitudes only."""
    same = segments["layer0"] == segments["layer1"]
    x0, y0, x1, y1 = segments["x0"], segments["y0"], segments["x1"], segments["y1"]
    current = np.abs(segments["current"]) * 1000
    left, bottom, right, top = box
    inset = 0.01

    def across_x(x):
        return same & (np.minimum(x0, x1) < x) & (np.maximum(x0, x1) > x) & (y0 >= bottom) & (y0 <= top)

    def across_y(y):
        return same & (np.minimum(y0, y1) < y) & (np.maximum(y0, y1) > y) & (x0 >= left) & (x0 <= right)

    return {"west": current[across_x(left + inset)].sum(), "east": current[across_x(right - inset)].sum(),
            "south": current[across_y(bottom + inset)].sum(), "north": current[across_y(top - inset)].sum()}


def nice_step(top):
    """A tick step of 1, 2, 2.5 or 5 times a power of ten, for four to six ticks."""
    magnitude = 10 ** math.floor(math.log10(top / 5))
    for factor in (1, 2, 2.5, 5, 10):
        if top / (factor * magnitude) <= 5:
            return factor * magnitude
    return 10 * magnitude


def colours(fraction):
    position = np.clip(fraction, 0, 1) * (len(SCALE) - 1)
    low = np.minimum(np.floor(position).astype(int), len(SCALE) - 2)
    weight = (position - low)[..., None]
    return (SCALE[low] * (1 - weight) + SCALE[low + 1] * weight).round().astype(np.uint8)


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, np.uint8)
        self.font = db.TextGenerator.default_generator()

    def blend(self, row, column, mask, colour):
        height, width = mask.shape
        rows = slice(max(row, 0), min(row + height, self.pixels.shape[0]))
        columns = slice(max(column, 0), min(column + width, self.pixels.shape[1]))
        part = mask[rows.start - row:rows.stop - row, columns.start - column:columns.stop - column, None]
        area = self.pixels[rows, columns].astype(float)
        self.pixels[rows, columns] = (area * (1 - part) + np.array(colour, float) * part).round().astype(np.uint8)

    def text(self, row, column, string, size=TEXT_SIZE, colour=(0, 0, 0)):
        """Draws text with its top at row, in KLayout's vector font, which has capitals only."""
        shapes = self.font.text(string.upper(), 0.001, 1.0)
        step = round(1000 / size)
        count_x = int(math.ceil((shapes.bbox().right + 200) / step))
        count_y = int(math.ceil(1000 / step))
        coverage = np.array(shapes.rasterize(db.Point(-100, -200), db.Vector(step, step), count_x, count_y), float)
        mask = np.flipud(np.clip(coverage / step ** 2, 0, 1))
        self.blend(row, column, mask, colour)
        return mask.shape[1]

    def rectangle(self, left, top, right, bottom, colour, fill=None):
        if fill is not None:
            self.pixels[top:bottom + 1, left:right + 1] = fill
        self.pixels[top, left:right + 1] = colour
        self.pixels[bottom, left:right + 1] = colour
        self.pixels[top:bottom + 1, left] = colour
        self.pixels[top:bottom + 1, right] = colour

    def save(self, path, notes):
        height, width, _ = self.pixels.shape
        rows = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                        for key, value in notes.items())
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + header + text + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_map(args, net, drop, names, xs, ys, region, boxes, blocks, taps, pins, top_mv, worst, path, level):
    """One rail's map: drop per pixel over the die, macros, taps, scale and notes."""
    bounds = region.bbox()
    die_width, die_height = bounds.width() / 1000, bounds.height() / 1000
    margin = 8
    bar_space = 84
    scale = min((args.width - 2 * margin - bar_space) / die_width, args.height / die_height)
    map_width, map_height = int(die_width * scale), int(die_height * scale)
    title_height = 22
    footer_lines = 4
    canvas = Canvas(args.width, title_height + map_height + 10 + footer_lines * 14 + margin)
    left, top = margin, title_height

    # Mask the die and the macros on the pixel grid
    step = round(1000 / scale)
    origin = db.Point(bounds.left, bounds.bottom)

    def coverage(shapes):
        area = np.array(shapes.rasterize(origin, db.Vector(step, step), map_width, map_height), float)
        return np.flipud(area / step ** 2)

    inside = coverage(region) > 0.5
    macro_region = db.Region()
    for _, _, box in boxes:
        macro_region.insert(db.Box(*(round(value * 1000) for value in box)))
    covered = coverage(macro_region) > 0.5 if boxes else np.zeros_like(inside)

    # Bin the worst drop of each pixel
    column = np.clip(((xs - bounds.left / 1000) * scale).astype(int), 0, map_width - 1)
    row = np.clip(map_height - 1 - ((ys - bounds.bottom / 1000) * scale).astype(int), 0, map_height - 1)
    worst_pixel = np.full((map_height, map_width), -np.inf)
    np.maximum.at(worst_pixel, (row, column), drop)
    known = np.isfinite(worst_pixel)
    value = np.where(known, worst_pixel, 0.0)

    # Fill pixels between cells from their neighbours, a few pixels deep
    open_area = inside & ~covered
    for _ in range(FILL_STEPS):
        total = np.zeros_like(value)
        count = np.zeros_like(value)
        padded_value = np.pad(value, 1)
        padded_known = np.pad(known, 1)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                shifted = padded_known[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                total += np.where(shifted, padded_value[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width], 0)
                count += shifted
        grow = ~known & open_area & (count > 0)
        value[grow] = total[grow] / count[grow]
        known = known | grow

    image = np.full((map_height, map_width, 3), 255, np.uint8)
    image[inside] = NO_CELLS
    shown = known & inside & ~covered
    image[shown] = colours(value[shown] / top_mv)
    image[covered & inside] = MACRO_FILL
    canvas.pixels[top:top + map_height, left:left + map_width] = image

    def pixel(x, y):
        return (left + int((x - bounds.left / 1000) * scale),
                top + map_height - 1 - int((y - bounds.bottom / 1000) * scale))

    # Outline the macros and label the hardened blocks
    for _, _, (x0, y0, x1, y1) in boxes:
        column0, row1 = pixel(x0, y0)
        column1, row0 = pixel(x1, y1)
        canvas.rectangle(column0, row0, min(column1, left + map_width - 1), min(row1, top + map_height - 1), MACRO_EDGE)
    for name, box in blocks.items():
        x0, y0, x1, y1 = box
        column0, row0 = pixel(x0, y1)
        label = name
        if name in names:
            index = names.index(name)
            spot_x, spot_y = pixel(xs[index], ys[index])
            spot = colours(np.array([drop[index] / top_mv]))[0]
            canvas.rectangle(spot_x - 3, spot_y - 3, spot_x + 3, spot_y + 3, (0, 0, 0), fill=spot)
            label = f"{name} {drop[index]:.1f}"
        canvas.text(row0 + 5, column0 + 5, label, SMALL_SIZE)

    # Draw the die outline where the die meets the outside
    edge = inside & ~(np.pad(inside, 1)[:-2, 1:-1] & np.pad(inside, 1)[2:, 1:-1]
                      & np.pad(inside, 1)[1:-1, :-2] & np.pad(inside, 1)[1:-1, 2:])
    canvas.pixels[top:top + map_height, left:left + map_width][edge] = (0, 0, 0)

    # Mark the feed pins as light lines and the taps as squares
    for _, (x0, y0, x1, y1) in pins:
        column0, row1 = pixel(x0, y0)
        column1, row0 = pixel(x1, y1)
        mask = np.full((row1 - row0 + 1, column1 - column0 + 1), 0.5)
        canvas.blend(row0, column0, mask, (255, 255, 255))
    half = 4 if len(taps) <= 20 else 1
    for _, x, y in taps:
        column, row = pixel(x, y)
        canvas.rectangle(column - half, row - half, column + half, row + half, (0, 0, 0), fill=(255, 255, 255))

    # Mark the worst place with a cross
    worst_column, worst_row = pixel(worst[1], worst[2])
    for offset in range(-5, 6):
        for dx, dy in ((offset, 0), (0, offset)):
            if 0 <= worst_row + dy - top < map_height and 0 <= worst_column + dx - left < map_width:
                canvas.pixels[worst_row + dy, worst_column + dx] = (255, 0, 0)

    # Scale bar in mV
    bar_left = left + map_width + 14
    bar_height = min(map_height, 240)
    ramp = colours(np.linspace(1, 0, bar_height))
    canvas.pixels[top:top + bar_height, bar_left:bar_left + 14] = ramp[:, None, :]
    canvas.rectangle(bar_left - 1, top - 1, bar_left + 14, top + bar_height, (0, 0, 0))
    tick = nice_step(top_mv)
    for index in range(int(round(top_mv / tick)) + 1):
        mark = index * tick
        row = top + bar_height - 1 - int(round(mark / top_mv * (bar_height - 1)))
        canvas.pixels[row, bar_left + 14:bar_left + 18] = (0, 0, 0)
        canvas.text(row - 6, bar_left + 20, f"{mark:g}", SMALL_SIZE)

    # Title and notes
    canvas.text(5, left, f"{level} {net} static drop in millivolts")
    base = top + map_height + 8
    place = f"({worst[1]:.0f}, {worst[2]:.0f})"
    canvas.text(base, left, f"worst {worst[0]:.3g}, {worst[3]:.3f} percent, at {place}, red cross", SMALL_SIZE)
    markers = ["squares: taps" if taps else "light lines: feed pins"]
    markers += ["dots: block terminals"] if blocks else []
    canvas.text(base + 14, left, ", ".join(markers), SMALL_SIZE)
    canvas.text(base + 28, left, "grey: macros, light grey: no cells", SMALL_SIZE)
    canvas.text(base + 42, left, f"run {args.run_name}, commit {args.commit}", SMALL_SIZE)

    canvas.save(path, {"Software": GENERATOR,
                       "Comment": f"generated by {GENERATOR} from the {net} voltages of run {args.run_name}, commit {args.commit}",
                       "Title": f"{level} {net} static drop"})


def report_drop(report, net):
    """The drop in mV that the sign-off report gives for one net."""
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    item = next((item for item in items if item.get("name") == f"drop/{net}"), None)
    if item is None:
        raise MapError(f"no drop/{net} item in the report's ir check")
    match = re.search(r"([0-9.eE+-]+) mV", item.get("text", ""))
    if match is None:
        raise MapError(f"unparsed drop/{net} item: {item.get('text')}")
    return float(match.group(1))


def run_feed(report, net):
    """How the run fed a net, from the ir check's note: ("sources", count) or ("pins", count)."""
    for note in report.get("checks", {}).get("ir", {}).get("notes", []):
        for part in note.split(";"):
            sources = re.search(rf"\b{re.escape(net)} at the (\d+) points of power\.sources", part)
            if sources:
                return "sources", int(sources.group(1))
            pins = re.search(rf"\b{re.escape(net)} over its (\d+) pin shapes", part)
            if pins:
                return "pins", int(pins.group(1))
    raise MapError(f"the report's ir check does not say how {net} was fed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a sign-off run's folder, with report.json, ir/ and layout/")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--prefix", required=True, help="pictures go to PREFIX_NET.png")
    parser.add_argument("--summary", help="a text file for the figures behind the maps")
    parser.add_argument("--run-name", required=True, help="the run's name in the records, printed under the map")
    parser.add_argument("--commit", required=True, help="the commit that the run was made from")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--height", type=int, default=480, help="the die's largest height in pixels")
    parser.add_argument("--scale", type=float, default=1.25, help="the factor on the workload's power")
    args = parser.parse_args()

    try:
        summary = make_maps(args)
    except MapError as error:
        log(f"drop map: FAIL, {error}")
        sys.exit(1)
    if args.summary:
        os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
        with open(args.summary, "w") as handle:
            handle.write("\n".join(summary) + "\n")
        log(f"drop map: figures in {args.summary}")
    log("drop map: done")


def make_maps(args):
    log(f"drop map: run {args.run}")
    report_path = os.path.join(args.run, "report.json")
    if not os.path.exists(report_path):
        raise MapError(f"missing report {report_path}")
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    level = report.get("name", os.path.basename(os.path.normpath(args.run)))
    config = read_config(args.config)

    # Layout: outline, macros and supply pins
    masters = {item["name"] for item in config.get("macro", [])}
    die, blockages, components, def_pins = read_def(os.path.join(args.run, "layout", "final.def"), masters)
    region = outline_region(die, blockages)
    boxes = macro_boxes(components, config)
    hardened = {item["name"] for item in config.get("macro", []) if "report" in item or "gds" in item}
    blocks = {name: box for name, master, box in boxes if master in hardened}
    log(f"drop map: die {region.bbox().width() / 1000:.2f} x {region.bbox().height() / 1000:.2f} um, "
        f"outline of {sum(polygon.num_points() for polygon in region.each())} corners, {len(boxes)} macros, {len(blocks)} hardened blocks")

    # Every rail that the run judged needs its voltage file
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    nets = sorted(item["name"][len("drop/"):] for item in items if item.get("name", "").startswith("drop/"))
    if not nets:
        raise MapError(f"no drop items in the ir check of {report_path}")
    sources = config.get("power", {}).get("sources", {})

    # Drop of every terminal, on one scale for all rails of the level
    rails = {}
    for net in nets:
        names, xs, ys, volts = read_voltages(os.path.join(args.run, "ir", f"{net}.voltage.csv"))
        supply = supply_volts(args.run, net)
        if supply < 0:
            raise MapError(f"{net}: negative supply {supply:g} V")
        drop = np.abs(volts - supply) * 1000
        rails[net] = (names, xs, ys, drop, supply)
        log(f"drop map: {net} {len(names)} terminals, supply {supply:g} V, worst drop {drop.max():.3f} mV")
    worst_mv = max(rail[3].max() for rail in rails.values())
    step = nice_step(worst_mv)
    top_mv = math.ceil(worst_mv / step * (1 + 1e-9)) * step

    summary = [f"# generated by {GENERATOR}", f"run {args.run_name} at commit {args.commit}, level {level}, "
               f"verdict {report.get('verdict')}", ""]
    summary.append("power at the workload, mW")
    for key in ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw",
                "leakage_power_mw", "internal_power_mw", "switching_power_mw"):
        if key not in figures:
            raise MapError(f"no {key} in {report_path}")
        summary.append(f"  {key:26s} {figures[key]:10.3f}")
    for item in config.get("macro", []):
        if "report" in item:
            with open(expand(item["report"])) as handle:
                block_power = json.load(handle)["figures"]["power_mw"]
            count = sum(1 for _, master, _ in boxes if master == item["name"])
            summary.append(f"  {item['name']} {count} x {block_power:.3f}, each from {item['report']}")
    summary.append("")

    for net in nets:
        names, xs, ys, drop, supply = rails[net]
        index = int(np.argmax(drop))
        reference = supply if supply > 0 else max(rail[4] for rail in rails.values())
        if reference <= 0:
            raise MapError(f"{net}: no rail above 0 V to give its drop in percent")
        percent = drop[index] / (reference * 1000) * 100
        reported = report_drop(report, net)
        log(f"drop map: {net} report gives {reported:g} mV")
        if abs(reported - drop[index]) > 0.01 + 0.005 * reported:
            raise MapError(f"{net}: the voltage file's worst drop {drop[index]:.4f} mV is not the report's {reported:g} mV")

        # Taps as the run fed the net: the configuration's sources, or the net's pins
        feed = run_feed(report, net)
        taps, pins = [], []
        if feed[0] == "sources":
            taps = [tuple(point) for point in sources.get(net, [])]
            if len(taps) != feed[1]:
                raise MapError(f"{net}: the run was fed at {feed[1]} sources, the configuration now lists {len(taps)}")
        else:
            pins = def_pins.get(net, [])
            if len(pins) != feed[1]:
                raise MapError(f"{net}: the run was fed over {feed[1]} pin shapes, the layout has {len(pins)}")
        path = f"{args.prefix}_{net}.png"
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        draw_map(args, net, drop, names, xs, ys, region, boxes, blocks, taps, pins, top_mv,
                 (drop[index], xs[index], ys[index], percent), path, level)
        log(f"drop map: wrote {path}, scale 0 to {top_mv:g} mV, {len(taps)} taps, {len(pins)} pin shapes")

        rail = f"{net}: supply at {supply:g} V, drop against {reference:g} V"
        summary.append(f"{rail}, fed at {len(taps)} taps" if taps else f"{rail}, fed over {len(pins)} pin shapes")
        summary.append(f"  worst drop {drop[index]:.3f} mV ({percent:.4f} %) at {names[index]} "
                       f"({xs[index]:.2f}, {ys[index]:.2f}), report {reported:g} mV")
        summary.append(f"  at {args.scale:g} times the power {drop[index] * args.scale:.3f} mV "
                       f"({percent * args.scale:.4f} %)")
        for name in blocks:
            if name in names:
                summary.append(f"  {name} terminal {drop[names.index(name)]:.3f} mV")

        # Current into each hardened block across its sides
        if blocks:
            segments = read_segments(os.path.join(args.run, "ir", f"{net}.current.csv"))
            for name, box in blocks.items():
                sides = edge_currents(segments, box)
                summary.append(f"  {name} current across its sides, mA: " +
                               ", ".join(f"{side} {value:.1f}" for side, value in sides.items()))
        summary.append("")
    return summary


if __name__ == "__main__":
    main()
