#!/usr/bin/env python3
"""Hold the block's abstract LEF to the pin edges and layers of the interface and to its supply pins."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import BLOCKS, EDGES, Report  # noqa: E402

SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_SLACK = 0.001


def read_abstract(path):
    block = {"pins": {}}
    macro = pin = layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if macro:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = block["name"] = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                block["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                block["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif pin and words[0] == "DIRECTION":
                block["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                block["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: RECT of {pin} before any LAYER")
                block["pins"][pin]["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
    if macro is None or "size" not in block:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return block


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    header = text[:text.index("\n wire") if "\n wire" in text else len(text)]
    ports = set()
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", header, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width.strip(" []").split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports


def edges_of(box, width, height):
    x0, y0, x1, y1 = box
    found = set()
    if x0 <= EDGE_SLACK:
        found.add("west")
    if x1 >= width - EDGE_SLACK:
        found.add("east")
    if y0 <= EDGE_SLACK:
        found.add("south")
    if y1 >= height - EDGE_SLACK:
        found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True, help="the final netlist, whose ports the abstract must carry")
    args = parser.parse_args()

    report = Report()
    try:
        block = read_abstract(args.lef)
        ports = read_ports(args.netlist)
    except (OSError, ValueError) as error:
        report.check("abstract", False, str(error))
        return 1

    width, height = block["size"]
    if block["name"] not in BLOCKS:
        report.check("outline", False, f"{block['name']} is no block of this project")
        return 1
    frozen_die = BLOCKS[block["name"]]["die"]
    report.check("outline", (round(width, 3), round(height, 3)) == frozen_die,
                 f"{block['name']} is {width:.2f} x {height:.2f} um, the frozen outline {frozen_die[0]:.2f} x {frozen_die[1]:.2f}")

    signals = {name: pin for name, pin in block["pins"].items() if name not in SUPPLIES}
    missing = sorted(ports - set(signals) - set(SUPPLIES))
    extra = sorted(set(signals) - ports)
    report.check("pin set", not missing and not extra and bool(ports),
                 f"{len(signals)} signal pins, {len(ports)} ports in the netlist"
                 + (f"; missing {' '.join(missing[:5])}" if missing else "") + (f"; not ports {' '.join(extra[:5])}" if extra else ""))

    wrong = []
    counts = {}
    for name, pin in sorted(signals.items()):
        rule = next(((edge, layer) for edge, prefixes, layer in EDGES if name.startswith(prefixes)), None)
        if rule is None:
            wrong.append(f"{name} has no edge in the interface")
            continue
        edge, layer = rule
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        for shape_layer, box in pin["shapes"]:
            sides = edges_of(box, width, height)
            if shape_layer != layer or edge not in sides:
                wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'} {shape_layer}, wants {edge} {layer}")
                break
        else:
            counts[edge] = counts.get(edge, 0) + 1
    report.check("pin edges", not wrong, "; ".join(wrong[:6]) + (f"; {len(wrong) - 6} more" if len(wrong) > 6 else "")
                 if wrong else ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))

    for supply, use in SUPPLIES.items():
        pin = block["pins"].get(supply)
        if pin is None:
            report.check(f"supply {supply}", False, "no pin")
            continue
        straps = [box for layer, box in pin["shapes"] if layer == SUPPLY_LAYER]
        report.check(f"supply {supply}", pin["use"] == use and bool(straps),
                     f"use {pin['use']}, {len(straps)} {SUPPLY_LAYER} shapes")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
