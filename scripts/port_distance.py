#!/usr/bin/env python3
"""Distance from each signal pin to its first registers, by interface, in a placed DEF."""
import argparse
import fnmatch
import re
import sys
import tomllib
from collections import deque

# Interfaces of the port tables of doc/interface.rst; the first match wins.
INTERFACES = [
    ("clocks", ["fclk", "tck"]),
    ("resets", ["rst_n", "tap_trst_n"]),
    ("ld", ["ld_*"]),
    ("pq", ["pq_*"]),
    ("lc", ["lc_*"]),
    ("sv", ["sv_*"]),
    ("rt", ["rt_*"]),
    ("ahb", ["ahb_*"]),
    ("tap", ["tap_*"]),
    ("scan", ["scan_*"]),
]

# Master names: registers end a trace and are measured, clock gates and
# latches end it unmeasured, and every other master is a gate.
REGISTER = re.compile(r"DFF|SDF|ASYNC_DFF|fakeregfile_")
OTHER_SEQUENTIAL = re.compile(r"ICG|DHL|DLL")

# DEF statements and sections that the trace does not need
SKIPPED_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS")


class Unparsed(Exception):
    pass


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters.setdefault(words[1], {"size": None, "pins": {}})
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    macro["pins"][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    macro["pins"].pop(pin)
                elif words[0] == "END" and words[1:2] == [pin]:
                    pin = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise Unparsed(f"LEF macro {name} has no SIZE")
    return masters


def statements(handle):
    """(section, text) for each DEF statement that the trace reads."""
    section = None
    parts = []
    for line in handle:
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS") + SKIPPED_SECTIONS:
                section = words[0]
            elif words[0] == "UNITS":
                yield None, text
            elif words[0] not in SKIPPED_STATEMENTS and words != ["END", "DESIGN"]:
                raise Unparsed(f"DEF statement not understood: {text[:60]}")
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        if section in SKIPPED_SECTIONS:
            continue
        parts.append(text)
        if text.endswith(";"):
            yield section, " ".join(parts)
            parts = []
    if section or parts:
        raise Unparsed(f"DEF ends inside {section or 'a statement'}")


def read_def(path, masters):
    design = {"dbu": None, "cells": {}, "pins": {}, "nets": {}}
    with open(path) as handle:
        for section, text in statements(handle):
            if section is None:
                design["dbu"] = int(text.split()[3])
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise Unparsed(f"component without a place: {text[:80]}")
                name, master, x, y, orient = match.groups()
                if master not in masters:
                    raise Unparsed(f"component {name}: master {master} is in no LEF")
                design["cells"][name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                if re.search(r"\+ USE (POWER|GROUND)", text):
                    continue
                match = re.match(r"- (\S+) \+ NET \S+ \+ DIRECTION (\S+) .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) "
                                 r"\( (-?\d+) (-?\d+) \).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not match:
                    raise Unparsed(f"pin without a shape and a place: {text[:80]}")
                name, direction, *numbers, orient = match.groups()
                left, bottom, right, top, x, y = (int(value) for value in numbers)
                if orient != "N" and (left + right, bottom + top) != (0, 0):
                    raise Unparsed(f"pin {name}: off-centre shape in orientation {orient}")
                design["pins"][name] = (direction, x + (left + right) / 2, y + (bottom + top) / 2)
            elif section == "NETS":
                # The connections come before the first option or wire
                head = re.split(r" \+ | ;$", text, maxsplit=1)[0]
                name = head.split()[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", head)
                for cell, pin in connections:
                    if cell == "PIN":
                        if pin not in design["pins"]:
                            raise Unparsed(f"net {name}: port {pin} is not in PINS")
                    elif cell not in design["cells"]:
                        raise Unparsed(f"net {name}: component {cell} is not in COMPONENTS")
                    elif pin not in masters[design["cells"][cell][0]]["pins"]:
                        raise Unparsed(f"net {name}: {cell} ({design['cells'][cell][0]}) has no pin {pin}")
                design["nets"][name] = connections
    if design["dbu"] is None:
        raise Unparsed("no UNITS DISTANCE MICRONS")
    return design


class Tracer:
    def __init__(self, design, masters, limit):
        self.design = design
        self.masters = masters
        self.limit = limit
        self.port_net = {}
        self.net_of = {}
        for net, connections in design["nets"].items():
            for cell, pin in connections:
                if cell == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(cell, pin)] = net

    def pins(self, cell):
        return self.masters[self.design["cells"][cell][0]]["pins"]

    def run(self, port, limit=None):
        """Registers within the limit of gates from the port, each with its gates, and whether the limit cut a path."""
        limit = self.limit if limit is None else limit
        forward = self.design["pins"][port][0] == "INPUT"
        registers, cut = {}, False
        pending = deque([(self.port_net[port], [])]) if port in self.port_net else deque()
        seen = set()
        while pending:
            net, gates = pending.popleft()
            for cell, pin in self.design["nets"][net]:
                if cell == "PIN" or cell in seen or (self.pins(cell)[pin] == "OUTPUT") == forward:
                    continue
                seen.add(cell)
                master = self.design["cells"][cell][0]
                if REGISTER.match(master):
                    registers[cell] = gates
                    continue
                if OTHER_SEQUENTIAL.match(master):
                    continue
                for other, way in self.pins(cell).items():
                    if (way == "OUTPUT") == forward and (cell, other) in self.net_of:
                        if len(gates) == limit:
                            cut = True
                        else:
                            pending.append((self.net_of[(cell, other)], gates + [cell]))
        return registers, cut

    def distance(self, port, cell):
        master, x, y, orient = self.design["cells"][cell]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        dbu = self.design["dbu"]
        _, pin_x, pin_y = self.design["pins"][port]
        return abs(x / dbu + width / 2 - pin_x / dbu) + abs(y / dbu + height / 2 - pin_y / dbu)


def matches(port, pattern):
    """Port names with * and ? as wildcards, brackets as themselves, and bus ranges such as ahb_hwdata[31:22]."""
    bus = re.fullmatch(r"(.*)\[(\d+):(\d+)\]", pattern)
    if bus:
        base, bit = bit_key(port)
        low, high = sorted(int(value) for value in bus.groups()[1:])
        return base == bus.group(1) and low <= bit <= high
    return fnmatch.fnmatchcase(port, "".join({"[": "[[]", "]": "[]]"}.get(char, char) for char in pattern))


def interface_of(port):
    for name, patterns in INTERFACES:
        if any(matches(port, pattern) for pattern in patterns):
            return name
    raise Unparsed(f"port {port} belongs to no interface")


def bit_key(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def buses(ports):
    """ld_desc[0] ld_desc[1] ... as ld_desc[1:0], for short lists."""
    runs = []
    for port in sorted(ports, key=bit_key):
        base, bit = bit_key(port)
        if runs and runs[-1][0] == base and bit >= 0 and runs[-1][2] == bit - 1:
            runs[-1][2] = bit
        else:
            runs.append([base, bit, bit])
    return " ".join(base if low < 0 else f"{base}[{low}]" if low == high else f"{base}[{high}:{low}]"
                    for base, low, high in runs)


def plain(name):
    return name.replace("\\", "")


def read_settings(path):
    with open(path, "rb") as handle:
        settings = tomllib.load(handle)
    unknown = set(settings) - {"bar_um", "bars", "exception", "trace"}
    if unknown:
        raise Unparsed(f"{path}: unknown keys {sorted(unknown)}")
    bars = dict(settings.get("bars", {}), default=settings.get("bar_um", 0))
    for interface, bar in bars.items():
        if interface not in dict(INTERFACES, default=0) or not isinstance(bar, (int, float)):
            raise Unparsed(f"{path}: bar {interface} = {bar} is not a distance of a known interface")
    for exception in settings.get("exception", []):
        if set(exception) != {"ports", "reason"} or not isinstance(exception["ports"], list) \
                or not str(exception["reason"]).strip():
            raise Unparsed(f"{path}: an exception needs a list of ports and a reason: {exception}")
    for trace in settings.get("trace", []):
        if set(trace) != {"ports", "gates", "reason"} or not isinstance(trace["ports"], list) \
                or not isinstance(trace["gates"], int) or trace["gates"] < 1 or not str(trace["reason"]).strip():
            raise Unparsed(f"{path}: a longer trace needs a list of ports, a number of gates and a reason: {trace}")
    return settings


def gate_limits(ports, settings, limit):
    """The gates each port's trace may pass: the default, or a [[trace]] entry's."""
    limits = {port: limit for port in ports}
    for trace in settings.get("trace", []):
        for port in ports:
            if any(matches(port, pattern) for pattern in trace["ports"]):
                limits[port] = trace["gates"]
    return limits


def print_table(design, ports, groups, found, limit):
    print(f"{'interface':9} {'dir':3} {'ports':>5} {'registered':>10} {'registers':>9} {'min um':>7} {'max um':>7}  "
          "worst port and register")
    rows = {}
    for port in ports:
        direction = "in" if design["pins"][port][0] == "INPUT" else "out"
        rows.setdefault((groups[port], direction), []).append(port)
    order = [name for name, _ in INTERFACES]
    notes = []
    for (interface, direction), members in sorted(rows.items(), key=lambda row: (order.index(row[0][0]), row[0][1])):
        pairs = [(distance, port, cell) for port in members for cell, (distance, _) in found[port][0].items()]
        registered = sum(1 for port in members if found[port][0])
        line = f"{interface:9} {direction:3} {len(members):5d} {registered:10d} {len({pair[2] for pair in pairs}):9d} "
        if pairs:
            distance, port, cell = max(pairs)
            line += f"{min(pairs)[0]:7.1f} {distance:7.1f}  {port} to {plain(cell)}"
        else:
            line += f"{'-':>7} {'-':>7}  -"
        print(line)
        cut = [port for port in members if not found[port][0] and found[port][1]]
        dead = [port for port in members if not found[port][0] and not found[port][1]]
        if cut:
            notes.append(f"{interface} {direction}: no register within {limit} gates: {buses(cut)}")
        if dead:
            notes.append(f"{interface} {direction}: no register at all (unloaded or constant): {buses(dead)}")
    for note in notes:
        print(note)


def print_ports(design, ports, found):
    print(f"{'port':20} {'registers':>9} {'nearest':>8} {'farthest':>8}  farthest register and the gates to it")
    for port in ports:
        registers, cut = found[port]
        if not registers:
            print(f"{port:20} {0:9d} {'-':>8} {'-':>8}  " + ("beyond the gate limit" if cut else "none"))
            continue
        nearest = min(distance for distance, _ in registers.values())
        cell, (farthest, gates) = max(registers.items(), key=lambda item: item[1][0])
        print(f"{port:20} {len(registers):9d} {nearest:8.1f} {farthest:8.1f}  {plain(cell)} via "
              + (" ".join(f"{plain(gate)} ({design['cells'][gate][0]})" for gate in gates) or "no gate"))


def write_paths(path, design, ports, groups, found):
    """Each port's farthest register, the farthest pair of each interface marked worst."""
    rows = {}
    for port in ports:
        if groups[port] == "clocks":
            continue
        direction = "in" if design["pins"][port][0] == "INPUT" else "out"
        cell, distance, gates = "-", -1.0, "-"
        if found[port][0]:
            cell, (distance, gates) = max(found[port][0].items(), key=lambda item: item[1][0])
            cell, gates = plain(cell), len(gates)
        rows[port] = [groups[port], direction, port, cell, distance, gates]
    worst = {}
    for port, (interface, direction, _, _, distance, _) in rows.items():
        if distance >= 0 and distance > rows.get(worst.get((interface, direction)), [0] * 6)[4]:
            worst[(interface, direction)] = port
    with open(path, "w") as handle:
        handle.write("# interface direction port register distance_um gates worst, written by scripts/port_distance.py\n")
        for port, row in rows.items():
            row[4] = f"{row[4]:.1f}" if row[4] >= 0 else "-"
            marker = "worst" if worst.get(tuple(row[:2])) == port else "-"
            handle.write("\t".join(str(value) for value in row + [marker]) + "\n")


def check(ports, groups, found, settings, bar_of, limits):
    """FAIL lines for registers beyond their bar and ports without one; the count of failures."""
    failures = 0
    for trace in settings.get("trace", []):
        matched = [port for port in ports if any(matches(port, pattern) for pattern in trace["ports"])]
        if not matched:
            print(f"FAIL port-distance: the longer trace for {' '.join(trace['ports'])} matches no port")
            failures += 1
            continue
        print(f"TRACE {buses(matched)} through {trace['gates']} gates: {' '.join(trace['reason'].split())}")
    excepted = {}
    for exception in settings.get("exception", []):
        reason = " ".join(exception["reason"].split())
        matched = [port for port in ports if any(matches(port, pattern) for pattern in exception["ports"])]
        if not matched:
            print(f"FAIL port-distance: the exception for {' '.join(exception['ports'])} matches no port")
            failures += 1
            continue
        print(f"EXCEPT {buses(matched)}: {reason}")
        excepted.update((port, reason) for port in matched)
    checked = 0
    for port in ports:
        bar = bar_of(groups[port])
        if port in excepted or bar is None:
            continue
        checked += 1
        registers, _ = found[port]
        if not registers:
            print(f"FAIL port-distance: {port} ({groups[port]}) has no register within {limits[port]} gates")
            failures += 1
        for cell, (distance, _) in sorted(registers.items(), key=lambda item: -item[1][0]):
            if distance > bar:
                print(f"FAIL port-distance: {port} ({groups[port]}) to {plain(cell)} is {distance:.1f} um, bar {bar:g} um")
                failures += 1
    if failures:
        print(f"port-distance: {failures} failures in {checked} checked ports, {len(excepted)} excepted")
    else:
        print(f"PASS port-distance: {checked} ports within their bars, {len(excepted)} excepted")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the DEF")
    parser.add_argument("--bar", type=float, help="check: the largest pin to register distance in um, for every interface")
    parser.add_argument("--settings", help="TOML: bar_um, [bars] by interface, [[exception]] with ports and reason")
    parser.add_argument("--gates", type=int, default=4, help="gates a trace may pass")
    parser.add_argument("--ports", action="store_true", help="a line for every port too")
    parser.add_argument("--paths", help="TSV of each port's farthest register, for flow/port_paths.tcl")
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        design = read_def(args.def_file, masters)
        settings = read_settings(args.settings) if args.settings else {}
        ports = sorted(design["pins"], key=bit_key)
        groups = {port: interface_of(port) for port in ports}
    except (OSError, tomllib.TOMLDecodeError, Unparsed) as error:
        print(f"ERROR port-distance: {error}")
        return 2

    tracer = Tracer(design, masters, args.gates)
    limits = gate_limits(ports, settings, args.gates)
    found = {}
    for port in ports:
        registers, cut = tracer.run(port, limits[port])
        found[port] = ({cell: (tracer.distance(port, cell), gates) for cell, gates in registers.items()}, cut)

    print(f"port-distance: {args.def_file}, first registers within {args.gates} gates of each signal pin, "
          "Manhattan distance from the pin to the register's centre")
    print_table(design, ports, groups, found, args.gates)
    if args.ports:
        print_ports(design, ports, found)
    if args.paths:
        write_paths(args.paths, design, ports, groups, found)

    # --bar takes the place of every bar of the settings
    if args.bar is None and "bar_um" not in settings and not settings.get("bars"):
        return 0
    def bar_of(interface):
        return args.bar if args.bar is not None else settings.get("bars", {}).get(interface, settings.get("bar_um"))
    return 1 if check(ports, groups, found, settings, bar_of, limits) else 0


if __name__ == "__main__":
    sys.exit(main())
