#!/usr/bin/env python3
"""Timing models of a release against flat timing of the block at a small top, corner by corner."""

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
TOP = "model_check_top"
INSTANCE = "u_rvb"
REGISTER = "DFFHQNx1_ASAP7_75t_L"
SESSIONS = ("model", "flat")


def port_clocks(sdc):
    """Port bits and their clock, from the input and output delays of the block's constraints."""
    clocks = {}
    pattern = re.compile(r"^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$")
    kept = []
    wanted = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_case_analysis",
              "set_timing_derate")
    with open(sdc) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                direction, clock, port = match.groups()
                previous = clocks.setdefault(port, (direction, clock))
                if previous != (direction, clock):
                    raise SystemExit(f"model check: {port} has delays on {previous[1]} and {clock} in {sdc}")
            elif line.startswith(wanted):
                kept.append(line.rstrip("\n"))
    return clocks, kept


def clock_ports(kept):
    found = {}
    for line in kept:
        match = re.match(r"create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def netlist_ports(netlist, design):
    """Ports of the block's netlist in order, as (name, direction, width), and the bits that carry a signal."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find(f"module {design} ")
    if start < 0:
        raise SystemExit(f"model check: {netlist} has no module {design}")
    body = text[start:text.find("endmodule", start)]
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        width = int(high) - int(low) + 1 if high else 0
        ports.append((name, direction, width))

    # Each instance with its cell and its connections. The kit names buffer, inverter and
    # tie outputs Y, H and L, which is all that the trace below needs.
    drivers = {}
    loaded = set()
    for cell, connections in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\((.*?)\);", body, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", connections):
            if pin in ("Y", "H", "L", "Q", "QN", "CON", "SN"):
                drivers[net] = (cell, dict(re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", connections)))
            else:
                loaded.add(net)

    def constant(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            cell, pins = drivers[net]
            if cell.startswith("TIE"):
                return True
            if not re.match(r"(BUF|HB\dx|INV)", cell) or "A" not in pins:
                return False
            net = pins["A"]
        return net not in drivers

    used = set()
    for name, direction, width in ports:
        for bit in bits(name, width):
            if direction == "input" and bit in loaded:
                used.add(bit)
            if direction == "output" and not constant(bit):
                used.add(bit)
    return ports, used


def read_list(path):
    """Liberty files of a list, one a line, as the flow's lists are written."""
    files = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            files.append(str(pathlib.Path(line).resolve()))
    return files


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)] if width else [name]


def flat_name(bit):
    return bit.replace("[", "_").replace("]", "")


def write_top(folder, design, ports, clocks, used):
    """The top netlist: a kit register at every used port that has a port clock, every other port brought out."""
    top_ports = []
    declarations = []
    registers = []
    connections = []
    measured = []
    for name, direction, width in ports:
        port_bits = bits(name, width)
        clocked = [bit for bit in port_bits if bit in clocks and bit in used]
        if not clocked:
            top_ports.append(name)
            declarations.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
            connections.append(f"    .{name}({name})")
            continue
        nets = []
        for bit in reversed(port_bits):
            net = flat_name(bit)
            nets.append(net)
            if bit not in clocked:
                declarations.append(f"  wire {net};")
                continue
            clock = clocks[bit][1]
            declarations.append(f"  wire {net};")
            if direction == "input":
                register = f"launch_{net}"
                registers.append(f"  {REGISTER} {register} (.CLK({clock}), .D(), .QN({net}));")
            else:
                register = f"capture_{net}"
                registers.append(f"  {REGISTER} {register} (.CLK({clock}), .D({net}), .QN());")
            measured.append((bit, direction, clock, register))
        joined = ", ".join(nets)
        connections.append(f"    .{name}({{{joined}}})" if width else f"    .{name}({nets[0]})")

    with open(folder / "top.v", "w") as handle:
        handle.write(f"module {TOP} ({', '.join(top_ports)});\n")
        handle.write("\n".join(declarations) + "\n\n")
        handle.write("\n".join(registers) + "\n\n")
        handle.write(f"  {design} {INSTANCE} (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")
    with open(folder / "ports.tsv", "w") as handle:
        handle.write("port\tdirection\tclock\tregister\n")
        for row in sorted(measured):
            handle.write("\t".join(row) + "\n")
    return sorted(measured)


