#!/usr/bin/env python3
"""Hold every credit sample register of the repack partition's netlist to a clock through a gate."""

import argparse
import glob
import re
import sys

from layout_reader import Report, pass_through, platform_dir, read_liberty_pins

SAMPLE_REGISTER = re.compile(r"g_port\[(\d+)\]\.u_port\.credit_pulse(\$|$)")
CREDIT_INPUT = re.compile(r"req(\d+)_credit$")
GATE_PREFIX = "ICG"
GATE_OUTPUT = "GCLK"
GATE_ENABLE = "ENA"
CLOCK_PIN = "CLK"

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=#])|(.)", re.S)


class NetlistError(Exception):
    pass


class Netlist:
    """A flat gate-level netlist: ports, instances and the connections of every net."""

    def __init__(self, path):
        self.path = path
        self.modules = []
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.connections = {}
        self.aliases = {}
        self.read(open(path).read())

    def read(self, text):
        line_of = lambda offset: text.count("\n", 0, offset) + 1
        statement = []
        start = 0
        for match in TOKEN.finditer(text):
            escaped, word, number, mark, stray = match.groups()
            if stray:
                raise NetlistError(f"line {line_of(match.start())}: unexpected character {stray!r}")
            token = escaped[1:] if escaped else word or number or mark
            if token is None:
                continue
            if not statement:
                start = match.start()
            if token == ";":
                try:
                    self.statement(statement)
                except (IndexError, ValueError, KeyError, NetlistError) as error:
                    raise NetlistError(f"line {line_of(start)}: cannot read '{' '.join(statement[:8])} ...'"
                                     + (f" ({error})" if str(error) else ""))
                statement = []
            elif token == "endmodule" and not statement:
                continue
            else:
                statement.append(token)
        if statement:
            raise NetlistError(f"line {line_of(start)}: statement without its semicolon")
        if len(self.modules) != 1:
            raise NetlistError(f"{len(self.modules)} modules, where a flat netlist has one")

    def statement(self, tokens):
        head = tokens[0]
        if head == "module":
            self.modules.append(tokens[1])
        elif head in ("input", "output", "inout", "wire"):
            self.declaration(tokens)
        elif head == "assign":
            equals = tokens.index("=")
            target, source = self.expression(tokens[1:equals]), self.expression(tokens[equals + 1:])
            if len(target) != len(source):
                raise NetlistError("widths differ")
            for bit, net in zip(target, source):
                self.aliases[bit] = net
        else:
            self.instance(tokens)

    def declaration(self, tokens):
        low, high, position = 0, 0, 1
        if tokens[1] == "[":
            high, low = int(tokens[2]), int(tokens[4])
            if tokens[3] != ":" or tokens[5] != "]":
                raise NetlistError("range")
            position = 6
        for name in tokens[position::2]:
            if position == 6:
                self.widths[name] = (high, low)
            if tokens[0] != "wire":
                for bit in self.bits(name):
                    self.ports[bit] = tokens[0]
        if any(mark != "," for mark in tokens[position + 1::2]):
            raise NetlistError("names")

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, tokens):
        """Bits of a connection, most significant first; constants read as '0' or '1'."""
        if not tokens:
            return []
        if tokens[0] == "{":
            if tokens[-1] != "}":
                raise NetlistError("concatenation")
            parts, depth, current = [], 0, []
            for token in tokens[1:-1]:
                depth += {"{": 1, "}": -1}.get(token, 0)
                if token == "," and depth == 0:
                    parts.append(current)
                    current = []
                else:
                    current.append(token)
            parts.append(current)
            return [bit for part in parts for bit in self.expression(part)]
        if "'" in tokens[0]:
            width, value = tokens[0].split("'")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = tokens[0]
        if len(tokens) == 1:
            return self.bits(name)
        if tokens[1] == "[" and tokens[-1] == "]":
            if len(tokens) == 4:
                return [f"{name}[{tokens[2]}]"]
            if len(tokens) == 6 and tokens[3] == ":":
                high, low = int(tokens[2]), int(tokens[4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
        raise NetlistError("net")

    def instance(self, tokens):
        master, name = tokens[0], tokens[1]
        if tokens[2] != "(" or tokens[-1] != ")":
            raise NetlistError("instance")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise NetlistError("pin")
            pin = tokens[position + 1]
            depth, end = 1, position + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            bits = self.expression(tokens[position + 3:end - 1])
            for index, bit in enumerate(reversed(bits)):
                pins[pin if len(bits) == 1 else f"{pin}[{index}]"] = bit
            position = end + (tokens[end] == ",")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            self.connections.setdefault(net, []).append((name, pin))


class Tracer:
    """Walks a net back through buffers and inverters to the cell or port that drives it."""

    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.buffers = pass_through(liberty)

    def driver(self, net):
        if net in ("0", "1"):
            return ("constant", net)
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        drivers = []
        unknown = set()
        for instance, pin in self.netlist.connections.get(net, []):
            master = self.netlist.instances[instance][0]
            if master not in self.liberty:
                unknown.add(master)
            elif self.liberty[master].get(pin.split("[")[0], ("",))[0] == "output":
                drivers.append((instance, pin))
        if net in self.netlist.aliases:
            drivers.append(("assign", self.netlist.aliases[net]))
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            raise NetlistError(f"net {net} has no driver" + (f" among cells of known function ({', '.join(sorted(unknown))} unknown)" if unknown else ""))
        return drivers[0]

    def back(self, net):
        """The net's first driver that is not a buffer, inverter or plain assignment, and the cells passed."""
        passed = []
        assigned = set()
        while True:
            source, pin = self.driver(net)
            if source == "assign":
                if net in assigned:
                    raise NetlistError(f"assignment loop at {net}")
                assigned.add(net)
                net = pin
                continue
            if source in ("constant", "port"):
                return source, pin, passed
            master, pins = self.netlist.instances[source]
            buffer = self.buffers.get(master)
            if not buffer or pin != buffer[1]:
                return source, pin, passed
            if source in passed:
                raise NetlistError(f"buffer loop at {source}")
            passed.append(source)
            net = pins.get(buffer[0])
            if net is None:
                raise NetlistError(f"{source} ({master}) has no {buffer[0]} connection")


def enable_constant(tracer, gate):
    """The constant that the gate's enable reduces to through buffers and inverters, or None."""
    master, pins = tracer.netlist.instances[gate]
    if GATE_ENABLE not in pins:
        raise NetlistError(f"{gate} has no {GATE_ENABLE} connection")
    source, pin, passed = tracer.back(pins[GATE_ENABLE])
    inversions = sum(tracer.buffers[tracer.netlist.instances[cell][0]][2] for cell in passed)
    if source == "constant":
        value = pin
    elif source != "port" and tracer.liberty[tracer.netlist.instances[source][0]].get(pin, ("", ""))[1] in ("0", "1"):
        value = tracer.liberty[tracer.netlist.instances[source][0]][pin][1]
    else:
        return None
    return str(int(value) ^ (inversions % 2))


def check_register(tracer, register, report, item):
    master, pins = tracer.netlist.instances[register]
    if CLOCK_PIN not in pins:
        report.item(item, False, f"{register} ({master}) has no {CLOCK_PIN} connection")
        return False
    try:
        source, pin, passed = tracer.back(pins[CLOCK_PIN])
        if source == "constant":
            figure = f"{register}: clock pin tied to {pin}"
        elif source == "port":
            figure = f"{register}: clock reaches port {pin} through {len(passed)} buffers without a clock gate"
        elif not tracer.netlist.instances[source][0].startswith(GATE_PREFIX) or pin != GATE_OUTPUT:
            figure = f"{register}: clock comes from {source}/{pin} ({tracer.netlist.instances[source][0]}), not a clock gate"
        else:
            constant = enable_constant(tracer, source)
            if constant is not None:
                figure = f"{register}: gate {source} has its enable tied to {constant}"
            else:
                report.item(item, True, f"{register} through {source} and {len(passed)} buffers")
                return True
    except NetlistError as error:
        figure = f"{register}: {error}"
    report.item(item, False, figure, "clock from the output of a gate with a live enable")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the repack partition's final netlist")
    parser.add_argument("--level", default="rri_repack")
    arguments = parser.parse_args()

    report = Report(arguments.level)
    try:
        netlist = Netlist(arguments.netlist)
        platform = platform_dir()
        paths = [path for vt in ("R", "L", "SL") for path in glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{vt}VT_TT_nldm_*.lib*")]
        if not paths:
            raise OSError(f"no typical cell views under {platform}/lib/NLDM")
        tracer = Tracer(netlist, read_liberty_pins(paths))
    except (OSError, NetlistError) as error:
        report.unmeasured(f"netlist {arguments.netlist}", str(error))
        return 1

    ports = sorted({int(match.group(1)) for match in map(CREDIT_INPUT.match, netlist.ports) if match})
    registers = {}
    for name, (master, _) in netlist.instances.items():
        match = SAMPLE_REGISTER.match(name)
        if match:
            registers.setdefault(int(match.group(1)), []).append(name)
    if not registers:
        report.unmeasured("credit sample gates", f"no credit sample register (g_port[N].u_port.credit_pulse) in {arguments.netlist}")
        return 1
    if not ports:
        report.unmeasured("credit sample gates", f"no requester credit input (reqN_credit) in {arguments.netlist}")
        return 1

    gated = 0
    for port in sorted(set(ports) | set(registers)):
        if port not in registers:
            report.item(f"sample gate port {port}", False, f"req{port}_credit has no credit sample register")
            continue
        for register in sorted(registers[port]):
            gated += check_register(tracer, register, report, f"sample gate port {port}")
    total = sum(len(names) for names in registers.values())
    print(f"credit sample gates: {gated} of {total} registers clocked through a gate")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
