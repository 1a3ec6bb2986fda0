#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Gather cell layouts into one library, so that a cell that several files hold "
                    "is placed once under its own name.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--require", action="append", default=[], help="cell that must be in the library")
    parser.add_argument("gds", nargs="+", help="layouts, the first holding a cell winning")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # A later file's copy of a cell is dropped, and its instances take the copy already read.
    # Merged copies would carry every shape twice, and renamed ones ($1) are not the kit's cells.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout = db.Layout()
    for path in arguments.gds:
        layout.read(path, options)

    names = {cell.name for cell in layout.each_cell()}
    renamed = sorted(name for name in names if "$" in name)
    if renamed:
        sys.exit(f"gds_cells: renamed cells in the library: {' '.join(renamed[:10])}")
    missing = [name for name in arguments.require if name not in names]
    if missing:
        sys.exit(f"gds_cells: no layout for {' '.join(missing)}")
    empty = [name for name in arguments.require if layout.cell(name).bbox().empty()]
    if empty:
        sys.exit(f"gds_cells: empty layout for {' '.join(empty)}")

    layout.write(arguments.out)
    print(f"gds_cells: {arguments.out} with {len(names)} cells from {len(arguments.gds)} files")


if __name__ == "__main__":
    main()
