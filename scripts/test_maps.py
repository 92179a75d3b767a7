#!/usr/bin/env python3
"""Scan map and BIST map of the final netlist of wrc or wrc20."""
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

GENERATOR = "scripts/test_maps.py"
INVERTING = re.compile(r"^INV")
BUFFERING = re.compile(r"^(BUF|HB)")
MACRO = re.compile(r"^fakeregfile_(\d+)x(\d+)$")
STATUS_SYNC = re.compile(r"^(?:u_core\.)?u_tap\.u_status_sync\.first_stage\[(\d+)\]")
READ_REGISTER = re.compile(r"^(?:u_core\.)?u_regs\.hrdata_q\[(\d+)\]")
FAIL_FLOP = re.compile(r"^(?:u_core\.)?u_mbist_(\w+)\.fail\[(\d+)\]")
CHECK_FLOP = re.compile(r"^(.*)\.bist_check\[\d+\]")
CONTROLLERS = ["north", "west", "east"]
# The 20-CU block's cells lie under its core instance u_core.
BLOCK = "wrc"
# STATUS bit 3 (a macro failed) is fed by every fail flop, so it names no macro.
FAILED_BIT = 3


class MapError(Exception):
    pass


# Netlist
def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
    return directions


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (kind, width.strip())
    if not ports:
        raise MapError(f"{path}: no port declarations")
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for cell, name, pins in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        instances[unescape(name)] = (cell, {pin: unescape(net) for pin, net in connection.findall(pins)})
    if not instances:
        raise MapError(f"{path}: no instances")
    return ports, instances


class Design:
    def __init__(self, netlist, lefs):
        self.ports, self.instances = read_netlist(netlist)
        self.directions = read_directions(lefs)
        self.output_bits = {bit for name, (kind, _) in self.ports.items() if kind == "output" for bit in port_bits(self, name)}
        self.sinks = {}
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in self.directions:
                raise MapError(f"cell {cell} of {name} is in none of the LEF files")
            for pin, net in pins.items():
                direction = self.directions[cell].get(pin)
                if direction is None:
                    raise MapError(f"{cell} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def sequential(self, name):
        return "CLK" in self.directions[self.cell(name)] or "rclk" in self.directions[self.cell(name)]

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] == "OUTPUT"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.directions[cell][pin] != "OUTPUT"]

    def follow_repeaters(self, net, inverted=False):
        """Every sink reached from a net through buffers and inverters, with its polarity."""
        reached = []
        pending = [(net, inverted)]
        while pending:
            net, inverted = pending.pop()
            for name, pin in self.sinks.get(net, []):
                cell = self.cell(name)
                if BUFFERING.match(cell) or INVERTING.match(cell):
                    pending.append((self.net(name, "Y"), inverted ^ bool(INVERTING.match(cell))))
                else:
                    reached.append((name, pin, inverted))
            if net in self.output_bits:
                reached.append((net, None, inverted))
        return reached

    def forward_registers(self, net):
        seen, found, pending = set(), set(), [net]
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _ in self.sinks.get(net, []):
                if self.sequential(name):
                    found.add(name)
                else:
                    pending.extend(self.outputs(name))
        return found

    def backward_registers(self, net):
        seen, found, pending = set(), set(), [net]
        while pending:
            net = pending.pop()
            if net in seen or net not in self.driver:
                continue
            seen.add(net)
            name, _ = self.driver[net]
            if self.sequential(name):
                found.add(name)
            else:
                pending.extend(self.inputs(name))
        return found


# Scan map
def read_chain_table(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("chain\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise MapError(f"{path}:{number}: not 'chain position flop clock': {line!r}")
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3]))
    return {chain: sorted(rows) for chain, rows in chains.items()}


def port_bits(design, name):
    kind, width = design.ports[name]
    if not width:
        return [name]
    high, low = (int(value) for value in width.strip("[]").split(":"))
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def trace_chain(design, scan_in):
    """Flops from one scan_in bit to its scan_out bit, each with the polarity at its SI."""
    flops = []
    seen = set()
    reached = design.follow_repeaters(scan_in)
    while True:
        if len(reached) != 1:
            where = flops[-1][0] if flops else scan_in
            names = ", ".join(f"{name}/{pin}" if pin else name for name, pin, _ in reached) or "nothing"
            raise MapError(f"the scan path after {where} reaches {names}, expected one SI pin or one scan_out bit")
        name, pin, inverted = reached[0]
        if pin is None:
            return flops, name, inverted
        if pin != "SI":
            raise MapError(f"the scan path after {flops[-1][0] if flops else scan_in} ends on {name}/{pin}")
        if name in seen:
            raise MapError(f"the scan path from {scan_in} loops at {name}")
        seen.add(name)
        flops.append((name, inverted))
        reached = []
        for output in ("QN", "Q"):
            net = design.net(name, output)
            if net is None:
                continue
            shifted = [sink for sink in design.follow_repeaters(net, inverted ^ (output == "QN"))
                       if sink[1] == "SI" or (sink[1] is None and sink[0].startswith("scan_out"))]
            reached.extend(shifted)


