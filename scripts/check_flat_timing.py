#!/usr/bin/env python3
"""Flat timing of a hierarchy from each level's final netlist and parasitics, one corner and mode a session."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import re
import subprocess
import sys
import time

SCRIPT = pathlib.Path(__file__).with_suffix(".tcl")
CHECKS = {"max": "setup", "min": "hold"}


def read_list(path):
    files = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            files.append(str(pathlib.Path(line).resolve()))
    return files


def read_open_items(path):
    items = set()
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            key = line.split("#", 1)[0].split(maxsplit=1)
            if key and ":" not in key[0]:
                items.add(key[0])
    return items


def module_name(netlist):
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                return match.group(1)
    raise SystemExit(f"FLAT TIMING FAIL: {netlist} holds no module")


def port_bits(netlist, module):
    """Bits of each port of a module in a netlist, most significant first."""
    text = pathlib.Path(netlist).read_text()
    start = text.find(f"module {module}")
    body = text[start:text.find("endmodule", start)]
    ports = {}
    for high, low, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            ports[name] = [f"{name}[{index}]" for index in range(int(high), int(low) - 1, -1)] if high else [name]
    return ports, body


def used_ports(netlist, module):
    """Port bits of the block that reach a cell inside it."""
    ports, body = port_bits(netlist, module)
    nets = {net.replace("\\", "").strip() for net in re.findall(r"\.\w+\(\s*([^(){},]+?)\s*\)", body)}
    return {bit for bits in ports.values() for bit in bits if bit in nets}


def connected_pins(netlist, top, block, ports):
    """Pins of each copy of the block that the top connects, by instance."""
    _, body = port_bits(netlist, top)
    copies = {}
    for name, connections in re.findall(rf"^\s*{block}\s+\\?(\S+)\s*\((.*?)\);", body, re.M | re.S):
        pins = set()
        for pin, value in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections.strip(), re.S):
            value = value.strip()
            if not value:
                continue
            bits = ports.get(pin, [pin])
            if value.startswith("{"):
                parts = [part.strip() for part in value.strip("{} ").split(",")]
                pins.update(bit for bit, part in zip(bits, parts) if part and "'" not in part)
            elif "'" not in value:
                pins.update(bits)
        copies[name] = pins
    return copies


def spef_pins(path):
    """Ports (*P) and instance pins (*I) that the parasitics reach, with the name map applied."""
    names = {}
    ports = set()
    pins = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*I ") or line.startswith("*P "):
                token = line.split()[1]
                if line[1] == "P":
                    ports.add(names.get(token, token).replace("\\", ""))
                    continue
                instance, _, pin = token.rpartition(":")
                pins.add((names.get(instance, instance).replace("\\", ""), pin.replace("\\", "")))
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return ports, pins


def boundary_wires(args, top, block, corner):
    """Boundary pins whose net has no wires on one side, for the corner's parasitics."""
    ports, _ = port_bits(args.block, block)
    inside = used_ports(args.block, block)
    outside = connected_pins(args.top, top, block, ports)
    block_ports, _ = spef_pins(args.block_spef.format(corner=corner))
    _, top_pins = spef_pins(args.top_spef.format(corner=corner))
    faults = [f"{block} port {bit} has no wires in the block's parasitics" for bit in sorted(inside - block_ports)]
    for instance, pins in sorted(outside.items()):
        faults += [f"{instance}/{pin} has no wires in the top's parasitics" for pin in sorted(pins)
                   if (instance, pin) not in top_pins]
    return faults, len(inside), sum(map(len, outside.values()))


