# TopMetal2 spacing beside wide lines

import argparse
import os
import sys

import klayout.db as db

# SG13G2 layout rules, TopMetal2, rule TM2.bR
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)


def close_pairs(region, dbu):
    """Edge pairs under the spacing with a parallel run over the limit, one side on a wide part."""
    half = round(WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)
    pairs = region.space_check(round(SPACE_UM / dbu), False, db.Metrics.Projection, None, round(RUN_UM / dbu) + 1, None)
    found = []
    for pair in pairs.each():
        sides = db.Edges([pair.first, pair.second])
        if not sides.interacting(wide).is_empty():
            found.append(pair)
    return found


def describe(pair, dbu):
    box = pair.bbox()
    gap = pair.distance() * dbu
    run = min(pair.first.length(), pair.second.length()) * dbu
    return f"gap {gap:.2f} um over up to {run:.1f} um, centre ({box.center().x * dbu:.2f}, {box.center().y * dbu:.2f})"


def planted_case(dbu):
    """Two pairs of 20 um lines, 300 um long: one 0.01 um under the spacing, one exactly at it."""
    region = db.Region()
    for x, gap in ((0.0, SPACE_UM - 0.01), (1000.0, SPACE_UM)):
        for bottom in (0.0, 20.0 + gap):
            region.insert(db.Box(round(x / dbu), round(bottom / dbu), round((x + 300.0) / dbu), round((bottom + 20.0) / dbu)))
    return region


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines (rule TM2.bR)")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    # Check the check on planted lines first
    dbu = 0.001
    planted = close_pairs(planted_case(dbu), dbu)
    print(f"tm2-spacing: planted lines give {len(planted)} pair(s)")
    if len(planted) != 1 or abs(planted[0].distance() * dbu - (SPACE_UM - 0.01)) > 1e-6:
        print("tm2-spacing: FAIL, the planted pair under the spacing was not found alone")
        return 1

    # Read the layout
    if not os.path.isfile(args.gds):
        print(f"tm2-spacing: FAIL, {args.gds} does not exist")
        return 1
    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    cell = layout.cell(args.top)
    if cell is None:
        print(f"tm2-spacing: FAIL, {args.gds} has no cell {args.top}")
        return 1
    metal = layout.find_layer(*TOPMETAL2)
    if metal is None:
        print(f"tm2-spacing: FAIL, {args.gds} has no TopMetal2")
        return 1
    region = db.Region(cell.begin_shapes_rec(metal))
    inductor = layout.find_layer(*INDUCTOR)
    if inductor is not None:
        region -= db.Region(cell.begin_shapes_rec(inductor))
    region.merge()
    print(f"tm2-spacing: {args.top}, {region.count()} TopMetal2 polygons over {region.area() * dbu * dbu / 1e6:.3f} mm2")

    # Judge the layout
    found = close_pairs(region, dbu)
    for pair in found[:20]:
        print(f"  {describe(pair, dbu)}")
    if found:
        print(f"tm2-spacing: FAIL, {len(found)} place(s) under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than {RUN_UM} um")
        return 1
    print(f"tm2-spacing: PASS, no place under {SPACE_UM} um beside a line wider than {WIDE_UM} um over more than {RUN_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
