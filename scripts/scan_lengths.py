#!/usr/bin/env python3
"""Chain lengths from the flow's scan chain map, one hexadecimal line a chain."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("map")
parser.add_argument("output")
parser.add_argument("--chains", type=int, default=48)
args = parser.parse_args()

positions = {}
flops = set()
with open(args.map) as table:
    for number, line in enumerate(table, 1):
        line = line.rstrip("\n")
        if not line or line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            sys.exit(f"scan map: line {number} of {args.map} is not 'chain position flop clock': {line!r}")
        chain, position, flop = int(fields[0]), int(fields[1]), fields[2]
        if flop in flops:
            sys.exit(f"scan map: {flop} stands twice in {args.map}")
        flops.add(flop)
        positions.setdefault(chain, []).append(position)

if sorted(positions) != list(range(args.chains)):
    sys.exit(f"scan map: chains {sorted(positions)} in {args.map}, expected 0 to {args.chains - 1}")
lengths = []
for chain in range(args.chains):
    if sorted(positions[chain]) != list(range(len(positions[chain]))):
        sys.exit(f"scan map: chain {chain} has gaps in its positions")
    lengths.append(len(positions[chain]))

with open(args.output, "w") as out:
    for length in lengths:
        out.write(f"{length:x}\n")
print(f"scan map: {args.chains} chains, {len(flops)} flops, {min(lengths)} to {max(lengths)} a chain")
