#!/usr/bin/env python3
"""Point sources of a top's IR run on its M9 straps, at the chip grid's via pitch, as TOML."""

import argparse
import re
import sys


def straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for net_text in re.split(r"\n\s*- ", section)[1:]:
        net = net_text.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", net_text):
            if x1 not in ("*", x0):
                continue
            centre = int(x0) / units
            found.setdefault(net, set()).add(centre)
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="via pitch of the chip grid along a strap (um)")
    parser.add_argument("--start", nargs=2, metavar=("VDD", "VSS"), type=float, default=(12.45, 32.45),
                        help="first point on a VDD and on a VSS strap (um)")
    arguments = parser.parse_args()
    die, found = straps(arguments.def_path, arguments.layer)
    if set(found) != {"VDD", "VSS"} or not all(found.values()):
        print(f"ir_sources: {arguments.def_path} has no vertical {arguments.layer} straps of VDD and VSS", file=sys.stderr)
        return 1
    print(f"# written by scripts/ir_sources.py from {arguments.def_path}: every vertical {arguments.layer} strap,")
    print(f"# a point every {arguments.pitch:g} um, VDD from y = {arguments.start[0]:g} and VSS from y = {arguments.start[1]:g}")
    for net, start in zip(("VDD", "VSS"), arguments.start):
        print(f"sources.{net} = [")
        for x in sorted(found[net]):
            points = []
            y = start
            while y < die[3]:
                points.append(f'["{arguments.layer}", {x:.2f}, {y:.2f}]')
                y += arguments.pitch
            print("  " + ", ".join(points) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
