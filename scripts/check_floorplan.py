#!/usr/bin/env python3
"""Hold a placed wrc or wrc20 layout and the flow's settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

UTILIZATION_START = 0.52
UTILIZATION_BAND = (0.48, 0.64)
CHANNEL_RANGE = (8.0, 12.0)
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
TOP_SIGNAL_LAYER = "M7"
CHAIN_LENGTH = 200

# Targets of each block, chosen by the DEF's DESIGN name. Each outline was
# fixed at the block's RTL freeze (wrc 98c8925, wrc20 doc/plan-wrc20.rst), and
# chip integration holds a slot of that size, so any other die fails.
BLOCKS = {
    "wrc": {"die": (218.16, 109.08), "core_margin": 1.08, "north_macros": 8, "south_macros": 12,
            "chains": 48, "test_clock_prefix": "u_tap."},
    "wrc20": {"die": (235.44, 117.72), "core_margin": 1.08, "north_macros": 8, "south_macros": 14,
              "chains": 52, "test_clock_prefix": "u_core.u_tap."},
}

EDGES = [
    ("north", ("ld_", "pq_", "fclk", "rst_n"), "M5"),
    ("south", ("lc_", "sv_", "rt_"), "M5"),
    ("west", ("ahb_", "tck", "tap_", "scan_"), "M4"),
]


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    layout = {"components": [], "pins": {}, "rows": [], "nets": {}}
    section = None
    with open(path) as handle:
        text = handle.read()
    layout["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    layout["design"] = design.group(1) if design else None
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        layout["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 270)))
    statement = []
    for line in text.splitlines():
        header = re.match(r"(COMPONENTS|PINS|NETS)\s+\d+\s*;", line)
        if header:
            section = header.group(1).lower()
            continue
        if re.match(r"END\s+(COMPONENTS|PINS|NETS)", line):
            section = None
            continue
        if section is None:
            continue
        if line.strip().startswith("- "):
            statement = [line.strip()]
        elif statement:
            statement.append(line.strip())
        if section == "nets" and statement and (line.lstrip().startswith(("+", "NEW")) or "ROUTED" in line):
            # Wiring follows the connections; only these are needed.
            parse_statement(layout, section, " ".join(statement).split(" + ")[0])
            statement = []
            continue
        if statement and line.rstrip().endswith(";"):
            parse_statement(layout, section, " ".join(statement))
            statement = []
    return layout


def parse_statement(layout, section, stripped):
    if section == "components":
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout["components"].append((name, master, status, int(x), int(y), orient))
        else:
            name, master = stripped.split()[1:3]
            layout["components"].append((name, master, "UNPLACED", 0, 0, "N"))
    elif section == "pins":
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", stripped):
            return
        name = stripped.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", stripped)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)
        layout["pins"][name] = (layer.group(1) if layer else None,
                                (int(place.group(1)), int(place.group(2))) if place else None)
    elif section == "nets":
        name = stripped.split()[1]
        layout["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split(" + ")[0])


def trace_chains(layout, chains):
    """Follow each scan_in port through SI, QN and repeaters to a scan_out port."""
    masters = {name: master for name, master, *_ in layout["components"]}
    net_of = {}
    port_net = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net
            else:
                net_of[(inst, pin)] = net

    def follow(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in layout["nets"].get(current, []):
                master = masters.get(inst, "")
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", inst))
                elif pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", master) and (inst, "Y") in net_of:
                    pending.append(net_of[(inst, "Y")])
        return found

    traced = {}
    faults = []
    for index in range(chains):
        start = port_net.get(f"scan_in[{index}]")
        if start is None:
            faults.append(f"scan_in[{index}] has no net")
            continue
        flops = []
        net = start
        while True:
            found = follow(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                if found or flops:
                    faults.append(f"chain {index} {'forks' if found else 'stops'} after {where}")
                break
            kind, name = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {name}")
                traced[index] = flops
                break
            if name in flops or len(flops) > 100000:
                faults.append(f"chain {index} loops at {name}")
                break
            flops.append(name)
            net = net_of.get((name, "QN"))
            if net is None:
                faults.append(f"chain {index} stops at {name}, whose QN is open")
                break
    return traced, faults


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--global", dest="global_only", action="store_true", help="the layout is globally placed only")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_sizes(arguments.platform)
    layout = read_def(arguments.def_path)
    report = Report()
    if layout["design"] not in BLOCKS:
        report.check("design", False, f"DEF design {layout['design']} has no targets (known: {', '.join(BLOCKS)})")
        print(f"{report.failed} failed")
        return 1
    targets = BLOCKS[layout["design"]]
    dbu = layout["dbu"]
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    die_width = (die_x1 - die_x0) / dbu
    die_height = (die_y1 - die_y0) / dbu
    margin = float(settings["core_margin"])
    core = (die_x0 / dbu + margin, die_y0 / dbu + margin, die_x1 / dbu - margin, die_y1 / dbu - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline: the frozen die, in the layout and in the settings
    aspect = die_width / die_height
    frozen_die = targets["die"]
    frozen_margin = targets["core_margin"]
    same_die = (die_x0, die_y0) == (0, 0) and all(
        round(measured * dbu) == round(frozen * dbu) for measured, frozen in zip((die_width, die_height), frozen_die))
    report.check("outline", same_die,
                 f"die {die_width:.2f} x {die_height:.2f} um at ({die_x0 / dbu:g}, {die_y0 / dbu:g}), aspect {aspect:.3f} "
                 f"(frozen {frozen_die[0]:.2f} x {frozen_die[1]:.2f} um at the origin)")
    set_die = tuple(float(settings.get(key, "nan")) for key in ("die_width", "die_height"))
    report.check("outline settings", set_die == frozen_die and margin == frozen_margin,
                 f"settings die {set_die[0]:g} x {set_die[1]:g} um, margin {margin:g} um "
                 f"(frozen {frozen_die[0]:g} x {frozen_die[1]:g} um, margin {frozen_margin:g} um)")

    # Utilization
    macros = []
    cell_area = 0.0
    unknown = set()
    for name, master, status, x, y, orient in layout["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master.startswith("fakeregfile"):
            if orient in ("N", "S", "FN", "FS"):
                box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
            else:
                box = (x / dbu, y / dbu, x / dbu + height, y / dbu + width)
            macros.append((name, master, orient, box))
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    report.check("cell views", not unknown, f"{len(unknown)} masters without a LEF size" + (f": {sorted(unknown)[:5]}" if unknown else ""))
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, _, box in macros)
    utilization = (cell_area + macro_area) / core_area
    report.check("utilization", UTILIZATION_BAND[0] <= utilization <= UTILIZATION_BAND[1],
                 f"{utilization:.1%} of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}; "
                 f"start {UTILIZATION_START:.0%}, placed band {UTILIZATION_BAND[0]:.0%} to {UTILIZATION_BAND[1]:.0%})")

    # Macros: count, inside the core, upright, mirrored pairs across a pin channel
    macro_count = targets["north_macros"] + targets["south_macros"]
    report.check("macro count", len(macros) == macro_count, f"{len(macros)} register files (want {macro_count})")
    outside = [name for name, _, _, box in macros
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    report.check("macros inside core", not outside, ", ".join(outside) or "all inside")
    turned = [f"{name} ({orient})" for name, _, orient, _ in macros if orient not in ("N", "FN")]
    report.check("macro orientation", not turned, ", ".join(turned) or "all upright (N or FN)")
    unpaired = []
    for name, master, orient, box in macros:
        partners = []
        for other, _, other_orient, other_box in macros:
            if other == name or other_box[1] >= box[3] or box[1] >= other_box[3]:
                continue
            if orient == "FN" and other_orient == "N":
                gap = other_box[0] - box[2]
            elif orient == "N" and other_orient == "FN":
                gap = box[0] - other_box[2]
            else:
                continue
            if CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1]:
                partners.append(other)
        if len(partners) != 1:
            unpaired.append(name)
    report.check("pin channels", not unpaired,
                 ", ".join(unpaired) or f"every macro faces one partner across {CHANNEL_RANGE[0]:.0f} to {CHANNEL_RANGE[1]:.0f} um")
    middle = (core[1] + core[3]) / 2
    north = sum(1 for _, _, _, box in macros if box[1] > middle)
    report.check("macro rows", north == targets["north_macros"] and len(macros) - north == targets["south_macros"],
                 f"{north} north, {len(macros) - north} south (want {targets['north_macros']} and {targets['south_macros']})")

    # Keep-outs
    halo = float(settings["macro_halo"])
    blocked = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, _, _, box in macros]

    def overlaps(box, other):
        return box[0] < other[2] - 1e-6 and other[0] < box[2] - 1e-6 and box[1] < other[3] - 1e-6 and other[1] < box[3] - 1e-6

    rows_in = sum(1 for row in layout["rows"] for keep in blocked
                  if overlaps(tuple(value / dbu for value in row[:2]) + (row[2] / dbu, row[1] / dbu + 0.27), keep))
    report.check("keep-out rows", rows_in == 0, f"{rows_in} rows reach into a {halo} um macro halo")
    if not arguments.global_only:
        intruders = []
        for name, master, status, x, y, orient in layout["components"]:
            if master.startswith("fakeregfile") or master not in sizes:
                continue
            width, height = sizes[master]
            box = (x / dbu, y / dbu, x / dbu + width, y / dbu + height)
            if any(overlaps(box, keep) for keep in blocked):
                intruders.append(name)
        report.check("keep-out cells", not intruders, f"{len(intruders)} cells inside a macro halo" + (f", such as {intruders[0]}" if intruders else ""))

    # Pins
    def edge_of(point):
        x, y = point[0] / dbu, point[1] / dbu
        distances = {"west": x - die_x0 / dbu, "east": die_x1 / dbu - x, "south": y - die_y0 / dbu, "north": die_y1 / dbu - y}
        return min(distances, key=distances.get)

    wrong = []
    for name, (layer, point) in sorted(layout["pins"].items()):
        for edge, prefixes, pin_layer in EDGES:
            if name.startswith(prefixes):
                break
        else:
            wrong.append(f"{name} belongs to no edge")
            continue
        if point is None:
            wrong.append(f"{name} is not placed")
        elif edge_of(point) != edge or layer != pin_layer:
            wrong.append(f"{name} on {edge_of(point)} {layer}, wants {edge} {pin_layer}")
    report.check("pin sides", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "") if wrong else f"{len(layout['pins'])} pins on their edges")

    lanes = []
    width = core[2] - core[0]
    for name, (layer, point) in layout["pins"].items():
        match = re.match(r"rt_(?:valid|credit)\[(\d)\]|rt_event\[(\d+)\]", name)
        if match and point:
            lane = int(match.group(1)) if match.group(1) else int(match.group(2)) // 24
            x = point[0] / dbu
            if not core[0] + lane * width / 4 - 1 <= x <= core[0] + (lane + 1) * width / 4 + 1:
                lanes.append(name)
    report.check("lane pins", not lanes, ", ".join(sorted(lanes)[:6]) or "each lane's rt_ pins under its tile")
    centre = (core[0] + core[2]) / 2
    off_centre = [name for name in ("fclk", "rst_n") if name in layout["pins"] and layout["pins"][name][1]
                  and abs(layout["pins"][name][1][0] / dbu - centre) > 0.05 * width]
    report.check("clock pin", not off_centre, ", ".join(off_centre) or "fclk and rst_n at the north centre")

    # Routing layers
    low = settings.get("min_routing_layer")
    high = settings.get("max_routing_layer")
    ok = low in LAYERS and high == TOP_SIGNAL_LAYER and LAYERS.index(low) <= LAYERS.index(high)
    high_pins = [name for name, (layer, _) in layout["pins"].items() if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
    report.check("routing layers", ok and not high_pins, f"signal on {low} to {high}, top allowed {TOP_SIGNAL_LAYER}" + (f"; pins above it: {high_pins[:3]}" if high_pins else ""))

    # Scan
    # Spare flops (spare_*) stay out of the chains on purpose.
    plain = [name for name, master, *_ in layout["components"] if re.match(r"DFF[HL]QNx", master) and not name.startswith("spare_")]
    spares = [name for name, master, *_ in layout["components"] if name.startswith("spare_") and re.match(r"(DFF|SDF)", master)]
    scan_spares = [name for name, master, *_ in layout["components"] if name.startswith("spare_") and master.startswith("SDF")]
    scan = sum(1 for name, master, *_ in layout["components"] if master.startswith("SDF") and not name.startswith("spare_"))
    report.check("scan flops", scan > 0 and not plain and not scan_spares,
                 f"{scan} scan flops, {len(plain)} plain, {len(spares)} spare flops outside the chains"
                 + (f", such as {plain[0]}" if plain else "") + (f", spare scan flop {scan_spares[0]}" if scan_spares else ""))
    wanted_chains = targets["chains"]
    chains = int(settings.get("scan_chains", wanted_chains))
    length = int(settings.get("scan_chain_length", CHAIN_LENGTH))
    test_chain = int(settings.get("test_clock_chain", chains - 1))
    traced, faults = trace_chains(layout, chains)
    report.check("scan chains", len(traced) == wanted_chains and chains == wanted_chains and not faults,
                 f"{len(traced)} chains from scan_in to scan_out (want {wanted_chains})" + (f"; {'; '.join(faults[:4])}" if faults else ""))
    long_chains = [f"chain {index} has {len(flops)}" for index, flops in sorted(traced.items()) if len(flops) > CHAIN_LENGTH]
    longest = max((len(flops) for flops in traced.values()), default=0)
    report.check("scan chain length", traced and length <= CHAIN_LENGTH and not long_chains,
                 ", ".join(long_chains) + f" flops (at most {CHAIN_LENGTH})" if long_chains else f"longest {longest} flops (at most {CHAIN_LENGTH})")
    chained = [flop for flops in traced.values() for flop in flops]
    scan_flops = {name for name, master, *_ in layout["components"] if master.startswith("SDF")}
    missing = sorted(scan_flops - set(chained))
    twice = len(chained) - len(set(chained))
    report.check("scan chain cover", not missing and not twice,
                 f"{len(set(chained))} of {len(scan_flops)} scan flops chained" + (f", {twice} twice" if twice else "") + (f", such as {missing[0]} left out" if missing else ""))
    mixed = []
    for index, flops in sorted(traced.items()):
        test_flops = sum(1 for flop in flops if flop.startswith(targets["test_clock_prefix"]))
        if (index == test_chain and test_flops != len(flops)) or (index != test_chain and test_flops):
            mixed.append(f"chain {index} ({test_flops} of {len(flops)} on tck)")
    report.check("scan chain clocks", not mixed, ", ".join(mixed) or f"tck flops in chain {test_chain} alone")
    first_stage_ends = [f"chain {index}" for index, flops in sorted(traced.items()) if flops and ".first_stage" in flops[-1]]
    report.check("scan chain ends", not first_stage_ends, ", ".join(first_stage_ends) + " end on a synchronizer's first stage" if first_stage_ends else "no chain ends on a synchronizer's first stage")

    print(f"{report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
