#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="regex of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The LEF paths of the technology file count from the DEF's folder, so they are given here
    # in full instead, or the signal vias would be lost with only a warning.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: no cell {args.top} in {args.def_file}")

    # CELL VIEWS
    # The abstracts read from LEF are emptied and filled again from the cell libraries.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    # EMPTY AND ORPHAN CELLS
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.name == args.top:
            continue
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays empty")
            else:
                print(f"error: {cell.name} has no layout in the cell libraries")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"error: {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"error: {errors} cells without layout, no GDS written")

    # Without timestamps, so that the same layout always gives the same file.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"wrote {args.out} with {sum(1 for _ in merged.each_cell())} cells")


if __name__ == "__main__":
    main()
