#!/usr/bin/env python3
"""Placed cells of one level's layout by kind and cell family, with the hold cells on scan inputs and the clock sinks behind gates."""

import argparse
import re
import sys
from collections import Counter

from check_cells import Netlist
from layout_reader import load_level, stage_def
from power_breakdown import LEVELS, STANDARD_CELL, classify, markdown_table, rst_table, text_table
from scan_hold import scan_hold_cells

KINDS = ("SRAMs", "partitions", "clock network and gates", "scan flops", "plain flops", "spare cells", "logic",
         "tie cells", "hold cells", "repair buffers", "spine and port buffers", "fill", "taps")


def kind_of(name, master):
    kind = classify(name, master)
    if kind == "registers":
        return "scan flops" if master.startswith("SDF") else "plain flops"
    if kind == "fill and taps":
        return "taps" if master.startswith("TAPCELL") else "fill"
    if kind == "partition":
        return "partitions"
    return kind


def family_of(master):
    if not STANDARD_CELL.search(master):
        return master
    return re.sub(r"x(p\d+|\d+(p\d+)?)[a-z]*$", "", STANDARD_CELL.sub("", master))


def clock_paths(layout, netlist):
    """Cells that drive a clock pin through buffers, inverters and clock gates, and the clock sinks behind a gate."""
    drivers = set()
    behind_gate = Counter()
    sinks = Counter()
    gated = {}

    def upstream(net, seen):
        # whether an ICG lies between this net and the port, adding every driver on the way
        if net in gated:
            return gated[net]
        result = False
        driver = netlist.driver(net)
        if driver and driver[0] != "PIN" and net not in seen:
            instance = driver[0]
            master = netlist.master(instance)
            drivers.add(instance)
            if master.startswith("ICG"):
                result = True
                upstream(netlist.net_of.get((instance, "CLK")), seen | {net})
            elif master in layout.pass_through:
                result = upstream(netlist.net_of.get((instance, layout.pass_through[master][0])), seen | {net})
        gated[net] = result
        return result

    for net, connections in layout.nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance in layout.blocks and pin.endswith("clk") and not STANDARD_CELL.search(netlist.master(instance)):
                kind = "partition clock pins" if netlist.master(instance) in LEVELS else "SRAM clock pins"
            elif pin == "CLK":
                kind = "ICG clock pins" if netlist.master(instance).startswith("ICG") else "flop clock pins"
            else:
                continue
            sinks[kind] += 1
            if upstream(net, frozenset()):
                behind_gate[kind] += 1
    return drivers, sinks, behind_gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", help="layout DEF (default BUILD/LEVEL/final.def)")
    parser.add_argument("--build", default="build", help="build folder that holds the partitions' abstracts")
    parser.add_argument("--flow", default="flow", help="settings folder of the stepping, such as flow/b0")
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--rst", action="store_true", help="reStructuredText list tables")
    style.add_argument("--markdown", action="store_true", help="Markdown tables")
    arguments = parser.parse_args()
    table = rst_table if arguments.rst else markdown_table if arguments.markdown else text_table
    def_path = arguments.def_path or stage_def(arguments.level, "final", arguments.build)

    try:
        layout = load_level(arguments.level, def_path, arguments.build, liberty=True, flow=arguments.flow)
        netlist = Netlist(layout)
    except (OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    def area(master):
        width, height = layout.sizes[master]
        return width * height

    kinds = {kind: [0, 0.0] for kind in KINDS}
    families = {}
    members = {kind: [] for kind in KINDS}
    for name, (master, *_) in layout.components.items():
        kind = kind_of(name, master)
        kinds[kind][0] += 1
        kinds[kind][1] += area(master)
        members[kind].append(name)
        family = families.setdefault((kind, family_of(master)), [0, 0.0])
        family[0] += 1
        family[1] += area(master)

    # the share leaves fill and taps out, as the other cell figures of the project do
    placed = sum(values[1] for kind, values in kinds.items() if kind not in ("fill", "taps", "SRAMs", "partitions"))
    rows = []
    for kind in KINDS:
        count, total = kinds[kind]
        share = f"{100 * total / placed:.1f}%" if kind not in ("fill", "taps", "SRAMs", "partitions") and placed else ""
        rows.append([kind, f"{count:,}", f"{total:,.1f}", share])
    rows.append(["all", f"{sum(values[0] for values in kinds.values()):,}",
                 f"{sum(values[1] for values in kinds.values()):,.1f}", ""])
    print(table(f"{arguments.level}: cells of {def_path} by kind",
                ["Kind", "Cells", "Area (um2)", "Share of cell area"], rows))

    rows = [[kind, f"``{family}``" if arguments.rst else family, f"{count:,}", f"{total:,.1f}"]
            for kind in KINDS
            for (owner, family), (count, total) in sorted(families.items(), key=lambda item: -item[1][1])
            if owner == kind]
    print(table(f"{arguments.level}: cells by kind and family", ["Kind", "Family", "Cells", "Area (um2)"], rows))

    try:
        on_scan, holds, scan_flops = scan_hold_cells(layout)
    except OSError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    print(f"Hold cells on scan inputs: {on_scan:,} of {holds:,} hold cells, on the scan inputs of {scan_flops:,} scan flops.\n")

    # the clock class is given by names, so hold it to the connections
    drivers, sinks, behind_gate = clock_paths(layout, netlist)
    outside = sorted(name for name in drivers if kind_of(name, layout.components[name][0]) != "clock network and gates")
    unused = sorted(name for name in members["clock network and gates"] if name not in drivers)
    rows = [[kind, f"{sinks[kind]:,}", f"{behind_gate[kind]:,}"] for kind in sorted(sinks)]
    print(table(f"{arguments.level}: clock sinks", ["Sink", "Pins", "Behind a clock gate"], rows))
    print(f"Cells on clock paths outside the clock class: {len(outside)}" + (f", such as {outside[0]}" if outside else "")
          + f". Clock class cells on no clock path: {len(unused)}" + (f", such as {unused[0]}" if unused else "") + ".")
    return 1 if outside or unused else 0


if __name__ == "__main__":
    sys.exit(main())
