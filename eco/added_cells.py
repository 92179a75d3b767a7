#!/usr/bin/env python3
"""Cells of the ECO layout that the release layout lacks, fillers left out, one a line, named as in the DEF."""
import re
import sys


def components(path):
    names = set()
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and not match.group(2).startswith("FILLER"):
                names.add(match.group(1))
    return names


base, eco, out = sys.argv[1:4]
added = sorted(components(eco) - components(base))
with open(out, "w") as handle:
    for name in added:
        handle.write(name + "\n")
print(f"added cells: {len(added)}")
