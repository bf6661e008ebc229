#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its level's flow settings."""

import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def read_tcl_settings(path):
    """Plain 'set name value' lines, with braced values over several lines."""
    settings = {}
    text = open(path).read()
    position = 0
    pattern = re.compile(r"^set (\w+) ", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[name] = text[start + 1:end]
            position = end + 1
        else:
            end = text.index("\n", start)
            settings[name] = text[start:end].strip()
            position = end
    return settings


def tcl_list(value):
    return value.split()


def tcl_dict(value):
    words = re.findall(r"\{[^{}]*\}|\S+", value)
    return {words[i]: words[i + 1].strip("{}").split() for i in range(0, len(words) - 1, 2)}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line.startswith(" "):
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(site, int(count), int(step))
            for site, count, step in re.findall(r"^ROW \S+ (\S+) -?\d+ -?\d+ \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x), int(y), orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[match.group(1).replace("\\", "")] = (match.group(2), None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        layers = re.findall(r"\+ LAYER (\w+)", entry)
        if name:
            pins[name.group(1).replace("\\", "")] = (
                (int(place.group(1)), int(place.group(2))) if place else None, layers, "+ SPECIAL" in entry)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            connections = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
            nets[name.group(1)] = connections
    return units, die, rows, components, pins, nets


def side_of(point, die):
    x, y = point
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--routed", action="store_true", help="hold utilization to the band of a routed layout")
    arguments = parser.parse_args()
    level = arguments.level
    def_path = arguments.def_path or f"build/{level}/place.def"

    failures = []
    notes = []

    def fail(message):
        failures.append(message)

    for path in (def_path, f"flow/{level}/setup.tcl", f"signoff/{level}.limits.toml"):
        if not os.path.exists(path):
            print(f"check_floorplan: FAIL {path} is missing")
            return 1

    settings = read_tcl_settings("flow/common/setup.tcl")
    settings.update(read_tcl_settings(f"flow/{level}/setup.tcl"))
    settings.update(read_tcl_settings(f"flow/{level}/place.tcl"))
    limits = tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeregfile_64x64.lef")
    lefs += [f"build/{partition}/{partition}.lef" for partition in tcl_list(settings.get("partitions", ""))
             if os.path.exists(f"build/{partition}/{partition}.lef")]
    sizes, classes = read_lef_sizes(lefs)

    units, die, rows, components, pins, nets = read_def(def_path)

    # every master known
    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        fail(f"masters without a LEF size: {', '.join(unknown[:5])}")

    blocks = {name: value for name, value in components.items() if classes.get(value[0], "").startswith("BLOCK")}
    # every kit cell is CLASS CORE, so fill, decap and tap cells are told apart by name
    cells = {name: value for name, value in components.items()
             if name not in blocks and not classes.get(value[0], "").startswith(("CORE WELLTAP", "ENDCAP"))
             and not value[0].startswith(("FILLER", "DECAP", "TAPCELL"))}

    # placement
    unplaced = [name for name, value in components.items() if value[1] is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    # utilization: cells over the rows, which leave out the macros and their halos
    rows_area = sum(count * step / units * sizes[site][1] for site, count, step in rows)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in cells.values() if master in sizes)
    utilization = cell_area / rows_area if rows_area else 0.0
    band = "routed_utilization_band" if arguments.routed else "utilization_band"
    if band in settings:
        low, high = (float(value) for value in tcl_list(settings[band]))
        if not low <= utilization <= high:
            fail(f"utilization {100 * utilization:.1f}% lies outside the band {100 * low:.0f}% to {100 * high:.0f}%")
    else:
        notes.append(f"utilization {100 * utilization:.1f}% (the level has no target)")

    # macros
    allowed = tcl_list(settings.get("macro_orientations", ""))
    halo = float(settings.get("macro_halo", "0")) * units
    boxes = []
    for name, (master, x, y, orient) in blocks.items():
        if x is None:
            continue
        if ORIENTATIONS.get(orient, orient) not in allowed:
            fail(f"macro {name} is {ORIENTATIONS.get(orient, orient)}, allowed are {' '.join(allowed) or 'none'}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width * units, y + height * units)
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            fail(f"macro {name} leaves the die")
        boxes.append((name, box))
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                fail(f"macros {name} and {other} overlap")

    # keep-outs: no standard cell in a macro or its halo
    intruders = []
    for name, (master, x, y, orient) in components.items():
        if name in blocks or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width * units, y + height * units)
        for block, box in boxes:
            if (cell[0] < box[2] + halo and box[0] - halo < cell[2]
                    and cell[1] < box[3] + halo and box[1] - halo < cell[3]):
                intruders.append((name, block))
                break
    if intruders:
        fail(f"{len(intruders)} cells lie in a macro or its halo, such as {intruders[0][0]} at {intruders[0][1]}")

    # pins on their sides, and below the routing limit
    top_layer = limits.get("routing", {}).get("top_layer")
    signal_top = settings["signal_layers"].split("-")[1]
    if top_layer and signal_top != top_layer:
        fail(f"the flow routes signals up to {signal_top}, the limit is {top_layer}")
    layer_number = lambda layer: int(layer.lstrip("M"))
    sides = tcl_dict(settings["pin_sides"])
    for name, (point, layers, special) in pins.items():
        if special:
            if settings.get("supply_pin_layer") and set(layers) != {settings["supply_pin_layer"]}:
                fail(f"supply pin {name} is on {' '.join(sorted(set(layers)))}, not {settings['supply_pin_layer']}")
            continue
        if point is None:
            fail(f"pin {name} is not placed")
            continue
        wanted = [side for side, patterns in sides.items()
                  if any(fnmatch.fnmatchcase(name.split("[")[0], pattern.split("[")[0]) for pattern in patterns)]
        if not wanted:
            fail(f"pin {name} has no side in the settings")
        elif side_of(point, die) not in wanted:
            fail(f"pin {name} is on the {side_of(point, die)} edge, not the {wanted[0]}")
        if top_layer and any(layer_number(layer) > layer_number(top_layer) for layer in layers):
            fail(f"pin {name} is on {' '.join(layers)}, above {top_layer}")

    # scan: every flop a scan flop, every scan flop on exactly one chain
    flops = {name for name, value in cells.items() if re.match(r"(SDF|DFF|DHL|DLL)", value[0])}
    plain = sorted(name for name in flops if not cells[name][0].startswith("SDFH"))
    if plain:
        fail(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    by_pin = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            by_pin[(instance, pin)] = net
    loads = {net: [(instance, pin) for instance, pin in connections] for net, connections in nets.items()}
    chains = tcl_dict(settings["scan_chains"])
    expected = sorted(int(port) for ports in chains.values() for port in ports)
    def fan_out(net):
        """The net and those that buffers or pairs of inverters behind it drive with its value."""
        reached = {net: 0}
        queue = [net]
        for current in queue:
            for instance, pin in loads.get(current, []):
                master = components.get(instance, ("",))[0]
                if pin != "A" or not master.startswith(("BUF", "INV", "HB")):
                    continue
                following = by_pin.get((instance, "Y"))
                parity = reached[current] ^ master.startswith("INV")
                if following and following not in reached:
                    reached[following] = parity
                    queue.append(following)
        return [each for each, parity in reached.items() if parity == 0]

    # the scan enable and its buffers, which open the gate at a chain's end
    enables = set(fan_out(by_pin.get(("PIN", "scan_en"))))

    on_chain = {}
    for index in expected:
        net = by_pin.get(("PIN", f"scan_in[{index}]"))
        members = []
        while net is not None:
            following = [instance for each in fan_out(net) for instance, pin in loads.get(each, [])
                         if pin == "SI" and instance in flops]
            if not following:
                break
            if len(following) > 1:
                fail(f"chain {index} forks at net {net}")
                break
            flop = following[0]
            if flop in on_chain:
                fail(f"flop {flop} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            members.append(flop)
            net = by_pin.get((flop, "QN"))
        if not members:
            fail(f"chain {index} has no flop")
            continue
        ends = fan_out(net)
        for each in list(ends):
            for instance, pin in loads.get(each, []):
                other = by_pin.get((instance, "B"))
                if (pin == "A" and components.get(instance, ("",))[0].startswith("AND2")
                        and other in enables and by_pin.get((instance, "Y"))):
                    ends += fan_out(by_pin[(instance, "Y")])
        if not any(("PIN", f"scan_out[{index}]") in loads.get(each, []) for each in ends):
            fail(f"chain {index} does not reach scan_out[{index}]")
        if re.search(r"sync\.stage1", members[-1]):
            fail(f"chain {index} ends on the synchronizer stage {members[-1]}")
        notes.append(f"chain {index}: {len(members)} flops")
    off_chain = sorted(flops - set(on_chain))
    if off_chain:
        fail(f"{len(off_chain)} flops are on no chain, such as {off_chain[0]}")

    # spares: every cell within reach of a cluster, where the level asks for it
    reach = float(settings.get("spare_reach", "0"))
    clusters = {}
    for name, (master, x, y, orient) in cells.items():
        match = re.match(r"spare_(\d+)_", name)
        if match and x is not None:
            clusters.setdefault(match.group(1), []).append((x / units, y / units))
    if not clusters:
        fail("the level has no spare cluster")
    if reach > 0:
        buckets = {}
        for points in clusters.values():
            for x, y in points:
                buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y))
        far = []
        for name, (master, x, y, orient) in cells.items():
            if x is None or master not in sizes:
                continue
            cx = x / units + sizes[master][0] / 2
            cy = y / units + sizes[master][1] / 2
            column, row = int(cx // reach), int(cy // reach)
            near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in buckets.get((column + dx, row + dy), [])]
            if not any((cx - px) ** 2 + (cy - py) ** 2 <= reach ** 2 for px, py in near):
                far.append(name)
        if far:
            fail(f"{len(far)} cells lie more than {reach:g} um from a spare cluster, such as {far[0]}")
    notes.append(f"{len(clusters)} spare clusters")

    for note in notes:
        print(f"check_floorplan: {note}")
    print(f"check_floorplan: {len(cells)} cells, {len(blocks)} macros, {len(pins)} pins, "
          f"utilization {100 * utilization:.1f}%, {len(flops)} flops on {len(expected)} chains")
    for message in failures:
        print(f"check_floorplan: FAIL {message}")
    if failures:
        return 1
    print(f"check_floorplan: {level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
