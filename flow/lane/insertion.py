#!/usr/bin/env python3
"""Clock insertion delay of a hardened block from its timing views, for the top's tree."""

import argparse
import re
import sys


def interpolate(points, values, at):
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if x0 <= at <= x1:
            return y0 + (y1 - y0) * (at - x0) / (x1 - x0)
    sys.exit(f"slew {at} ps lies outside the table {points}")


def insertion(path, clock, slew):
    text = open(path).read()
    templates = {name: [float(value) for value in index.split(",")] for name, index in
                 re.findall(r"lu_table_template\s*\((\w+)\)\s*\{[^}]*?index_1\s*\(\"([^\"]+)\"\)", text)}
    start = re.search(rf"pin\s*\(\s*\"?{re.escape(clock)}\"?\s*\)\s*\{{", text)
    if not start:
        sys.exit(f"{path}: no pin {clock}")
    found = {}
    for kind in ("min", "max"):
        group = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;(.*?)\n\s*\}}\n\s*\}}", text[start.end():], re.S)
        if not group:
            sys.exit(f"{path}: pin {clock} has no {kind}_clock_tree_path")
        for edge in ("rise", "fall"):
            table = re.search(rf"cell_{edge}\s*\((\w+)\)\s*\{{\s*values\s*\(\"([^\"]+)\"\)", group.group(1))
            if not table or table.group(1) not in templates:
                sys.exit(f"{path}: no cell_{edge} table of the {kind} clock tree path")
            values = [float(value) for value in table.group(2).split(",")]
            found[f"{kind}_{edge}"] = interpolate(templates[table.group(1)], values, slew)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--slew-ps", type=float, required=True, help="clock slew at the block's pin")
    parser.add_argument("--out", required=True)
    parser.add_argument("views", nargs="+", help="CORNER=LIBERTY")
    args = parser.parse_args()

    lines = [f"# clock insertion delay of pin {args.clock} in ps, at {args.slew_ps:g} ps of slew at the pin",
             f"{'corner':8} {'min_rise':>9} {'max_rise':>9} {'min_fall':>9} {'max_fall':>9}"]
    for view in args.views:
        corner, _, path = view.partition("=")
        found = insertion(path, args.clock, args.slew_ps)
        lines.append(f"{corner:8} {found['min_rise']:9.1f} {found['max_rise']:9.1f} {found['min_fall']:9.1f} {found['max_fall']:9.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
