# GDS merge

import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write a routed DEF as GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--map", required=True, help="layer map of the kit's LEF/DEF layers")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--out", required=True, help="GDS file to write")
    return parser.parse_args()


def read_def(def_file, map_file, lef_files):
    # Give the LEF files by path, so that the result does not depend on the
    # folder of the DEF, and draw no outlines, blockages or obstructions.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = map_file
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def main():
    arguments = parse_arguments()

    print(f"reading {arguments.def_file}")
    layout = read_def(arguments.def_file, arguments.map, arguments.lef)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"expected one top cell in {arguments.def_file}, found {len(top_cells)}")
    top = top_cells[0]

    # Masters placed in the design, apart from the vias that the reader drew
    masters = {}
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_"):
            masters[cell.name] = cell
    print(f"{top.name}: {len(masters)} masters to take from GDS")

    # Replace each master's LEF view with its layout from the GDS files
    replaced = set()
    for gds_file in arguments.gds:
        source = db.Layout()
        source.read(gds_file)
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{gds_file}: database unit {source.dbu} differs from the DEF's {layout.dbu}")
        taken = 0
        for name, cell in masters.items():
            if name in replaced:
                continue
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            cell.clear()
            cell.copy_tree(source_cell)
            replaced.add(name)
            taken += 1
        print(f"{gds_file}: {taken} masters")

    missing = sorted(set(masters) - replaced)
    if missing:
        sys.exit(f"no layout for {len(missing)} masters: {' '.join(missing[:20])}")

    layout.write(arguments.out)
    print(f"wrote {arguments.out}: top cell {top.name}, {len(replaced)} masters from GDS")


if __name__ == "__main__":
    main()
