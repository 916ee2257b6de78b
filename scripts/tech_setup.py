#!/usr/bin/env python3
"""Derive the run-time technology views of the ASAP7 kit under build/tech."""

import argparse
import gzip
import os
import re
import shutil
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
VTS = ("LVT", "SLVT", "RVT")
VT_SUFFIX = {"LVT": "L", "SLVT": "SL", "RVT": "R"}
FAMILIES = (
    ("AO", "211120"),
    ("INVBUF", "220122"),
    ("OA", "211120"),
    ("SEQ", "220123"),
    ("SIMPLE", "211120"),
)
MACROS = ("fakeram7_2048x39", "fakeram_256x64", "fakeram_256x128")

# cells withdrawn by the kit update, without the Vt suffix
BANNED = ("XOR2xp5", "XNOR2xp5", "AOI333xp33", "OAI333xp33")

# capacitance factors of the kit update
CAP_FACTOR = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.15, 5: 1.15, 6: 1.15, 7: 1.15}
SIGNAL_LAYERS = range(2, 8)
CLOCK_LAYERS = range(4, 8)

# flow-wide barred cells: the platform's own list, plus the flops that have no scan twin
DONT_USE = ("*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*", "DFFHQx4_*", "DFFLQx4_*")


def fresh(target, *sources):
    if not target.exists():
        return False
    made = target.stat().st_mtime
    return all(made >= Path(source).stat().st_mtime for source in sources)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", encoding="ascii") as handle:
        return handle.read()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    scratch = path.with_name(path.name + ".part")
    scratch.write_text(text, encoding="ascii")
    os.replace(scratch, path)


def write_list(path, items):
    write_text(path, "".join(f"{item}\n" for item in items))


def group_end(text, opening):
    """Index just past the brace that closes the group opened at text[opening]."""
    depth = 0
    position = opening
    length = len(text)
    while position < length:
        char = text[position]
        if char == '"':
            position = text.index('"', position + 1)
        elif text.startswith("/*", position):
            position = text.index("*/", position + 2) + 1
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError("unbalanced Liberty group")


def remove_groups(text, pattern):
    """Remove every group whose header matches pattern, with its own line."""
    pieces = []
    start = 0
    removed = []
    for match in re.finditer(pattern, text):
        if match.start() < start:
            continue
        line_start = text.rfind("\n", 0, match.start()) + 1
        end = group_end(text, match.end() - 1)
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip():
            line_end = end
        pieces.append(text[start:line_start])
        removed.append(match.group(0))
        start = line_end
    pieces.append(text[start:])
    return "".join(pieces), removed


def kit_library(lib_dir, family, date, vt, corner):
    name = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{date}.lib"
    plain = lib_dir / name
    packed = lib_dir / (name + ".gz")
    if plain.exists():
        return plain
    if packed.exists():
        return packed
    sys.exit(f"tech_setup: {name} is missing from {lib_dir}")


def unpacked(source, out_dir):
    if source.suffix != ".gz":
        return source
    target = out_dir / "lib" / source.stem
    if not fresh(target, source):
        write_text(target, read_text(source))
    return target


def cell_libraries(lib_dir, out_dir):
    """{(corner, vt): [paths]} of plain Liberty files, in the platform's order."""
    libraries = {}
    for corner in CORNERS:
        for vt in VTS:
            libraries[corner, vt] = [
                unpacked(kit_library(lib_dir, family, date, vt, corner), out_dir)
                for family, date in FAMILIES
            ]
    return libraries


def corner_lists(libraries, out_dir):
    for corner in CORNERS:
        for vt in VTS:
            write_list(out_dir / f"{corner}_{vt}.libs", libraries[corner, vt])
        write_list(out_dir / f"{corner}.libs", [path for vt in VTS for path in libraries[corner, vt]])


def macro_views(lib_dir, out_dir):
    """Copies of the SRAM views without internal power and leakage."""
    views = []
    for name in MACROS:
        source = lib_dir / f"{name}.lib"
        if not source.exists():
            sys.exit(f"tech_setup: {source} is missing")
        text = read_text(source)

        corners = re.findall(r"operating_conditions\s*\(\s*([^)\s]+)\s*\)", text)
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text).group(1)
        siblings = sorted(path.name for path in lib_dir.glob(f"{name}*.lib*") if path != source)
        if len(corners) != 1 or siblings:
            sys.exit(f"tech_setup: {name} has views {corners} {siblings}; revisit the typical-only derate")
        print(f"tech_setup: {name} has one typical view ({corners[0]}, {voltage} V), used at every corner")

        text, powers = remove_groups(text, r"\binternal_power\s*\(\s*\)\s*\{")
        text, leaks = re.subn(r"(?m)^(\s*cell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0.0", text)
        if not powers or leaks != 1 or "internal_power" in text:
            sys.exit(f"tech_setup: {name}: unexpected power groups ({len(powers)} internal, {leaks} leakage)")

        target = out_dir / "macros" / f"{name}.lib"
        write_text(target, text)
        views.append(target)
    write_list(out_dir / "macros.libs", views)


