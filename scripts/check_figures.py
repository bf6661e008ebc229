#!/usr/bin/env python3
"""Latency, throughput, IR drop, SRAM power, clock arrival across the levels and the credit loop reserve."""

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib

import bars
from layout_reader import Report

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="report.json of a bench or sign-off run of the top")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--stepping", choices=("a0", "a1"), default="a0", help="A1 reads the runs named LEVEL_a1")
    parser.add_argument("--measured", required=True, help="folder of the clock arrival and credit loop measurements")
    arguments = parser.parse_args()
    runs = Runs(arguments.signoff, "_a1" if arguments.stepping == "a1" else "")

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
    failures = sum(report.failures for report in reports)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
