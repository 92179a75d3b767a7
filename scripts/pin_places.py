#!/usr/bin/env python3
"""Signal pin places of a DEF as place_pin commands for the pin stage."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
parser.add_argument("--source", required=True, help="what the DEF is, for the header line")
args = parser.parse_args()

text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
if not units or not section:
    sys.exit(f"pin places: no UNITS or PINS section in {args.def_file}")
dbu = int(units.group(1))

# Each pin is one '- NAME ... ;' statement
pins = []
for statement in re.findall(r"^\s*- (.*?);\s*$", section.group(2), re.M | re.S):
    name = statement.split()[0]
    if "+ SPECIAL" in statement:
        continue
    layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    if len(layers) != 1 or not place:
        sys.exit(f"pin places: pin {name} has {len(layers)} shapes or no place")
    layer, x1, y1, x2, y2 = layers[0]
    x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
    x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
    # Shape corners in the pin's orientation
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
            "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}.get(orient)
    if turn is None:
        sys.exit(f"pin places: pin {name} has orientation {orient}")
    corners = [turn(x1, y1), turn(x2, y2)]
    left = x + min(c[0] for c in corners)
    right = x + max(c[0] for c in corners)
    bottom = y + min(c[1] for c in corners)
    top = y + max(c[1] for c in corners)
    pins.append((name, layer, (left + right) / 2 / dbu, (bottom + top) / 2 / dbu, (right - left) / dbu, (top - bottom) / dbu))

if len(pins) + section.group(2).count("+ SPECIAL") != int(section.group(1)):
    sys.exit(f"pin places: read {len(pins)} signal pins of {section.group(1)} in {args.def_file}")

with open(args.output, "w") as out:
    out.write(f"# Signal pins of {args.source}, written by scripts/pin_places.py; do not edit\n")
    for name, layer, x, y, width, height in sorted(pins):
        out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}} "
                  f"-pin_size {{{width:.4f} {height:.4f}}}\n")
print(f"pin places: {len(pins)} signal pins from {args.def_file}")
