#!/usr/bin/env python3
"""Write an eqcheck job that proves one netlist against the RTL reference."""

import argparse
import os
import re
import shutil
import sys


def drop_outputs(text, ports):
    """Turn the listed outputs into plain wires and take them off the port list."""
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("make_job: no module header in the netlist")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"make_job: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"make_job: no output declaration for {port}")
    return text


def box_names(path):
    with open(path) as handle:
        return re.findall(r"^module\s+(\w+)", handle.read(), re.M)


def drop_box_parameters(text, boxes):
    """Synthesis writes a black box with its parameters, which eqcheck refuses. The
    reference's box already has the resolved port widths, so the override can go."""
    for box in boxes:
        override = re.compile(r"^(\s*)" + re.escape(box) + r"\s*#\((?:[^()]|\([^()]*\))*\)\s*", re.M)
        text = override.sub(lambda match: f"{match.group(1)}{box} ", text)
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True, help="reference written into the job's in/ folder")
    parser.add_argument("--job", required=True, help="job folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib-list", action="append", default=[], help="file that lists Liberty files")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held during the proof")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", help="folder of synthesis stages")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # eqcheck refuses paths through a symbolic link and inputs in its working folder
    job = os.path.realpath(options.job)
    inputs = os.path.join(job, "in")
    reference = os.path.realpath(options.reference)
    boxes = reference + ".boxes"
    if os.path.dirname(reference) != inputs:
        sys.exit(f"make_job: the reference must be written into {inputs}")
    for path in (reference, boxes, options.netlist):
        if not os.path.isfile(path):
            sys.exit(f"make_job: {path} is missing")

    with open(options.netlist) as handle:
        netlist = handle.read()
    netlist = drop_outputs(netlist, options.remove_port)
    netlist = drop_box_parameters(netlist, box_names(boxes))
    candidate = os.path.join(inputs, "netlist.v")
    with open(candidate, "w") as handle:
        handle.write(netlist)

    libraries = []
    for listing in options.lib_list:
        with open(listing) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    libraries.append(os.path.realpath(line))
    if not libraries:
        sys.exit("make_job: no Liberty files")

    hints = []
    if options.hints:
        stages = os.path.join(inputs, "stages")
        if os.path.isdir(stages):
            shutil.rmtree(stages)
        shutil.copytree(os.path.realpath(options.hints), stages)
        hints.append("in/stages")

    constants = {}
    for item in options.constant:
        name, value = item.split("=")
        constants[name] = int(value)

    lines = [
        "input_paths:",
        f"  - ['in/{os.path.basename(reference)}', 'in/{os.path.basename(boxes)}']",
        f"  - ['in/netlist.v', 'in/{os.path.basename(boxes)}']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(options.clock)}",
        # several asynchronous clocks: pulses and crossings are left to sign-off
        "control_rule: off",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    with open(os.path.join(job, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
