#!/usr/bin/env python3
"""Copy of a stitched netlist with the SI pins of two scan flops swapped.

The flops are named by chain and position in the scan chain map, for example
5:20 and 6:100. The scan shift check must refuse the copy.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("map")
parser.add_argument("output")
parser.add_argument("--flops", nargs=2, default=["5:20", "6:100"])
args = parser.parse_args()

names = {}
with open(args.map) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 4 and fields[0].isdigit():
            names[f"{fields[0]}:{fields[1]}"] = fields[2]
try:
    wanted = [names[key] for key in args.flops]
except KeyError as missing:
    sys.exit(f"swap: no flop at {missing} in {args.map}")

text = open(args.netlist).read()
spans = []
for name in wanted:
    match = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"swap: {name} not found in {args.netlist}")
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"swap: {name} has no SI pin")
    spans.append((match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1)))

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
with open(args.output, "w") as out:
    out.write(text)
print(f"swap: SI of {wanted[0]} and {wanted[1]} exchanged ({first_net}, {second_net})")