def restricted_libraries(libraries, out_dir):
    """Copies of the cell libraries without the withdrawn cells, and their lists."""
    eco_dir = out_dir / "eco"
    banned_names = []
    for vt in VTS:
        wanted = sorted(f"{cell}_ASAP7_75t_{VT_SUFFIX[vt]}" for cell in BANNED)
        banned_names += wanted
        pattern = rf"\bcell\s*\(\s*\"?({'|'.join(wanted)})\"?\s*\)\s*\{{"
        for corner in CORNERS:
            found = set()
            paths = []
            for path in libraries[corner, vt]:
                text = path.read_text(encoding="ascii")
                hits = set(re.findall(pattern, text))
                if not hits:
                    paths.append(path)
                    continue
                found |= hits
                target = eco_dir / "lib" / path.name
                if not fresh(target, path):
                    text, removed = remove_groups(text, pattern)
                    if len(removed) != len(hits) or re.search(pattern, text):
                        sys.exit(f"tech_setup: {path.name}: withdrawn cells left behind")
                    write_text(target, text)
                paths.append(target)
            missing = set(wanted) - found
            if missing:
                sys.exit(f"tech_setup: {corner} {vt} lacks the withdrawn cells {sorted(missing)}")
            write_list(eco_dir / f"{corner}_{vt}.libs", paths)
        print(f"tech_setup: removed {', '.join(wanted)} from every {vt} corner")
    for corner in CORNERS:
        merged = []
        for vt in VTS:
            merged += (eco_dir / f"{corner}_{vt}.libs").read_text().split()
        write_list(eco_dir / f"{corner}.libs", merged)
    write_list(eco_dir / "banned.txt", banned_names)


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def extraction_rules(platform, out_dir):
    """OpenRCX rules with the coupling and fringe capacitance of M1 to M7 raised."""
    source = platform / "rcx_patterns.rules"
    metal = None
    kind = None
    in_table = False
    lines = []
    changed = 0
    for line in source.read_text(encoding="ascii").splitlines():
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            kind = words[2]
        elif words[:1] == ["DIST"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and kind != "RESOVER" and metal in CAP_FACTOR:
            # distance, coupling, fringe, resistance
            if len(words) != 4:
                sys.exit(f"tech_setup: unexpected rule line '{line}'")
            factor = CAP_FACTOR[metal]
            line = " ".join([words[0], scaled(words[1], factor), scaled(words[2], factor), words[3]])
            changed += 1
        lines.append(line)
    if not changed:
        sys.exit("tech_setup: no capacitance table found in the extraction rules")
    write_text(out_dir / "eco" / "rcx_patterns.rules", "\n".join(lines) + "\n")
    print(f"tech_setup: raised capacitance in {changed} extraction table rows")


def layer_rc(platform, out_dir):
    """setRC.tcl with the same capacitance factors, for estimates before extraction."""
    source = platform / "setRC.tcl"
    text = source.read_text(encoding="ascii")
    layer_pattern = r"set_layer_rc -layer M(\d) -resistance (\S+) -capacitance (\S+)"
    layers = {int(level): float(cap) for level, _, cap in re.findall(layer_pattern, text)}
    if set(layers) != set(CAP_FACTOR):
        sys.exit(f"tech_setup: setRC.tcl has layers {sorted(layers)}")

    def mean_factor(levels):
        before = sum(layers[level] for level in levels)
        after = sum(layers[level] * CAP_FACTOR[level] for level in levels)
        return after / before

    factors = {"signal": mean_factor(SIGNAL_LAYERS), "clock": mean_factor(CLOCK_LAYERS)}

    def layer_line(match):
        level = int(match.group(1))
        return (f"set_layer_rc -layer M{level} -resistance {match.group(2)} "
                f"-capacitance {scaled(match.group(3), CAP_FACTOR[level])}")

    def wire_line(match):
        return (f"set_wire_rc -{match.group(1)} -resistance {match.group(2)} "
                f"-capacitance {scaled(match.group(3), factors[match.group(1)])}")

    text = re.sub(layer_pattern, layer_line, text)
    text, wires = re.subn(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", wire_line, text)
    if wires != 2:
        sys.exit("tech_setup: setRC.tcl has no signal and clock wire values")
    lines = [line for line in text.splitlines() if not line.startswith("#")]
    lines.insert(0, f"# signal wires x{factors['signal']:.4f} (M2 to M7), clock wires x{factors['clock']:.4f} (M4 to M7)")
    write_text(out_dir / "eco" / "setRC.tcl", "\n".join(lines) + "\n")
    print(f"tech_setup: wire capacitance x{factors['signal']:.4f} for signals, x{factors['clock']:.4f} for clocks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", default="build/tech")
    args = parser.parse_args()

    platform = Path(args.flow_home) / "platforms" / "asap7"
    lib_dir = platform / "lib" / "NLDM"
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    libraries = cell_libraries(lib_dir, out_dir)
    corner_lists(libraries, out_dir)
    macro_views(lib_dir, out_dir)
    write_list(out_dir / "dont_use.txt", DONT_USE)

    restricted_libraries(libraries, out_dir)
    extraction_rules(platform, out_dir)
    layer_rc(platform, out_dir)

    (out_dir / "stamp").touch()


if __name__ == "__main__":
    main()
