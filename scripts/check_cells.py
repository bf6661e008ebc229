#!/usr/bin/env python3
"""SLVT share and spare clusters of each level's layout, with the record of spare cells used and left."""

import argparse
import math
import os
import re
import sys
from collections import Counter

import bars
from layout_reader import Report, area_of, centre_of, load_level, stage_def

# a cluster as the specification asks for it, with an AO22x1 and a second inverter for the MUX2
# that ASAP7 lacks, and a tie cell for the inputs
CLUSTER = Counter({"TIELOx1": 1, "INVx1": 2, "NAND2x1": 1, "NOR2x1": 1, "AOI21x1": 1, "AO22x1": 1, "SDFHx1": 1})


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[(macro, pin)] = words[1]
            elif words[:2] == ["END", macro]:
                macro = pin = None
    return directions


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.directions = read_directions(layout.lefs)
        self.net_of = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def master(self, instance):
        return self.layout.components.get(instance, ("",))[0]

    def direction(self, instance, pin):
        if instance == "PIN":
            # an input port drives its net into the level
            return "OUTPUT" if self.layout.port_directions.get(pin) == "INPUT" else "INPUT"
        return self.directions.get((self.master(instance), pin), "")

    def driver(self, net):
        for instance, pin in self.layout.nets.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def source(self, net):
        """Follow buffers and inverters back from a net to the port or cell that drives it."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            driver = self.driver(net)
            cell = driver and self.layout.pass_through.get(self.master(driver[0]))
            if not cell:
                return driver
            net = self.net_of.get((driver[0], cell[0]))
        return None

    def loads(self, net, exclude):
        return [connection for connection in self.layout.nets.get(net, []) if connection != exclude]


def cell_type(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def check_slvt(layout, report):
    cells = [master for master, *_ in layout.cells.values()]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    report.item("slvt share", share <= bars.SLVT_SHARE, f"{100 * share:.1f}% ({slvt} of {len(cells)} cells)",
                f"at most {100 * bars.SLVT_SHARE:.0f}%")


def check_spares(layout, report, stepping):
    netlist = Netlist(layout)
    clusters = {}
    for name in layout.cells:
        match = re.match(r"spare_(\d+)_", name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    if not clusters:
        report.unmeasured("spare clusters", "no instance is named spare_N_*")
        return None

    spare_names = [name for members in clusters.values() for name in members]
    share = area_of(layout, spare_names) / area_of(layout, layout.cells)
    report.item("spare share", bars.SPARE_SHARE[0] <= share <= bars.SPARE_SHARE[1],
                f"{100 * share:.2f}% of the cell area in {len(clusters)} clusters",
                f"{100 * bars.SPARE_SHARE[0]:.0f}% to {100 * bars.SPARE_SHARE[1]:.0f}%")

    wrong_contents = []
    untied = []
    off_leaf = []
    off_chain = []
    used = Counter()
    total = Counter()
    for index, members in sorted(clusters.items()):
        types = Counter(cell_type(layout.cells[name][0]) for name in members)
        if types != CLUSTER:
            wrong_contents.append(index)
        for name in members:
            master = layout.cells[name][0]
            kind = cell_type(master)
            total[kind] += 1
            if kind.startswith("TIE"):
                continue
            inputs = [pin for (macro, pin), direction in netlist.directions.items() if macro == master and direction == "INPUT"]
            if kind.startswith("SDF"):
                inputs = ["D"]
            tied = all((source := netlist.source(netlist.net_of.get((name, pin)))) and
                       cell_type(netlist.master(source[0])).startswith("TIELO") for pin in inputs)
            outputs = [pin for (macro, pin), direction in netlist.directions.items()
                       if macro == master and direction == "OUTPUT" and not kind.startswith("SDF")]
            driving = any(netlist.loads(netlist.net_of.get((name, pin)), (name, pin)) for pin in outputs)
            if not tied or driving:
                used[kind] += 1
                if not tied:
                    untied.append(name)

            if kind.startswith("SDF"):
                clock = netlist.source(netlist.net_of.get((name, "CLK")))
                if clock != ("PIN", layout.settings.get("spare_clock", "ctrl_clk")):
                    off_leaf.append(name)
                enable = netlist.source(netlist.net_of.get((name, "SE")))
                scan_in = netlist.driver(netlist.net_of.get((name, "SI")))
                scan_out = netlist.loads(netlist.net_of.get((name, "QN")), (name, "QN"))
                if (enable != ("PIN", "scan_en") or scan_in is None or not scan_out
                        or cell_type(netlist.master(scan_in[0])).startswith("TIE")):
                    off_chain.append(name)

    report.item("spare cluster contents", not wrong_contents,
                f"{len(clusters) - len(wrong_contents)} of {len(clusters)} clusters whole"
                + (f", cluster {wrong_contents[0]} differs" if wrong_contents else ""),
                "tie, 2 INV, NAND2, NOR2, AOI21, AO22x1, scan flop")
    # B0, W and W1 are laid out again with spares of their own, so they stand tied as in A0
    if stepping in ("a0", "b0", "w", "w1"):
        report.item("spare inputs tied", not untied,
                    f"{len(untied)} spare cells off their tie" + (f", such as {untied[0]}" if untied else ""),
                    f"none in {stepping.upper()}")
    else:
        # the metal change takes its gates off the ties, so A1 counts them without a bar
        cells = sum(count for kind, count in total.items() if not kind.startswith("TIE"))
        report.info("spare cells in use", f"{sum(used.values())} of {cells}, "
                    f"{len(untied)} off their tie" + (f", such as {untied[0]}" if untied else ""),
                    "the cells of the A1 changes")
    report.item("spare flops on a clock leaf", not off_leaf,
                f"{len(off_leaf)} of {len(clusters)} flops not clocked from the port through buffers and inverters alone"
                + (f", such as {off_leaf[0]}" if off_leaf else ""), "ungated ctrl_clk")
    report.item("spare flops on a scan chain", not off_chain,
                f"{len(off_chain)} of {len(clusters)} flops without scan enable, scan input or scan output"
                + (f", such as {off_chain[0]}" if off_chain else ""), "every flop")

    # reach, measured at every level and held where the level has a bar
    points = [centre_of(layout, name) for name in spare_names]
    reach = bars.SPARE_REACH_UM
    buckets = {}
    for x, y in points:
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
    worst = 0.0
    farthest = None
    far = 0
    for name in layout.cells:
        if re.match(r"spare_\d+_", name):
            continue
        x, y = centre_of(layout, name)
        column, row = int(x // reach), int(y // reach)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in buckets.get((column + dx, row + dy), [])]
        distance = min((math.hypot(x - px, y - py) for px, py in near), default=math.inf)
        if distance > reach:
            # beyond the neighbouring buckets only a full search gives the distance
            distance = min(math.hypot(x - px, y - py) for px, py in points)
        if distance > worst:
            worst, farthest = distance, name
        far += distance > reach
    figure = f"farthest cell {worst:.1f} um ({farthest})" + (f", {far} cells beyond {reach:g} um" if far else "")
    if layout.level in bars.SPARE_REACH_LEVELS:
        report.item("cell to spare cluster", not far, figure, f"at most {reach:g} um")
    else:
        report.info("cell to spare cluster", figure, "the specification sets no reach for this level")

    return len(clusters), total, used, share


def write_record(path, stage, stepping, rows):
    lines = ["Spare cells", "===========", "",
             f"Spare cells used and left at each level of stepping {stepping.upper()}, counted in the {stage} databases. "
             "Each of the four banks holds the same cells.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Clusters", "     - Spare cells", "     - Used", "     - Left", "     - Share of cell area"]
    for level, result in rows:
        if result is None:
            lines += [f"   * - ``{level}``", "     - not measured", "     -", "     -", "     -", "     -"]
            continue
        clusters, total, used, share = result
        cells = sum(total.values())
        spent = sum(used.values())
        lines += [f"   * - ``{level}``", f"     - {clusters}", f"     - {cells}", f"     - {spent}",
                  f"     - {cells - spent}", f"     - {100 * share:.2f}%"]
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as record:
        record.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--record", default="build/targets/spares.rst")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow", help="settings folder of the stepping, such as flow/b0")
    parser.add_argument("--stepping", choices=("a0", "a1", "b0", "w", "w1"), default="a0")
    arguments = parser.parse_args()

    failures = 0
    rows = []
    for level in arguments.levels:
        report = Report(level)
        result = None
        try:
            layout = load_level(level, stage_def(level, arguments.stage, arguments.build), arguments.build, liberty=True,
                                flow=arguments.flow)
            check_slvt(layout, report)
            result = check_spares(layout, report, arguments.stepping)
        except (OSError, KeyError, AttributeError, ZeroDivisionError) as error:
            report.unmeasured(f"cells at {arguments.stage}", str(error) or type(error).__name__)
        failures += report.failures
        rows.append((level, result))
    write_record(arguments.record, arguments.stage, arguments.stepping, rows)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
