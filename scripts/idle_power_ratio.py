#!/usr/bin/env python3
"""Verdict on the idle share of full-load standard-cell power."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("figures", help="power.txt from idle_power.tcl")
parser.add_argument("--limit", type=float, default=15.0, help="largest idle share, percent")
parser.add_argument("--stage", choices=["placed", "final"], required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--windows", required=True, help="windows.txt of the activity runs")
parser.add_argument("--period-ns", type=float, default=1.066667)
parser.add_argument("--summary", help="file for a one-line summary")
args = parser.parse_args()

power = {}
try:
    for line in open(args.figures):
        fields = line.split()
        if not fields:
            continue
        if len(fields) % 2 != 1:
            sys.exit(f"idle power: unreadable line in {args.figures}: {line.strip()}")
        power[fields[0]] = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}
except (OSError, ValueError) as error:
    sys.exit(f"idle power: {error}")
if set(power) != {"idle", "busy"}:
    sys.exit(f"idle power: {args.figures} holds {sorted(power)}, expected idle and busy")

windows = {}
try:
    for line in open(args.windows):
        name, value = line.split()
        windows[name] = int(value)
    busy_cycles = (windows["busy_end_ns"] - windows["busy_start_ns"]) / args.period_ns
    load = (f"{windows['busy_launches'] / busy_cycles:.2f} launches and "
            f"{windows['busy_events'] / busy_cycles:.2f} events a cycle over "
            f"{windows['busy_start_ns']} to {windows['busy_end_ns']} ns")
except (OSError, ValueError, KeyError, ZeroDivisionError) as error:
    sys.exit(f"idle power: unreadable windows in {args.windows}: {error}")

idle = power["idle"]["cells_mw"]
busy = power["busy"]["cells_mw"]
if busy <= 0:
    sys.exit(f"idle power: full-load standard-cell power is {busy} mW")
share = 100.0 * idle / busy

if args.stage == "placed":
    basis = "placed design before the clock tree, ideal clocks and estimated wires"
else:
    basis = "final netlist with extracted parasitics"
verdict = "PASS" if share <= args.limit else "FAIL"
line = (f"{verdict} check-idle-power: idle {idle:.3f} mW against full load {busy:.3f} mW of standard-cell power, "
        f"{share:.1f}% (limit {args.limit:g}%), typical corner, {basis}, {args.netlist}, "
        f"idle {windows['idle_start_ns']} to {windows['idle_end_ns']} ns of test=idle, "
        f"full load {load} of test=workload; "
        f"an estimate, since the macros have a typical view only")
print(f"idle window: sequential {power['idle']['sequential_mw']:.3f}, combinational "
      f"{power['idle']['combinational_mw']:.3f}, clock {power['idle']['clock_mw']:.3f}, "
      f"leakage {power['idle']['leakage_mw']:.3f} mW")
print(f"busy window: sequential {power['busy']['sequential_mw']:.3f}, combinational "
      f"{power['busy']['combinational_mw']:.3f}, clock {power['busy']['clock_mw']:.3f}, "
      f"leakage {power['busy']['leakage_mw']:.3f} mW")
print(line)
if args.summary:
    with open(args.summary, "w") as out:
        out.write(line + "\n")
sys.exit(0 if verdict == "PASS" else 1)
