#!/usr/bin/env python3
"""Latency, throughput, IR drop, SRAM power, clock arrival across the levels and the credit loop reserve,
and in stepping B0 its power, scan hold cells and setup margins, which W and W1 keep, with W1's power by level."""

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib

import bars
from layout_reader import Report, load_level, stage_def
from scan_hold import scan_hold_cells

SUFFIXES = {"a0": "", "a1": "_a1", "b0": "_b0", "w": "_w", "w1": "_w1"}
LEVELS = ("rri_bank", "rri_repack", "rri")
PARTITIONS = ("rri_bank", "rri_repack")
SRAM_MASTER = "fakeregfile_64x64"
# the top's own registers and its partition instances
ARRIVAL_OWNERS = ("top", "u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_repack")


def read_report(path):
    if not os.path.exists(path):
        raise OSError(f"{path} is missing")
    return json.load(open(path))


def stale_input(report):
    """The first build file that changed since the run read it, or None."""
    for path, digest in report.get("inputs", {}).items():
        if not path.startswith("build/"):
            continue
        if not os.path.exists(path):
            return f"{path} is gone"
        hasher = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 24), b""):
                hasher.update(block)
        if hasher.hexdigest() != digest:
            return f"{path} changed after the run"
    return None


class Runs:
    """Sign-off reports of the levels, each read once and taken only if it ran on the current layout."""

    def __init__(self, folder, suffix=""):
        self.folder = folder
        self.suffix = suffix
        self.reports = {}

    def name(self, level):
        return f"{level}{self.suffix}"

    def get(self, level):
        if level not in self.reports:
            path = f"{self.folder}/{self.name(level)}/report.json"
            try:
                report = read_report(path)
                stale = stale_input(report)
                self.reports[level] = (report, f"{path}: {stale}" if stale else None)
            except (OSError, ValueError) as error:
                self.reports[level] = (None, str(error))
        return self.reports[level]


def figure(report, name):
    """A figure from the report's own table, else from the check that gave it."""
    value = report.get("figures", {}).get(name)
    for check in report.get("checks", {}).values():
        if value is None:
            value = check.get("figures", {}).get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return value if isinstance(value, (int, float)) else None


def full_run(report, check):
    """Whether the report holds a run of the check, rather than an early or partial one."""
    if report.get("early"):
        return "the run was an early one"
    if check in report.get("not_run", []) or check not in report.get("checks", {}):
        return f"the run left the check {check} out"
    status = report["checks"][check].get("status", "")
    if status not in ("pass", "fail"):
        return f"the check {check} ended {status or 'without a status'}"
    return None


def check_bench(path, out):
    try:
        report = read_report(path)
    except (OSError, ValueError) as error:
        out.unmeasured("bench figures", str(error))
        return
    stale = stale_input(report)
    if stale:
        out.unmeasured("bench figures", f"{path}: {stale}")
        return
    latency = figure(report, "bench_idle_latency_cycles")
    throughput = figure(report, "bench_throughput_gbps")
    if latency is None:
        out.unmeasured("idle latency", f"{path} has no bench_idle_latency_cycles")
    else:
        out.item("idle latency", latency <= bars.IDLE_LATENCY_CYCLES, f"{latency:g} cycles", f"at most {bars.IDLE_LATENCY_CYCLES}")
    if throughput is None:
        out.unmeasured("throughput", f"{path} has no bench_throughput_gbps")
    else:
        out.item("throughput", throughput >= bars.THROUGHPUT_GBPS, f"{throughput:.2f} GB/s", f"at least {bars.THROUGHPUT_GBPS}")


