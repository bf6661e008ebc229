import os
import sys

import klayout.db as db

top_name, def_path, gds_path = sys.argv[1:4]
partitions = sys.argv[4:]
platform = os.environ["PLATFORM_DIR"]

# layer map and reader settings of the platform, with the LEF files named in full so that
# the vias and cells are found from any folder
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/fakeregfile_64x64.lef"]
lef_files += [os.path.abspath(f"build/{partition}/{partition}.lef") for partition in partitions]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# cells keep their names and are filled from the kit's GDS, and vias stay as they are
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")


# a partition's cell is filled from its own GDS
# kit cells inside it are the ones already read, and its via cells take the partition's name
# as a prefix, since the router names vias by their shape and two levels can differ
def graft(partition):
    source = db.Layout()
    source.read(f"build/{partition}/final.gds")
    if source.dbu != layout.dbu:
        sys.exit(f"merge: {partition} has a database unit of {source.dbu}, the top {layout.dbu}")
    targets = {}

    def target_of(cell):
        if cell.cell_index() in targets:
            return targets[cell.cell_index()]
        if cell.name == partition:
            target = layout.cell(partition)
        elif cell.name.startswith("VIA_"):
            target = layout.create_cell(f"{partition}_{cell.name}")
        elif layout.has_cell(cell.name):
            target = layout.cell(cell.name)
            targets[cell.cell_index()] = target
            return target
        else:
            target = layout.create_cell(cell.name)
        targets[cell.cell_index()] = target
        for index in source.layer_indexes():
            target.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = target_of(instance.cell).cell_index()
            target.insert(array)
        return target

    target_of(source.cell(partition))


for partition in partitions:
    graft(partition)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# the SRAM has no layout in the kit and stays an empty cell, a black box to the checks
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeregfile"):
        print(f"merge: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print(f"merge: cell {cell.name} is not placed")
        errors += 1

merged.write(gds_path)
print(f"merge: wrote {gds_path}, {errors} errors")
sys.exit(1 if errors else 0)