def scan_map(design, table):
    inputs = port_bits(design, "scan_in")
    chains = []
    for index, scan_in in enumerate(inputs):
        flops, scan_out, inverted = trace_chain(design, scan_in)
        expected = f"scan_out[{index}]"
        if scan_out != expected:
            raise MapError(f"{scan_in} reaches {scan_out}, expected {expected}")
        rows = table.get(index)
        if rows is None:
            raise MapError(f"chain {index} is missing from the chain table")
        names = [flop for _, flop, _ in rows]
        traced = [name for name, _ in flops]
        if names != traced:
            first = next(position for position in range(max(len(names), len(traced)))
                         if position >= len(names) or position >= len(traced) or names[position] != traced[position])
            raise MapError(f"chain {index}: the netlist and the chain table part at position {first}")
        clocks = sorted({clock for _, _, clock in rows})
        if len(clocks) != 1:
            raise MapError(f"chain {index} mixes the clocks {', '.join(clocks)}")
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "clock": clocks[0],
                       "flops": flops, "out_inverted": inverted})
    if sorted(table) != list(range(len(inputs))):
        raise MapError(f"the chain table has chains {sorted(table)}, the netlist {len(inputs)}")
    return chains


# BIST map
FUNCTIONS = [
    (r"^(?:u_core\.)?u_intake\.u_ram_low([01])$", lambda m: f"launch queue, descriptor bits 63:0, contexts {'0 to 7' if m[1] == '0' else '8 to 15'}"),
    (r"^(?:u_core\.)?u_intake\.u_ram_high([01])$", lambda m: f"launch queue, descriptor bits 127:64, contexts {'0 to 7' if m[1] == '0' else '8 to 15'}"),
    (r"^(?:u_core\.)?u_tracker\.g_charge\[(\d+)\]\.u_ram$", lambda m: f"charge bank of retire lane {m[1]}"),
    (r"^(?:u_core\.)?g_lane\[(\d+)\]\.u_lane\.u_ram$", lambda m: f"release bank of retire lane {m[1]}"),
    (r"^(?:u_core\.)?u_wave_table\.g_bank\[(\d+)\]\.u_ram$", lambda m: f"wave table bank {m[1]}, CUs {2 * int(m[1])} and {2 * int(m[1]) + 1}"),
]


def function_of(wrapper):
    for pattern, describe in FUNCTIONS:
        match = re.match(pattern, wrapper)
        if match:
            return describe(match)
    raise MapError(f"no function known for the macro wrapper {wrapper}")


def march_cycles(addresses):
    """Cycles with the controller busy, from a model of the wrc_mbist sequencer."""
    last = addresses - 1
    busy, element, address, write_step, drain = 1, 0, 0, 0, 0
    cycles = 0
    while busy:
        cycles += 1
        paired = element not in (0, 5)
        descending = element in (3, 4)
        last_address = address == 0 if descending else address == last
        next_step = next_drain = 0
        if element == 6:
            next_drain = 1
            busy = 0 if drain else 1
        elif paired and not write_step:
            next_step = 1
        elif not last_address:
            address += -1 if descending else 1
        else:
            element += 1
            address = last if element in (3, 4) else 0
        write_step, drain = next_step, next_drain
        if cycles > 100 * addresses:
            raise MapError("the March C- model does not end")
    return cycles


def read_macro_places(path):
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+(fakeregfile_\S+)\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    dbu = 1000
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif "fakeregfile_" in line:
                match = component.match(line)
                if match:
                    name = match[1].replace("\\", "")
                    places[name] = (int(match[3]) / dbu, int(match[4]) / dbu, match[5])
    return places


