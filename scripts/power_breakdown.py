#!/usr/bin/env python3
"""Power of each level's sign-off run by class of cell, the block with every copy of a partition, and the registers by RTL group."""

import argparse
import json
import os
import re
import sys
import tomllib

LEVELS = ("rri_bank", "rri_repack", "rri")
CLASSES = ("SRAMs", "clock network and gates", "registers", "spare cells", "logic", "tie cells",
           "hold cells", "repair buffers", "spine and port buffers", "fill and taps")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLOP = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)")
# clock tree buffers and loads, and the clock gate wrappers with whatever cells they hold
CLOCK_NAME = re.compile(r"^(clkbuf|clkinv|clkload)_|(^|\.)(u_icg|u_gate|clock_gate\w*)(\.|$)")
HOLD_NAME = re.compile(r"^hold\d+$")
REPAIR_NAME = re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d+$")
PORT_NAME = re.compile(r"^((input|output|partition_buffer)\d+|scan_out_(buffer|gate)_\d+)$")
CLOCK_ACTIVITY = re.compile(r'^set "::so::activity\((.+)\.CLK\)" \{(\S+) (\S+)\}$')
CLOCK_PARTS = ("clock gates", "buffers behind clock gates", "leaf buffers of the clock ports", "other buffers of the clock ports")
GROUPS_SHOWN = 15
# instance groups of the block table: the distribution's buffers by the names that the top's flow gives them
SPINE_NAME = re.compile(r"^(spine_root|spine_pair|spine_pin)\d+$")


def classify(name, master):
    """The class of one instance, or "partition" for a hardened level placed in this one."""
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    if master in LEVELS:
        return "partition"
    if not STANDARD_CELL.search(master):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_NAME.search(name) or master.startswith("ICG"):
        return "clock network and gates"
    if FLOP.match(master):
        return "registers"
    if HOLD_NAME.match(name):
        return "hold cells"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if PORT_NAME.match(name):
        return "spine and port buffers"
    if master.startswith("TIE"):
        return "tie cells"
    return "logic"


def clock_part(name, master):
    """Clock tree buffers are named after the net they drive, and a gated clock net has no name of its own."""
    if master.startswith("ICG") or not name.startswith("clk"):
        return "clock gates"
    if re.search(r"__\d+_$", name):
        return "buffers behind clock gates"
    return "leaf buffers of the clock ports" if name.startswith("clkbuf_leaf_") else "other buffers of the clock ports"


def register_group(name):
    """u_port.req_data[7]$_DFF_P_ reads u_port.req_data, and generate indices above the bit become [*]."""
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def instance_group_of(name, kind):
    """Registers by RTL group, the distribution's buffers by their kind, every other cell by its class."""
    if kind == "registers":
        return f"registers {register_group(name)}"
    spine = SPINE_NAME.match(name)
    if spine:
        return f"distribution {spine.group(1)} buffers"
    if kind == "clock network and gates":
        return "clock tree and gates"
    return kind


