#!/usr/bin/env python3
"""Copy a hand-off view with a header line of its own in place of the tool's."""
import argparse
import os
import re
import sys

COMMENTS = {".lib": ("/* ", " */"), ".lef": ("# ", ""), ".sdc": ("# ", "")}
TOOL_LINE = re.compile(r"^(/\*|#)\s*generated-by:")

parser = argparse.ArgumentParser()
parser.add_argument("input")
parser.add_argument("output")
parser.add_argument("--header", required=True)
args = parser.parse_args()

kind = os.path.splitext(args.output)[1]
if kind not in COMMENTS:
    sys.exit(f"view header: no comment form for {args.output}")
if "\n" in args.header or "*/" in args.header:
    sys.exit("view header: the header must be one line without '*/'")

with open(args.input) as handle:
    lines = handle.readlines()
if not lines:
    sys.exit(f"view header: {args.input} is empty")

# The tool's own line names its version and build, which a rebuild elsewhere
# may not share, so it is dropped.
if TOOL_LINE.match(lines[0]):
    lines = lines[1:]
start, end = COMMENTS[kind]
with open(args.output + ".new", "w") as out:
    out.write(f"{start}{args.header}{end}\n")
    out.writelines(lines)
os.replace(args.output + ".new", args.output)