def check_power(level, runs, out):
    report, reason = runs.get(level)
    if report is not None and not reason:
        reason = full_run(report, "ir")
    drop = figure(report, "ir_drop_pct") if report is not None and not reason else None
    if reason or drop is None:
        out.unmeasured("ir drop", reason or f"the {level} report has no ir_drop_pct")
    else:
        out.item("ir drop", drop <= bars.IR_SHARE_PCT, f"{drop:.3f}%", f"share of the level, at most {bars.IR_SHARE_PCT}%")

    if level != "rri_bank":
        return
    if reason:
        out.unmeasured("sram power", reason)
        return
    # the sign-off command adds power.macro_mw to each copy of the macro after it writes the table
    table = f"{runs.folder}/{runs.name(level)}/power/instances.tsv"
    if not os.path.exists(table):
        out.unmeasured("sram power", f"{table} is missing")
        return
    try:
        settings = tomllib.load(open(f"signoff/{runs.name(level)}.toml", "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        out.unmeasured("sram power", str(error))
        return
    added = settings.get("power", {}).get("macro_mw", {}).get(SRAM_MASTER, 0.0)
    powers = {}
    for line in open(table).read().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            out.unmeasured("sram power", f"{table} has a line that does not read: {line[:60]}")
            return
        if fields[1] == SRAM_MASTER:
            powers[fields[0]] = float(fields[5]) * 1e3 + added
    if not powers:
        out.unmeasured("sram power", f"{table} lists no {SRAM_MASTER}")
        return
    lowest = min(powers, key=powers.get)
    out.item("sram power", powers[lowest] >= bars.SRAM_POWER_MW,
             f"lowest {powers[lowest]:.3f} mW at {lowest}, {len(powers)} macros",
             f"each at least {bars.SRAM_POWER_MW} mW")


def check_level_arrivals(folder, runs, out):
    for level in LEVELS:
        if runs.get(level)[1]:
            out.unmeasured("clock arrival of the levels", runs.get(level)[1])
            return
    for corner in bars.LEVEL_ARRIVAL_CORNERS:
        path = f"{folder}/clock_insertion_{corner}.txt"
        item = f"level clock arrival {corner}"
        if not os.path.exists(path):
            out.unmeasured(item, f"{path} is missing, see the log beside it")
            continue
        arrivals = {}
        unread = None
        for line in open(path):
            fields = line.split()
            if len(fields) != 4 or fields[0] != corner or not re.fullmatch(r"-?\d+(\.\d+)?", fields[3]):
                unread = line.strip()
                break
            arrivals.setdefault(fields[1], []).append(float(fields[3]))
        if unread is not None:
            out.unmeasured(item, f"{path} has a line that does not read: {unread[:80]}")
            continue
        if sorted(arrivals) != sorted(ARRIVAL_OWNERS):
            out.unmeasured(item, f"{path} holds registers of {' '.join(sorted(arrivals)) or 'nothing'}, "
                                 f"not of {' '.join(ARRIVAL_OWNERS)}")
            continue
        means = {owner: statistics.mean(arrivals[owner]) for owner in ARRIVAL_OWNERS}
        spread = max(means.values()) - min(means.values())
        listing = ", ".join(f"{owner} {means[owner]:.1f}" for owner in ARRIVAL_OWNERS)
        out.item(item, spread <= bars.LEVEL_ARRIVAL_SPREAD_PS,
                 f"mean register arrival {listing} ps, largest difference {spread:.1f} ps",
                 f"at most {bars.LEVEL_ARRIVAL_SPREAD_PS:g} ps")


def check_port_registers(level, runs, out):
    corner = bars.PORT_REGISTER_CORNER
    item = f"port register arrival {corner}"
    report, reason = runs.get(level)
    if not reason:
        reason = full_run(report, "clocks")
    if reason:
        out.unmeasured(item, reason)
        return
    name = f"port_skew/func/{corner}/ctrl_clk"
    found = [each for each in report["checks"]["clocks"].get("items", []) if each.get("name") == name]
    match = re.match(r"([-+0-9.eE]+) ns \(at most [^)]*\), (\S+) at [-0-9.eE]+, mean [-0-9.eE]+; \d+ of (\d+) port registers",
                     found[0].get("text", "")) if found else None
    if not match:
        out.unmeasured(item, f"the {level} report has no readable item {name}")
        return
    offset = 1000 * float(match.group(1))
    out.item(item, offset <= bars.PORT_REGISTER_OFFSET_PS,
             f"{offset:.1f} ps from the level's mean at {match.group(2)}, {match.group(3)} port registers",
             f"each within {bars.PORT_REGISTER_OFFSET_PS:g} ps of the mean")


def check_credit_loop(path, runs, out, stepping):
    reason = runs.get("rri_repack")[1]
    if reason:
        out.unmeasured("credit loop reserve", reason)
        return
    if not os.path.exists(path):
        out.unmeasured("credit loop reserve", f"{path} is missing, see the log beside it")
        return
    fields = open(path).read().split()
    if len(fields) not in (2, 4):
        out.unmeasured("credit loop reserve", f"{path} does not read")
        return
    # A1 starts a line through spare gates, so the loop must be seen to pass them
    if stepping == "a1" and len(fields) != 4:
        out.unmeasured("credit loop reserve", f"{path} holds no path through spare gates into the loop registers")
        return
    slack, ends = float(fields[0]), int(fields[1])
    figure = f"worst setup slack {slack:.1f} ps at SS over {ends} loop registers"
    if len(fields) == 4:
        figure += f", {float(fields[2]):.1f} ps through {int(fields[3])} spare gates in use"
    out.item("credit loop reserve", slack >= bars.CREDIT_RESERVE_PS, figure, f"at least {bars.CREDIT_RESERVE_PS:g} ps")


def read_pending(path, out):
    """Keys of the rows of the pending list, each a key and its reason."""
    keys = set()
    if not os.path.exists(path):
        return keys
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = re.match(r"(\S+)\s+\S", line)
        if not match:
            out.unmeasured("pending list", f"{path} line {number} is not a key and a reason: {line.strip()[:60]}")
            continue
        keys.add(match.group(1))
    return keys


def target(out, pending, key, name, passed, figure, bar):
    """A target that the pending list may hold open: a listed miss is printed and does not fail."""
    if passed or key not in pending:
        out.item(name, passed, figure, bar + (f", {key} still listed as pending" if key in pending else ""))
        return
    print(f"PENDING  {out.level:10}  {name:30}  {figure}  ({bar}, listed as {key})")


def check_block_power(runs, out, pending, stepping):
    name = "block power"
    report, reason = runs.get("rri")
    if not reason:
        reason = full_run(report, "power")
    if reason:
        out.unmeasured(name, reason)
        return
    power = figure(report, "power_mw")
    total = [each for each in report["checks"]["power"].get("items", []) if each.get("name") == "total"]
    match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total[0].get("text", "")) if total else None
    if power is None or not match:
        out.unmeasured(name, f"the {runs.name('rri')} report has no power_mw or no readable item total")
        return
    run, mode, corner = match.groups()
    if corner != "TT" or "test=workload" not in run.split():
        out.unmeasured(name, f"the {runs.name('rri')} report gives power on {run} at {corner}, not on the workload at TT")
        return
    bar = bars.W1_BLOCK_POWER_MW if stepping == "w1" else bars.BLOCK_POWER_MW
    target(out, pending, f"{stepping}_power", name, power <= bar,
           f"{power:.3f} mW on the workload at TT in mode {mode}", f"at most {bar:g} mW")


def workload_power(runs, level):
    """A level's power on the workload at TT from its sign-off run, and the reason when there is none."""
    report, reason = runs.get(level)
    if not reason:
        reason = full_run(report, "power")
    if reason:
        return None, reason
    power = figure(report, "power_mw")
    total = [each for each in report["checks"]["power"].get("items", []) if each.get("name") == "total"]
    match = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total[0].get("text", "")) if total else None
    if power is None or not match:
        return None, f"the {runs.name(level)} report has no power_mw or no readable item total"
    run, mode, corner = match.groups()
    if corner != "TT" or "test=workload" not in run.split():
        return None, f"the {runs.name(level)} report gives power on {run} at {corner}, not on the workload at TT"
    return power, None


