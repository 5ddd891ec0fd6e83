#!/usr/bin/env python3
"""Stream the routed DEF of a block to GDS, with the layouts of its cells taken from the kit."""

import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--top", required=True, help="name of the block's top cell")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files that hold the cell and macro layouts")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--output", required=True, help="GDS file to write")
    return parser.parse_args()


def read_def(options):
    technology = db.Technology()
    technology.load(options.tech)
    reader = technology.load_layout_options
    # The technology file names its LEF relative to the DEF's folder, so the LEFs are given in full.
    reader.lefdef_config.lef_files = options.lef
    reader.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(options.def_file, reader)
    if not layout.has_cell(options.top):
        sys.exit(f"{options.def_file} has no cell {options.top}")
    return layout


def merge(layout, options):
    # Cells read from the DEF hold only their LEF abstracts, which the kit's layouts replace. Vias and
    # fill that the DEF itself defines stay.
    top = layout.cell(options.top)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in options.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(options.top).copy_tree(top)
    return merged


def check(merged, options):
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    faults = 0
    for cell in merged.each_cell():
        if cell.name == options.top:
            continue
        if cell.parent_cells() == 0:
            print(f"error: cell {cell.name} is placed nowhere")
            faults += 1
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"note: {cell.name} has no layout and stays a black box")
            else:
                print(f"error: no GDS holds a layout of {cell.name}")
                faults += 1
    return faults


def main():
    options = arguments()
    merged = merge(read_def(options), options)
    faults = check(merged, options)
    if faults:
        sys.exit(f"{faults} faults, {options.output} not written")
    merged.write(options.output)
    print(f"wrote {options.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
