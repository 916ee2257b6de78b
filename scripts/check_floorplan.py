#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = (
    "TECH_LEF CELL_LEFS MACRO_LEFS CORE_UTILIZATION PLACED_UTILIZATION_MAX NOTCH_WIDTH_SHARE "
    "NOTCH_HEIGHT_SHARE DELAY_MACRO MICROCODE_MACRO CACHE_MACRO MACRO_CHANNEL MACRO_HALO MACRO_GAP "
    "CHANNEL_OPEN_DEPTH MIN_STRIP WEST_PORTS SOUTH_PORTS SCAN_CHAINS SCAN_IN SCAN_OUT "
    "SYNC_FIRST_STAGE CLOCK_PORTS SIGNAL_LAYERS CLOCK_LAYERS PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL "
    "FLOORPLAN_SHAPE FLOORPLAN_MACROS FLOORPLAN_ROW_MACROS FLOORPLAN_ROW_FLUSH FLOORPLAN_ORIENTATIONS FLOORPLAN_OPEN_BAND "
    "NORTH_PORTS"
).split()
TOP_SIGNAL_LAYER = 7
FLIPPED = {"MX", "R180"}
PINS_RIGHT = {"MY", "R180"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}


def read_settings(configs):
    rule = "print:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in SETTINGS)
    files = [word for config in configs for word in ("-f", config)]
    text = subprocess.run(["make", "--no-print-directory", "-s", *files, "-f", "-", "print"],
                          input=rule, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in text.splitlines() if "=" in line)