def check_level_power(runs, reports, pending, stepping):
    """Each level of W1 at or under W's own figure; the top's own share is the block less its partitions."""
    powers = {}
    for level in LEVELS:
        powers[level], reason = workload_power(runs, level)
        if reason:
            reports[level].unmeasured("power against W", reason)
    for level in PARTITIONS:
        if powers[level] is not None:
            bar = bars.W1_LEVEL_POWER_MW[level]
            target(reports[level], pending, f"{stepping}_{level}_power", "power against W", powers[level] <= bar,
                   f"{powers[level]:.3f} mW on the workload at TT", f"at most {bar:g} mW, W's figure")
    if None in powers.values():
        return
    own = powers["rri"] - 4 * powers["rri_bank"] - powers["rri_repack"]
    bar = bars.W1_LEVEL_POWER_MW["rri"]
    target(reports["rri"], pending, f"{stepping}_rri_power", "own power against W", own <= bar,
           f"{own:.3f} mW: block {powers['rri']:.3f} less 4 x {powers['rri_bank']:.3f} and {powers['rri_repack']:.3f}",
           f"at most {bar:g} mW, W's figure")


def check_scan_hold(build, flow, stage, out, pending, stepping):
    name = "scan hold cells"
    path = stage_def("rri_repack", stage, build)
    try:
        on_scan, total, flops = scan_hold_cells(load_level("rri_repack", path, build, flow=flow))
    except (OSError, KeyError, AttributeError) as error:
        out.unmeasured(name, str(error) or type(error).__name__)
        return
    target(out, pending, f"{stepping}_scan_hold_cells", name, on_scan <= bars.SCAN_HOLD_CELLS,
           f"{on_scan} of {total} hold cells on the scan inputs of {flops} scan flops", f"at most {bars.SCAN_HOLD_CELLS}")


