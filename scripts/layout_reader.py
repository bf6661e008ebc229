"""Read one level's layout DEF with the LEF sizes and flow settings that go with it."""

import glob
import os
import re

from check_floorplan import read_def, read_lef_sizes, read_tcl_settings, tcl_list

# cells that fill rows or tap wells, which count neither as logic nor against a share
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class Layout:
    pass


def stage_def(level, stage, build="build"):
    return f"{build}/{level}/{stage}.def"


def load_level(level, def_path, build="build"):
    """Raise OSError when an input is missing, so that the caller reports the level as not measured."""
    for path in (def_path, "flow/common/setup.tcl", f"flow/{level}/setup.tcl"):
        if not os.path.exists(path):
            raise OSError(f"{path} is missing")

    settings = read_tcl_settings("flow/common/setup.tcl")
    settings.update(read_tcl_settings(f"flow/{level}/setup.tcl"))
    if os.path.exists(f"flow/{level}/place.tcl"):
        settings.update(read_tcl_settings(f"flow/{level}/place.tcl"))

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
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
