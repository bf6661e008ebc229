#!/usr/bin/env python3
"""Hold a placed or routed DEF and its level's flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

import bars
from layout_reader import Report, box_of, load_level, tcl_dict, tcl_list

# half the manufacturing grid, in um, for comparisons of coordinates read back as floats
GRID_TOLERANCE = 0.0005

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def side_of(point, die):
    x, y = point
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(layout, report, stage):
    rows_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in layout.rows)
    cell_area = sum(layout.sizes[master][0] * layout.sizes[master][1] for master, *_ in layout.cells.values())
    utilization = cell_area / rows_area
    figure = f"{100 * utilization:.1f}% of {rows_area:.0f} um2 of rows"
    start = bars.UTILIZATION_START.get(layout.level)
    if start is None:
        report.info("utilization", figure, "the specification sets no start for this level")
        return
    low, high = start - bars.UTILIZATION_BELOW, start + bars.UTILIZATION_ABOVE[stage]
    report.item("utilization", low <= utilization <= high, figure,
                f"start {100 * start:.0f}%, accepted {100 * low:.0f}% to {100 * high:.0f}% {'routed' if stage == 'final' else 'placed'}")
    setting = float(layout.settings.get("utilization", "nan"))
    report.item("floorplan utilization setting", abs(setting - start) < 1e-6, f"{setting:g}", f"the start, {start:g}")


def check_macros(layout, report):
    allowed = tcl_list(layout.settings.get("macro_orientations", ""))
    halo = float(layout.settings.get("macro_halo", "0"))
    boxes = {name: box_of(layout, name) for name in layout.blocks}
    faults = []
    for name, (master, x, y, orient) in layout.blocks.items():
        if ORIENTATIONS.get(orient, orient) not in allowed:
            faults.append(f"{name} is {ORIENTATIONS.get(orient, orient)}, allowed are {' '.join(allowed) or 'none'}")
        box = boxes[name]
        die = layout.die
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            faults.append(f"{name} leaves the die")
    names = sorted(boxes)
    for index, name in enumerate(names):
        box = boxes[name]
        for other in names[index + 1:]:
            other_box = boxes[other]
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"{name} and {other} overlap")
    if layout.blocks:
        report.item("macros", not faults, f"{len(layout.blocks)} macros" + (f", {len(faults)} faults: {faults[0]}" if faults else ""),
                    f"inside the die, apart, in {' '.join(allowed) or 'no orientation'}")

    # no standard cell in a macro or its halo
    intruders = []
    for name, (master, x, y, orient) in layout.components.items():
        if name in layout.blocks:
            continue
        cell = box_of(layout, name)
        for block, box in boxes.items():
            # a cell that abuts the halo is outside it; the tolerance is below the 1 nm grid
            if (cell[0] < box[2] + halo - GRID_TOLERANCE and box[0] - halo < cell[2] - GRID_TOLERANCE
                    and cell[1] < box[3] + halo - GRID_TOLERANCE and box[1] - halo < cell[3] - GRID_TOLERANCE):
                intruders.append((name, block))
                break
    if layout.blocks:
        report.item("macro keep-outs", not intruders,
                    f"{len(intruders)} cells in a macro or its halo" + (f", such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""),
                    f"none within {halo:g} um")


def check_pins(layout, report, limits):
    settings = layout.settings
    top_layer = limits.get("routing", {}).get("top_layer")
    signal_top = settings["signal_layers"].split("-")[1]
    if top_layer:
        report.item("signal routing layers", signal_top == top_layer, f"up to {signal_top}", f"up to {top_layer}")
    else:
        report.unmeasured("signal routing layers", f"signoff/{layout.level}.limits.toml has no routing.top_layer")

    layer_number = lambda layer: int(layer.lstrip("M"))
    sides = tcl_dict(settings["pin_sides"])
    misplaced = []
    supply = []
    count = 0
    for name, (point, layers, special) in layout.pins.items():
        if special:
            if settings.get("supply_pin_layer") and set(layers) != {settings["supply_pin_layer"]}:
                supply.append(f"{name} on {' '.join(sorted(set(layers)))}")
            continue
        count += 1
        if point is None:
            misplaced.append(f"{name} is not placed")
            continue
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name.split("[")[0], pattern.split("[")[0]) for pattern in patterns)]
        where = side_of((point[0] / layout.units, point[1] / layout.units), layout.die)
        if not wanted:
            misplaced.append(f"{name} has no side in the settings")
        elif where not in wanted:
            misplaced.append(f"{name} is on the {where} edge, not the {wanted[0]}")
        if top_layer and any(layer_number(layer) > layer_number(top_layer) for layer in layers):
            misplaced.append(f"{name} is on {' '.join(layers)}, above {top_layer}")
    report.item("pin sides and layers", not misplaced,
                f"{len(misplaced)} of {count} pins off their side or layer" + (f", such as {misplaced[0]}" if misplaced else ""),
                "sides of the settings, below the routing limit")
    if settings.get("supply_pin_layer"):
        report.item("supply pins", not supply, f"{len(supply)} supply pins off their layer" + (f", such as {supply[0]}" if supply else ""),
                    f"on {settings['supply_pin_layer']}")


class Chains:
    """Scan connections through the buffers and inverters that layout may put between two flops."""

    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.flops = {name for name, value in layout.cells.items() if value[0].startswith("SDFH")}

    def master(self, instance):
        return self.layout.components.get(instance, ("",))[0]

    def spread(self, net):
        """{net: inverters on the way} of the net and those that buffers and inverters behind it drive."""
        reached = {net: 0}
        queue = [net]
        for current in queue:
            for instance, pin in self.layout.nets.get(current, []):
                cell = self.layout.pass_through.get(self.master(instance))
                if not cell or pin != cell[0]:
                    continue
                following = self.net_of.get((instance, cell[1]))
                if following and following not in reached:
                    reached[following] = reached[current] + cell[2]
                    queue.append(following)
        return reached

    def is_and(self, instance):
        pins = self.layout.liberty.get(self.master(instance), {})
        inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 2 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", outputs[0][1])
        return outputs[0][0] if function in (f"{inputs[0]}*{inputs[1]}", f"{inputs[1]}*{inputs[0]}") else None

    def trace(self, port, enables):
        """Flops of one chain in order, its inversions, and the fault that ended it early."""
        net = self.net_of.get(("PIN", f"scan_in[{port}]"))
        members = []
        inversions = 0
        seen = set()
        while net is not None:
            reached = self.spread(net)
            following = [(instance, inverters) for each, inverters in reached.items()
                         for instance, pin in self.layout.nets.get(each, []) if pin == "SI" and instance in self.flops]
            if len(following) > 1:
                return members, inversions, f"forks after {len(members)} flops into {following[0][0]} and {following[1][0]}"
            if not following:
                break
            flop, inverters = following[0]
            if flop in seen:
                return members, inversions, f"loops back to {flop}"
            seen.add(flop)
            members.append(flop)
            inversions += inverters + 1
            net = self.net_of.get((flop, "QN"))
        if not members:
            return members, inversions, "reaches no flop"

        # the end: an AND with scan_en, then the scan output
        for each in (self.spread(net) if net else {}):
            for instance, pin in self.layout.nets.get(each, []):
                output = self.is_and(instance)
                if not output:
                    continue
                others = [other for other in self.layout.liberty[self.master(instance)] if other not in (pin, output)]
                if self.net_of.get((instance, others[0])) not in enables:
                    continue
                ends = self.spread(self.net_of.get((instance, output)))
                if any(("PIN", f"scan_out[{port}]") in self.layout.nets.get(end, []) for end in ends):
                    return members, inversions, None
        return members, inversions, (f"stops after {len(members)} flops at {members[-1]}, without reaching "
                                     f"scan_out[{port}] through an AND with scan_en")


def check_scan(layout, report, stepping=None):
    chains = Chains(layout)
    flops = {name for name, value in layout.cells.items() if re.match(r"(SDF|DFF|DHL|DLL)", value[0])}
    plain = sorted(flops - chains.flops)
    report.item("scan flops", not plain, f"{len(plain)} of {len(flops)} flops without scan" + (f", such as {plain[0]}" if plain else ""),
                "every flop")

    scan_enable = chains.net_of.get(("PIN", "scan_en"))
    enables = {net for net, inverters in chains.spread(scan_enable).items() if inverters % 2 == 0} if scan_enable else set()
    on_chain = {}
    domains = tcl_dict(layout.settings["scan_chains"])
    for clock, ports in domains.items():
        lengths = {}
        for port in (int(each) for each in ports):
            members, inversions, fault = chains.trace(port, enables)
            twice = [flop for flop in members if flop in on_chain]
            for flop in members:
                on_chain.setdefault(flop, port)
            if twice:
                fault = fault or f"shares {twice[0]} with chain {on_chain[twice[0]]}"
            if not fault and re.search(r"sync\.stage1", members[-1]):
                fault = f"ends on the synchronizer stage {members[-1]}"
            wanted = bars.chain_range(layout.level, port, stepping)
            figure = f"{len(members)} flops, {inversions} inversions"
            if wanted is None:
                report.unmeasured(f"scan chain {port}", f"{figure}, but no length is set for chain {port} of {layout.level}")
            elif fault:
                report.item(f"scan chain {port}", False, f"{figure}, {fault}", f"{wanted[0]} to {wanted[1]} flops")
            else:
                report.item(f"scan chain {port}", wanted[0] <= len(members) <= wanted[1], figure, f"{wanted[0]} to {wanted[1]} flops")
                lengths[port] = len(members)
        if len(ports) > 1:
            if len(lengths) < len(ports):
                report.unmeasured(f"scan balance {clock}", "a chain of the domain is broken")
            else:
                spread = max(lengths.values()) - min(lengths.values())
                report.item(f"scan balance {clock}", spread <= bars.CHAIN_IMBALANCE,
                            f"{min(lengths.values())} to {max(lengths.values())} flops on {len(lengths)} chains",
                            f"at most {bars.CHAIN_IMBALANCE} apart")

    off_chain = sorted(chains.flops - set(on_chain))
    report.item("scan flops on a chain", not off_chain,
                f"{len(chains.flops) - len(off_chain)} of {len(chains.flops)}" + (f", {off_chain[0]} on none" if off_chain else ""),
                "every scan flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", help="placed or routed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--routed", action="store_true", help="hold utilization to the band of a routed layout")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow", help="settings folder of the stepping, such as flow/b0")
    arguments = parser.parse_args()
    level = arguments.level
    def_path = arguments.def_path or f"{arguments.build}/{level}/place.def"

    report = Report(level)
    try:
        layout = load_level(level, def_path, arguments.build, liberty=True, flow=arguments.flow)
        limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))
    except (OSError, KeyError, AttributeError, tomllib.TOMLDecodeError) as error:
        report.unmeasured(f"layout {def_path}", str(error))
        return 1
    check_utilization(layout, report, "final" if arguments.routed else "place")
    check_macros(layout, report)
    check_pins(layout, report, limits)
    # the settings folder names the stepping, flow/w1 for W1, whose top has chains of its own length
    check_scan(layout, report, os.path.basename(os.path.normpath(arguments.flow)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
