#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one level, which may differ on metal and via layers only."""

import argparse
import collections
import os
import re
import sys
import time

import klayout.db as db

# the interconnect layers that a metal-only change may touch, by their names in the platform's layer map
INTERCONNECT = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(0, 10)]


def interconnect_numbers(platform):
    path = os.path.join(platform, "KLayout", "asap7.lyt")
    with open(path) as source:
        mapping = dict(re.findall(r"'([A-Z0-9]+) : (\d+)/0'", source.read()))
    missing = [name for name in INTERCONNECT if name not in mapping]
    if missing:
        raise ValueError(f"{path} has no layer for {', '.join(missing)}")
    return {int(mapping[name]): name for name in INTERCONNECT}


def read(path):
    if not os.path.exists(path):
        raise ValueError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_index(layout, info):
    index = layout.find_layer(info)
    return index if index is not None else layout.layer(info)


def texts(layout, top, index):
    found = collections.Counter()
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        found[(text.string, text.x, text.y)] += 1
    return found


def xor(path_a, path_b, tile, threads):
    layout_a, top_a = read(path_a)
    layout_b, top_b = read(path_b)
    if layout_a.dbu != layout_b.dbu:
        raise ValueError(f"database units differ: {layout_a.dbu} and {layout_b.dbu}")
    if top_a.name != top_b.name:
        raise ValueError(f"top cells differ: {top_a.name} and {top_b.name}")

    infos = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
             for info in map(layout.get_info, layout.layer_indexes())}
    pairs = []
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        pairs.append(((layer, datatype), layer_index(layout_a, info), layer_index(layout_b, info)))

    # every layer is compared in one pass over the tiles
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    outputs = []
    script = []
    for number, (key, index_a, index_b) in enumerate(pairs):
        processor.input(f"a{number}", layout_a, top_a.cell_index(), index_a)
        processor.input(f"b{number}", layout_b, top_b.cell_index(), index_b)
        region = db.Region()
        processor.output(f"o{number}", region)
        outputs.append(region)
        script.append(f"_output(o{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("xor")

    rows = []
    area_unit = layout_a.dbu ** 2
    for (key, index_a, index_b), region in zip(pairs, outputs):
        area = region.merged().area() * area_unit
        text_a, text_b = texts(layout_a, top_a, index_a), texts(layout_b, top_b, index_b)
        moved_texts = sum(((text_a - text_b) + (text_b - text_a)).values())
        rows.append((key, area, region.count(), moved_texts))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--name", default="", help="label of the comparison in the printed lines")
    parser.add_argument("--report", help="file that takes the table of every layer")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um (default 20)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    name = arguments.name or os.path.basename(arguments.gds_a)
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

    start = time.time()
    try:
        numbers = interconnect_numbers(platform)
        rows = xor(arguments.gds_a, arguments.gds_b, arguments.tile, arguments.threads)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"xor {name}: NOT COMPARED: {error}")
        return 1
    seconds = time.time() - start

    table = ["layer,datatype,name,kind,xor_area_um2,xor_polygons,texts_differing"]
    outside = []
    for (layer, datatype), area, polygons, moved_texts in rows:
        kind = "interconnect" if layer in numbers else "other"
        table.append(f"{layer},{datatype},{numbers.get(layer, '')},{kind},{area:.6f},{polygons},{moved_texts}")
        if area or polygons or moved_texts:
            print(f"xor {name}: {layer}/{datatype} {numbers.get(layer, '-'):3} {kind:12} "
                  f"{area:12.6f} um2 in {polygons} polygons, {moved_texts} texts differ")
            if kind == "other":
                outside.append(f"{layer}/{datatype}")
    if arguments.report:
        os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
        with open(arguments.report, "w") as output:
            output.write("\n".join(table) + "\n")

    verdict = f"FAIL, differences on {', '.join(outside)}" if outside else "PASS"
    print(f"xor {name}: {len(rows)} layers of {arguments.gds_a} and {arguments.gds_b} in {seconds:.1f} s: {verdict}")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
