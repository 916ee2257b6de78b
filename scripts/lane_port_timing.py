#!/usr/bin/env python3
"""Timing of the released flat layout through every port of the lane, and budgets for the hardened lane."""

import argparse
import csv
import json
import math
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

LANE_MODULE = "rvb_lane"
TOP_MODULE = "becrux_rvb"
IGNORED_PORTS = ("clk", "rst", "scan_en")
SIDE_PORTS = ("rst", "scan_en")
MACROS = ("fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128")
CLOCK_GATE = "ICGx2_ASAP7_75t_L"
REPEATERS = ("$_NOT_", "$_BUF_")

PERIOD_PS = 868.0
SETUP_UNCERTAINTY_PS = 26.0
CROSSING_PS = PERIOD_PS - SETUP_UNCERTAINTY_PS
SPARE_PS = 0.1 * PERIOD_PS
PLANNED_WIRE_UM = 330.0
REGION_TILE_UM = 10.0


def fail(message):
    sys.exit(f"lane_port_timing: {message}")


# elaboration

def macro_stub(path):
    text = Path(path).read_text()
    match = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S)
    if not match:
        fail(f"{path}: no module header")
    return match.group(0) + "\nendmodule\n"


def elaborate(args):
    out = Path(args.out).resolve()
    source = out / "source"
    if source.exists():
        subprocess.run(["rm", "-rf", str(source)], check=True)
    source.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", args.commit, "rtl", "sim/macros"], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", str(source)], input=archive, check=True)

    # Macros and the clock gate cell stay black boxes with their pin directions.
    stubs = [macro_stub(source / "sim" / "macros" / f"{name}.sv") for name in MACROS]
    stubs.append(f"module {CLOCK_GATE} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\nendmodule\n")
    (out / "boxes.sv").write_text("\n".join(stubs))

    # The lane is kept as a level and everything else is flattened, then mapped to simple
    # gates, whose depth stands for the logic levels on each side of a lane port. Registers
    # are kept apart, because synthesis keeps equal registers and the layout names each.
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        f"read_slang --ignore-assertions --keep-hierarchy --empty-blackboxes --top {TOP_MODULE} -f rtl/files.f {out / 'boxes.sv'}",
        f"hierarchy -top {TOP_MODULE}",
        "proc",
        "setattr -set keep 1 t:$dff t:$sdff t:$dffe t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$dffsr",
        f"setattr -mod -set keep_hierarchy 1 {LANE_MODULE}$*",
        f"synth -top {TOP_MODULE} -flatten",
        f"write_json {out / 'design.json'}",
        "",
    ]))
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", str(out / "elaborate.log"), "-s", str(script)], cwd=source)
    if result.returncode:
        fail(f"elaboration failed, see {out / 'elaborate.log'}")


class Module:
    def __init__(self, name, body, directions):
        self.name = name
        self.ports = body["ports"]
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.cells = body["cells"]
        self.bit_names = defaultdict(list)
        for net, entry in body["netnames"].items():
            hidden = entry.get("hide_name", 0) or net.startswith("$")
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            width = len(entry["bits"])
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, str):
                    continue
                number = offset + (width - 1 - index if upto else index)
                label = net if width == 1 else f"{net}[{number}]"
                self.bit_names[bit].append(((hidden, -label.count("."), len(label)), label))
        for cell_name, cell in self.cells.items():
            cell_directions = cell.get("port_directions") or directions.get(cell["type"], {})
            for pin, bits in cell["connections"].items():
                direction = cell_directions.get(pin)
                if direction is None:
                    fail(f"{name}: {cell_name} ({cell['type']}) pin {pin} has no direction")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (cell_name, pin, index)
                    else:
                        self.sinks[bit].append((cell_name, pin, index))
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, str):
                    continue
                if entry["direction"] == "input":
                    self.drivers[bit] = (None, port, index)
                else:
                    self.sinks[bit].append((None, port, index))

    def names_of(self, bit):
        """Every name of a bit, innermost first. The layout keeps one of them, the name in the
        register's own module, which the layout step picks."""
        return [label for rank, label in sorted(self.bit_names.get(bit, []))] or [f"bit{bit}"]

    def name_of(self, bit):
        return self.names_of(bit)[0]


