#!/usr/bin/env python3
"""Hold the share of SLVT standard cells to the specification's Vt target."""

import argparse
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# taps, fill and decap have no function, and counting them would dilute the share
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif inside and words[:2] == ["END", "COMPONENTS"]:
                return masters
            elif inside and words[0] == "-" and len(words) >= 3:
                masters.append(words[2])
    if not inside:
        sys.exit(f"check_vt_share: {path} has no COMPONENTS section")
    sys.exit(f"check_vt_share: {path} ends inside its COMPONENTS section")


def netlist_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in VERILOG_WORDS:
                masters.append(match.group(1))
    return masters


def design_name(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["DESIGN"], ["module"]) and len(words) > 1:
                return words[1].rstrip(";(")
    sys.exit(f"check_vt_share: {path} names no design")


def read_masters(path):
    return def_masters(path) if path.endswith(".def") else netlist_masters(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--block", action="append", default=[],
                        help="DESIGN=COUNT, a hardened block's own DEF or netlist, its cells counted COUNT times")
    options = parser.parse_args()

    masters = read_masters(options.design)
    for item in options.block:
        design, _, count = item.rpartition("=")
        if not design or not count.isdigit() or int(count) < 1:
            sys.exit(f"check_vt_share: --block takes DESIGN=COUNT, not {item}")
        block = read_masters(design)
        placed = masters.count(design_name(design))
        if placed != int(count):
            sys.exit(f"VT SHARE FAIL: {options.design} holds {placed} instances of {design_name(design)}, not {count}")
        masters += block * int(count)
        print(f"{design}: {len(block)} instances, counted {count} times")

    counts = Counter()
    other = 0
    physical = 0
    for master in masters:
        match = VT_SUFFIX.search(master)
        if not match:
            other += 1
        elif master.startswith(PHYSICAL_ONLY):
            physical += 1
        else:
            counts[VT_NAMES[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"check_vt_share: no standard cells in {options.design}")
    share = 100.0 * counts["SLVT"] / total

    print(f"{'Vt':6} {'cells':>8} {'share':>7}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:6} {counts[vt]:8d} {100.0 * counts[vt] / total:6.2f}%")
    print(f"{'total':6} {total:8d}")
    print(f"not counted: {physical} taps, fill and decap, {other} macros and other cells")
    print(f"FIGURE slvt_share_pct {share:.2f}")

    if share > options.max_slvt_pct:
        print(f"VT SHARE FAIL: SLVT is {share:.2f}% of standard cells, limit {options.max_slvt_pct:g}%")
        return 1
    print(f"VT SHARE PASS: SLVT is {share:.2f}% of standard cells, limit {options.max_slvt_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
