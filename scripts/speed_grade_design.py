#!/usr/bin/env python3
"""Writes a speed grade's design file: the released one with another core clock period."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="released design file")
    parser.add_argument("--period-ns", type=float, required=True, help="clk_core period of the grade")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"speed_grade_design: {args.design} has {len(clocks)} clk_core entries")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    text = json.dumps(design, indent=2) + "\n"

    out = Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            sys.exit(f"speed_grade_design: {out} is not what {args.design} gives at {args.period_ns} ns; run make design-files")
        print(f"speed_grade_design: {out} matches {args.design} at {args.period_ns} ns")
        return
    out.write_text(text)


if __name__ == "__main__":
    main()