def run_session(executable, environment, folder):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "session.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run([executable, "-no_init", "-exit", str(SCRIPT)],
                                env=dict(environment, FLAT_FOLDER=str(folder)), stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    if result.returncode != 0 or "flat timing: done" not in log.read_text(errors="replace"):
        return None, [], seconds
    figures = {}
    for line in (folder / "figures.txt").read_text().splitlines():
        key, value = line.split()
        figures[key] = float(value)
    with open(folder / "crossing.tsv") as handle:
        crossing = sorted(csv.DictReader(handle, delimiter="\t"), key=lambda row: float(row["slack_ps"]))
    return figures, crossing, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, type=pathlib.Path, help="the top level's final netlist")
    parser.add_argument("--block", required=True, type=pathlib.Path, help="the hardened block's final netlist")
    parser.add_argument("--copies", type=int, required=True, help="instances of the block in the top")
    parser.add_argument("--top-spef", help="the top's parasitics, with {corner} for the corner's name")
    parser.add_argument("--block-spef", help="the block's parasitics, with {corner} for the corner's name")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time the netlists without wires, for a look before the layouts are final; fails")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=max for setup or NAME=min for hold")
    parser.add_argument("--libraries", required=True, type=pathlib.Path, help="folder of the CORNER.libs lists")
    parser.add_argument("--macros", required=True, type=pathlib.Path, help="list of the macros' Liberty files")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--paths", type=int, default=20, help="paths across the boundary to list")
    parser.add_argument("--executable", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads shared by the sessions that run together")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    modes = [item.split("=", 1) for item in args.mode]
    corners = [item.split("=", 1) for item in args.corner]
    if any(delay not in CHECKS for _, delay in corners):
        raise SystemExit("FLAT TIMING FAIL: a corner takes =max or =min")
    needed = [args.top, args.block, args.macros] + [pathlib.Path(sdc) for _, sdc in modes]
    needed += [args.libraries / f"{corner}.libs" for corner, _ in corners]
    if not args.no_parasitics:
        if not args.top_spef or not args.block_spef:
            print("FLAT TIMING FAIL: no parasitics given")
            return 1
        for corner, _ in corners:
            needed += [pathlib.Path(args.top_spef.format(corner=corner)), pathlib.Path(args.block_spef.format(corner=corner))]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print(f"FLAT TIMING FAIL: missing {' '.join(missing)}")
        return 1

    top = module_name(args.top)
    block = module_name(args.block)
    runs = []
    for mode, sdc in modes:
        for corner, delay in corners:
            libraries = read_list(args.libraries / f"{corner}.libs") + read_list(args.macros)
            environment = dict(os.environ, FLAT_LIBS=" ".join(libraries),
                               FLAT_NETLISTS=f"{args.top.resolve()} {args.block.resolve()}", FLAT_TOP=top,
                               FLAT_BLOCK=block, FLAT_COPIES=str(args.copies), FLAT_SDC=str(pathlib.Path(sdc).resolve()),
                               FLAT_DELAY=delay, FLAT_PATHS=str(args.paths),
                               FLAT_THREADS=str(max(1, args.threads // args.jobs)),
                               FLAT_TOP_SPEF="" if args.no_parasitics else str(pathlib.Path(args.top_spef.format(corner=corner)).resolve()),
                               FLAT_BLOCK_SPEF="" if args.no_parasitics else str(pathlib.Path(args.block_spef.format(corner=corner)).resolve()))
            runs.append((mode, corner, delay, args.out / f"{mode}_{corner}", environment))

    # The timer takes a net that crosses the boundary as annotated once either level's part is
    # read, so each part is looked for in the parasitics themselves.
    failed = 0
    if not args.no_parasitics:
        for corner in sorted({corner for corner, _ in corners}):
            faults, inside, outside = boundary_wires(args, top, block, corner)
            for fault in faults[:10]:
                print(f"FAIL {corner}: {fault}")
            if len(faults) > 10:
                print(f"FAIL {corner}: and {len(faults) - 10} more boundary pins without wires")
            if faults:
                failed += 1
            else:
                print(f"{corner}: wires on both sides of the boundary ({inside} used ports of {block}, "
                      f"{outside} connected pins of its copies)")

    started = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run_session, args.executable, environment, folder)
                   for _, _, _, folder, environment in runs]
        results = [future.result() for future in futures]
    seconds_all = time.monotonic() - started

    open_items = read_open_items(args.pending)
    table = []
    print(f"{top} with {args.copies} x {block}" + (", WITHOUT PARASITICS" if args.no_parasitics else ""))
    for (mode, corner, delay, folder, _), (figures, crossing, seconds) in zip(runs, results):
        key = f"flat_{CHECKS[delay]}_{mode}_ns"
        if figures is None:
            print(f"FAIL {key}: {mode} {corner}: the session did not finish ({seconds:.0f} s, see {folder}/session.log)")
            failed += 1
            continue
        print(f"{mode} {corner} {CHECKS[delay]}: worst {figures['worst_ns']:.4f} ns, total {figures['tns_ns']:.4f} ns, "
              f"{figures['violations']:.0f} endpoints failing, {figures['boundary_pins']:.0f} boundary pins "
              f"({seconds:.0f} s)")
        if figures["unannotated"] or figures["partial"]:
            print(f"FAIL {key}: {figures['unannotated']:.0f} loaded nets without wires and {figures['partial']:.0f} "
                  f"partly annotated drivers (see {folder}/unannotated.txt)")
            failed += 1
        for row in crossing[:5]:
            print(f"    across the boundary {float(row['slack_ps']):8.1f} ps  {row['startpoint']} -> {row['endpoint']}")
        if crossing:
            table.append((mode, corner, min(float(row["slack_ps"]) for row in crossing)))
        value = figures["worst_ns"]
        if value < 0 and key in open_items:
            print(f"OPEN {key} {value:g} (listed in {args.pending})")
        elif value < 0:
            print(f"FAIL {key} {value:g}")
            failed += 1
        elif key in open_items:
            print(f"FAIL {key} {value:g} is met, but {args.pending} still lists it")
            failed += 1
        else:
            print(f"PASS {key} {value:g}")
        print(f"FIGURE {key} {value:.4f}")
    for mode, corner, slack in table:
        print(f"FIGURE flat_crossing_{mode}_{corner}_ps {slack:.1f}")
    print(f"{len(runs)} sessions in {seconds_all:.0f} s, {args.jobs} at a time")
    if args.no_parasitics:
        print("FLAT TIMING FAIL: timed without parasitics")
        return 1
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
