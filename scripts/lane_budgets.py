#!/usr/bin/env python3
"""Write the lane's port constraints for each mode from its sign-off budgets.

With --check, compare the written files with what the budgets give and fail on any difference,
so that the constraints and the budgets cannot disagree.
"""

import argparse
import sys
import tomllib
from pathlib import Path

MODES = ("func", "shift")
CLOCK = "clk_core"


def picoseconds(value):
    text = f"{value * 1000:.1f}"
    return text[:-2] if text.endswith(".0") else text


def mode_text(entries, mode, source):
    chosen = [entry for entry in entries if mode in entry.get("modes", list(MODES))]
    lines = [f"# {mode} mode port budgets, written by scripts/lane_budgets.py from {source}", ""]

    # drivers and loads come before the first arrival is measured
    lines.append("# drivers and loads")
    for entry in chosen:
        name = entry["name"]
        if "driver" in entry:
            lines.append(f"set_driving_cell -lib_cell {entry['driver']} -pin Y "
                         f"[get_ports -filter \"direction == input\" {{{name}}}]")
        if "load_ff" in entry:
            lines.append(f"set_load {entry['load_ff']:g} [get_ports -filter \"direction == output\" {{{name}}}]")

    lines.append("")
    lines.append(f"set lane_clock [at_mean_arrival {CLOCK}]")
    for entry in chosen:
        name = entry["name"]
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        lines.append("")
        lines.append(f"# {name}")
        if "input_ns" in entry:
            low, high = entry["input_ns"]
            lines.append(f"set inputs [get_ports -filter \"direction == input\" {{{name}}}]")
            lines.append(f"set_input_delay {{*}}$lane_clock -max {picoseconds(high)} $inputs")
            lines.append(f"set_input_delay {{*}}$lane_clock -min {picoseconds(low)} $inputs")
        if "output_ns" in entry:
            low, high = entry["output_ns"]
            lines.append(f"set outputs [get_ports -filter \"direction == output\" {{{name}}}]")
            lines.append(f"set_output_delay {{*}}$lane_clock -max {picoseconds(high)} $outputs")
            lines.append(f"set_output_delay {{*}}$lane_clock -min {picoseconds(low)} $outputs")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budgets", default="signoff/rvb_lane.budgets.toml")
    parser.add_argument("--out", default="constraints", help="folder of the constraints")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    with open(args.budgets, "rb") as handle:
        budgets = tomllib.load(handle)
    entries = budgets.get("timing", {}).get("port", [])
    if not entries:
        sys.exit(f"{args.budgets}: no [[timing.port]] entries")
    for entry in entries:
        unknown = set(entry.get("modes", [])) - set(MODES)
        if unknown:
            sys.exit(f"{args.budgets}: {entry['name']} names unknown modes {sorted(unknown)}")
        for key in ("input_ns", "output_ns"):
            if key in entry and (len(entry[key]) != 2 or entry[key][0] > entry[key][1]):
                sys.exit(f"{args.budgets}: {entry['name']} {key} is not [min, max]")

    stale = []
    for mode in MODES:
        path = Path(args.out) / f"rvb_lane_{mode}_ports.tcl"
        text = mode_text(entries, mode, args.budgets)
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            path.write_text(text)
    if stale:
        sys.exit(f"not written from {args.budgets}: {' '.join(stale)} (run scripts/lane_budgets.py)")


if __name__ == "__main__":
    main()
