#!/usr/bin/env python3
"""The IR-drop, DRC and LVS part of a sign-off report, for the hand-off package."""
import argparse
import hashlib
import json
import sys

CHECKS = ["ir", "drc", "lvs"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("output")
parser.add_argument("--layout", nargs="+", required=True, metavar="FILE",
                    help="a packaged file that must equal one of the inputs the report judged")
args = parser.parse_args()

try:
    with open(args.report) as handle:
        report = json.load(handle)
    lines = [f"# IR drop, DRC and LVS from {args.report}, copied by scripts/signoff_summary.py; nothing here was rerun",
             f"verdict: SIGNOFF {report['verdict']} {report['name']} (release bars: {'yes' if report['release'] else 'no'}; not run: {', '.join(report['not_run']) or 'none'})"]
    judged = {digest: name for name, digest in report["inputs"].items()}
    for packaged in args.layout:
        digest = sha256(packaged)
        if digest not in judged:
            raise ValueError(f"{packaged} is none of the files that the report judged")
        lines.append(f"judged: {judged[digest]} sha256 {digest}, the same as {packaged}")
    for name in CHECKS:
        check = report["checks"][name]
        lines.append("")
        lines.append(f"{name}: {check['status'].upper()} ({check['seconds']:.0f} s)")
        for figure, value in sorted(check["figures"].items()):
            lines.append(f"  figure {figure} = {value['value']}")
        if not check["items"]:
            raise ValueError(f"the check {name} has no items")
        for item in check["items"]:
            lines.append(f"  {item['status'].upper()} {item['name']}: {item['text']}")
        for note in check["notes"]:
            lines.append(f"  note: {note}")
except (OSError, ValueError, KeyError, TypeError, json.JSONDecodeError) as error:
    sys.exit(f"signoff summary: {args.report}: {error}")

with open(args.output, "w") as out:
    out.write("\n".join(lines) + "\n")
statuses = ", ".join(f"{name} {report['checks'][name]['status']}" for name in CHECKS)
print(f"signoff summary: {statuses}, verdict {report['verdict']}")
