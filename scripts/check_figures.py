#!/usr/bin/env python3
"""Latency, throughput, IR drop, SRAM power and clock insertion across the levels, from the sign-off reports."""

import argparse
import json
import os
import sys
import tomllib

from layout_reader import Report

LATENCY_LIMIT = 13
THROUGHPUT_LIMIT = 51.2
IR_SHARE = 1.5
SRAM_POWER = 1.2
SRAM_MASTER = "fakeregfile_64x64"
PARTITIONS = ("rri_bank", "rri_repack")
CORNERS = ("SS", "TT", "FF")


def read_report(path):
    if not os.path.exists(path):
        raise OSError(f"{path} is missing")
    return json.load(open(path))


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
    latency = figure(report, "bench_idle_latency_cycles")
    throughput = figure(report, "bench_throughput_gbps")
    if latency is None:
        out.unmeasured("idle latency", f"{path} has no bench_idle_latency_cycles")
    else:
        out.item("idle latency", latency <= LATENCY_LIMIT, f"{latency:g} cycles", f"at most {LATENCY_LIMIT}")
    if throughput is None:
        out.unmeasured("throughput", f"{path} has no bench_throughput_gbps")
    else:
        out.item("throughput", throughput >= THROUGHPUT_LIMIT, f"{throughput:.2f} GB/s", f"at least {THROUGHPUT_LIMIT}")


def check_power(level, folder, out):
    path = f"{folder}/{level}/report.json"
    try:
        report = read_report(path)
    except (OSError, ValueError) as error:
        out.unmeasured("ir drop", str(error))
        report = None
    if report is not None:
        reason = full_run(report, "ir")
        drop = figure(report, "ir_drop_pct")
        if reason or drop is None:
            out.unmeasured("ir drop", reason or f"{path} has no ir_drop_pct")
        else:
            out.item("ir drop", drop <= IR_SHARE, f"{drop:.3f}%", f"share of the level, at most {IR_SHARE}%")

    if level != "rri_bank":
        return
    # the sign-off command adds power.macro_mw to each copy of the macro after it writes the table
    table = f"{folder}/{level}/power/instances.tsv"
    if not os.path.exists(table):
        out.unmeasured("sram power", f"{table} is missing")
        return
    try:
        settings = tomllib.load(open(f"signoff/{level}.toml", "rb"))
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
    out.item("sram power", powers[lowest] >= SRAM_POWER,
             f"lowest {powers[lowest]:.3f} mW at {lowest}, {len(powers)} macros",
             f"each at least {SRAM_POWER} mW")


def check_clocks(folder, insertion, out):
    reports = {}
    for level in PARTITIONS + ("rri",):
        path = f"{folder}/{level}/report.json"
        try:
            reports[level] = read_report(path)
        except (OSError, ValueError) as error:
            out.unmeasured("clock insertion", str(error))
            return
        reason = full_run(reports[level], "clocks")
        if reason:
            out.unmeasured("clock insertion", f"{path}: {reason}")
            return
        skew = figure(reports[level], "clock_skew_ns")
        latency = figure(reports[level], "clock_latency_ns")
        if skew is None or latency is None:
            out.unmeasured("clock insertion", f"{path} has no clock_skew_ns or clock_latency_ns")
            return
        out.info(f"clock tree {level}", f"latency {latency:.3f} ns, skew {1000 * skew:.1f} ps",
                 "port registers held by the sign-off command")

    if not os.path.exists(insertion):
        out.unmeasured("clock insertion", f"{insertion} is missing, see the log beside it")
        return
    pins = {}
    for line in open(insertion):
        fields = line.split()
        if len(fields) != 5:
            out.unmeasured("clock insertion", f"{insertion} has a line that does not read: {line.strip()}")
            return
        instance, master, corner, early, late = fields
        pins[(instance, corner)] = (master, float(late))

    for corner in CORNERS:
        arrivals = {}
        for level in PARTITIONS + ("rri",):
            value = figure(reports[level], f"clock_arrival_ctrl_clk_func_{corner}_ns")
            if value is None:
                out.unmeasured(f"clock insertion {corner}", f"the {level} report has no ctrl_clk arrival at {corner}")
                break
            arrivals[level] = value
        else:
            registers = {}
            for (instance, pin_corner), (master, late) in pins.items():
                if pin_corner == corner and master in arrivals:
                    registers[instance] = late + arrivals[master]
            if not registers:
                out.unmeasured(f"clock insertion {corner}", f"{insertion} has no partition pin at {corner}")
                continue
            spread = max(abs(value - arrivals["rri"]) for value in registers.values())
            listing = ", ".join(f"{instance} {value:.3f}" for instance, value in sorted(registers.items()))
            out.info(f"clock insertion {corner}",
                     f"{listing}, top {arrivals['rri']:.3f} ns, largest difference {1000 * spread:.1f} ps, "
                     f"partitions apart by {1000 * (max(registers.values()) - min(registers.values())):.1f} ps",
                     "no bar: the plan balances the levels and leaves the sum to flat timing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="report.json of a bench or sign-off run of the top")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--insertion", required=True, help="partition clock pin arrivals of the top")
    arguments = parser.parse_args()

    out = Report("rri")
    check_bench(arguments.bench, out)
    failures = out.failures
    for level in PARTITIONS + ("rri",):
        level_out = Report(level)
        check_power(level, arguments.signoff, level_out)
        failures += level_out.failures
    clocks = Report("all")
    check_clocks(arguments.signoff, arguments.insertion, clocks)
    failures += clocks.failures
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
