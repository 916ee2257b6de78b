#!/usr/bin/env python3
"""M4 shapes of a width that rule M4.W.3 forbids must lie on a memory's M4 pins.

The memories' M4 supply pins are 96 nm tall and have no drawn layout, so the grid's vias
onto them leave such shapes wherever a memory is placed in the hierarchy.
"""
import argparse
import sys

import klayout.db as db

MIN_WIDTH_NM = 24
MAX_WIDTH_NM = 480


def memory_pins(lef_paths, layer):
    """Macro name -> (size, pin rectangles on the layer) from each LEF."""
    macros = {}
    for path in lef_paths:
        name = None
        size = None
        rects = []
        on_layer = False
        in_obstruction = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    size = None
                    rects = []
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                elif words[0] == "LAYER":
                    on_layer = words[1] == layer
                elif words[0] == "RECT" and on_layer and name and not in_obstruction:
                    rects.append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "OBS":
                    in_obstruction = True
                elif words[0] == "END" and len(words) == 1 and in_obstruction:
                    in_obstruction = False
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        raise SystemExit(f"{path}: macro {name} has no SIZE")
                    macros[name] = (size, rects)
                    name = None
        if not macros:
            raise SystemExit(f"{path}: no macro read")
    return macros


def placed_pins(layout, macros):
    """Region of every memory pin rectangle, each instance placed through the hierarchy."""
    region = db.Region()
    placed = {name: 0 for name in macros}

    def walk(cell, trans):
        for instance in cell.each_inst():
            child = instance.cell
            for each in instance.dcell_inst.each_cplx_trans():
                place = trans * each
                if child.name in macros:
                    placed[child.name] += 1
                    for x1, y1, x2, y2 in macros[child.name][1]:
                        region.insert((place * db.DBox(x1, y1, x2, y2)).to_itype(layout.dbu))
                elif child.child_instances():
                    walk(child, place)

    walk(layout.top_cell(), db.DCplxTrans())
    return region, placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the memories' LEF views")
    parser.add_argument("--layer", default="40/0", help="GDS layer/datatype of M4")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    layer, datatype = (int(value) for value in args.layer.split("/"))
    macros = memory_pins(args.lef, "M4")
    pins, placed = placed_pins(layout, macros)
    for name, count in sorted(placed.items()):
        print(f"{name}: {count} placed")
    if not any(placed.values()):
        print("FAIL: no memory of the LEF views is placed in the layout")
        return 1

    metal = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(layer, datatype))).merged()
    bound = int(round((MAX_WIDTH_NM + 1) / 1000 / layout.dbu))
    edges = metal.width_check(bound, False, db.Metrics.Projection).edges().with_angle(90, False)
    marked = db.Edges()
    for width in range(2 * MIN_WIDTH_NM, MAX_WIDTH_NM + 1, 2 * MIN_WIDTH_NM):
        marked += edges.with_length(int(round(width / 1000 / layout.dbu)), False)
    # An edge that lies on a pin's outline is on the pin: the parts outside the pins keep such
    # edges, so they are taken off by an edge boolean with the outline.
    stray = marked.outside_part(pins) - pins.edges()
    print(f"M4 edges of an even multiple of {MIN_WIDTH_NM} nm: {marked.count()}, "
          f"on memory pins: {marked.count() - stray.count()}, elsewhere: {stray.count()}")
    for edge in list(stray.each())[:args.show]:
        print(f"  elsewhere: {edge.to_dtype(layout.dbu)}")
    if stray.count():
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
