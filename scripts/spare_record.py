#!/usr/bin/env python3
"""Spare cells used and left at each level, by cell type and cluster, in the final layouts of steppings A0 and A1,
or of one stepping laid out afresh."""

import argparse
import os
import re
import sys
from collections import Counter

from check_cells import cell_type, read_directions
from layout_reader import centre_of, load_level

KINDS = ("INVx1", "NAND2x1", "NOR2x1", "AOI21x1", "AO22x1", "SDFHx1")
COMMAND = "make spares"
CLUSTERS = ("Every level carries clusters of spare cells for changes in metal: two inverters (INVx1), a NAND2, "
            "a NOR2, an AOI21, an AO22 and a scan flop (SDFHx1), with a tie cell that holds their inputs low. "
            "A cell counts as used once one of its inputs has left the tie cell or its output drives a load. "
            "The scan flop always drives its chain, so it counts as used once its D input has left the tie cell. "
            "The four banks are copies of one layout, so the bank's figures hold for each copy.")


def spare_use(layout):
    """{cluster: {cell: (kind, used)}}, tie cells aside. A cell is used once an input has left its
    tie or an output drives a load; a scan flop's output always drives the chain, so only D counts."""
    directions = read_directions(layout.lefs)
    pins = {}
    for (master, pin), direction in directions.items():
        pins.setdefault(master, []).append((pin, direction))
    net_of = {connection: net for net, connections in layout.nets.items() for connection in connections}

    def driver(net):
        for instance, pin in layout.nets.get(net, []):
            if instance != "PIN" and directions.get((layout.components[instance][0], pin)) == "OUTPUT":
                return instance
        return None

    def tied(name, pin):
        # back through buffers and inverters to the cell that drives the pin
        net = net_of.get((name, pin))
        seen = set()
        while net and net not in seen:
            seen.add(net)
            source = driver(net)
            if source is None:
                return False
            kind = cell_type(layout.components[source][0])
            if kind.startswith("TIELO"):
                return True
            if not kind.startswith(("BUF", "INV", "HB")):
                return False
            net = net_of.get((source, "A"))
        return False

    clusters = {}
    for name, (master, *_) in layout.cells.items():
        match = re.match(r"spare_(\d+)_", name)
        kind = cell_type(master)
        if not match or kind.startswith("TIE"):
            continue
        if kind.startswith("SDF"):
            used = not tied(name, "D")
        else:
            used = not all(tied(name, pin) for pin, direction in pins[master] if direction == "INPUT") or any(
                len(layout.nets.get(net_of.get((name, pin)), [])) > 1 for pin, direction in pins[master] if direction == "OUTPUT")
        clusters.setdefault(int(match.group(1)), {})[name] = (kind, used)
    if not clusters:
        raise OSError(f"{layout.def_path} has no instance named spare_N_*")
    return clusters


def level_section(level, base, respin, layout):
    lines = [level, "-" * len(level), ""]
    mismatched = sorted(set(base) ^ set(respin)) + sorted(
        index for index in set(base) & set(respin) if set(base[index]) != set(respin[index]))
    if mismatched:
        raise ValueError(f"{level}: the spare clusters of the two steppings differ, such as cluster {mismatched[0]}")
    reverted = [name for members in base.values() for name, (_, used) in members.items()
                if used and not respin_used(respin, name)]
    if reverted:
        raise ValueError(f"{level}: {reverted[0]} is used in A0 and free in A1")

    totals = Counter()
    used_base = Counter()
    used_respin = Counter()
    for index, members in respin.items():
        for name, (kind, used) in members.items():
            totals[kind] += 1
            used_respin[kind] += used
            used_base[kind] += base[index][name][1]
    check_kinds(level, totals)

    spent = sum(used_respin.values())
    lines += [f"The level holds {len(respin)} clusters. Stepping A0 uses {sum(used_base.values())} of its "
              f"{sum(totals.values())} spare cells and stepping A1 uses {spent}.", ""]
    lines += [".. list-table:: Spare cells by type", "   :header-rows: 1", "",
              "   * - Cell", "     - In the level", "     - Used in A0", "     - Used in A1", "     - Left in A1"]
    for kind in KINDS:
        lines += [f"   * - {kind}", f"     - {totals[kind]}", f"     - {used_base[kind]}",
                  f"     - {used_respin[kind]}", f"     - {totals[kind] - used_respin[kind]}"]
    lines += ["   * - All", f"     - {sum(totals.values())}", f"     - {sum(used_base.values())}",
              f"     - {spent}", f"     - {sum(totals.values()) - spent}", ""]

    touched = sorted(index for index, members in respin.items() if any(used for _, used in members.values()))
    if touched:
        lines += [f"The other {len(respin) - len(touched)} clusters are whole in both steppings.", "",
                  *cluster_table("A1", respin, touched, layout)]
    else:
        lines += ["Every cluster is whole in both steppings.", ""]
    return lines