def read_lefs(paths):
    macros = {}
    name = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}, "rects": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin and pin not in macros[name]["rects"]:
                    macros[name]["rects"][pin] = tuple(float(value) for value in words[1:5])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = design["units"]
    area = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", area)]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    design["components"] = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        design["components"][clean(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None,
        }
    design["pins"] = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        design["pins"][clean(match.group(1))] = {
            "net": clean(match.group(2)),
            "direction": direction.group(1) if direction else "",
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    design["tracks"] = {layer: (int(start) / scale, int(step) / scale) for start, step, layer in re.findall(
        r"^TRACKS Y (-?\d+) DO \d+ STEP (\d+) LAYER (\S+)", text, re.M)}
    design["nets"] = {}
    design["net_layers"] = set()
    for entry in section("NETS").split(";"):
        match = re.search(r"- (\S+)", entry)
        if not match:
            continue
        connections = entry.split("+", 1)[0]
        design["nets"][clean(match.group(1))] = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return design


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, faults, summary=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
            for fault in faults[:10]:
                print(f"    {fault}")
            if len(faults) > 10:
                print(f"    and {len(faults) - 10} more")
        else:
            print(f"PASS {name}: {summary}")


def layer_number(layer):
    return int(layer[1:]) if layer and layer[1:].isdigit() else 0


def outline(design, rectangle=False):
    points = design["die"]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = xs[-1], ys[-1]
    if rectangle:
        # a rectangle is an L whose notch is empty
        return width, height, (width, height) if len(xs) == 2 and len(ys) == 2 else None
    inner = [(x, y) for x, y in points if 0 < x < width and 0 < y < height]
    return width, height, inner[0] if len(points) == 6 and len(inner) == 1 else None


def inside_l(box, width, height, notch):
    x1, y1, x2, y2 = box
    eps = 1e-6
    if x1 < -eps or y1 < -eps or x2 > width + eps or y2 > height + eps:
        return False
    return x2 <= notch[0] + eps or y2 <= notch[1] + eps


def overlaps(a, b, margin=0.0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def boxes(design, lefs):
    macros, cells = {}, {}
    for name, item in design["components"].items():
        master = lefs.get(item["master"])
        if master is None or item["place"] is None:
            continue
        x, y, orient = item["place"]
        w, h = master["size"]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        box = (x, y, x + w, y + h)
        if master["class"].startswith("BLOCK"):
            macros[name] = (box, DEF_ORIENT.get(orient, orient), item["master"])
        elif "WELLTAP" not in master["class"]:
            cells[name] = box
    return macros, cells


def area_of(design, lefs, with_taps, contents=None):
    macro_area = cell_area = 0.0
    for item in design["components"].values():
        if contents and item["master"] in contents:
            macro_area += contents[item["master"]][0]
            cell_area += contents[item["master"]][1]
            continue
        master = lefs.get(item["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif with_taps or "WELLTAP" not in master["class"]:
            cell_area += area
    return macro_area, cell_area


def check_outline(report, settings, design, lefs, placed, record_start=False, record_placed=False, contents=None):
    stage = "placed design" if placed else "floorplan"
    rectangle = settings.get("FLOORPLAN_SHAPE") == "rectangle"
    width, height, notch = outline(design, rectangle)
    faults = []
    if notch is None:
        report.check(f"outline of the {stage}", ["the die is not a rectangle" if rectangle else "the die is not an L of six corners"])
        return None
    if rectangle:
        report.check(f"outline of the {stage}", [], f"rectangle {width:.2f} x {height:.2f} um")
    else:
        notch_width = 1 - notch[0] / width
        notch_height = 1 - notch[1] / height
        if abs(notch_width - float(settings["NOTCH_WIDTH_SHARE"])) > 0.005:
            faults.append(f"notch width {notch_width:.3f} of the box")
        if abs(notch_height - float(settings["NOTCH_HEIGHT_SHARE"])) > 0.005:
            faults.append(f"notch height {notch_height:.3f} of the box")
        report.check(f"outline of the {stage}", faults, f"box {width:.2f} x {height:.2f} um, notch corner at {notch[0]:.2f}, {notch[1]:.2f}")
    l_area = width * height - (width - notch[0]) * (height - notch[1])
    if placed:
        macro_area, cell_area = area_of(design, lefs, with_taps=True)
        utilization = (macro_area + cell_area) / l_area
        limit = float(settings["PLACED_UTILIZATION_MAX"])
        if record_placed:
            print(f"RECORD placed utilization: {utilization:.3f} of the outline, cells with taps and macros, not judged against {limit}")
        else:
            faults = [f"{utilization:.3f} over {limit}"] if utilization > limit else []
            report.check("placed utilization", faults, f"{utilization:.3f} of the L, cells with taps and macros")
    else:
        macro_area, cell_area = area_of(design, lefs, with_taps=False, contents=contents)
        utilization = (macro_area + cell_area) / l_area
        target = float(settings["CORE_UTILIZATION"])
        area = "outline" if rectangle else "L"
        summary = f"{utilization:.4f} of the {area} ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros)"
        if record_start:
            # an implementation inside an outline that another netlist set
            print(f"RECORD starting utilization: {summary}, not judged against {target}")
        else:
            faults = [f"{utilization:.4f} against {target}"] if abs(utilization - target) > 0.005 else []
            report.check("starting utilization", faults, summary)
    return width, height, notch


def check_macros(report, settings, design, lefs, shape):
    width, height, notch = shape
    macros, _ = boxes(design, lefs)
    faults = []
    expected = {settings["DELAY_MACRO"]: 12, settings["MICROCODE_MACRO"]: 4, settings["CACHE_MACRO"]: 4}
    if settings.get("FLOORPLAN_MACROS"):
        expected = {master: int(count) for master, count in
                    (item.split("=") for item in settings["FLOORPLAN_MACROS"].split())}
    counts = defaultdict(int)
    for box, orient, master in macros.values():
        counts[master] += 1
    for master, count in expected.items():
        if counts[master] != count:
            faults.append(f"{counts[master]} {master} placed, {count} expected")
    names = sorted(macros)
    for index, name in enumerate(names):
        box, orient, master = macros[name]
        if not inside_l(box, width, height, notch):
            faults.append(f"{name} lies outside the L")
        for other in names[index + 1:]:
            if overlaps(box, macros[other][0], -1e-6):
                faults.append(f"{name} overlaps {other}")
    inside = "the outline" if notch == (width, height) else "the L"
    report.check("macros placed", faults, f"{len(macros)} macros inside {inside}, none overlapping")

    # macros either share a whole edge (back-to-back pairs) or keep the gap that the spacing rules need
    faults = []
    gap = float(settings["MACRO_GAP"])
    for index, name in enumerate(names):
        a = macros[name][0]
        for other in names[index + 1:]:
            b = macros[other][0]
            apart_x = max(b[0] - a[2], a[0] - b[2])
            apart_y = max(b[1] - a[3], a[1] - b[3])
            if max(apart_x, apart_y) >= gap - 1e-3:
                continue
            whole_side = abs(apart_x) < 1e-3 and abs(a[1] - b[1]) < 1e-3 and abs(a[3] - b[3]) < 1e-3
            if not whole_side:
                faults.append(f"{name} and {other} are {max(apart_x, apart_y):.3f} um apart")
    report.check("macro spacing", faults, f"back-to-back pairs abut, all other macros at least {gap} um apart")

    if settings.get("FLOORPLAN_ORIENTATIONS"):
        check_orientations(report, settings, macros)
    if expected.get(settings["DELAY_MACRO"], 0):
        check_rows(report, settings, macros, width, height)
    check_tracks(report, settings, design, lefs, macros)
    return macros


def check_orientations(report, settings, macros):
    rules = [item.split("=", 1) for item in settings["FLOORPLAN_ORIENTATIONS"].split()]
    faults = []
    for pattern, allowed in rules:
        names = [name for name in macros if name == pattern or "[" not in pattern and fnmatch.fnmatchcase(name, pattern)]
        if not names:
            faults.append(f"no macro {pattern}")
        for name in names:
            if macros[name][1] not in allowed.split(","):
                faults.append(f"{name} is {macros[name][1]}, not {allowed.replace(',', ' or ')}")
    report.check("macro orientation", faults, ", ".join(f"{pattern} {allowed}" for pattern, allowed in rules))


def check_rows(report, settings, macros, width, height):
    faults = []
    channel = float(settings["MACRO_CHANNEL"])
    per_row = int(settings.get("FLOORPLAN_ROW_MACROS") or 6)
    flush = dict(item.split("=") for item in (settings.get("FLOORPLAN_ROW_FLUSH") or "A=west B=east").split())
    delay = {name: item for name, item in macros.items() if item[2] == settings["DELAY_MACRO"]}
    rows = defaultdict(list)
    for name, (box, orient, master) in delay.items():
        if abs(box[3] - height) < 0.05:
            row = "A"
        elif box[1] < 1e-6:
            row = "B"
        else:
            faults.append(f"{name} is in no macro row")
            continue
        rows[row].append(name)
        allowed = {"R0", "MY"} if row == "B" else {"MX", "R180"}
        if orient not in allowed:
            faults.append(f"{name} in row {row} is {orient}, not {' or '.join(sorted(allowed))}")
    for row in ("A", "B"):
        if len(rows[row]) != per_row:
            faults.append(f"row {row} holds {len(rows[row])} delay macros, {per_row} expected")
        if rows[row] and flush[row] == "west" and min(delay[name][0][0] for name in rows[row]) > 1e-3:
            faults.append(f"row {row} is not flush with the west edge")
        if rows[row] and flush[row] == "east" and abs(max(delay[name][0][2] for name in rows[row]) - width) > 1e-3:
            faults.append(f"row {row} is not flush with the east edge")
    for row, members in rows.items():
        members.sort(key=lambda name: delay[name][0][0])
        for left, right in zip(members, members[1:]):
            gap = delay[right][0][0] - delay[left][0][2]
            facing = (delay[left][1] in PINS_RIGHT) + (delay[right][1] not in PINS_RIGHT)
            if facing == 2 and abs(gap - channel) > 1e-3:
                faults.append(f"row {row}: pin edges of {left} and {right} face a {gap:.3f} um channel")
            if facing == 0 and gap > 1e-3:
                faults.append(f"row {row}: backs of {left} and {right} are {gap:.3f} um apart")
            if facing == 1:
                faults.append(f"row {row}: {left} and {right} are not mirrored as a pair")
    places = {"A": "in the northwest" if flush["A"] == "west" else "flush east",
              "B": "in the southeast" if flush["B"] == "east" else "flush west"}
    report.check("macro rows and orientation", faults, f"row A flipped (MX, R180) {places['A']}, row B upright (R0, MY) "
                 f"{places['B']}, pin edges across channels")


def check_tracks(report, settings, design, lefs, macros):
    memories = {settings["DELAY_MACRO"], settings["MICROCODE_MACRO"], settings["CACHE_MACRO"]}
    faults = [] if "M4" in design["tracks"] else ["the design has no M4 tracks"]
    offset, pitch = design["tracks"].get("M4", (0.012, 0.048))
    for name, (box, orient, master) in macros.items():
        if master not in memories:
            continue
        pin = next(pin for pin, direction in lefs[master]["pins"].items() if direction == "INPUT")
        rect = lefs[master]["rects"][pin]
        local = (rect[1] + rect[3]) / 2
        y = box[3] - local if orient in FLIPPED else box[1] + local
        error = (y - offset) / pitch
        if abs(error - round(error)) > 0.01:
            faults.append(f"{name}: pin {pin} at y {y:.4f} is off the M4 tracks")
    report.check("macros on track", faults, "signal pins on the M4 track grid")


def check_keepouts(report, settings, design, lefs, shape, macros):
    width, height, notch = shape
    _, cells = boxes(design, lefs)
    depth = float(settings["CHANNEL_OPEN_DEPTH"])
    channel = float(settings["MACRO_CHANNEL"])
    strip = float(settings["MIN_STRIP"])
    halo = float(settings["MACRO_HALO"])
    regions = []
    names = sorted(macros)
    for left in names:
        for right in names:
            a, a_orient, _ = macros[left]
            b, b_orient, _ = macros[right]
            low, high = max(a[1], b[1]), min(a[3], b[3])
            if abs(b[0] - a[2] - channel) > 1e-3 or high <= low:
                continue
            if a_orient not in PINS_RIGHT or b_orient in PINS_RIGHT:
                continue
            if a_orient in FLIPPED:
                regions.append((f"channel beside {left}", (a[2], low + depth, b[0], high)))
            else:
                regions.append((f"channel beside {left}", (a[2], low, b[0], high - depth)))
    row_a = [box for box, _, master in macros.values() if master == settings["DELAY_MACRO"] and abs(box[3] - height) < 0.05]
    if row_a and notch[0] - max(box[2] for box in row_a) > 1e-3 and notch != (width, height):
        east = max(box[2] for box in row_a)
        regions.append(("strip beside row A", (east, min(box[1] for box in row_a) + depth, notch[0], height)))
    edges = [(0, 0, 0, height), (width, 0, width, notch[1]), (notch[0], notch[1], notch[0], height),
             (0, 0, width, 0), (0, height, notch[0], height), (notch[0], notch[1], width, notch[1])]
    solids = [item[0] for item in macros.values()]
    # Rows run east to west, so a band between two macro rows keeps its taps however low it is.
    open_band = settings.get("FLOORPLAN_OPEN_BAND") == "yes"
    for index, a in enumerate(solids):
        for b in solids[index + 1:]:
            for first, second in ((a, b), (b, a)):
                gap = second[0] - first[2]
                if 1e-3 < gap < strip - 1e-3 and min(first[3], second[3]) > max(first[1], second[1]):
                    regions.append(("narrow strip", (first[2], max(first[1], second[1]), second[0], min(first[3], second[3]))))
                if open_band:
                    continue
                gap = second[1] - first[3]
                if 1e-3 < gap < strip - 1e-3 and min(first[2], second[2]) > max(first[0], second[0]):
                    regions.append(("narrow strip", (max(first[0], second[0]), first[3], min(first[2], second[2]), second[1])))
        for x1, y1, x2, y2 in edges:
            if x1 == x2 and min(a[3], y2) > max(a[1], y1):
                for near, far in ((a[0], x1), (a[2], x1)):
                    if 1e-3 < abs(near - far) < strip - 1e-3:
                        regions.append(("narrow strip", (min(near, far), max(a[1], y1), max(near, far), min(a[3], y2))))
            if y1 == y2 and min(a[2], x2) > max(a[0], x1):
                for near, far in ((a[1], y1), (a[3], y1)):
                    if 1e-3 < abs(near - far) < strip - 1e-3:
                        regions.append(("narrow strip", (max(a[0], x1), min(near, far), min(a[2], x2), max(near, far))))
    faults = []
    for name, box in cells.items():
        if not inside_l(box, width, height, notch):
            faults.append(f"{name} lies outside the L")
            continue
        for label, region in regions:
            if overlaps(box, region, -1e-6):
                faults.append(f"{name} in the {label}")
                break
        for solid in solids:
            if overlaps(box, solid, halo - 1e-3):
                faults.append(f"{name} within {halo} um of a macro")
                break
    notch_text = " of" if notch == (width, height) else " of the notch,"
    report.check("keep-outs", faults, f"{len(cells)} cells clear{notch_text} {len(regions)} channel and strip regions and macro halos")


def check_pins(report, settings, design, shape, macros):
    width, height, notch = shape
    west_low = max((box[3] for box, _, _ in macros.values() if box[1] < 1e-6), default=0)
    west_high = min((box[1] for box, _, _ in macros.values() if box[0] < 1e-6 and box[1] > 1e-6), default=height)
    south_high = min((box[0] for box, _, master in macros.values() if box[1] < 1e-6 and master == settings["DELAY_MACRO"]), default=width)
    west = settings["WEST_PORTS"].split()
    south = settings["SOUTH_PORTS"].split()
    north = (settings.get("NORTH_PORTS") or "").split()
    faults = []
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if pin["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        base = name.split("[")[0]
        if layer_number(pin["layer"]) > TOP_SIGNAL_LAYER or layer_number(pin["layer"]) < 1:
            faults.append(f"{name} on {pin['layer']}")
        if abs(x - notch[0]) < 1e-3 and y > notch[1] or abs(y - notch[1]) < 1e-3 and x > notch[0]:
            faults.append(f"{name} on the notch")
        elif any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in north):
            if abs(y - height) > 0.1:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the north edge")
        elif any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in west):
            if x > 0.1 or not west_low <= y <= west_high:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the west edge between the rows")
        elif any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in south):
            if y > 0.1 or not 0 <= x <= south_high:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the south edge west of row B")
        else:
            faults.append(f"{name} has no side")
    sides = f"north edge {' '.join(north)}, " if north else ""
    report.check("pins", faults, f"{sides}west edge {west_low:.1f} to {west_high:.1f} um, south edge to {south_high:.1f} um, none on the notch, M1 to M7")


def check_layers(report, settings, design):
    faults = []
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        low, high = settings[key].split("-")
        if layer_number(high) > TOP_SIGNAL_LAYER:
            faults.append(f"{key} reaches {high}")
    for key in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
        for layer in settings[key].split():
            if layer_number(layer) > TOP_SIGNAL_LAYER:
                faults.append(f"{key} holds {layer}")
    for layer in sorted(design["net_layers"]):
        if layer_number(layer) > TOP_SIGNAL_LAYER:
            faults.append(f"signal wiring on {layer}")
    report.check("routing layers", faults, f"signals {settings['SIGNAL_LAYERS']}, clocks {settings['CLOCK_LAYERS']}, M8 and M9 for supply only")


class Netlist:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.pin_net = {}
        self.driver = {}
        for net, members in design["nets"].items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                    self.driver[net] = (inst, pin)
                elif inst != "PIN" and self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        if inst == "PIN":
            return "PORT"
        return self.lefs.get(self.master(inst), {}).get("pins", {}).get(pin, "")

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, [])
                if inst != "PIN" and self.direction(inst, pin) == "INPUT"]

    def is_buffer(self, inst):
        return re.match(r"(BUF|INV|HB|CKINV)", self.master(inst)) is not None

    def is_scan_flop(self, inst):
        return self.master(inst).startswith("SDFH")

    def clock_root(self, net, seen=None):
        source = self.driver.get(net)
        if source is None:
            return None
        inst, pin = source
        if inst == "PIN":
            return pin
        master = self.master(inst)
        for input_pin in ("CLK", "A"):
            if (master.startswith("ICG") or self.is_buffer(inst)) and (inst, input_pin) in self.pin_net:
                return self.clock_root(self.pin_net[(inst, input_pin)])
        return None

    def next_scan(self, net):
        """Scan flops and ports reached from a net through buffers and inverters, with the inversions."""
        found, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"].get(net, []):
                if inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("net") == net and pin.startswith(self.scan_out):
                        found.append(("PIN", pin, inversions))
                elif pin == "SI" and self.is_scan_flop(inst):
                    found.append((inst, pin, inversions))
                elif self.direction(inst, pin) == "INPUT" and self.is_buffer(inst):
                    output = self.pin_net.get((inst, "Y"))
                    if output:
                        frontier.append((output, inversions + ("INV" in self.master(inst))))
        return found

    def reaches_data(self, net, target, levels=3):
        # repair buffers and inverters count as no level
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, level = frontier.pop()
            if (current, level) in seen or level >= levels:
                continue
            seen.add((current, level))
            for inst, pin in self.loads(current):
                if inst == target and pin == "D":
                    return True
                if self.is_scan_flop(inst):
                    continue
                step = 0 if self.is_buffer(inst) else 1
                frontier.extend((self.pin_net[(inst, out)], level + step) for out, direction in
                                self.lefs[self.master(inst)]["pins"].items()
                                if direction == "OUTPUT" and (inst, out) in self.pin_net)
        return False


def check_chains(report, settings, design, lefs, chains_file):
    netlist = Netlist(design, lefs)
    netlist.scan_out = settings["SCAN_OUT"]
    count = int(settings["SCAN_CHAINS"])
    clocks = settings["CLOCK_PORTS"].split()
    first_stage = settings["SYNC_FIRST_STAGE"]
    faults = []
    flops = {name for name, item in design["components"].items() if item["master"].startswith("SDFH")}
    plain = sorted(name for name, item in design["components"].items()
                   if re.match(r"(DFF|DHL|DLL)", item["master"]) and not item["master"].startswith("DFFASR"))
    faults += [f"{name} is a functional flop outside the scan chains" for name in plain]
    visited = set()
    chains = []
    for index in range(count):
        port = f"{settings['SCAN_IN']}[{index}]"
        net = design["pins"].get(port, {}).get("net")
        order, inversions = [], 0
        while net is not None:
            following = netlist.next_scan(net)
            if len(following) != 1:
                faults.append(f"chain {index}: {len(following)} scan inputs after {order[-1] if order else port}")
                break
            inst, pin, inverted = following[0]
            inversions += inverted
            if inst == "PIN":
                if pin != f"{settings['SCAN_OUT']}[{index}]":
                    faults.append(f"chain {index} ends at {pin}")
                break
            if inst in visited:
                faults.append(f"chain {index} meets {inst} again")
                break
            visited.add(inst)
            order.append(inst)
            inversions += 1
            net = netlist.pin_net.get((inst, "QN"))
        chains.append(order)
        if not order:
            faults.append(f"chain {index} holds no flops")
            continue
        domains = {netlist.clock_root(netlist.pin_net.get((inst, "CLK"))) for inst in order}
        if len(domains) != 1 or not domains <= set(clocks):
            faults.append(f"chain {index} spans clocks {sorted(str(domain) for domain in domains)}")
        for current, following in zip(order, order[1:] + [None]):
            if first_stage not in current:
                continue
            if following is None:
                faults.append(f"chain {index} ends on the first stage {current}")
            elif not netlist.reaches_data(netlist.pin_net[(current, "QN")], following):
                faults.append(f"chain {index}: {current} is not followed by its second stage")
    missing = flops - visited
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    by_clock = defaultdict(list)
    for order in chains:
        if order:
            by_clock[netlist.clock_root(netlist.pin_net.get((order[0], "CLK")))].append(len(order))
    for clock, lengths in by_clock.items():
        if max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
            faults.append(f"{clock} chains range from {min(lengths)} to {max(lengths)} flops")
    if chains_file:
        listed = []
        with open(chains_file) as handle:
            for line in handle:
                if line.startswith("chain"):
                    listed.append([])
                elif line.strip():
                    listed[-1].append(clean(line.strip()))
        if listed != chains:
            faults.append(f"{chains_file} differs from the stitched chains")
    summary = ", ".join(f"{clock} {len(lengths)} x {min(lengths)} to {max(lengths)}" for clock, lengths in sorted(by_clock.items()))
    report.check("scan chains", faults, f"{sum(map(len, chains))} flops in {len(chains)} chains ({summary})")


def block_contents(netlist, lefs):
    """Macro and cell area of a block's synthesized netlist."""
    macro_area = cell_area = 0.0
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = lefs.get(match.group(1))
            if master is None:
                sys.exit(f"FAIL floorplan: {netlist} uses {match.group(1)}, which no LEF defines")
            area = master["size"][0] * master["size"][1]
            if master["class"].startswith("BLOCK"):
                macro_area += area
            else:
                cell_area += area
    if macro_area + cell_area == 0:
        sys.exit(f"FAIL floorplan: no cells in {netlist}")
    return macro_area, cell_area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", action="append", help="make file of settings, in order (flow/config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed and stitched design")
    parser.add_argument("--chains", help="chain listing of the stitching stage")
    parser.add_argument("--record-starting-utilization", action="store_true",
                        help="report the starting utilization without judging it, for a layout in a kept outline")
    parser.add_argument("--record-placed-utilization", action="store_true",
                        help="report the placed utilization without judging it, for a block sized by its cell density")
    parser.add_argument("--block-contents", action="append", default=[],
                        help="MASTER=NETLIST, a hardened block counted by its synthesized cells and macros")
    args = parser.parse_args()

    settings = read_settings(args.config or ["flow/config.mk"])
    lefs = read_lefs([settings["TECH_LEF"]] + settings["CELL_LEFS"].split() + settings["MACRO_LEFS"].split())
    report = Report()

    contents = {}
    for item in args.block_contents:
        master, _, netlist = item.partition("=")
        contents[master] = block_contents(netlist, lefs)
        print(f"{master} counted as its contents: {contents[master][0]:.0f} um2 of macros, {contents[master][1]:.0f} um2 of cells")

    floorplan = read_def(args.floorplan)
    check_outline(report, settings, floorplan, lefs, placed=False, record_start=args.record_starting_utilization,
                  contents=contents)

    placed = read_def(args.placed)
    shape = check_outline(report, settings, placed, lefs, placed=True, record_placed=args.record_placed_utilization)
    if shape:
        macros = check_macros(report, settings, placed, lefs, shape)
        check_keepouts(report, settings, placed, lefs, shape, macros)
        check_pins(report, settings, placed, shape, macros)
    check_layers(report, settings, placed)
    check_chains(report, settings, placed, lefs, args.chains)

    print(f"{report.failed} failed" if report.failed else "floorplan and scan targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
