#!/usr/bin/env python3
"""A top module holding one instance of the block, for reading its timing model into the timer."""
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: model_wrapper.py NETLIST OUTPUT BLOCK")
block = sys.argv[3]
with open(sys.argv[1]) as handle:
    text = handle.read()
header = re.search(rf"^module\s+{re.escape(block)}\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z]\w*\s+\\?\S+\s*\()", text, re.M | re.S)
if not header:
    sys.exit(f"model wrapper: no module {block} in {sys.argv[1]}")
declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", header.group(2), re.M)
names = [name.strip() for _, _, group in declarations for name in group.split(",")]
if not names:
    sys.exit(f"model wrapper: module {block} in {sys.argv[1]} declares no ports")
with open(sys.argv[2], "w") as out:
    out.write(f"module {block}_top ({', '.join(names)});\n")
    for kind, width, group in declarations:
        out.write(f"  {kind} {width.strip() + ' ' if width else ''}{group.strip()};\n")
    out.write(f"  {block} u_block (" + ", ".join(f".{name}({name})" for name in names) + ");\n")
    out.write("endmodule\n")
print(f"model wrapper: {len(names)} ports")