def check_setup_margin(runs, out, pending, stepping):
    name = "setup margin SS"
    report, reason = runs.get("rri_repack")
    if not reason:
        reason = full_run(report, "slack")
    if reason:
        out.unmeasured(name, reason)
        return
    check = report["checks"]["slack"]
    slacks = {}
    for key in set(report.get("figures", {})) | set(check.get("figures", {})):
        match = re.fullmatch(r"setup_slack_(\w+)_SS_ns", key)
        if match:
            slacks[match.group(1)] = figure(report, key)
    if not slacks or None in slacks.values():
        out.unmeasured(name, f"the {runs.name('rri_repack')} report has no setup slack at SS for every mode")
        return

    # the figure of a mode is the worse of its register and output paths, whose items name the path
    worst = min(slacks, key=slacks.get)
    path = ""
    for each in check.get("items", []):
        match = re.fullmatch(r"(?:output_)?setup/(\w+)/SS", each.get("name", ""))
        found = re.match(r"([-+0-9.eE]+) ns \([^)]*\), (.*)", each.get("text", ""))
        if match and found and match.group(1) == worst and abs(float(found.group(1)) - slacks[worst]) < 5e-4:
            path = f", {found.group(2)}"
    others = "".join(f"; {mode} {1000 * slacks[mode]:+.1f} ps" for mode in sorted(slacks) if mode != worst)
    target(out, pending, f"{stepping}_setup_margin", name, 1000 * slacks[worst] >= bars.SETUP_MARGIN_PS,
           f"{1000 * slacks[worst]:+.1f} ps in {worst}{path}{others}", f"at least {bars.SETUP_MARGIN_PS:g} ps")

    # W1's floor is no pending item, so a listed miss cannot hide a partition weaker than W's
    if stepping == "w1":
        out.item("setup against W SS", 1000 * slacks[worst] >= bars.W1_SETUP_FLOOR_PS,
                 f"{1000 * slacks[worst]:+.1f} ps in {worst}", f"at least W's {bars.W1_SETUP_FLOOR_PS:+g} ps, whether or not listed")