def is_register(cell_type):
    return cell_type.startswith(("$_DFF", "$_SDFF", "$_DFFE", "$_SDFFE", "$_SDFFCE", "$_ALDFF", "$_DLATCH"))


def classify(module, cell_name):
    """register, macro, gate (clock gate), lane, logic or repeater"""
    cell_type = module.cells[cell_name]["type"]
    if is_register(cell_type):
        return "register"
    if cell_type in MACROS:
        return "macro"
    if cell_type == CLOCK_GATE:
        return "gate"
    if cell_type.startswith(LANE_MODULE + "$"):
        return "lane"
    if cell_type in REPEATERS:
        return "repeater"
    if cell_type.startswith("$_"):
        return "logic"
    fail(f"{module.name}: {cell_name} is of unknown type {cell_type}")


def endpoint_of(module, cell_name, pin, index):
    """name of a launch or capture: a register bit by its output name, a macro or clock gate by pin"""
    cell = module.cells[cell_name]
    kind = classify(module, cell_name)
    if kind == "register":
        return kind, tuple(module.names_of(cell["connections"]["Q"][0])), "D"
    pin_name = pin if len(cell["connections"][pin]) == 1 else f"{pin}[{index}]"
    return kind, cell_name, pin_name


def forward(module, bits):
    """Longest logic depth from the given bits to every capture reached through logic alone."""
    depth = {bit: 0 for bit in bits}
    order = []
    pending = list(bits)
    seen_cells = set()
    while pending:
        bit = pending.pop()
        for cell_name, pin, index in module.sinks.get(bit, []):
            if cell_name is None or cell_name in seen_cells:
                continue
            if classify(module, cell_name) in ("logic", "repeater"):
                seen_cells.add(cell_name)
                order.append(cell_name)
                pending.extend(b for b in module.cells[cell_name]["connections"]["Y"] if not isinstance(b, str))
    # relax in topological order of the cone
    users = defaultdict(list)
    for cell_name in order:
        for pin, bits_of_pin in module.cells[cell_name]["connections"].items():
            if pin != "Y":
                for bit in bits_of_pin:
                    users[bit].append(cell_name)
    inputs_left = {}
    for cell_name in order:
        inputs_left[cell_name] = sum(1 for pin, bs in module.cells[cell_name]["connections"].items() if pin != "Y"
                                     for b in bs if not isinstance(b, str) and
                                     module.drivers.get(b, (None,))[0] in seen_cells)
    ready = [c for c in order if inputs_left[c] == 0]
    done = 0
    while ready:
        cell_name = ready.pop()
        done += 1
        cell = module.cells[cell_name]
        weight = 0 if classify(module, cell_name) == "repeater" else 1
        arriving = [depth[b] for pin, bs in cell["connections"].items() if pin != "Y" for b in bs
                    if not isinstance(b, str) and b in depth]
        output = cell["connections"]["Y"][0]
        depth[output] = max(depth.get(output, 0), max(arriving) + weight)
        for user in users.get(output, []):
            inputs_left[user] -= 1
            if inputs_left[user] == 0:
                ready.append(user)
    if done != len(order):
        fail(f"{module.name}: a loop of logic in the cone of {module.name_of(bits[0])}")
    captures = {}
    for bit, level in depth.items():
        for cell_name, pin, index in module.sinks.get(bit, []):
            if cell_name is None:
                key = ("port", pin, f"{pin}[{index}]")
            else:
                kind = classify(module, cell_name)
                if kind in ("logic", "repeater"):
                    continue
                if kind == "register" and pin in ("C", "CLK"):
                    continue
                if kind in ("macro",) and pin == "clk":
                    continue
                if kind == "gate" and pin == "CLK":
                    continue
                key = ("lane", cell_name, pin) if kind == "lane" else endpoint_of(module, cell_name, pin, index)
            captures[key] = max(captures.get(key, 0), level)
    return captures


