#!/usr/bin/env python3
"""Wall time of each flow stage and sign-off run, from the end times of their logs."""

import argparse
import os
import sys

STAGES = ["synth", "floorplan", "pdn", "place", "scan", "repair", "clock", "groute", "route", "fill", "final", "gds"]
VIEWS = ["views_SS", "views_TT", "views_FF"]


def end_time(path):
    return os.path.getmtime(path) if os.path.exists(path) else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--start", type=float, required=True, help="start of the run, seconds since the epoch")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    ends = []
    for level in args.levels:
        for stage in STAGES + VIEWS:
            log = os.path.join(args.build, "synth", level, "synth.log") if stage == "synth" else os.path.join(args.build, level, f"{stage}.log")
            end = end_time(log)
            if end is None:
                if stage in VIEWS:
                    continue
                sys.exit(f"stage_times: no log {log}")
            ends.append((end, level, stage))

    # make runs the stages one after another, so each took from the end of the one before
    previous = args.start
    for end, level, stage in sorted(ends):
        print(f"{level},{stage},{end - previous:.0f}")
        previous = end


if __name__ == "__main__":
    main()