def check_flat_setup(folder, modes, out, pending, stepping):
    name = "flat setup margin SS"
    if not modes:
        out.unmeasured(name, "no mode of flat timing given")
        return
    slacks = {}
    for mode in modes:
        path = f"{folder}/{mode}/SS/result.txt"
        if not os.path.exists(path):
            out.unmeasured(name, f"{path} is missing")
            return
        lines = open(path).read().splitlines()
        match = re.fullmatch(r"(\S+)\s+SS\s+(?:PASS|FAIL)\s+setup WNS (-?\d+\.\d+) TNS .* ns", lines[0].strip()) if len(lines) == 1 else None
        if not match or match.group(1) != mode:
            out.unmeasured(name, f"{path} does not read: {' '.join(lines)[:80]}")
            return
        slacks[mode] = 1000 * float(match.group(2))

    # the session gives its slack in ns to three decimals, so the figure is good to 1 ps
    worst = min(slacks, key=slacks.get)
    others = "".join(f"; {mode} {slacks[mode]:+.0f} ps" for mode in modes if mode != worst)
    target(out, pending, f"{stepping}_flat_setup", name, slacks[worst] >= bars.SETUP_MARGIN_PS,
           f"{slacks[worst]:+.0f} ps in {worst}{others}", f"at least {bars.SETUP_MARGIN_PS:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="report.json of a bench or sign-off run of the top")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--stepping", choices=tuple(SUFFIXES), default="a0", help="A1 and B0 read the runs named LEVEL_a1 and LEVEL_b0")
    parser.add_argument("--measured", required=True, help="folder of the clock arrival and credit loop measurements")
    parser.add_argument("--build", default="build", help="folder of the stepping's layouts, for the scan hold cells of B0")
    parser.add_argument("--flow", default="flow", help="settings folder of the stepping, such as flow/b0")
    parser.add_argument("--stage", default="final")
    parser.add_argument("--flat", default="build/flat", help="folder of the stepping's flat timing, for B0")
    parser.add_argument("--flat-modes", default="func shift", help="modes of flat timing")
    parser.add_argument("--pending", default="signoff/pending", help="open items, a key and its reason on each line")
    arguments = parser.parse_args()
    runs = Runs(arguments.signoff, SUFFIXES[arguments.stepping])

    reports = [Report("rri")]
    check_bench(arguments.bench, reports[-1])
    for level in LEVELS:
        reports.append(Report(level))
        check_power(level, runs, reports[-1])
    reports.append(Report("all"))
    check_level_arrivals(arguments.measured, runs, reports[-1])
    for level in PARTITIONS:
        reports.append(Report(level))
        check_port_registers(level, runs, reports[-1])
    reports.append(Report("rri_repack"))
    check_credit_loop(f"{arguments.measured}/credit_loop.txt", runs, reports[-1], arguments.stepping)

    # B0's four targets, which the derivative W and its power revision W1 keep under keys of their
    # own, and W1's power by level
    if arguments.stepping in ("b0", "w", "w1"):
        stepping = arguments.stepping
        reports.append(Report("all"))
        pending = read_pending(arguments.pending, reports[-1])
        reports.append(Report("rri"))
        check_block_power(runs, reports[-1], pending, stepping)
        if stepping == "w1":
            levels = {level: Report(level) for level in LEVELS}
            reports.extend(levels.values())
            check_level_power(runs, levels, pending, stepping)
        reports.append(Report("rri_repack"))
        check_scan_hold(arguments.build, arguments.flow, arguments.stage, reports[-1], pending, stepping)
        check_setup_margin(runs, reports[-1], pending, stepping)
        reports.append(Report("all"))
        check_flat_setup(arguments.flat, arguments.flat_modes.split(), reports[-1], pending, stepping)
    failures = sum(report.failures for report in reports)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
