#!/usr/bin/env python3
"""Port groups of one mode from the limits file, as rows for the port-budget report."""
import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("limits", help="signoff/NAME.limits.toml")
parser.add_argument("--mode", required=True)
args = parser.parse_args()

try:
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"port groups: {error}")

rows = []
for entry in limits.get("timing", {}).get("port", []):
    if args.mode not in entry.get("modes", []):
        continue
    names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
    if "input_ns" in entry and "output_ns" in entry:
        unit = "ns"
        input_max, output_max = entry["input_ns"][1], entry["output_ns"][1]
    elif "input_pct" in entry and "output_pct" in entry:
        unit = "pct"
        input_max, output_max = entry["input_pct"][1], entry["output_pct"][1]
    else:
        sys.exit(f"port groups: {names} in {args.limits} has no input and output delay")
    rows.append(f"{' '.join(names)}\t{unit}\t{input_max:g}\t{output_max:g}")

if not rows:
    sys.exit(f"port groups: no [[timing.port]] entry of mode {args.mode} in {args.limits}")
print("\n".join(rows))