def backward(module, bits):
    """Longest logic depth from every launch to the given bits."""
    depth = {}

    def walk(bit):
        if bit in depth:
            return depth[bit]
        driver = module.drivers.get(bit)
        if driver is None:
            depth[bit] = {}
            return depth[bit]
        cell_name, pin, index = driver
        if cell_name is None:
            result = {("port", pin, f"{pin}[{index}]"): 0}
        else:
            kind = classify(module, cell_name)
            if kind in ("logic", "repeater"):
                weight = 0 if kind == "repeater" else 1
                result = {}
                for input_pin, input_bits in module.cells[cell_name]["connections"].items():
                    if input_pin == "Y":
                        continue
                    for input_bit in input_bits:
                        if isinstance(input_bit, str):
                            continue
                        for key, level in walk(input_bit).items():
                            result[key] = max(result.get(key, 0), level + weight)
            elif kind == "lane":
                result = {("lane", cell_name, f"{pin}[{index}]"): 0}
            elif kind == "gate":
                result = {("gate", cell_name, pin): 0}
            else:
                result = {endpoint_of(module, cell_name, pin, index): 0}
        depth[bit] = result
        return result

    sys.setrecursionlimit(100000)
    found = {}
    for bit in bits:
        for key, level in walk(bit).items():
            found[key] = max(found.get(key, 0), level)
    return found


def unit_and_register(kind, name, pin):
    path = name.split(".")
    stem = path[:-1]
    level = "hub"
    if stem[:2] and stem[0].startswith("g_lane["):
        stem = stem[2:]
        level = "lane"
    unit = ".".join(stem[:2] if stem[:1] == ["u_line_cache"] else stem[:1]) or level
    register = re.sub(r"\[\d+\]$", "", path[-1])
    if kind in ("macro", "gate"):
        pin_name = re.sub(r"\[\d+\]$", "", pin)
        return unit, f"{register}/{pin_name}"
    if kind == "port":
        return "port", register
    if kind == "lane":
        return "other lane", pin
    return unit, register


def resolve(names, known):
    for name in names:
        for candidate in (name, name + "[0]"):
            if candidate in known:
                return candidate
    return names[0]


def summarize(ends, known):
    groups = {}
    for kind, names, pin, level in ends:
        unit, register = unit_and_register(kind, resolve(names, known), pin)
        groups.setdefault(unit, set()).add(register)
    parts = []
    for unit in sorted(groups):
        names = sorted(groups[unit])
        shown = ", ".join(names[:2]) + (f" and {len(names) - 2} more" if len(names) > 2 else "")
        parts.append(f"{unit} ({shown})")
    return "; ".join(parts) or "none"