class Level:
    def __init__(self, level, folder, suffix, config):
        self.level = level
        self.run = f"{folder}/{level}{suffix}"
        self.classes = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
        self.groups = {}
        self.members = {}
        self.clock = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in CLOCK_PARTS}
        self.copies = {}
        self.spare_flops = [0, 0.0]
        self.instance_groups = {}

        # the sign-off command adds power.macro_mw to each copy of a macro after it writes the table
        settings_path = f"{config}/{level}{suffix}.toml"
        if not os.path.exists(settings_path):
            raise OSError(f"{settings_path} is missing")
        settings = tomllib.load(open(settings_path, "rb"))
        added = settings.get("power", {}).get("macro_mw", {})
        if not isinstance(added, dict):
            raise ValueError(f"{settings_path}: power.macro_mw is not a table of cells")

        table = f"{self.run}/power/instances.tsv"
        if not os.path.exists(table):
            raise OSError(f"{table} is missing")
        with open(table) as file:
            header = file.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                raise ValueError(f"{table}:1 is not the expected header: {' '.join(header)}")
            for number, line in enumerate(file, start=2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    name, master = fields[:2]
                    internal, switching, leakage, total = (1e3 * float(value) for value in fields[2:])
                except ValueError:
                    raise ValueError(f"{table}:{number} does not read: {line.rstrip()[:100]}") from None
                if not name or not master:
                    raise ValueError(f"{table}:{number} lacks an instance or a cell: {line.rstrip()[:100]}")

                kind = classify(name, master)
                if kind == "partition":
                    self.copies[master] = self.copies.get(master, 0) + 1
                    continue
                if master in added:
                    internal += added[master]
                    total += added[master]
                row = self.classes[kind]
                for index, value in enumerate((1, internal, switching, leakage, total)):
                    row[index] += value
                instance_group = instance_group_of(name, kind)
                entry = self.instance_groups.setdefault(instance_group, [0, 0.0, 0.0, 0.0, 0.0])
                for index, value in enumerate((1, internal, switching, leakage, total)):
                    entry[index] += value

                if kind == "clock network and gates":
                    part = self.clock[clock_part(name, master)]
                    for index, value in enumerate((1, internal, switching, leakage, total)):
                        part[index] += value
                if kind == "registers":
                    group = self.groups.setdefault(register_group(name), [0, 0.0, 0.0, 0.0, 0.0])
                    self.members.setdefault(register_group(name), []).append(name)
                    for index, value in enumerate((1, internal, switching, leakage, total)):
                        group[index] += value
                elif kind == "spare cells" and FLOP.match(master):
                    self.spare_flops[0] += 1
                    self.spare_flops[1] += internal

        # clock pin toggles of every register, as the simulator counted them behind any clock gate
        activity = f"{self.run}/activity/activity.tcl"
        if not os.path.exists(activity):
            raise OSError(f"{activity} is missing")
        toggles = {}
        with open(activity) as file:
            for number, line in enumerate(file, start=1):
                if ".CLK)" not in line:
                    continue
                match = CLOCK_ACTIVITY.match(line)
                if not match:
                    raise ValueError(f"{activity}:{number} does not read: {line.rstrip()[:100]}")
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
        for group, members in self.members.items():
            missing = [name for name in members if name not in toggles]
            if missing:
                raise ValueError(f"{activity} gives no clock activity for {missing[0]}")
            self.groups[group].append(sum(toggles[name] for name in members) / len(members) / 2e6)

        report_path = f"{self.run}/report.json"
        if not os.path.exists(report_path):
            raise OSError(f"{report_path} is missing")
        figures = json.load(open(report_path)).get("figures", {})
        if not isinstance(figures.get("power_mw"), (int, float)):
            raise ValueError(f"{report_path} has no power_mw")
        self.signoff_mw = figures["power_mw"]
        self.signoff_macro_mw = figures.get("macro_power_mw", 0.0)

    def total(self):
        return [sum(row[index] for row in self.classes.values()) for index in range(5)]

    def clock_only_uw(self):
        """Internal power of a spare flop, whose D is tied and whose clock is never gated."""
        count, internal = self.spare_flops
        return 1e3 * internal / count if count else None


def text_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(lines) + "\n"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def markdown_table(title, header, rows):
    lines = [f"**{title}**", "", "| " + " | ".join(header) + " |",
             "|" + "|".join(["---"] + ["---:"] * (len(header) - 1)) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines) + "\n"


def power_row(label, values):
    count, internal, switching, leakage, total = values
    return [label, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--runs", required=True, help="folder of the sign-off runs, one LEVEL+SUFFIX folder each")
    parser.add_argument("--suffix", default="", help="_a1 for the runs of stepping A1, empty for A0")
    parser.add_argument("--config", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--groups", type=int, default=GROUPS_SHOWN, help="register groups shown per level")
    parser.add_argument("--block-groups", type=int, default=0,
                        help="also list this many instance groups of most power over the block, each copy counted")
    style = parser.add_mutually_exclusive_group()
    style.add_argument("--rst", action="store_true", help="reStructuredText list tables")
    style.add_argument("--markdown", action="store_true", help="Markdown tables")
    arguments = parser.parse_args()
    table = rst_table if arguments.rst else markdown_table if arguments.markdown else text_table

    unknown = [level for level in arguments.levels if level not in LEVELS]
    if unknown:
        print(f"error: no such level: {' '.join(unknown)}", file=sys.stderr)
        return 1
    levels = {}
    for level in arguments.levels:
        try:
            levels[level] = Level(level, arguments.runs, arguments.suffix, arguments.config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1

    failures = 0
    header = ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)"]
    for level, result in levels.items():
        rows = [power_row(kind, result.classes[kind]) for kind in CLASSES]
        rows.append(power_row("level", result.total()))
        print(table(f"{level}{arguments.suffix}: power at TT with the workload", header, rows))

        rows = [power_row(part, result.clock[part]) for part in CLOCK_PARTS]
        print(table(f"{level}{arguments.suffix}: clock network by part", ["Part"] + header[1:], rows))

        # the top's table holds its partitions at zero, and its sign-off figure adds their own runs
        own = result.total()[4]
        expected = result.signoff_mw - (result.signoff_macro_mw if result.copies else 0.0)
        if abs(own - expected) > 0.005:
            print(f"error: {level}: classes sum to {own:.3f} mW, the sign-off report gives {expected:.3f} mW",
                  file=sys.stderr)
            failures += 1

        groups = sorted(result.groups.items(), key=lambda item: -item[1][4])[:arguments.groups]
        rows = []
        for name, (count, internal, switching, leakage, total, clock) in groups:
            rows.append([f"``{name}``" if arguments.rst else name, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}",
                         f"{total:.3f}", f"{1e3 * total / count:.3f}", f"{1e3 * internal / count:.3f}", f"{clock:.0f}"])
        print(table(f"{level}{arguments.suffix}: registers by RTL group, the {len(rows)} of most power",
                    ["Register group", "Flops", "Internal (mW)", "Switching (mW)", "Total (mW)",
                     "Total per flop (uW)", "Internal per flop (uW)", "Clock (MHz)"], rows))
        reference = result.clock_only_uw()
        if reference:
            print(f"The {result.spare_flops[0]} spare flops, whose D is tied and whose clock is never gated, take "
                  f"{reference:.3f} uW of internal power each.\n")

    # block: the top's own cells and each copy of a partition at the figure of its own run
    if "rri" in levels:
        top = levels["rri"]
        missing = [master for master in top.copies if master not in levels]
        if missing:
            print(f"error: the block needs the run of {' '.join(missing)}", file=sys.stderr)
            return 1
        block = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in CLASSES}
        for level, copies in [("rri", 1)] + sorted(top.copies.items()):
            for kind in CLASSES:
                for index in range(5):
                    block[kind][index] += copies * levels[level].classes[kind][index]
        rows = [power_row(kind, block[kind]) for kind in CLASSES]
        total = [sum(row[index] for row in block.values()) for index in range(5)]
        rows.append(power_row("block", total))
        listing = ", ".join(f"{copies} x {master}" for master, copies in sorted(top.copies.items()))
        print(table(f"rri{arguments.suffix}: block power at TT with the workload (the top's own cells, {listing})",
                    header, rows))
        levels_rows = [power_row(f"{level} x {copies}", [copies * value for value in levels[level].total()])
                       for level, copies in [("rri", 1)] + sorted(top.copies.items())]
        levels_rows.append(power_row("block", total))
        print(table(f"rri{arguments.suffix}: block power by level", ["Level"] + header[1:], levels_rows))
        if arguments.block_groups:
            merged = []
            for level, copies in [("rri", 1)] + sorted(top.copies.items()):
                for group, values in levels[level].instance_groups.items():
                    merged.append((f"{level}: {group}", copies, [copies * value for value in values]))
            merged.sort(key=lambda item: -item[2][4])
            rows = []
            for label, copies, values in merged[:arguments.block_groups]:
                label = f"{label} (x {copies})" if copies > 1 else label
                rows.append(power_row(label, values))
            print(table(f"rri{arguments.suffix}: the {len(rows)} instance groups of most power over the block",
                        ["Group"] + header[1:], rows))
        if abs(total[4] - top.signoff_mw) > 0.005:
            print(f"error: the block sums to {total[4]:.3f} mW, the top's sign-off report gives {top.signoff_mw:.3f} mW",
                  file=sys.stderr)
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
