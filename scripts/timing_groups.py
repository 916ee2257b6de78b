#!/usr/bin/env python3
"""Endpoints of a timing run by path group: failing ends, worst slack and total negative slack."""

import argparse
import re
import sys
from pathlib import Path

# first match wins; a name is a pin (instance/pin) or a port
GROUPS = [
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("crossings", lambda start, end: re.search(r"first_stage|_fifo\.rd_data|u_reg_core\.|u_reg_port\.", end)),
    ("microcode SRAM inputs", lambda start, end: re.search(r"u_sequencer\.u_code_\d\.u_macro/", end)),
    ("cache SRAM inputs", lambda start, end: re.search(r"u_line_cache\.g_bank\[\d\]\.u_sram\.u_macro/", end)),
    ("delay SRAM inputs", lambda start, end: re.search(r"u_delay_memory\..*u_macro/", end)),
    ("accumulator loop", lambda start, end: re.search(r"u_datapath\.(accumulator|accumulate|saturated)", end)),
    ("interpolation and multiply", lambda start, end: re.search(
        r"u_datapath\.(u_interp|u_product|product|interp|tap_x0|tap_sample|difference|operand|previous_sample|base)", end)),
    ("address unit", lambda start, end: re.search(r"u_lane\.(u_address|u_lfo|u_contexts)\.", end)),
    ("sequencer and lane registers", lambda start, end: re.search(r"u_lane\.(u_sequencer|u_regs)\.", end)),
]


def group_of(start, end):
    for name, test in GROUPS:
        if test(start, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", nargs="+", help="tables of slack, start and end")
    parser.add_argument("--examples", type=int, default=1, help="worst endpoints shown per group")
    args = parser.parse_args()
    for path in args.ends:
        rows = Path(path).read_text().splitlines()
        if not rows or rows[0].split("\t") != ["slack_ps", "start", "end"]:
            sys.exit(f"timing_groups: {path}: not a table of failing endpoints")
        groups = {}
        for number, row in enumerate(rows[1:], 2):
            fields = row.split("\t")
            if len(fields) != 3:
                sys.exit(f"timing_groups: {path}:{number}: unreadable row")
            slack = float(fields[0])
            groups.setdefault(group_of(fields[1], fields[2]), []).append((slack, fields[1], fields[2]))
        failing = sum(1 for row in rows[1:] if float(row.split("\t")[0]) < 0)
        print(f"{path}: {len(rows) - 1} endpoints listed, {failing} failing")
        print(f"  {'group':28s} {'failing':>7s} {'worst ps':>9s} {'TNS ps':>10s}")
        order = [name for name, _ in GROUPS] + ["other"]
        for name in order:
            items = sorted(groups.get(name, []))
            if not items:
                print(f"  {name:28s} {0:7d} {'none listed':>9s}")
                continue
            total = sum(min(slack, 0.0) for slack, _, _ in items)
            misses = sum(1 for slack, _, _ in items if slack < 0)
            print(f"  {name:28s} {misses:7d} {items[0][0]:9.1f} {total:10.1f}")
            for slack, start, end in items[:args.examples]:
                print(f"      {slack:7.1f}  {start} -> {end}")


if __name__ == "__main__":
    main()
