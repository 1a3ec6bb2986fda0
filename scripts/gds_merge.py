#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="macro without a layout, which stays an empty cell")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # CELL LAYOUTS
    libraries = []
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    drawn = {cell.name for library in libraries for cell in library.each_cell()}

    # DEF WITH THE CELLS AS INSTANCES
    # The LEF paths go in whole, because the technology file counts its own from the DEF folder
    # and a GDS streamed from elsewhere would lose its vias.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {arguments.top} in {arguments.def_file}")

    # COVERAGE
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(name for name in placed
                     if name not in drawn and name not in arguments.black_box
                     and not name.startswith("VIA"))
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:10])}")
    for name in arguments.black_box:
        if name in placed:
            print(f"gds_merge: {name} has no layout and stays an empty cell (a black box)")

    # Without dates, the same layout streams to the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(arguments.out, save)
    print(f"gds_merge: {arguments.out} with {len(placed)} cells under {arguments.top}")


if __name__ == "__main__":
    main()