def analyze(args):
    design = json.loads(Path(args.out, "design.json").read_text())
    modules = design["modules"]
    directions = {}
    for name, body in modules.items():
        directions[name] = {port: entry["direction"] for port, entry in body["ports"].items()}
    top = Module(TOP_MODULE, modules[TOP_MODULE], directions)
    lanes = sorted((name, cell) for name, cell in top.cells.items() if cell["type"].startswith(LANE_MODULE + "$"))
    if not lanes:
        fail("the top holds no lane")
    result = {"ports": [], "side_ports": []}
    sets = []
    for number, (instance, cell) in enumerate(lanes):
        match = re.match(r"g_lane\[(\d+)\]\.u_lane$", instance)
        if not match or int(match.group(1)) != number:
            fail(f"unexpected lane instance {instance}")
        lane = Module(cell["type"], modules[cell["type"]], directions)
        prefix = instance + "."
        for port, entry in lane.ports.items():
            if port in IGNORED_PORTS:
                if port in SIDE_PORTS:
                    captures = forward(lane, [b for b in entry["bits"] if not isinstance(b, str)])
                    kinds = defaultdict(int)
                    for key in captures:
                        kinds[key[0]] += 1
                    result["side_ports"].append({"lane": number, "port": port, "sinks": dict(kinds),
                                                 "levels": max(captures.values(), default=0)})
                continue
            bits = [b for b in entry["bits"] if not isinstance(b, str)]
            top_bits = [b for b in cell["connections"][port] if not isinstance(b, str)]
            row = {"lane": number, "port": port, "width": len(entry["bits"])}
            if entry["direction"] == "input":
                row["direction"] = "into lane"
                launch = backward(top, top_bits)
                capture = forward(lane, bits)
                row["hub_levels"] = max(launch.values(), default=0)
                row["lane_levels"] = max(capture.values(), default=0)
                launch_prefix, capture_prefix = "", prefix
            else:
                row["direction"] = "out of lane"
                launch = backward(lane, bits)
                capture = forward(top, top_bits)
                row["lane_levels"] = max(launch.values(), default=0)
                row["hub_levels"] = max(capture.values(), default=0)
                launch_prefix, capture_prefix = prefix, ""
            for field, ends, field_prefix in (("launch", launch, launch_prefix), ("capture", capture, capture_prefix)):
                row[field] = []
                for (kind, name, pin), level in sorted(ends.items(), key=str):
                    names = [field_prefix + n for n in name] if isinstance(name, tuple) else [field_prefix + name]
                    row[field].append([kind, names, pin, level])
            for kind, names, pin, level in row["launch"]:
                if kind in ("register", "macro"):
                    sets.append((number, port, "from", " ".join(names), ""))
            for kind, names, pin, level in row["capture"]:
                if kind in ("register", "macro", "gate"):
                    sets.append((number, port, "to", " ".join(names), pin))
            result["ports"].append(row)

            # a lane input that reaches this output through logic alone crosses the partition twice
            if row["direction"] == "out of lane":
                for kind, names, pin, level in row["launch"]:
                    if kind != "port":
                        continue
                    source = re.sub(r"\[\d+\]$", "", pin)
                    hub_launch = backward(top, [b for b in cell["connections"][source] if not isinstance(b, str)])
                    through = {"lane": number, "port": f"{source}>{port}", "source": source, "target": port,
                               "lane_levels": level, "launch": [], "capture": row["capture"]}
                    for (launch_kind, name, launch_pin), launch_level in sorted(hub_launch.items(), key=str):
                        launch_names = list(name) if isinstance(name, tuple) else [name]
                        through["launch"].append([launch_kind, launch_names, launch_pin, launch_level])
                        if launch_kind in ("register", "macro"):
                            sets.append((number, through["port"], "from", " ".join(launch_names), ""))
                    for capture_kind, capture_names, capture_pin, capture_level in row["capture"]:
                        if capture_kind in ("register", "macro", "gate"):
                            sets.append((number, through["port"], "to", " ".join(capture_names), capture_pin))
                    result.setdefault("through", []).append(through)
    Path(args.out, "ports.json").write_text(json.dumps(result, indent=1))
    with open(Path(args.out, "sets.tsv"), "w") as handle:
        for entry in sorted(set(sets)):
            handle.write("\t".join(str(field) for field in entry) + "\n")
    print(f"lane_port_timing: {len(result['ports'])} port rows, {len(set(sets))} launch and capture entries")


# timing

def read_paths(path):
    paths = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "path" and len(fields) == 10:
                lane, port, check = int(fields[1]), fields[2], fields[3]
                slack, arrival, launch_clock, capture_clock, margin, crpr = map(float, fields[4:])
                current = {"slack": slack, "arrival": arrival, "launch_clock": launch_clock,
                           "capture_clock": capture_clock, "margin": margin, "crpr": crpr, "points": []}
                paths[(lane, port, check)] = current
            elif fields[0] == "point" and len(fields) == 8 and current is not None:
                current["points"].append({"pin": fields[1], "cell": fields[2], "direction": fields[3],
                                          "repeater": fields[4] == "1", "arrival": float(fields[5]),
                                          "x": float(fields[6]), "y": float(fields[7])})
            elif fields[0] == "none" and len(fields) == 5:
                paths[(int(fields[1]), fields[2], fields[3])] = None
                current = None
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            fail(f"{path}:{number}: unparsed line ({error}): {line[:120]}")
    for key, entry in paths.items():
        if entry is not None and len(entry["points"]) < 2:
            fail(f"{path}: the path of {key} has fewer than two points")
    return paths