def write_boundary_parasitics(spef, folder, measured, clock_loads):
    """The block's port nets joined to the top's pins, written as nets of the top.

    Read with -path alone, a port net keeps its wires but is not joined to the top's driver or
    load, so the timer drops its wire delay. Couplings become ground capacitance, as the timer
    takes them anyway.
    """
    top_pins = {}
    for bit, direction, _, register in measured:
        if direction == "input":
            top_pins[bit] = (flat_name(bit), f"{register}:QN", "O")
        else:
            top_pins[bit] = (flat_name(bit), f"{register}:D", "I")
    names = {}
    drivers = set()
    section = "header"
    written = 0
    with open(spef) as source, open(folder / "boundary.spef", "w") as target:
        for line in source:
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*DESIGN "):
                    target.write(f'*DESIGN "{TOP}"\n')
                else:
                    target.write(line)
                continue
            if section == "names" and not line.startswith("*D_NET"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                continue
            section = "nets"
            if not line.startswith("*D_NET"):
                continue
            lines = [line]
            for item in source:
                lines.append(item)
                if item.startswith("*END"):
                    break
            ports = [item.split()[1] for item in lines if item.startswith("*P ")]
            if not ports or any(port not in top_pins and port not in clock_loads for port in ports):
                continue
            own = lines[0].split()[1]
            net = top_pins[ports[0]][0] if ports[0] in top_pins else ports[0]
            text, net_drivers = boundary_net(lines, own, net, ports, names, top_pins, clock_loads)
            target.write(text)
            drivers.update(net_drivers)
            written += 1
    return written, drivers


def boundary_net(lines, own, net, ports, names, top_pins, clock_loads):
    def node(token):
        if token in top_pins:
            return top_pins[token][1]
        if token in clock_loads:
            return token
        head, _, tail = token.partition(":")
        if head == own:
            return f"{net}:{tail}"
        return f"{INSTANCE}/{names.get(head, head)}:{tail}"

    # the net's own nodes, to tell which end of a coupling is this net's
    mine = set()
    section = ""
    for item in lines[1:]:
        words = item.split()
        if words and words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CONN" and len(words) > 1:
            mine.add(words[1])
        elif section == "*CAP" and len(words) == 3 or section == "*RES" and len(words) == 4:
            mine.update(words[1:3] if section == "*RES" else words[1:2])

    section = ""
    connections = []
    ground = {}
    resistors = []
    for item in lines[1:]:
        words = item.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section == "*CONN" and words[0] == "*P" and words[1] in top_pins:
            connections.append(f"*I {top_pins[words[1]][1]} {top_pins[words[1]][2]}")
        elif section == "*CONN" and words[0] == "*P":
            # a clock port: the top's registers hang on the port itself
            connections.append(f"*P {words[1]} I")
            for pin in clock_loads[words[1]]:
                connections.append(f"*I {pin} I")
                resistors.append((words[1], pin, 0.001))
                ground.setdefault(pin, 0.0)
        elif section == "*CONN":
            connections.append(" ".join([words[0], node(words[1])] + words[2:]))
        elif section == "*CAP" and len(words) == 3:
            ground[node(words[1])] = ground.get(node(words[1]), 0.0) + float(words[2])
        elif section == "*CAP" and len(words) == 4:
            end = words[1] if words[1] in mine else words[2]
            ground[node(end)] = ground.get(node(end), 0.0) + float(words[3])
        elif section == "*RES" and len(words) == 4:
            resistors.append((node(words[1]), node(words[2]), float(words[3])))
    text = [f"\n*D_NET {net} {sum(ground.values()):.6g}", "*CONN", *connections, "*CAP"]
    text += [f"{index} {name} {value:.6g}" for index, (name, value) in enumerate(ground.items(), 1)]
    text.append("*RES")
    text += [f"{index} {first} {second} {value:.6g}" for index, (first, second, value) in enumerate(resistors, 1)]
    text.append("*END\n")
    drivers = ["/".join(entry.split()[1].replace("\\", "").rpartition(":")[::2]) for entry in connections
               if entry.split()[2:3] == ["O"]]
    return "\n".join(text), drivers


def write_constraints(folder, kept):
    """Clocks, uncertainty, case analysis and derates as the block was timed; derates of cells
    that only the flat session holds go to a file of their own."""
    common = [line for line in kept if "get_lib_cells" not in line]
    cells = [line for line in kept if "get_lib_cells" in line]
    (folder / "top.sdc").write_text("\n".join(common) + "\n")
    (folder / "flat.sdc").write_text("\n".join(cells) + "\n")


def run_session(executable, environment, folder, session):
    log = folder / f"{session}.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run([executable, "-no_init", "-exit", str(SCRIPT)],
                                env=dict(environment, MODEL_CHECK_SESSION=session, MODEL_CHECK_FOLDER=str(folder)),
                                stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    table = folder / f"{session}.tsv"
    text = log.read_text(errors="replace")
    if result.returncode != 0 or f"model check {session}: done" not in text:
        return None, seconds, f"the session did not finish (see {log})"

    # Flat timing is only complete where every port net carries its wires.
    if session == "flat":
        partial = re.search(r"Found (\d+) partially unannotated drivers", text)
        listing = re.search(r"Found \d+ unannotated drivers\.\n((?: \S+\n)*)", text)
        if not partial or not listing:
            return None, seconds, f"no parasitic annotation report in {log}"
        drivers = set((folder / "port_drivers.txt").read_text().split())
        bare = drivers & set(listing.group(1).split())
        if int(partial.group(1)) or bare:
            return None, seconds, (f"{len(bare)} port nets without parasitics and {partial.group(1)} partly "
                                   f"annotated drivers (see {log})")
    rows = {}
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            try:
                slack = float(row["slack_ps"]) if row["slack_ps"] else None
            except ValueError:
                return None, seconds, f"unreadable slack '{row['slack_ps']}' in {table}"
            rows[(row["port"], row["check"])] = (slack, row)
    return rows, seconds, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="name of the release in the report")
    parser.add_argument("--views", required=True, type=pathlib.Path, help="the release's hand-off folder")
    parser.add_argument("--design", default="becrux_rvb")
    parser.add_argument("--libraries", required=True, type=pathlib.Path,
                        help="folder of the release's CORNER.libs lists")
    parser.add_argument("--macros", required=True, type=pathlib.Path, help="list of the macros' Liberty files")
    parser.add_argument("--lefs", nargs="+", required=True, type=pathlib.Path,
                        help="technology and cell LEFs, which the router links against")
    parser.add_argument("--macro-lefs", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--model", action="append", default=[],
                        help="CORNER=LIB, a model to check in place of the release's own")
    parser.add_argument("--bound-ps", type=float, required=True,
                        help="largest optimism of a model against flat timing")
    parser.add_argument("--executable", default=os.environ.get("OPENROAD_EXE", "openroad"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads shared by the sessions that run together")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    views = args.views.resolve()
    stem = views / args.design
    models = {corner: stem.parent / f"{args.design}_{corner}.lib" for corner in args.corners}
    for item in args.model:
        corner, path = item.split("=", 1)
        models[corner] = pathlib.Path(path).resolve()
    needed = [stem.with_suffix(".v"), stem.with_suffix(".lef"), pathlib.Path(f"{stem}_func.sdc"), args.macros,
              *args.lefs, *args.macro_lefs]
    for corner in args.corners:
        needed += [models[corner], pathlib.Path(f"{stem}_{corner}.spef"), args.libraries / f"{corner}.libs"]
    missing = [str(path) for path in needed if not path.exists()]
    if missing:
        print(f"MODEL CHECK {args.release}: FAIL, missing {' '.join(missing)}")
        return 1

    clocks, kept = port_clocks(f"{stem}_func.sdc")
    ports, used = netlist_ports(stem.with_suffix(".v"), args.design)
    args.out.mkdir(parents=True, exist_ok=True)
    runs = []
    for corner in args.corners:
        folder = args.out / corner
        folder.mkdir(exist_ok=True)
        measured = write_top(folder, args.design, ports, clocks, used)
        write_constraints(folder, kept)
        clock_loads = {port: [f"{register}:CLK" for _, _, clock, register in measured if clock == name]
                       for name, port in clock_ports(kept).items()}
        joined, drivers = write_boundary_parasitics(f"{stem}_{corner}.spef", folder, measured, clock_loads)
        (folder / "port_drivers.txt").write_text("\n".join(sorted(drivers)) + "\n")
        if joined != len(measured) + len(clock_loads):
            print(f"MODEL CHECK {args.release}: FAIL, {corner}: {joined} port nets joined to the top, "
                  f"expected {len(measured) + len(clock_loads)}")
            return 1
        environment = dict(os.environ, MODEL_CHECK_TOP=TOP, MODEL_CHECK_INSTANCE=INSTANCE,
                           MODEL_CHECK_MODEL=str(models[corner]), MODEL_CHECK_NETLIST=str(stem.with_suffix(".v")),
                           MODEL_CHECK_SPEF=f"{stem}_{corner}.spef",
                           MODEL_CHECK_THREADS=str(max(1, args.threads // args.jobs)))
        for session in SESSIONS:
            libraries = read_list(args.libraries / f"{corner}.libs")
            lefs = [str(path.resolve()) for path in args.lefs]
            if session == "flat":
                libraries += read_list(args.macros)
                lefs += [str(path.resolve()) for path in args.macro_lefs]
            else:
                lefs.append(str(stem.with_suffix(".lef")))
            runs.append((corner, session, folder, dict(environment, MODEL_CHECK_LIBS=" ".join(libraries),
                                                       MODEL_CHECK_LEFS=" ".join(lefs))))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = [pool.submit(run_session, args.executable, environment, folder, session)
                   for corner, session, folder, environment in runs]
        results = {(corner, session): future.result() for (corner, session, _, _), future in zip(runs, futures)}

    inputs = sum(direction == "input" for _, direction, _, _ in measured)
    clocked_unused = sorted(bit for bit in clocks if bit not in used)
    print(f"{args.release}: {inputs} inputs and {len(measured) - inputs} outputs with a top register; "
          f"{len(clocked_unused)} ports with a port clock are not used by the netlist")
    failures = 0
    worst = {}
    rows_out = []
    for corner in args.corners:
        sessions = {session: results[(corner, session)] for session in SESSIONS}
        times = ", ".join(f"{session} {seconds:.0f} s" for session, (_, seconds, _) in sessions.items())
        broken = [f"{session}: {reason}" for session, (rows, _, reason) in sessions.items() if rows is None]
        if broken:
            print(f"{args.release} {corner}: FAIL, {'; '.join(broken)} ({times})")
            failures += 1
            continue
        model, flat = sessions["model"][0], sessions["flat"][0]
        optimistic = 0
        unmatched = []
        for port, direction, clock, _ in measured:
            row = [port, corner, clock]
            result = "ok"
            differences = []
            for check in ("setup", "hold"):
                if (port, check) not in model or (port, check) not in flat:
                    print(f"{args.release} {corner}: FAIL, {port} {check} missing from a session's report")
                    failures += 1
                    result = "missing"
                    differences.append(None)
                    row += ["", ""]
                    continue
                model_slack = model[(port, check)][0]
                flat_slack = flat[(port, check)][0]
                row += ["" if model_slack is None else f"{model_slack:.1f}",
                        "" if flat_slack is None else f"{flat_slack:.1f}"]
                # A used port without a path in either session has nothing to compare, so it fails too.
                if model_slack is None or flat_slack is None:
                    found = [session for session, slack in (("model", model_slack), ("flat", flat_slack)) if slack is not None]
                    unmatched.append(f"{port} {check}: a path in {found[0] if found else 'neither session'}")
                    result = "no path"
                    differences.append(None)
                    continue
                # positive: the model promises more slack than the block has
                difference = model_slack - flat_slack
                differences.append(difference)
                key = (corner, check)
                if key not in worst or difference > worst[key][0]:
                    worst[key] = (difference, port)
                if difference > args.bound_ps and result == "ok":
                    result = "optimistic"
            row += ["" if value is None else f"{value:.1f}" for value in differences]
            row.append(result)
            optimistic += result == "optimistic"
            rows_out.append(row)
        status = "FAIL" if optimistic or unmatched else "pass"
        failures += bool(optimistic or unmatched)
        setup_worst = worst.get((corner, "setup"), (float("nan"), "-"))
        hold_worst = worst.get((corner, "hold"), (float("nan"), "-"))
        print(f"{args.release} {corner}: {status}, {len(measured)} ports, {optimistic} optimistic by more than "
              f"{args.bound_ps:g} ps, {len(unmatched)} checks without a path in both sessions; "
              f"worst setup difference {setup_worst[0]:+.1f} ps at {setup_worst[1]}, "
              f"worst hold difference {hold_worst[0]:+.1f} ps at {hold_worst[1]} ({times})")
        for item in unmatched[:10]:
            print(f"  {item}")

    table = args.out.parent / f"{args.release}.tsv"
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["port", "corner", "clock", "setup_model_ps", "setup_flat_ps", "hold_model_ps",
                         "hold_flat_ps", "setup_difference_ps", "hold_difference_ps", "result"])
        writer.writerows(rows_out)
    verdict = "FAIL" if failures else "PASS"
    print(f"MODEL CHECK {args.release}: {verdict}, corners {' '.join(args.corners)}, bound {args.bound_ps:g} ps "
          f"(model slack minus flat slack), table {table}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
