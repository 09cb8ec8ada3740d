#!/usr/bin/env python3
# ============================================================================
# gds_merge.py : final DEF and kit cell layouts into one GDS
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="KLayout .lyt of the kit")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def main():
    options = arguments()

    # Layers, pins and labels as the kit's map gives them
    technology = db.Technology()
    technology.load(options.technology)
    reader = technology.load_layout_options
    # The .lyt names its LEF relative to the DEF's folder, so the list is
    # replaced by absolute paths to keep the vias of a DEF read from anywhere.
    reader.lefdef_config.lef_files = [os.path.abspath(path) for path in options.lef]
    reader.lefdef_config.read_lef_with_def = False
    # Soft blockages would land on a layer that the kit does not have.
    reader.lefdef_config.produce_placement_blockages = False

    layout = db.Layout()
    layout.read(options.def_file, reader)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"gds_merge: {options.def_file} has no cell {options.top}")

    # LEF abstracts out, kit layouts in
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in options.gds:
        layout.read(path)

    # Only what the top instantiates
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(options.top)
    merged_top.copy_tree(top)

    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"gds_merge: {cell.name} has no layout and stays a black box")
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(sorted(missing))}")

    merged.write(options.output)
    print(f"gds_merge: wrote {options.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
