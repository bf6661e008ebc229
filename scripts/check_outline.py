#!/usr/bin/env python3
"""Channels between partitions and pin order of one level's layout."""

import argparse
import re
import sys

import bars
from layout_reader import Report, box_of, common_file, load_level, read_tcl_settings, stage_def

# repack south edge quarters, west to east
BANK_QUARTERS = [0, 2, 3, 1]


def check_channels(layout, report, spine=True):
    boxes = {name: box_of(layout, name) for name in layout.blocks}
    if not boxes:
        report.unmeasured("partition channels", "the top holds no partition")
        return
    centre = (layout.core[0] + layout.core[2]) / 2
    names = sorted(boxes)
    widest = None
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if min(a[2], b[2]) > max(a[0], b[0]):
                gap, across = max(a[1], b[1]) - min(a[3], b[3]), (max(a[0], b[0]), min(a[2], b[2]))
                between = [box for box in boxes.values() if box not in (a, b)
                           and box[1] >= min(a[3], b[3]) and box[3] <= max(a[1], b[1])
                           and min(box[2], across[1]) > max(box[0], across[0])]
                kind = "north-south"
            elif min(a[3], b[3]) > max(a[1], b[1]):
                gap, across = max(a[0], b[0]) - min(a[2], b[2]), (max(a[1], b[1]), min(a[3], b[3]))
                between = [box for box in boxes.values() if box not in (a, b)
                           and box[0] >= min(a[2], b[2]) and box[2] <= max(a[0], b[0])
                           and min(box[3], across[1]) > max(box[1], across[0])]
                kind = "east-west"
                # the gap across the centre line between west and east partitions is the spine
                if spine and min(a[2], b[2]) <= centre <= max(a[0], b[0]):
                    report.info(f"spine {first}-{second}", f"{gap:.2f} um", "the top's spine, outside the channel limit")
                    continue
            else:
                continue
            if gap <= 0 or between:
                continue
            report.item(f"channel {first}-{second}", gap <= bars.CHANNEL_WIDTH_UM, f"{gap:.2f} um {kind}", f"at most {bars.CHANNEL_WIDTH_UM:g} um")
            widest = max(widest or 0.0, gap)
    if widest is None:
        report.unmeasured("partition channels", "no two partitions face each other")


def pin_points(layout, pattern):
    return [(name, point) for name, (point, layers, special) in layout.pins.items()
            if not special and point and re.match(pattern, name)]


def check_span(layout, report, item, pattern, low, high, axis):
    points = pin_points(layout, pattern)
    if not points:
        report.unmeasured(item, f"no pin matches {pattern}")
        return
    values = [point[axis] / layout.units for _, point in points]
    outside = [name for (name, _), value in zip(points, values) if not low <= value <= high]
    figure = f"{len(points)} pins from {min(values):.2f} to {max(values):.2f} um"
    if outside:
        figure += f", {len(outside)} outside such as {outside[0]}"
    report.item(item, not outside, figure, f"{low:.2f} to {high:.2f} um")


def check_pins(layout, report):
    die = layout.die
    width = die[2] - die[0]
    if layout.level == "rri":
        check_span(layout, report, "dfi pc0 on the west half", r"dfi_pc0_", die[0], die[0] + width / 2, 0)
        check_span(layout, report, "dfi pc1 on the east half", r"dfi_pc1_", die[0] + width / 2, die[2], 0)
        for port in range(4):
            low = die[0] + port * width / 4
            check_span(layout, report, f"req{port} in quarter {port}", rf"req{port}_", low, low + width / 4, 0)
    elif layout.level == "rri_repack":
        for port in range(4):
            low = die[0] + port * width / 4
            check_span(layout, report, f"req{port} in quarter {port}", rf"req{port}_", low, low + width / 4, 0)
        for bank in range(4):
            place = BANK_QUARTERS.index(bank)
            low = die[0] + place * width / 4
            check_span(layout, report, f"bank{bank} in south quarter {place}", rf"bank{bank}_", low, low + width / 4, 0)
    elif layout.level == "rri_bank":
        # data words 0 to 3 stand level with their macros, and the rest of the spine edge level with
        # the check macro
        rows = {}
        for name in layout.blocks:
            match = re.search(r"u_sram(\d)", name)
            if not match:
                report.unmeasured("pins level with macros", f"macro {name} has no word number")
                return
            box = box_of(layout, name)
            rows.setdefault(int(match.group(1)), []).append(box)
        if sorted(rows) != [0, 1, 2, 3, 4]:
            report.unmeasured("pins level with macros", "the bank does not hold macros 0 to 4")
            return
        span = {word: (min(box[1] for box in boxes), max(box[3] for box in boxes)) for word, boxes in rows.items()}
        for word in range(4):
            bits = "|".join(str(bit) for bit in range(64 * word, 64 * word + 64))
            check_span(layout, report, f"data word {word} level", rf"sp_pc\d_data\[({bits})\]$", *span[word], 1)
        check_span(layout, report, "control level with check", r"(sp_pc\d_(valid|slot|sector|check)|ctrl_clk|rst|scan_)",
                   *span[4], 1)