def region_map(path):
    owners = defaultdict(lambda: defaultdict(int))
    known = set()
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0].split("\t") != ["name", "instance", "kind", "x_um", "y_um"]:
        fail(f"{path}: not a register table")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line")
        known.add(fields[0])
        match = re.match(r"g_lane\[(\d+)\]\.u_lane\.", fields[0])
        owner = f"lane {match.group(1)}" if match else "hub"
        tile = (int(float(fields[3]) // REGION_TILE_UM), int(float(fields[4]) // REGION_TILE_UM))
        owners[tile][owner] += 1
    return {tile: max(counts, key=counts.get) for tile, counts in owners.items()}, known


def owner_at(regions, x, y):
    tile = (int(x // REGION_TILE_UM), int(y // REGION_TILE_UM))
    for reach in range(0, 4):
        found = defaultdict(int)
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                if (tile[0] + dx, tile[1] + dy) in regions:
                    found[regions[(tile[0] + dx, tile[1] + dy)]] += 1
        if found:
            return max(found, key=found.get)
    return "hub"


def cells_of(points):
    """cells of a path in order: launch (output pin), logic stages (input, output), capture (input pin)"""
    cells = [{"name": points[0]["pin"].rsplit("/", 1)[0], "repeater": False, "out": points[0], "in": None}]
    index = 1
    while index < len(points) - 1:
        first, second = points[index], points[index + 1]
        if first["direction"] != "input" or second["direction"] != "output" or \
                first["pin"].rsplit("/", 1)[0] != second["pin"].rsplit("/", 1)[0]:
            fail(f"unpaired path point {first['pin']}")
        cells.append({"name": first["pin"].rsplit("/", 1)[0], "repeater": first["repeater"], "in": first, "out": second})
        index += 2
    if index != len(points) - 1 or points[-1]["direction"] != "input":
        fail(f"path does not end on an input pin: {points[-1]['pin']}")
    cells.append({"name": points[-1]["pin"].rsplit("/", 1)[0], "repeater": False, "in": points[-1], "out": None})
    return cells


def split_path(path, row, lane, regions):
    """Index of the last cell of the driving side, and the method that placed it."""
    cells = cells_of(path["points"])
    into = row["direction"] == "into lane"
    receiving = f"lane {lane}" if into else "hub"
    driving_levels = row["hub_levels"] if into else row["lane_levels"]
    receiving_levels = row["lane_levels"] if into else row["hub_levels"]
    owners = [owner_at(regions, (c["out"] or c["in"])["x"], (c["out"] or c["in"])["y"]) for c in cells]
    logic = [i for i in range(1, len(cells) - 1) if not cells[i]["repeater"]]
    if driving_levels == 0:
        last = 0
        method = "no logic before the port"
    elif receiving_levels == 0:
        last = logic[-1] if logic else 0
        method = "no logic after the port"
    else:
        last = 0
        method = "placement"
        for index in range(1, len(cells) - 1):
            if owners[index] == receiving:
                break
            if not cells[index]["repeater"]:
                last = index

    # repeaters after the last driving cell belong to it until the wire enters the other region
    while last + 1 < len(cells) - 1 and cells[last + 1]["repeater"] and owners[last + 1] != receiving:
        last += 1
    return cells, owners, last, method


def measure(path, row, lane, regions):
    cells, owners, last, method = split_path(path, row, lane, regions)
    into = row["direction"] == "into lane"
    driving = "hub" if into else f"lane {lane}"
    receiving = f"lane {lane}" if into else "hub"
    launch_clock = path["launch_clock"]
    split_arrival = cells[last]["out"]["arrival"]

    # Repeaters in a side's own region are its fanout tree and count with its logic. Those
    # elsewhere carry the wire between the sides, which the planned wire replaces.
    def logic_delay(first, stop, region):
        total = 0.0
        for index in range(first, stop):
            cell = cells[index]
            if cell["in"] is not None and cell["out"] is not None and (not cell["repeater"] or owners[index] == region):
                total += cell["out"]["arrival"] - cell["in"]["arrival"]
        return total

    clock_to_output = cells[0]["out"]["arrival"] - launch_clock
    driving_logic = clock_to_output + logic_delay(1, last + 1, driving)
    receiving_logic = logic_delay(last + 1, len(cells) - 1, receiving) + path["margin"]
    start, end = cells[0]["out"], cells[-1]["in"]
    return {
        "slack": path["slack"],
        "delay": path["arrival"] - launch_clock,
        "split": split_arrival - launch_clock,
        "skew": path["capture_clock"] - launch_clock,
        "setup": path["margin"],
        "driving_logic": driving_logic,
        "receiving_logic": receiving_logic,
        "distance": abs(start["x"] - end["x"]) + abs(start["y"] - end["y"]),
        "method": method,
        "launch": start["pin"],
        "capture": end["pin"],
        "cells": len(cells) - 2,
        "repeaters": sum(1 for c in cells[1:-1] if c["repeater"]),
    }


def wire_rate(path):
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0].split("\t") != ["layer", "buffer", "spacing_um", "stage_ps"]:
        fail(f"{path}: not a wire table")
    best = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number}: unparsed line")
        per_100 = float(fields[3]) * 100.0 / float(fields[2])
        if per_100 <= 0:
            fail(f"{path}:{number}: no delay")
        if fields[0] not in best or per_100 < best[fields[0]][0]:
            best[fields[0]] = (per_100, fields[1], int(fields[2]))
    if set(best) != {"M4", "M5"}:
        fail(f"{path}: M4 and M5 are not both measured")
    return best


def number(record, key, digits=1):
    if key not in record or (isinstance(record[key], float) and math.isnan(record[key])):
        return ""
    return f"{record[key]:.{digits}f}"


def report(args):
    rtl = json.loads(Path(args.rtl).read_text())
    paths = read_paths(args.paths)
    regions, known = region_map(args.registers)
    wires = wire_rate(args.wire)
    rate = max(value[0] for value in wires.values())
    planned_wire = rate * PLANNED_WIRE_UM / 100.0

    by_port = defaultdict(list)
    for row in rtl["ports"]:
        by_port[row["port"]].append(row)
    failures = []
    table = []
    for port, rows in by_port.items():
        measured = []
        for row in rows:
            entry = {"row": row}
            row["launch_text"] = summarize(row["launch"], known)
            row["capture_text"] = summarize(row["capture"], known)
            timed = [end for end in row["capture"] if end[0] in ("register", "macro", "gate")]
            if not timed or not any(end[0] in ("register", "macro") for end in row["launch"]):
                entry["unconnected"] = True
                measured.append(entry)
                continue
            for check in ("setup", "hold"):
                key = (row["lane"], port, check)
                if key not in paths:
                    failures.append(f"{port} lane {row['lane']}: no {check} record")
                    continue
                if paths[key] is None:
                    failures.append(f"{port} lane {row['lane']}: no {check} path between its launch and capture sets")
                    continue
                entry[check] = measure(paths[key], row, row["lane"], regions)
            measured.append(entry)
        table.append((port, measured))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        fail(f"{len(failures)} ports without a timed path")

    records = []
    for port, measured in table:
        for entry in measured:
            row = entry["row"]
            base = {"port": port, "direction": row["direction"], "width": row["width"], "lane": row["lane"],
                    "launch": row["launch_text"], "capture": row["capture_text"],
                    "hub_levels": row["hub_levels"], "lane_levels": row["lane_levels"]}
            if entry.get("unconnected"):
                records.append(dict(base, verdict="no capture in the lane" if row["direction"] == "into lane"
                                    else "no capture in the hub"))
                continue
            setup, hold = entry["setup"], entry["hold"]
            into = row["direction"] == "into lane"
            lane_logic = setup["receiving_logic"] if into else setup["driving_logic"]
            hub_logic = setup["driving_logic"] if into else setup["receiving_logic"]
            need = lane_logic + hub_logic + planned_wire
            spare = CROSSING_PS - need
            lane_share = math.ceil((lane_logic + max(spare, 0.0) / 2.0) / 5.0) * 5.0
            hub_share = CROSSING_PS - lane_share
            verdict = "fits"
            if spare < 0:
                verdict = "register: does not fit"
            elif spare < SPARE_PS:
                verdict = "register: under 10% spare"
            records.append(dict(base, **{
                "setup_slack": setup["slack"], "hold_slack": hold["slack"],
                "arrival": setup["delay"], "split": setup["split"], "skew": setup["skew"],
                "hold_skew": hold["skew"], "distance": setup["distance"], "split_method": setup["method"],
                "lane_logic": lane_logic, "hub_logic": hub_logic, "wire": planned_wire, "spare": spare,
                "lane_share": lane_share, "hub_share": hub_share, "verdict": verdict,
                "launch_pin": setup["launch"], "capture_pin": setup["capture"],
            }))

    # Hub to lane to hub through logic alone is two crossings, with the logic split by placement.
    # The capture set is shared by the lanes, so the worst path of either lane stands for both.
    done = set()
    for through in rtl.get("through", []):
        if through["port"] in done:
            continue
        done.add(through["port"])
        lane = through["lane"]
        base = {"port": through["port"], "direction": "through lane", "width": 1, "lane": lane,
                "launch": summarize(through["launch"], known), "capture": summarize(through["capture"], known),
                "hub_levels": "", "lane_levels": through["lane_levels"]}
        setup, hold = paths.get((lane, through["port"], "setup")), paths.get((lane, through["port"], "hold"))
        if setup is None or hold is None:
            fail(f"{through['port']} lane {lane}: no timed path")
        cells = cells_of(setup["points"])
        shares = defaultdict(float)
        shares["hub"] += cells[0]["out"]["arrival"] - setup["launch_clock"] + setup["margin"]
        for cell in cells[1:-1]:
            owner = owner_at(regions, cell["out"]["x"], cell["out"]["y"])
            if not cell["repeater"] or owner.startswith("lane"):
                shares["lane" if owner.startswith("lane") else "hub"] += cell["out"]["arrival"] - cell["in"]["arrival"]
        need = shares["hub"] + shares["lane"] + 2 * planned_wire
        spare = CROSSING_PS - need
        start, end = cells[0]["out"], cells[-1]["in"]
        records.append(dict(base, **{
            "setup_slack": setup["slack"], "hold_slack": hold["slack"], "arrival": setup["arrival"] - setup["launch_clock"],
            "split": math.nan, "skew": setup["capture_clock"] - setup["launch_clock"],
            "distance": abs(start["x"] - end["x"]) + abs(start["y"] - end["y"]), "split_method": "placement, two crossings",
            "lane_logic": shares["lane"], "hub_logic": shares["hub"], "wire": 2 * planned_wire, "spare": spare,
            "lane_share": math.nan, "hub_share": math.nan,
            "verdict": "register: does not fit" if spare < 0 else "register: under 10% spare" if spare < SPARE_PS else "fits",
            "launch_pin": start["pin"], "capture_pin": end["pin"],
        }))

    columns = ["port", "direction", "width", "lane", "launch", "capture", "hub_levels", "lane_levels",
               "setup_slack_ss_ps", "hold_slack_ff_ps", "arrival_ps", "split_ps", "skew_ps", "distance_um",
               "split_method", "lane_logic_ps", "hub_logic_ps", "planned_wire_ps", "spare_ps", "lane_share_ps",
               "hub_share_ps", "budget", "launch_pin", "capture_pin"]
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# run: {args.run}\n")
        handle.write(f"# crossing {CROSSING_PS:.0f} ps (period {PERIOD_PS:.0f} less {SETUP_UNCERTAINTY_PS:.0f} ps setup uncertainty); "
                     f"planned wire {PLANNED_WIRE_UM:.0f} um at {rate:.1f} ps per 100 um = {planned_wire:.0f} ps\n")
        writer = csv.writer(handle)
        writer.writerow(columns)
        for r in records:
            writer.writerow([r["port"], r["direction"], r["width"], r["lane"], r["launch"], r["capture"],
                             r["hub_levels"], r["lane_levels"]] + [number(r, key) for key in (
                                 "setup_slack", "hold_slack", "arrival", "split", "skew", "distance")] +
                            [r.get("split_method", "")] + [number(r, key) for key in (
                                "lane_logic", "hub_logic", "wire", "spare")] +
                            [number(r, "lane_share", 0), number(r, "hub_share", 0), r["verdict"],
                             r.get("launch_pin", ""), r.get("capture_pin", "")])

    # one row a port in the document, from the lane with less to spare
    worst = {}
    setup_worst = {}
    hold_worst = {}
    for r in records:
        if r["port"] not in worst or r.get("spare", math.inf) < worst[r["port"]].get("spare", math.inf):
            worst[r["port"]] = r
        if "setup_slack" in r:
            setup_worst[r["port"]] = min(setup_worst.get(r["port"], math.inf), r["setup_slack"])
            hold_worst[r["port"]] = min(hold_worst.get(r["port"], math.inf), r["hold_slack"])

    header = ["port", "direction", "width", "launch", "capture", "levels hub / lane", "setup slack SS (ps)",
              "hold slack FF (ps)", "arrival / at port (ps)", "distance (um)", "lane share (ps)", "hub share (ps)",
              "spare (ps)", "budget"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for index, name in enumerate(header):
        lines.append(f"   {'* ' if index == 0 else '  '}- {name}")
    for port in list(by_port) + sorted({r["port"] for r in records if r["direction"] == "through lane"}):
        r = worst[port]
        timed = "setup_slack" in r
        label = " to ".join(f"``{name}``" for name in port.split(">"))
        cells = [label, r["direction"], str(r["width"]), r["launch"], r["capture"],
                 f"{r['hub_levels']} / {r['lane_levels']}",
                 f"{setup_worst[port]:.0f}" if timed else "", f"{hold_worst[port]:.0f}" if timed else "",
                 (f"{r['arrival']:.0f} / {r['split']:.0f}" if not math.isnan(r["split"]) else f"{r['arrival']:.0f}")
                 if timed else "", number(r, "distance", 0),
                 number(r, "lane_share", 0), number(r, "hub_share", 0), number(r, "spare", 0), r["verdict"]]
        for index, text in enumerate(cells):
            lines.append(f"   {'* ' if index == 0 else '  '}- {text}")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - port")
    lines.append("     - registers and clock gates reached in a lane")
    lines.append("     - macro pins reached")
    lines.append("     - logic levels")
    seen = set()
    for side in rtl["side_ports"]:
        if side["port"] in seen:
            continue
        seen.add(side["port"])
        sinks = side["sinks"]
        lines.append(f"   * - ``{side['port']}``")
        lines.append(f"     - {sinks.get('register', 0) + sinks.get('gate', 0)}")
        lines.append(f"     - {sinks.get('macro', 0)}")
        lines.append(f"     - {side['levels']}")
    Path(args.rst).write_text("\n".join(lines) + "\n")

    print(f"wire: {', '.join(f'{layer} {value[0]:.1f} ps per 100 um ({value[1]}, {value[2]} um)' for layer, value in sorted(wires.items()))}")
    print(f"planned wire {PLANNED_WIRE_UM:.0f} um: {planned_wire:.0f} ps")
    for r in records:
        if "setup_slack" not in r:
            print(f"{r['port']:14s} lane {r['lane']} {r['direction']:11s} {r['verdict']}")
            continue
        print(f"{r['port']:14s} lane {r['lane']} {r['direction']:12s} setup {r['setup_slack']:7.1f} hold {r['hold_slack']:6.1f} "
              f"arrival {r['arrival']:6.1f} split {r['split']:6.1f} skew {r['skew']:6.1f} {r['distance']:6.1f} um "
              f"lane {r['lane_logic']:6.1f} hub {r['hub_logic']:6.1f} spare {r['spare']:7.1f}  {r['verdict']}")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    rtl = steps.add_parser("rtl", help="launch and capture sets and logic levels of every lane port")
    rtl.add_argument("--out", required=True)
    rtl.add_argument("--commit", default="HEAD", help="commit whose rtl/ is elaborated")
    rtl.add_argument("--reuse", action="store_true", help="analyze an earlier elaboration in --out")
    table = steps.add_parser("report", help="table and budgets from the timer's paths")
    table.add_argument("--rtl", required=True, help="ports.json of the rtl step")
    table.add_argument("--paths", required=True)
    table.add_argument("--registers", required=True)
    table.add_argument("--wire", required=True)
    table.add_argument("--run", required=True, help="name of the run, written into the table's header")
    table.add_argument("--csv", default="runs/lane_ports.csv")
    table.add_argument("--rst", default="doc/plan/lane_ports_table.rst")
    args = parser.parse_args()
    if args.step == "rtl":
        Path(args.out).mkdir(parents=True, exist_ok=True)
        if not args.reuse:
            elaborate(args)
        analyze(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
