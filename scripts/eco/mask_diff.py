# Mask comparison of two layouts

import argparse
import json
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the wiring of two GDS files of one block, layer by layer.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map, for the layer names")
    parser.add_argument("--keep", nargs="+", required=True, help="cell names whose insides are not compared, with * allowed")
    parser.add_argument("--frozen", nargs="*", default=[], help="layer names that must not change")
    parser.add_argument("--plant", help="add a 1 um square on this layer name to the second file first, which must then fail")
    parser.add_argument("--out", required=True, help="JSON report")
    return parser.parse_args()


def layer_names(map_file):
    names = {}
    for line in open(map_file):
        words = line.split()
        if len(words) == 4 and words[0] != "NAME" and not words[0].startswith("#"):
            names.setdefault((int(words[2]), int(words[3])), words[0])
    return names


def wiring(layout, keep, layer_index):
    """Shapes of the top cell and its via cells on one layer, cells in keep left out."""
    top = layout.top_cell()
    shapes = db.RecursiveShapeIterator(layout, top, layer_index)
    for pattern in keep:
        shapes.unselect_cells(pattern)
    return db.Region(shapes)


def main():
    args = parse_arguments()
    names = layer_names(args.map)
    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    print(f"mask diff: {args.before} against {args.after}")

    # Plant a square on one layer, in the top cell's middle
    if args.plant:
        planted = [key for key, name in names.items() if name == args.plant]
        if not planted:
            print(f"mask diff: FAIL, no layer {args.plant} in the map")
            sys.exit(1)
        box = after.top_cell().bbox().center()
        size = int(0.5 / after.dbu)
        after.top_cell().shapes(after.layer(*planted[0])).insert(db.Box(box.x - size, box.y - size, box.x + size, box.y + size))
        print(f"mask diff: planted a square on {args.plant} at the middle of {args.after}")

    # Every layer of either file
    layers = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    rows = []
    for layer, datatype in layers:
        regions = []
        for layout in (before, after):
            index = layout.find_layer(layer, datatype)
            regions.append(wiring(layout, args.keep, index) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        rows.append({"layer": layer, "datatype": datatype, "name": names.get((layer, datatype), "?"),
                     "shapes_before": regions[0].count(), "shapes_after": regions[1].count(),
                     "xor_um2": round(area, 4), "changed": not difference.is_empty()})
        state = "changed" if rows[-1]["changed"] else "same"
        print(f"mask diff: {rows[-1]['name']:10s} {layer}/{datatype}: {state}, XOR {area:.3f} um2")

    changed = [f"{row['name']} {row['layer']}/{row['datatype']}" for row in rows if row["changed"]]
    with open(args.out, "w") as handle:
        json.dump({"before": args.before, "after": args.after, "layers": rows, "changed": changed}, handle, indent=1)
    print(f"mask diff: {len(changed)} of {len(rows)} layers changed: {', '.join(changed) or 'none'}")
    if not rows:
        print("mask diff: FAIL, no layer read")
        sys.exit(1)
    unknown = [name for name in args.frozen if name not in names.values()]
    broken = sorted({row["name"] for row in rows if row["changed"] and row["name"] in args.frozen})
    if unknown or broken:
        print(f"mask diff: FAIL, frozen layers changed: {', '.join(broken)}{'; not in the map: ' + ', '.join(unknown) if unknown else ''}")
        sys.exit(1)
    print(f"mask diff: PASS, no change on {', '.join(args.frozen) or 'any frozen layer'}")


if __name__ == "__main__":
    main()
