#!/usr/bin/env python3
"""Slew at every pin of the clock network on the final layout, at each mode and corner."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).with_suffix(".tcl")


def measure(executable, def_file, mode, sdc, corner, folder):
    out = folder / f"{mode}_{corner}.tsv"
    log = folder / f"{mode}_{corner}.log"
    environment = dict(os.environ, CLOCK_SLEW_DEF=str(def_file), CLOCK_SLEW_SDC=sdc,
                       CLOCK_SLEW_CORNER=corner, CLOCK_SLEW_OUT=str(out))
    with open(log, "w") as handle:
        result = subprocess.run([executable, "-no_init", "-exit", str(SCRIPT)], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.exists():
        return None, log
    with open(out) as handle:
        return list(csv.DictReader(handle, delimiter="\t")), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME, or NAME:typical for the corner that the kit's limit applies at")
    parser.add_argument("--typical-limit-ps", type=float, default=60.0)
    parser.add_argument("--executable", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    folder = args.out.parent / "clock_slew"
    folder.mkdir(parents=True, exist_ok=True)
    modes = [item.split("=", 1) for item in args.mode]
    corners = [(item.split(":")[0], item.endswith(":typical")) for item in args.corner]
    runs = [(mode, sdc, corner, typical) for mode, sdc in modes for corner, typical in corners]

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(measure, args.executable, args.def_file.resolve(), mode, sdc, corner, folder)
                   for mode, sdc, corner, _ in runs]
        results = [future.result() for future in futures]

    # A pin fails over the SDC's clock-path limit, where the SDC sets one, and at the
    # typical corner over the kit's clock-pin limit. A session that does not finish fails too.
    failures = 0
    with open(args.out, "w", newline="") as handle:
        table = csv.writer(handle, delimiter="\t")
        table.writerow(["mode", "corner", "clock", "pin", "kind", "slew_ps", "limit_ps", "result"])
        for (mode, _, corner, typical), (rows, log) in zip(runs, results):
            if rows is None:
                print(f"{mode} {corner}: FAIL, the session did not finish (see {log})")
                failures += 1
                continue
            if not rows:
                print(f"{mode} {corner}: FAIL, no clock pin was found")
                failures += 1
                continue
            over = 0
            worst = max(rows, key=lambda row: float(row["slew_ps"]))
            for row in rows:
                limits = [float(row["limit_ps"])] if row["limit_ps"] else []
                if typical:
                    limits.append(args.typical_limit_ps)
                limit = min(limits) if limits else None
                slew = float(row["slew_ps"])
                result = "over" if limit is not None and slew > limit else "ok"
                over += result == "over"
                table.writerow([mode, corner, row["clock"], row["pin"], row["kind"], f"{slew:.1f}",
                                "" if limit is None else f"{limit:.1f}", result])
            kinds = {kind: sum(row["kind"] == kind for row in rows) for kind in ("buffer", "gate", "other", "macro", "register")}
            counted = ", ".join(f"{count} {kind}" for kind, count in kinds.items() if count)
            status = "FAIL" if over else "pass"
            print(f"{mode} {corner}: {status}, {len(rows)} pins ({counted}), {over} over the limit, "
                  f"worst {float(worst['slew_ps']):.1f} ps at {worst['pin']}")
            failures += bool(over)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
