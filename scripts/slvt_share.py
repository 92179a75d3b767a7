#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a netlist or DEF."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("design", help="gate netlist (.v) or DEF")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share, percent")
parser.add_argument("--summary", help="file for a one-line summary")
args = parser.parse_args()

# Tap and filler cells are physical only and do not count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")

masters = []
spares = []
with open(args.design) as source:
    if args.design.endswith(".def"):
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"slvt: unreadable component line: {line.strip()}")
                (spares if fields[1].startswith("spare_") else masters).append(fields[2])
    else:
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
        for line in source:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                (spares if match.group(2).startswith("spare_") else masters).append(match.group(1))

flavours = Counter()
others = Counter()
for master in masters:
    match = CELL.match(master)
    if match:
        if not PHYSICAL.match(master):
            flavours[match.group(2)] += 1
    else:
        others[master] += 1

unknown = [master for master in others if not master.startswith("fakeregfile_")]
if unknown:
    sys.exit(f"slvt: cells of no known flavour: {', '.join(sorted(unknown)[:10])}")
total = sum(flavours.values())
if total == 0:
    sys.exit(f"slvt: no standard cells found in {args.design}")

# Spare cells (spare_*) are counted apart, since they are no logic.
spare_flavours = Counter(CELL.match(master).group(2) if CELL.match(master) else "other" for master in spares)
share = 100.0 * flavours["SL"] / total
verdict = "PASS" if share <= args.limit else "FAIL"
line = (f"{verdict} check-slvt: {flavours['SL']} SLVT of {total} standard cells, {share:.1f}% "
        f"(limit {args.limit:g}%; LVT {flavours['L']}, RVT {flavours['R']}) in {args.design}; "
        f"{len(spares)} spare cells apart (LVT {spare_flavours['L']}, RVT {spare_flavours['R']}, SLVT {spare_flavours['SL']})")
print(line)
if args.summary:
    with open(args.summary, "w") as out:
        out.write(line + "\n")
sys.exit(0 if verdict == "PASS" else 1)
