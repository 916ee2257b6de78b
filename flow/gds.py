#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cells' own layouts, using KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(path):
    with open(path) as handle:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.M))


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    parser.add_argument("--allow-empty", default="", help="pattern of macros that have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths are given whole, because the technology file counts its own from the DEF's folder.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 0
    lefdef.macro_layout_files = [os.path.abspath(path) for path in args.gds]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    design = max(top, key=lambda cell: cell.bbox().area())
    for cell in top:
        if cell.cell_index() != design.cell_index():
            cell.delete_tree()

    # Every cell comes from a layout file, but for the macros that may stay empty.
    masters = set()
    for path in args.lef:
        masters |= macro_names(path)
    drawn = set()
    for path in args.gds:
        drawn |= cell_names(path)
    allow = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    empty = []
    for index in design.called_cells():
        cell = layout.cell(index)
        name = re.sub(r"\$\d+$", "", cell.name)
        if name not in masters or name in drawn:
            continue
        if allow and allow.fullmatch(name):
            cell.clear_shapes()
            empty.append(name)
        else:
            missing.append(name)
    if missing:
        print(f"gds: no layout for {len(missing)} cells: {', '.join(sorted(set(missing))[:20])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {design.name}, {len(list(design.each_inst()))} instances, {len(list(design.called_cells()))} cells")
    print(f"gds: kept empty: {', '.join(sorted(set(empty))) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