def fresh_section(level, stepping, clusters, layout):
    lines = [level, "-" * len(level), ""]
    totals = Counter()
    used = Counter()
    for members in clusters.values():
        for kind, taken in members.values():
            totals[kind] += 1
            used[kind] += taken
    check_kinds(level, totals)

    spent = sum(used.values())
    lines += [f"The level holds {len(clusters)} clusters. Stepping {stepping} uses {spent} of its "
              f"{sum(totals.values())} spare cells.", ""]
    lines += [".. list-table:: Spare cells by type", "   :header-rows: 1", "",
              "   * - Cell", "     - In the level", "     - Used", "     - Left"]
    for kind in KINDS:
        lines += [f"   * - {kind}", f"     - {totals[kind]}", f"     - {used[kind]}", f"     - {totals[kind] - used[kind]}"]
    lines += ["   * - All", f"     - {sum(totals.values())}", f"     - {spent}", f"     - {sum(totals.values()) - spent}", ""]

    touched = sorted(index for index, members in clusters.items() if any(taken for _, taken in members.values()))
    if touched:
        lines += [f"The other {len(clusters) - len(touched)} clusters are whole.", "",
                  *cluster_table(stepping, clusters, touched, layout)]
    else:
        lines += ["Every cluster is whole.", ""]
    return lines


def check_kinds(level, totals):
    unknown = sorted(set(totals) - set(KINDS))
    if unknown:
        raise ValueError(f"{level}: spare cell type {unknown[0]} is not one of {', '.join(KINDS)}")


def cluster_table(stepping, clusters, touched, layout):
    lines = [f".. list-table:: Clusters used in stepping {stepping}", "   :header-rows: 1", "",
             "   * - Cluster", "     - Centre (um)", "     - Used", "     - Left"]
    for index in touched:
        members = clusters[index]
        flop = next(name for name, (kind, _) in members.items() if kind.startswith("SDF"))
        x, y = centre_of(layout, flop)
        used = sorted(kind for kind, taken in members.values() if taken)
        left = sorted(kind for kind, taken in members.values() if not taken)
        lines += [f"   * - {index}", f"     - {x:.1f}, {y:.1f}", f"     - {', '.join(used)}",
                  f"     - {', '.join(left) if left else 'none'}"]
    lines.append("")
    return lines


def respin_used(respin, name):
    for members in respin.values():
        if name in members:
            return members[name][1]
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--a0", help="build folder of stepping A0 (build)")
    parser.add_argument("--a1", help="build folder of stepping A1 (build/a1)")
    parser.add_argument("--build", help="build folder of a stepping laid out afresh, recorded alone")
    parser.add_argument("--stepping", help="name of that stepping, such as B0")
    parser.add_argument("--flow", default="flow", help="settings folder of that stepping, such as flow/b0")
    parser.add_argument("--record", help="doc/spares.rst, or doc/spares_STEPPING.rst for one stepping")
    arguments = parser.parse_args()

    if arguments.build or arguments.stepping:
        if not (arguments.build and arguments.stepping):
            parser.error("--build and --stepping go together")
        if arguments.a0 or arguments.a1:
            parser.error("--build records one stepping alone, without --a0 or --a1")
        record = arguments.record or f"doc/spares_{arguments.stepping.lower()}.rst"
        title = f"Spare cells of stepping {arguments.stepping}"
        lines = [f".. Generated by {COMMAND} (scripts/spare_record.py) from the final layouts of stepping "
                 f"{arguments.stepping}. Edit the script, not this file.", "",
                 title, "=" * len(title), "",
                 f"{CLUSTERS} Stepping {arguments.stepping} is laid out afresh from synthesis with clusters "
                 "of its own, so its spare cells start unused.", ""]
    else:
        record = arguments.record or "doc/spares.rst"
        base = arguments.a0 or "build"
        respin = arguments.a1 or "build/a1"
        lines = [f".. Generated by {COMMAND} (scripts/spare_record.py) from the final layouts of both steppings. "
                 "Edit the script, not this file.", "",
                 "Spare cells", "===========", "",
                 CLUSTERS, ""]

    try:
        for level in arguments.levels:
            if arguments.build:
                layout = load_level(level, f"{arguments.build}/{level}/final.def", arguments.build, flow=arguments.flow)
                lines += fresh_section(level, arguments.stepping, spare_use(layout), layout)
                continue
            base_layout = load_level(level, f"{base}/{level}/final.def", base)
            respin_layout = load_level(level, f"{respin}/{level}/final.def", respin)
            lines += level_section(level, spare_use(base_layout), spare_use(respin_layout), respin_layout)
    except (OSError, ValueError, KeyError) as error:
        print(f"spares: {error}")
        return 1

    os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
    with open(record, "w") as file:
        file.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"spares: wrote {record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
