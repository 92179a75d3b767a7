#!/usr/bin/env python3
"""Netlist patch of ECO 1 for the routed release 1.0 layout.

New registers of the resynthesized 1.1 netlist are copied with their fan-in
cones, which end at registers and ports that the 1.0 layout already has.
The changed 1.0 logic (read data register, tracker clock gate enable) gets
the edit gates written out below. The result is a Tcl data file for
eco/layout.tcl.
"""
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile)")
TIE = re.compile(r"^TIE(HI|LO)")
FLOP_SCAN_MASTER = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L",
                    "DFFHQNx2_ASAP7_75t_L": "SDFHx2_ASAP7_75t_L"}


def lef_directions(paths):
    directions = defaultdict(dict)
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, ports as {bit name: direction}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if words[0] == "endmodule":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"splice: unparsed statement in {path}: {statement[:120]}")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*" + token + r"?\s*\)", body):
            if net:
                pins[pin] = net[1:] if net.startswith("\\") else net
        if body.count(".") != len(re.findall(r"\.\w+\s*\(", body)):
            raise SystemExit(f"splice: unparsed connection in {path}: {name}")
        instances[name] = (master, pins)
    return ports, instances


class Fragment:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.reconnects = []
        self.count = 0

    def net(self):
        name = f"{self.prefix}n{len(self.nets)}"
        self.nets.append(name)
        return name

    def cell(self, master, pins, name=None):
        if name is None:
            name = f"{self.prefix}g{self.count}"
            self.count += 1
        self.cells.append((name, master, pins))
        return name

    def gate(self, master, inputs, output_pin="Y"):
        out = self.net()
        pins = dict(inputs)
        pins[output_pin] = out
        self.cell(master, pins)
        return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="resynthesized netlist of the patched RTL")
    parser.add_argument("--base", required=True, help="final netlist of the release being patched")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    _, base_instances = read_netlist(args.base)

    def is_output(master, pin):
        if master not in directions or pin not in directions[master]:
            raise SystemExit(f"splice: no direction for {master}/{pin}")
        return directions[master][pin] == "output"

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    # Registers of the patched netlist that the base layout lacks
    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}
    base_registers = {name for name, (master, _) in base_instances.items() if SEQUENTIAL.match(master)}
    new_registers = sorted(registers - base_registers)
    lost = sorted(base_registers - registers)
    if lost:
        raise SystemExit(f"splice: {len(lost)} base registers are missing from the new netlist, first {lost[:5]}")
    for name in new_registers:
        if instances[name][0] not in FLOP_SCAN_MASTER:
            raise SystemExit(f"splice: new register {name} is a {instances[name][0]}, which has no scan twin here")

    base_loads = defaultdict(list)
    for name, (master, pins) in base_instances.items():
        for pin, net in pins.items():
            if master in directions and directions[master].get(pin) == "input":
                base_loads[net].append(name)

    fragment = Fragment("eco1_")
    mapped = {}

    def clock_gate_of(net):
        name, pin = drivers[net]
        master = instances[name][0]
        if not master.startswith("ICG"):
            raise SystemExit(f"splice: clock of a new register comes from {name} ({master}), not a clock gate")
        return name

    # New registers first, so their outputs are known inside the cones
    flops = []
    for name in new_registers:
        master, pins = instances[name]
        mapped[pins["QN"]] = fragment.net()
        flops.append((name, master, pins))

    def source(net):
        """Net of the layout that carries this net of the new netlist."""
        if net in mapped:
            return mapped[net]
        if re.match(r"\d+'[bh]", net):
            raise SystemExit(f"splice: constant {net} in a cone")
        if ports.get(net) == "input":
            mapped[net] = ("port", net)
            return mapped[net]
        if net not in drivers:
            raise SystemExit(f"splice: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master):
            if name not in base_registers:
                raise SystemExit(f"splice: cone reaches {name}, which is neither new nor in the base")
            base_master = base_instances[name][0]
            if base_master != master and not (master.startswith("DFFHQN") and base_master.startswith("SDFH")):
                raise SystemExit(f"splice: {name} is {master} here and {base_master} in the base")
            mapped[net] = ("pin", name, pin)
            return mapped[net]
        # Buffers are left out, and an inverter that the base already has on the same register output is
        # used in place of a copy. Repair sizes the new nets afterwards.
        if master.startswith(("BUFx", "HB")):
            mapped[net] = source(pins["A"])
            return mapped[net]
        if master.startswith("INVx"):
            driven = source(pins["A"])
            if isinstance(driven, tuple) and driven[0] == "pin":
                base_net = base_instances[driven[1]][1][driven[2]]
                for load in sorted(base_loads.get(base_net, [])):
                    # inverters of timing repair sit on critical paths and are left alone
                    if base_instances[load][0].startswith("INVx") and not load.startswith(("rebuffer", "split", "hold")):
                        mapped[net] = ("pin", load, "Y")
                        return mapped[net]
        # A gate of the cone: copied with its own inputs, and every output (adders have two)
        copied = {}
        for output_pin, output_net in pins.items():
            if is_output(master, output_pin):
                copied[output_pin] = fragment.net()
                mapped[output_net] = copied[output_pin]
        for input_pin, input_net in pins.items():
            if not is_output(master, input_pin):
                copied[input_pin] = source(input_net)
        fragment.cell(master, copied)
        return mapped[net]

    sys.setrecursionlimit(20000)
    new_flops = []
    for name, master, pins in flops:
        d = source(pins["D"])
        gate = clock_gate_of(pins["CLK"])
        new_flops.append((name, FLOP_SCAN_MASTER[master], gate, d, mapped[pins["QN"]]))
    cone_cells = len(fragment.cells)

    # Edits of the 1.0 logic
    def qn(register):
        return ("pin", register, "QN")

    def flop(prefix, bit=None):
        pattern = re.escape(prefix) + (re.escape(f"[{bit}]") if bit is not None else "") + r"\$_"
        hits = [name for name in base_registers if re.match(pattern, name)]
        if len(hits) != 1:
            raise SystemExit(f"splice: {len(hits)} base registers match {prefix}[{bit}]")
        return hits[0]

    def and_of(terms):
        """AND of (net, inverted) terms: each term is a register output QN (inverted) or a true net."""
        true_terms = [net for net, inverted in terms if not inverted]
        inverted_terms = [net for net, inverted in terms if inverted]
        levels = []
        # NOR of inverted terms gives the AND of their true values
        while inverted_terms:
            group, inverted_terms = inverted_terms[:3], inverted_terms[3:]
            master = {1: "INVx1_ASAP7_75t_L", 2: "NOR2x1_ASAP7_75t_L", 3: "NOR3x1_ASAP7_75t_L"}[len(group)]
            levels.append(fragment.gate(master, dict(zip(["A", "B", "C"], group))))
        levels += true_terms
        while len(levels) > 1:
            group, levels = levels[:4], levels[4:]
            if len(group) == 1:
                levels.append(group[0])
                continue
            master = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L"}[len(group)]
            levels.append(fragment.gate(master, dict(zip(["A", "B", "C", "D"], group))))
        return levels[0]

    def word_select(register, word):
        """register == word, from the QN outputs of its 14 bits."""
        terms = []
        for bit in range(14):
            # QN is the inverse of the bit: a 0 bit is the QN itself, a 1 bit its inverse
            terms.append((qn(flop(register, bit)), bool((word >> bit) & 1)))
        return terms

    edit_first = len(fragment.cells)
    reset = qn(flop("u_reset_sync.reset_n"))
    read_phase = qn(flop("u_regs.read_phase_q"))
    common = [(reset, True), (read_phase, True)]
    select_error = and_of(word_select("u_regs.address_q", 0x9) + common)
    select_status = and_of(word_select("u_regs.address_q", 0x1) + common)
    select_id = and_of(word_select("u_regs.address_q", 0x0) + common)
    select_error_n = fragment.gate("INVx1_ASAP7_75t_L", {"A": select_error})

    # EVENT_ERROR fields: {count, 4'b0, context, 3'b0, record, cu, lane, flag}
    field_bits = {0: "flag_q"}
    for bit in range(2):
        field_bits[1 + bit] = f"lane_q[{bit}]"
    for bit in range(5):
        field_bits[3 + bit] = f"cu_q[{bit}]"
        field_bits[8 + bit] = f"record_q[{bit}]"
    for bit in range(4):
        field_bits[16 + bit] = f"context_q[{bit}]"
    for bit in range(8):
        field_bits[24 + bit] = f"count_q[{bit}]"
    flop_qn = {name.split("$")[0].replace("u_event_check.", ""): qn_net for name, _, _, _, qn_net in new_flops
               if name.startswith("u_event_check.")}
    read_edits = []
    for bit in range(32):
        data_register = flop("u_regs.hrdata_q", bit)
        terms = []
        if bit in field_bits:
            # select & field = NOR(~select, QN of the field)
            terms.append(fragment.gate("NOR2x1_ASAP7_75t_L", {"A": select_error_n, "B": flop_qn[field_bits[bit]]}))
        if bit == 7:
            flag_n = flop_qn["flag_q"]
            select_status_n = fragment.gate("INVx1_ASAP7_75t_L", {"A": select_status})
            terms.append(fragment.gate("NOR2x1_ASAP7_75t_L", {"A": select_status_n, "B": flag_n}))
        if bit == 9:
            terms.append(select_id)
        if bit == 8:
            # version 0x01 to 0x02: bit 8 cleared, bit 9 set while ID is read
            old = ("pin", data_register, "D")
            select_id_n = fragment.gate("INVx1_ASAP7_75t_L", {"A": select_id})
            kept = fragment.gate("AND2x2_ASAP7_75t_L", {"A": old, "B": select_id_n})
            new = kept if not terms else fragment.gate(
                "OR2x2_ASAP7_75t_L" if len(terms) == 1 else "OR3x1_ASAP7_75t_L",
                dict(zip(["A", "B", "C"], [kept] + terms)))
            read_edits.append((data_register, "D", new))
            continue
        if not terms:
            continue
        old = ("pin", data_register, "D")
        master = {1: "OR2x2_ASAP7_75t_L", 2: "OR3x1_ASAP7_75t_L"}[len(terms)]
        new = fragment.gate(master, dict(zip(["A", "B", "C"], [old] + terms)))
        read_edits.append((data_register, "D", new))

    # Tracker clock gate: also enabled by the EVENT_ERROR clear and by every taken event
    clear_terms = word_select("u_regs.write_address_q", 0x9)
    clear_terms += [(qn(flop("u_regs.write_strobe_q")), True), (qn(flop("u_regs.write_data_q", 0)), True)]
    clear = and_of(clear_terms)
    def any_of(terms):
        """OR of four register outputs, from their QN pins."""
        low = [fragment.gate("AND2x2_ASAP7_75t_L", {"A": terms[2 * pair], "B": terms[2 * pair + 1]}) for pair in range(2)]
        return fragment.gate("NAND2x1_ASAP7_75t_L", {"A": low[0], "B": low[1]})

    taken = any_of([qn(flop(f"g_lane[{lane}].u_lane.taken_valid")) for lane in range(4)])
    pending = any_of([flop_qn[f"error_q[{lane}]"] for lane in range(4)])
    enable = fragment.gate("OR4x1_ASAP7_75t_L", {"A": ("pin", "u_gate_tracker.u_icg", "ENA"), "B": clear, "C": taken,
                                                 "D": pending})
    read_edits.append(("u_gate_tracker.u_icg", "ENA", enable))
    edit_cells = len(fragment.cells) - edit_first

    # Tcl data
    def ref(value):
        if isinstance(value, tuple):
            return "{" + " ".join("{" + part + "}" for part in value) + "}"
        return "{" + value + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by eco/splice.py from the resynthesized netlist; do not edit\n")
        out.write("set eco_nets {\n" + "".join(f"  {{{net}}}\n" for net in fragment.nets) + "}\n")
        out.write("set eco_cells {\n")
        for name, master, pins in fragment.cells:
            body = " ".join(f"{pin} {ref(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{{{name}}} {master} {{{body}}}}}\n")
        out.write("}\n")
        out.write("set eco_flops {\n")
        for name, master, gate, d, qn_net in new_flops:
            out.write(f"  {{{{{name}}} {master} {{{gate}}} {ref(d)} {ref(qn_net)}}}\n")
        out.write("}\n")
        out.write("set eco_reconnects {\n")
        for inst, pin, net in read_edits:
            out.write(f"  {{{{{inst}}} {pin} {ref(net)}}}\n")
        out.write("}\n")

    taps = {net for _, _, pins in fragment.cells for net in pins.values() if isinstance(net, tuple)}
    taps |= {d for _, _, _, d, _ in new_flops if isinstance(d, tuple)}
    with open(args.summary, "w") as out:
        out.write(f"new registers\t{len(new_flops)}\n")
        out.write(f"cone cells\t{cone_cells}\n")
        out.write(f"edit cells\t{edit_cells}\n")
        out.write(f"new nets\t{len(fragment.nets)}\n")
        out.write(f"tapped nets\t{len(taps)}\n")
        out.write(f"reconnected pins\t{len(read_edits)}\n")
        masters = defaultdict(int)
        for _, master, _ in fragment.cells:
            masters[master] += 1
        for master, count in sorted(masters.items()):
            out.write(f"cell\t{master}\t{count}\n")
    print(open(args.summary).read(), end="")


if __name__ == "__main__":
    main()
