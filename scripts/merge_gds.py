#!/usr/bin/env python3
# GDS merge
"""Streams a routed DEF to GDS with KLayout and merges the standard cells' layouts.

The LEF files are given with absolute paths, because the platform's technology
file names them relative to the DEF's folder, and a DEF streamed from elsewhere
would silently lose its vias. The memories have no layout in the kit and stay
empty cells.
"""

import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", required=True, help="file listing the LEFs, technology first")
    parser.add_argument("--tech", required=True, help="platform's KLayout technology (.lyt)")
    parser.add_argument("--gds", action="append", required=True, help="standard cell layouts")
    parser.add_argument("--empty", default="fakeram", help="start of names of cells allowed to stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    lefs = [str(Path(line.strip()).resolve()) for line in Path(args.lefs).read_text().splitlines() if line.strip()]
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Cells come as empty shells, to be filled from their GDS
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    for gds in args.gds:
        print(f"merge_gds: merging {gds}")
        layout.read(gds)

    # Every placed cell needs a layout, but the memories
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith(args.empty):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")

    # Drop top cells that the cell libraries brought along
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(args.out)
    print(f"merge_gds: wrote {args.out} with top cell {top.name}")


if __name__ == "__main__":
    main()