def row_places(flow):
    """Places of the banks and the repack partition in W's top, from its row settings."""
    settings = read_tcl_settings(common_file(flow, "row.tcl"))
    return float(settings["row_bank_x"]), float(settings["row_bank_pitch"]), float(settings["row_repack_x"])


def bank_width(build):
    text = open(f"{build}/rri_bank/rri_bank.lef").read()
    return float(re.search(r"SIZE\s+([0-9.]+)\s+BY", text).group(1))


def check_w(layout, report, flow, build):
    """The derivative W: the exact width of the top, each bank's pins in the repack partition over
    that bank, and the bank's spine pins on its south edge with M3 only between the stacks."""
    die = layout.die
    width = die[2] - die[0]
    if layout.level == "rri":
        wanted = float(layout.settings["die_width"])
        report.item("outline width", abs(width - wanted) < 0.0005, f"{width:.3f} um", f"exactly {wanted:.3f} um")
    elif layout.level == "rri_repack":
        first, pitch, repack_x = row_places(flow)
        span = bank_width(build)
        for bank in range(4):
            low = first + bank * pitch - repack_x
            check_span(layout, report, f"bank{bank} over bank {bank}", rf"bank{bank}_", low, low + span, 0)
    elif layout.level == "rri_bank":
        check_span(layout, report, "spine pins on the south edge", r"(sp_pc|ctrl_clk|rst|scan_)", die[1], die[1] + 0.1, 1)
        stacks = [box_of(layout, name) for name in layout.blocks]
        if not stacks:
            report.unmeasured("M3 pins between the stacks", "the bank holds no macros")
            return
        low = min(box[2] for box in stacks if box[0] < (die[0] + die[2]) / 2)
        high = max(box[0] for box in stacks if box[0] > (die[0] + die[2]) / 2)
        points = [(name, point) for name, (point, layers, special) in layout.pins.items() if not special and "M3" in layers]
        outside = [name for name, point in points if not low <= point[0] / layout.units <= high]
        report.item("M3 pins between the stacks", points and not outside,
                    f"{len(points)} M3 pins" + (f", {len(outside)} over a stack such as {outside[0]}" if outside else ""),
                    f"{low:.2f} to {high:.2f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow", help="settings folder of the stepping, such as flow/b0")
    parser.add_argument("--stepping", default="a0", help="w and w1 hold the derivative W and its revision W1 to W's outline and pins")
    arguments = parser.parse_args()
    report = Report(arguments.level)
    try:
        layout = load_level(arguments.level, stage_def(arguments.level, arguments.stage, arguments.build), arguments.build,
                            flow=arguments.flow)
    except (OSError, KeyError, AttributeError) as error:
        report.unmeasured(f"layout at {arguments.stage}", str(error))
        return 1
    try:
        if layout.level == "rri":
            check_channels(layout, report, spine=arguments.stepping not in ("w", "w1"))
        if arguments.stepping in ("w", "w1"):
            check_w(layout, report, arguments.flow, arguments.build)
        else:
            check_pins(layout, report)
    except (OSError, KeyError, AttributeError, ValueError) as error:
        report.unmeasured(f"outline of {arguments.stepping}", str(error))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