def bist_map(design, places):
    macros = {}
    for name, (cell, _) in design.instances.items():
        match = MACRO.match(cell)
        if match:
            wrapper = re.sub(r"\.g_\d+\.u_macro$", "", name)
            macros[wrapper] = {"instance": name, "cell": cell, "words": int(match[1]), "bits": int(match[2])}
    if not macros:
        raise MapError("the netlist holds no register-file macro")

    tap_sources = {int(STATUS_SYNC.match(name)[1]): design.backward_registers(design.net(name, "D"))
                   for name in design.instances if STATUS_SYNC.match(name)}
    fails = sorted((FAIL_FLOP.match(name)[1], int(FAIL_FLOP.match(name)[2]), name)
                   for name in design.instances if FAIL_FLOP.match(name))
    for controller, position, flop in fails:
        if controller not in CONTROLLERS:
            raise MapError(f"unknown BIST controller u_mbist_{controller}")
        wrappers = set()
        for register in design.backward_registers(design.net(flop, "D")):
            match = CHECK_FLOP.match(register)
            if match:
                wrappers.add(match[1])
        if len(wrappers) != 1 or next(iter(wrappers)) not in macros:
            raise MapError(f"{flop} is fed by the compare of {sorted(wrappers) or 'no macro'}, expected one macro wrapper")
        macro = macros[next(iter(wrappers))]
        if "controller" in macro:
            raise MapError(f"{macro['instance']} reports to two fail flops")
        macro.update(controller=controller, position=position, fail_flop=flop)

        tap_bits = {bit for bit, sources in tap_sources.items() if flop in sources}
        if len(tap_bits) != 1:
            raise MapError(f"{flop} feeds the TAP status synchronizer bits {sorted(tap_bits)}, expected one")
        macro["tap_bit"] = tap_bits.pop()

        output = design.net(flop, "QN") or design.net(flop, "Q")
        read_bits = {int(READ_REGISTER.match(name)[1]) for name in design.forward_registers(output)
                     if READ_REGISTER.match(name)}
        own = read_bits - {FAILED_BIT} or read_bits
        if len(own) != 1:
            raise MapError(f"{flop} reaches the read data register bits {sorted(read_bits)}, expected one besides bit {FAILED_BIT}")
        macro["ahb_bit"] = own.pop()

    missing = [wrapper for wrapper, macro in macros.items() if "controller" not in macro]
    if missing:
        raise MapError(f"no BIST controller found for {', '.join(sorted(missing))}")

    addresses = {}
    for macro in macros.values():
        addresses[macro["controller"]] = max(addresses.get(macro["controller"], 0), macro["words"])
    cycles = {controller: march_cycles(count) for controller, count in addresses.items()}

    rows = []
    for wrapper, macro in macros.items():
        if macro["ahb_bit"] != macro["tap_bit"]:
            raise MapError(f"{wrapper}: BIST_PASS bit {macro['ahb_bit']} but TAP bit {macro['tap_bit']}")
        place = places.get(macro["instance"])
        if place is None:
            raise MapError(f"{macro['instance']} is not placed in the DEF")
        rows.append(dict(macro, wrapper=wrapper, function=function_of(wrapper),
                         addresses=addresses[macro["controller"]], cycles=cycles[macro["controller"]],
                         x=place[0], y=place[1], orientation=place[2]))
    rows.sort(key=lambda row: row["ahb_bit"])
    bits = [row["ahb_bit"] for row in rows]
    if bits != list(range(len(rows))):
        raise MapError(f"the pass bits {bits} do not number the macros from 0")
    return rows


# Output
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def provenance(flow_dir, netlist, def_file, table):
    def git(*words):
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()
    try:
        commit = git("rev-parse", "--short=12", "HEAD")
        dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
    except (OSError, subprocess.CalledProcessError) as error:
        raise MapError(f"git: {error}")
    written = datetime.datetime.fromtimestamp(os.path.getmtime(netlist), datetime.timezone.utc)
    return {"commit": commit + (" (dirty)" if dirty else ""), "flow": flow_dir,
            "netlist": os.path.basename(netlist), "def": os.path.basename(def_file), "table": os.path.basename(table),
            "netlist_sha": sha256(netlist), "def_sha": sha256(def_file),
            "date": written.strftime("%Y-%m-%d %H:%M UTC")}


def write_scan_tsv(path, chains):
    with open(path, "w") as out:
        out.write(f"# Scan map of {BLOCK}, written by {GENERATOR} from the final netlist. inverted: the flop holds the complement of the bit shifted in at scan_in.\n")
        out.write("chain\tscan_in\tscan_out\tclock\tposition\tflop\tinverted\n")
        for chain in chains:
            for position, (flop, inverted) in enumerate(chain["flops"]):
                out.write(f"{chain['index']}\t{chain['scan_in']}\t{chain['scan_out']}\t{chain['clock']}\t{position}\t{flop}\t{int(inverted)}\n")


def write_bist_tsv(path, rows):
    with open(path, "w") as out:
        out.write(f"# BIST map of {BLOCK}, written by {GENERATOR} from the final netlist and DEF\n")
        out.write("macro\tinstance\tcell\tfunction\tcontroller\tposition\tahb_bist_pass_bit\ttap_bist_status_bit\tmarch_cycles\tx_um\ty_um\torientation\n")
        for row in rows:
            out.write(f"{row['ahb_bit']}\t{row['instance']}\t{row['cell']}\t{row['function']}\t{row['controller']}\t{row['position']}\t"
                      f"{row['ahb_bit']}\t{row['tap_bit']}\t{row['cycles']}\t{row['x']:.3f}\t{row['y']:.3f}\t{row['orientation']}\n")


