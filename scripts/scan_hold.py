#!/usr/bin/env python3
"""Hold cells on the scan inputs of one level's layout."""

import argparse
import sys

from check_cells import Netlist
from layout_reader import load_level, stage_def

SCAN_FLOP = "SDFH"


def is_hold(name):
    # hold repair names its cells hold*, and a few of them end up as plain buffers, so the name
    # and not the master tells them apart
    return name.startswith("hold")


def scan_hold_cells(layout):
    """Hold cells whose output reaches the SI pin of a scan flop through hold cells alone, all hold
    cells, and the scan flops."""
    netlist = Netlist(layout)
    inputs = {}
    for (master, pin), direction in netlist.directions.items():
        if direction == "INPUT":
            inputs.setdefault(master, []).append(pin)

    flops = [name for name, (master, *_) in layout.cells.items() if master.startswith(SCAN_FLOP)]
    if not flops:
        raise OSError(f"{layout.def_path} has no {SCAN_FLOP} scan flop")

    # walk back from each scan input while a hold cell drives the net
    found = set()
    for flop in flops:
        net = netlist.net_of.get((flop, "SI"))
        while net is not None:
            driver = netlist.driver(net)
            if driver is None or not is_hold(driver[0]) or driver[0] in found:
                break
            found.add(driver[0])
            pins = inputs.get(netlist.master(driver[0]), [])
            if len(pins) != 1:
                raise OSError(f"hold cell {driver[0]} ({netlist.master(driver[0])}) has {len(pins)} inputs, not one")
            net = netlist.net_of.get((driver[0], pins[0]))

    total = sum(1 for name in layout.cells if is_hold(name))
    return len(found), total, len(flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow", help="settings folder of the stepping, such as flow/b0")
    arguments = parser.parse_args()

    layout = load_level(arguments.level, stage_def(arguments.level, arguments.stage, arguments.build), arguments.build,
                        flow=arguments.flow)
    on_scan, total, flops = scan_hold_cells(layout)
    print(f"{arguments.level}: {on_scan} of {total} hold cells on the scan inputs of {flops} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
