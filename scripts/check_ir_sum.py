#!/usr/bin/env python3
"""Add the static IR drops of the levels of a hierarchy rail by rail and hold the sum to the limit."""

import argparse
import json
import re
import sys

DROP = re.compile(r"^\s*(-?[\d.]+)\s*%[^,]*(?:,\s*(-?[\d.]+)\s*mV)?")


def level_drops(path):
    """Drop of each rail in percent of the supply, and in mV, from the sign-off report of a level."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    check = report.get("checks", {}).get("ir")
    if not check:
        return None, f"{path} holds no IR check"
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            return None, f"{path}: cannot read '{item.get('text', '')}' of {name}"
        drops[name.split("/", 1)[1]] = (float(match.group(1)), float(match.group(2)) if match.group(2) else None)
    if not drops:
        return None, f"{path}: the IR check gives no drop by rail (status {check.get('status')})"
    return drops, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=REPORT, a level's sign-off report.json; give one for each level")
    parser.add_argument("--rail", action="append", default=None, help="supply net to add up (VDD and VSS)")
    parser.add_argument("--max-pct", type=float, default=3.0)
    args = parser.parse_args()
    rails = args.rail or ["VDD", "VSS"]

    levels = []
    failed = 0
    for item in args.level:
        name, _, path = item.partition("=")
        drops, problem = level_drops(path)
        if drops is None:
            print(f"IR SUM FAIL: {name}: {problem}")
            failed += 1
        levels.append((name, drops or {}))

    print(f"{'rail':6}" + "".join(f" {name:>14}" for name, _ in levels) + f" {'sum':>8} {'limit':>7}")
    for rail in rails:
        row = f"{rail:6}"
        total = 0.0
        missing = []
        for name, drops in levels:
            if rail in drops:
                percent, millivolts = drops[rail]
                total += percent
                row += f" {percent:7.3f}%" + (f" {millivolts:4.1f}mV" if millivolts is not None else " " * 6)
            else:
                missing.append(name)
                row += f" {'none':>14}"
        print(f"{row} {total:7.3f}% {args.max_pct:6g}%")
        if missing:
            print(f"IR SUM FAIL: {rail}: no drop from {', '.join(missing)}")
            failed += 1
        elif total > args.max_pct:
            print(f"IR SUM FAIL: {rail}: {total:.3f}% of the supply over the levels, limit {args.max_pct:g}%")
            failed += 1
        print(f"FIGURE ir_drop_sum_{rail}_pct {total:.3f}")
    if failed:
        return 1
    print(f"IR SUM PASS: every rail within {args.max_pct:g}% over {len(levels)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
