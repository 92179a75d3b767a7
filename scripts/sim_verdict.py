#!/usr/bin/env python3
"""One verdict line from the RESULT lines of the check simulations."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--check", required=True)
parser.add_argument("--what", required=True, help="what was run, for the summary")
parser.add_argument("--summary", help="file for a one-line summary")
parser.add_argument("runs", nargs="+", help="LABEL=LOG for each simulation")
args = parser.parse_args()

verdict = "PASS"
parts = []
for run in args.runs:
    label, _, log = run.partition("=")
    try:
        results = [line.strip() for line in open(log) if line.startswith("RESULT ")]
    except OSError as error:
        results = []
        print(f"{args.check}: {error}")
    if len(results) != 1:
        verdict = "FAIL"
        parts.append(f"{label}: no result ({len(results)} RESULT lines in {log})")
        continue
    words = results[0].split(" ", 2)
    if len(words) < 3 or words[1] not in ("PASS", "FAIL"):
        verdict = "FAIL"
        parts.append(f"{label}: unreadable result '{results[0]}'")
        continue
    if words[1] == "FAIL":
        verdict = "FAIL"
    parts.append(f"{label}: {words[1]} {words[2]}")

line = f"{verdict} {args.check}: {args.what}; " + "; ".join(parts)
print(line)
if args.summary:
    with open(args.summary, "w") as out:
        out.write(line + "\n")
sys.exit(0 if verdict == "PASS" else 1)
