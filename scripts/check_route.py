#!/usr/bin/env python3
"""Hold the routed design's check figures to zero, or to the open items listed in signoff/pending."""

import argparse
import sys


def read_figures(path):
    figures = {}
    with open(path, encoding="ascii") as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = float(parts[1])
            elif parts:
                raise SystemExit(f"{path}: cannot read '{line.strip()}'")
    return figures


def read_open_items(path):
    items = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            key = line.split("#", 1)[0].split(maxsplit=1)
            if key and ":" not in key[0]:
                items.add(key[0])
    return items


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", help="figures written by scripts/route_check.tcl")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    figures = read_figures(arguments.figures)
    open_items = read_open_items(arguments.pending)
    expected = ("route_drc", "route_unrouted", "route_unconstrained", "route_supply_open", "route_macro_illegal",
                "route_setup_ns", "route_hold_ns")

    failed = 0
    for key in expected:
        if key not in figures:
            print(f"FAIL {key}: not in {arguments.figures}")
            failed += 1
            continue
        value = figures[key]
        bad = value < 0 if key.endswith("_ns") else value != 0
        if bad and key in open_items:
            print(f"OPEN {key} {value:g} (listed in {arguments.pending})")
        elif bad:
            print(f"FAIL {key} {value:g}")
            failed += 1
        elif key in open_items:
            print(f"FAIL {key} {value:g} is met, but {arguments.pending} still lists it")
            failed += 1
        else:
            print(f"PASS {key} {value:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
