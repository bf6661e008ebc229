#!/usr/bin/env python3
"""Prepare the netlist and write the job file of an eqcheck run."""

import argparse
import os
import re
import sys


def strip_ports(text, top, ports):
    """Turn the named outputs of module top into plain wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"eqcheck_job: module {top} not found in the netlist")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def quoted(value):
    return "'" + str(value).replace("'", "''") + "'"


def flow_list(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference written by gatesyn ref")
    parser.add_argument("--netlist", required=True, help="netlist to be checked")
    parser.add_argument("--candidate", required=True, help="where the stripped copy of the netlist goes")
    parser.add_argument("--remove-port", action="append", default=[], dest="remove_ports")
    parser.add_argument("--lib", action="append", default=[], dest="libs")
    parser.add_argument("--clock", action="append", default=[], dest="clocks")
    parser.add_argument("--constant", action="append", default=[], dest="constants", help="NAME=0|1")
    parser.add_argument("--control-rule", choices=["on", "off"], help="written only when given")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, required=True, help="wall clock budget in seconds")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    text = strip_ports(text, args.top, args.remove_ports)
    with open(args.candidate, "w") as copy:
        copy.write(text)

    # the checker takes paths relative to its working folder, which holds the job file
    work = os.path.dirname(os.path.abspath(args.job))

    def local(path):
        return os.path.relpath(os.path.abspath(path), work)

    boxes = local(args.reference + ".boxes")
    constants = {}
    for item in args.constants:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            sys.exit(f"eqcheck_job: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        f"  - {flow_list([local(args.reference), boxes])}",
        f"  - {flow_list([local(args.candidate), boxes])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {flow_list(os.path.realpath(lib) for lib in args.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {flow_list(args.clocks)}",
    ]
    if args.control_rule:
        lines.append(f"control_rule: {args.control_rule}")
    lines += [
        "constants: {" + ", ".join(f"{quoted(name)}: {value}" for name, value in constants.items()) + "}",
        f"hints: {flow_list(local(hint) for hint in args.hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {quoted(local(args.report))}",
        f"log_file: {quoted(local(args.log))}",
    ]
    with open(args.job, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
