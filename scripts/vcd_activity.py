#!/usr/bin/env python3
"""Toggle density and duty of every net of one scope of a VCD file, as a Tcl array for the power report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="dotted scope whose own nets are read, such as rri_tb.dut")
    parser.add_argument("--out", required=True, help="Tcl file that sets activity(NET) to {density duty}")
    parser.add_argument("--timescale-ps", type=float, default=1.0, help="picoseconds per VCD time unit")
    arguments = parser.parse_args()

    # declarations
    wanted = arguments.scope.split(".")
    scope = []
    signals = {}
    timescale = None
    with open(arguments.vcd) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = line if "$end" in line else line + next(file)
                match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if match:
                    timescale = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and scope == wanted:
                width, code, name = int(words[2]), words[3], words[4]
                low = 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", words[5])
                    if not bounds:
                        raise SystemExit(f"error: {words[5]} does not read as a range")
                    low = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
                    high = int(bounds.group(1))
                    bits = [f"{name}[{index}]" for index in (range(high, low - 1, -1) if high >= low else range(high, low + 1))]
                elif width == 1:
                    bits = [name]
                else:
                    bits = [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
                signals.setdefault(code, []).append(bits)
            elif words[0] == "$enddefinitions":
                break
        if not signals:
            raise SystemExit(f"error: the VCD has no net in scope {arguments.scope}")
        if timescale is None:
            raise SystemExit("error: the VCD gives no timescale")

        # value changes
        state = {}
        toggles = {}
        high_time = {}
        since = {}
        now = start = None
        for line in file:
            # the window ends where the dump is switched off
            if line.startswith("$dumpoff"):
                break
            if not line or line[0] in "$":
                continue
            if line[0] == "#":
                now = int(line[1:])
                if start is None:
                    start = now
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            if code not in signals:
                continue
            for bits in signals[code]:
                value_bits = value.rjust(len(bits), "0" if value[0] in "01" else value[0])[-len(bits):]
                for bit, new in zip(bits, value_bits):
                    old = state.get(bit)
                    if old == "1":
                        high_time[bit] = high_time.get(bit, 0) + now - since[bit]
                    if old in ("0", "1") and new in ("0", "1") and new != old:
                        toggles[bit] = toggles.get(bit, 0) + 1
                    state[bit] = new
                    since[bit] = now
        if now is None or now == start:
            raise SystemExit("error: the VCD holds no time span")
        for bit, value in state.items():
            if value == "1":
                high_time[bit] = high_time.get(bit, 0) + now - since[bit]

    seconds = (now - start) * timescale * 1e-12
    span = now - start
    with open(arguments.out, "w") as out:
        for bit in sorted(state):
            density = toggles.get(bit, 0) / seconds
            duty = high_time.get(bit, 0) / span
            out.write(f"set \"activity({bit})\" {{{density:.6g} {duty:.6g}}}\n")
    print(f"activity: {len(state)} nets over {span * timescale / 1000:.0f} ns of {arguments.scope}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
