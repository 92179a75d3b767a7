#!/usr/bin/env python3
"""Copy of a netlist in which one root clock gate's enable is tied low.

The gate then passes no edge while the synchronous reset is applied, so the
flops behind it leave reset unknown. The reset check must refuse the copy.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--gate", default="u_gate_preempt.u_icg")
args = parser.parse_args()

text = open(args.netlist).read()
match = re.search(r"\\" + re.escape(args.gate) + r"\s+\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"close gate: {args.gate} not found in {args.netlist}")
pin = re.search(r"\.ENA\(([^()]*)\)", match.group(1))
if not pin:
    sys.exit(f"close gate: {args.gate} has no ENA pin")
start = match.start(1) + pin.start(1)
end = match.start(1) + pin.end(1)
text = text[:start] + "1'b0" + text[end:]
with open(args.output, "w") as out:
    out.write(text)
print(f"close gate: ENA of {args.gate} tied low (was {pin.group(1)})")
