#!/usr/bin/env python3
"""Copy of a timing model with the hold arc of one input lowered by a few picoseconds."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--pin", default="sin_valid")
    parser.add_argument("--by-ps", type=float, default=5.0)
    args = parser.parse_args()

    lines = open(args.model).read().split("\n")
    start = lines.index(f'    pin("{args.pin}") {{')
    in_hold = False
    changed = 0
    for index in range(start + 1, len(lines)):
        line = lines[index]
        if line.startswith("    pin("):
            break
        if "timing_type" in line:
            in_hold = "hold_" in line
        if in_hold and re.match(r'\s*(values\()?"[-0-9.,]+"', line):
            lines[index] = re.sub(r"-?[0-9.]+", lambda match: f"{float(match.group()) - args.by_ps:.2f}", line)
            changed += 1
    if not changed:
        raise SystemExit(f"no hold arc of {args.pin} in {args.model}")
    open(args.out, "w").write("\n".join(lines))
    print(f"{args.pin}: {changed} table rows of its hold arc lowered by {args.by_ps:g} ps")


if __name__ == "__main__":
    main()
