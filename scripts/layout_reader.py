"""Read one level's layout DEF with the LEF sizes, cell functions and flow settings that go with it."""

import glob
import gzip
import os
import re

# cells that fill rows or tap wells, which count neither as logic nor against a share
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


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

    # connections stand before the first option of a net, and the routing after it holds points
    # that read like connections
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            head = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            connections = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            nets[name.group(1)] = connections
    return units, die, rows, components, pins, nets


def read_liberty_pins(paths):
    """{cell: {pin: (direction, function)}} of the signal pins."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as file:
            for line in file:
                words = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)", words)
                if match:
                    cell, pin = match.group(1), None
                    cells[cell] = {}
                    continue
                match = re.match(r"(pg_pin|pin)\s*\(\s*\"?([^\s\")]+)", words)
                if match and cell:
                    pin = match.group(2) if match.group(1) == "pin" else None
                    if pin:
                        cells[cell][pin] = ["", ""]
                    continue
                match = re.match(r"(direction|function)\s*:\s*\"?([^\";]*)", words)
                if match and cell and pin:
                    cells[cell][pin][0 if match.group(1) == "direction" else 1] = match.group(2).strip()
    return {cell: {pin: tuple(value) for pin, value in pins.items()} for cell, pins in cells.items()}


def pass_through(liberty):
    """{cell: (input, output, inverting)} of the buffers and inverters, delay and clock cells among them."""
    found = {}
    for cell, pins in liberty.items():
        inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
        outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        function = outputs[0][1].replace(" ", "").strip("()")
        if function == inputs[0]:
            found[cell] = (inputs[0], outputs[0][0], False)
        elif function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            found[cell] = (inputs[0], outputs[0][0], True)
    return found


class Layout:
    pass


def stage_def(level, stage, build="build"):
    return f"{build}/{level}/{stage}.def"


def platform_dir():
    return os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))


# the settings folders whose common files a stepping's flow takes where it has none of its own
COMMON_FALLBACKS = {"w": ("flow/b0",), "w1": ("flow/w", "flow/b0")}


def common_file(flow, name):
    """A stepping's own copy of a common flow file where it has one, else the one its flow takes."""
    stepping = os.path.basename(os.path.normpath(flow))
    for folder in (flow, *COMMON_FALLBACKS.get(stepping, ())):
        if os.path.exists(f"{folder}/common/{name}"):
            return f"{folder}/common/{name}"
    return f"flow/common/{name}"


def load_level(level, def_path, build="build", liberty=False, flow="flow"):
    """Raise OSError when an input is missing, so that the caller reports the level as not measured.
    flow is the stepping's settings folder, such as flow/b0."""
    common = common_file(flow, "setup.tcl")
    for path in (def_path, common, f"{flow}/{level}/setup.tcl"):
        if not os.path.exists(path):
            raise OSError(f"{path} is missing")

    settings = read_tcl_settings(common)
    settings.update(read_tcl_settings(f"{flow}/{level}/setup.tcl"))
    if os.path.exists(f"{flow}/{level}/place.tcl"):
        settings.update(read_tcl_settings(f"{flow}/{level}/place.tcl"))

    platform = platform_dir()
    lefs = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_*.lef") + glob.glob(f"{platform}/lef/fakeregfile_64x64.lef")
    if not lefs:
        raise OSError(f"no cell LEF under {platform}/lef")
    for partition in tcl_list(settings.get("partitions", "")):
        if partition != level and os.path.exists(f"{build}/{partition}/{partition}.lef"):
            lefs.append(f"{build}/{partition}/{partition}.lef")

    layout = Layout()
    layout.level = level
    layout.def_path = def_path
    layout.settings = settings
    layout.lefs = lefs
    layout.sizes, layout.classes = read_lef_sizes(lefs)
    layout.units, layout.die, _, layout.components, layout.pins, layout.nets = read_def(def_path)
    layout.die = [value / layout.units for value in layout.die]

    # functions of the buffer, inverter and gate cells, from the typical views
    if liberty:
        paths = [path for vt in tcl_list(settings.get("vts", "R L SL"))
                 for family in ("INVBUF", "SIMPLE")
                 for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}VT_TT_nldm_*.lib*")]
        if len(paths) < 2 * len(tcl_list(settings.get("vts", "R L SL"))):
            raise OSError(f"typical INVBUF and SIMPLE views missing under {platform}/lib/NLDM")
        layout.liberty = read_liberty_pins(paths)
        layout.pass_through = pass_through(layout.liberty)

    text = open(def_path).read()
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise OSError(f"{def_path} has no rows")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        width, height = layout.sizes[site]
        x, y = int(x) / layout.units, int(y) / layout.units
        boxes.append((x, y, x + (int(columns) - 1) * int(step_x) / layout.units + width,
                      y + (int(lines) - 1) * int(step_y) / layout.units + height))
    layout.rows = boxes
    layout.port_directions = {name.replace("\\", ""): direction for name, direction in
                              re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", text, re.M)}
    layout.core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))

    unknown = sorted({master for master, *_ in layout.components.values() if master not in layout.sizes})
    if unknown:
        raise OSError(f"masters without a LEF size: {', '.join(unknown[:5])}")

    layout.blocks = {}
    layout.cells = {}
    for name, value in layout.components.items():
        master = value[0]
        if layout.classes.get(master, "").startswith("BLOCK"):
            layout.blocks[name] = value
        elif not master.startswith(PHYSICAL_ONLY):
            layout.cells[name] = value
    unplaced = [name for name, value in layout.components.items() if value[1] is None]
    if unplaced:
        raise OSError(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")
    return layout


def box_of(layout, name):
    master, x, y, orient = layout.components[name]
    width, height = layout.sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = x / layout.units, y / layout.units
    return (x, y, x + width, y + height)


def centre_of(layout, name):
    box = box_of(layout, name)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def area_of(layout, names):
    return sum(layout.sizes[layout.components[name][0]][0] * layout.sizes[layout.components[name][0]][1] for name in names)


class Report:
    """One line per item, and a count of the items that failed or could not be measured."""

    def __init__(self, level):
        self.level = level
        self.failures = 0

    def item(self, name, passed, figure, bar=""):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        print(f"{verdict}  {self.level:10}  {name:30}  {figure}" + (f"  ({bar})" if bar else ""))

    def info(self, name, figure, bar="no bar"):
        print(f"INFO  {self.level:10}  {name:30}  {figure}  ({bar})")

    def unmeasured(self, name, reason):
        self.failures += 1
        print(f"FAIL  {self.level:10}  {name:30}  not measured: {reason}")