def rst_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for column, value in enumerate(row):
            lines.append(("   * - " if column == 0 else "     - ") + str(value))
    return lines + [""]


def write_rst(path, chains, rows, source):
    title = "Scan and BIST maps" if BLOCK == "wrc" else f"Scan and BIST maps of {BLOCK}"
    lines = [
        f".. Generated by {GENERATOR} at commit {source['commit']} from {source['flow']}/{source['netlist']},",
        f"   {source['flow']}/{source['def']} and {source['flow']}/{source['table']}. Do not edit: run make test-maps.",
        "",
        title,
        "=" * len(title),
        "",
        "These maps belong to one layout, named here by its final netlist and DEF:",
        "",
        f"* ``{source['netlist']}``, written {source['date']}, sha256 ``{source['netlist_sha']}``",
        f"* ``{source['def']}``, sha256 ``{source['def_sha']}``",
        "",
        "The generator traces every chain in the netlist from its ``scan_in`` bit",
        "through the SI pins to its ``scan_out`` bit, and compares the order with",
        "the table that the scan stage wrote. It finds the controller and the pass",
        "bits of each macro by following the compare logic and the fail flops in",
        "the same netlist.",
        "",
        "BIST map",
        "--------",
        "",
        "Every controller runs March C- on its macros at once. The cycle count is the",
        "time the controller is busy for one run, from a model of its sequencer,",
        "and it walks the address range of its deepest macro. The longest",
        "controller sets the run. The pass bit of macro *m* is bit *m* of",
        "``BIST_PASS`` over AHB-Lite and of the ``BIST_STATUS`` data register over the",
        "TAP. Positions are the macro's lower-left corner in um.",
        "",
    ]
    lines += rst_table(
        ["bit", "instance", "function", "controller", "position", "cycles", "placed at"],
        [[row["ahb_bit"], f"``{row['instance']}``", f"{row['function']} ({row['words']} x {row['bits']})",
          row["controller"], row["position"], f"{row['cycles']:,}", f"{row['x']:.3f}, {row['y']:.3f} {row['orientation']}"]
         for row in rows],
        [5, 36, 27, 9, 7, 7, 14])
    lines += [
        "Scan map",
        "--------",
        "",
        "Each flop drives the next one's SI from QN, so the data inverts at every",
        "stage. In the lists below a flop marked ``~`` holds the complement of the",
        "bit that was shifted in at ``scan_in``. The last column of the summary says",
        "whether ``scan_out`` gives the complement of the bit at ``scan_in``.",
        "",
    ]
    lines += rst_table(
        ["chain", "scan_in", "scan_out", "clock", "length", "inverted at scan_out"],
        [[chain["index"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", f"``{chain['clock']}``",
          len(chain["flops"]), "yes" if chain["out_inverted"] else "no"] for chain in chains])
    lines += ["Flops in shift order", "~~~~~~~~~~~~~~~~~~~~", "",
              "Position 0 is the flop next to ``scan_in``.", ""]
    for chain in chains:
        lines += [f"Chain {chain['index']} ({chain['clock']}, {len(chain['flops'])} flops):", "", ".. code-block:: text", ""]
        for position, (flop, inverted) in enumerate(chain["flops"]):
            lines.append(f"   {position:3d} {'~' if inverted else ' '} {flop}")
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True, help="chain table of the scan stage")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow-dir", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--scan-tsv")
    parser.add_argument("--bist-tsv")
    parser.add_argument("--block", default="wrc", help="the block's name, for the titles")
    args = parser.parse_args()
    global BLOCK
    BLOCK = args.block

    try:
        design = Design(args.netlist, args.lef)
        chains = scan_map(design, read_chain_table(args.chains))
        rows = bist_map(design, read_macro_places(args.def_file))
        source = provenance(args.flow_dir, args.netlist, args.def_file, args.chains)
    except (MapError, OSError, ValueError, KeyError) as error:
        print(f"test maps: {error}", file=sys.stderr)
        return 1

    if args.scan_tsv:
        write_scan_tsv(args.scan_tsv, chains)
    if args.bist_tsv:
        write_bist_tsv(args.bist_tsv, rows)
    if args.rst:
        write_rst(args.rst, chains, rows, source)
    lengths = [len(chain["flops"]) for chain in chains]
    print(f"test maps: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all; "
          f"{len(rows)} macros on {len({row['controller'] for row in rows})} controllers, "
          f"longest March C- {max(row['cycles'] for row in rows):,} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
