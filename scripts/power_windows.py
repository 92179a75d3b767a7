#!/usr/bin/env python3
"""Power windows from the idle and workload runs of the activity simulation."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("idle_log")
parser.add_argument("workload_log")
parser.add_argument("output")
args = parser.parse_args()


def figures(path, names):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"power windows: {error}")
    lines = text.splitlines()
    if "BENCH FAIL" in text or not lines or "BENCH PASS" not in lines:
        sys.exit(f"power windows: the run in {path} did not pass")
    found = {}
    for name in names:
        values = re.findall(rf"^(?:FIGURE|WINDOW) {name} (-?\d+)$", text, re.M)
        if len(values) != 1:
            sys.exit(f"power windows: {len(values)} lines for {name} in {path}, expected one")
        found[name] = int(values[0])
    return found


idle = figures(args.idle_log, ["idle_start_ns", "idle_end_ns"])
full = figures(args.workload_log, ["full_load_start_ns", "full_load_end_ns"])
busy = {"busy_start_ns": full["full_load_start_ns"], "busy_end_ns": full["full_load_end_ns"]}
busy["busy_launches"] = 0
busy["busy_events"] = 0
workload_text = open(args.workload_log).read()
for start, kind, count in re.findall(r"^WINDOW bucket (\d+) (launches|events) (\d+)$", workload_text, re.M):
    if busy["busy_start_ns"] <= int(start) and int(start) + 100 <= busy["busy_end_ns"]:
        busy["busy_" + kind] += int(count)
if busy["busy_launches"] == 0:
    sys.exit(f"power windows: no launch counted in the full-load window of {args.workload_log}")
for start, end in (("idle_start_ns", "idle_end_ns"), ("busy_start_ns", "busy_end_ns")):
    window = {**idle, **busy}
    if window[start] < 0 or window[end] <= window[start]:
        sys.exit(f"power windows: {start} {window[start]} and {end} {window[end]} make no window")

with open(args.output, "w") as out:
    for name, value in {**idle, **busy}.items():
        out.write(f"{name} {value}\n")
print(f"power windows: idle {idle['idle_start_ns']} to {idle['idle_end_ns']} ns, "
      f"workload busy {busy['busy_start_ns']} to {busy['busy_end_ns']} ns "
      f"({busy['busy_launches']} launches, {busy['busy_events']} events)")
