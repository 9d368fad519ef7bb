#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def load_block(path, name, library_cells):
    block = db.Layout()
    block.read(path)
    top = block.cell(name)
    if top is None:
        sys.exit(f"error: no cell {name} in {path}")

    # The block's standard cells are emptied so that they map onto the top's copies, and its own
    # via and fill cells are renamed, because the top may hold different cells of the same names.
    # Cells without layout, such as the fake SRAMs, keep their names.
    for cell in block.each_cell():
        if cell.cell_index() == top.cell_index() or cell.is_empty():
            continue
        if cell.name in library_cells:
            cell.clear()
        else:
            cell.name = f"{name}_{cell.name}"
    return block, top


def place_of(def_file, master):
    """The DEF locations of a master's instances, in DEF units, with whether each is mirrored."""
    pattern = re.compile(rf"^\s*- (\S+) {re.escape(master)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    places = []
    with open(def_file) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                orientation = found.group(4)
                places.append((int(found.group(2)), int(found.group(3)), orientation in ("FS", "FN", "MX", "MY")))
    if not places:
        sys.exit(f"error: no instance of {master} in {def_file}")
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block")
    parser.add_argument("--allow-empty", default="", help="regex of cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The technology file's LEF paths count from the DEF's folder, so they are given in full here,
    # or the signal vias would be lost with only a warning.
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

    # CELL LAYOUTS
    abstracts = {cell.name for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")
                 and not cell.name.endswith("_DEF_FILL")}
    for name in abstracts:
        layout.cell(name).clear()
    before = {cell.name for cell in layout.each_cell()}
    for path in args.gds:
        layout.read(path)
    library_cells = {cell.name for cell in layout.each_cell()} - (before - abstracts)
    library_cells |= {name for name in abstracts if not layout.cell(name).is_empty()}

    # HARDENED BLOCKS
    for entry in args.block:
        name, path = entry.split("=", 1)
        target = layout.cell(name)
        if target is None:
            sys.exit(f"error: {name} is placed nowhere in {args.def_file}")
        block, block_top = load_block(path, name, library_cells)
        # Read back through a file, the block's cells are added to the cells of the same names: its
        # own layout to the empty abstract, nothing to the library cells.
        with tempfile.TemporaryDirectory() as folder:
            prepared = os.path.join(folder, f"{name}.gds")
            block.write(prepared)
            layout.read(prepared)
        if target.is_empty():
            sys.exit(f"error: {name} took no layout from {path}")

        # The DEF reader places a mirrored block by the abstract's extent, which ends up one block
        # height too low for FS. Each copy is moved so that its layout's lower left corner lies on
        # the DEF location.
        places = place_of(args.def_file, name)
        box = target.bbox()
        for instance in list(top.each_inst()):
            if instance.cell_index != target.cell_index():
                continue
            rotation = db.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)
            turned = box.transformed(rotation)
            matches = [place for place in places if place[0] == round(instance.trans.disp.x * layout.dbu * 1000)
                       and place[2] == instance.trans.is_mirror()]
            if len(matches) != 1:
                sys.exit(f"error: no single DEF location of {name} for {instance.trans}")
            x, y = (value / 1000 / layout.dbu for value in matches[0][:2])
            instance.trans = db.Trans(instance.trans.rot, instance.trans.is_mirror(),
                                      round(x) - turned.left, round(y) - turned.bottom)
        print(f"{name}: {sum(1 for _ in target.each_inst())} instances from {path}")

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
                print(f"error: {cell.name} has no layout")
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
