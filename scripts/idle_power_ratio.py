#!/usr/bin/env python3
"""Verdict on the idle share of full-load standard-cell power."""
import argparse
import sys

TEXT_LINES = {"corner", "parasitics", "database", "constraints"}

parser = argparse.ArgumentParser()
parser.add_argument("figures", nargs="+", help="power_CORNER.txt from idle_power.tcl, one a corner")
parser.add_argument("--judge", required=True, help="the corner whose share is held to the limit")
parser.add_argument("--limit", type=float, default=15.0, help="largest idle share, percent")
parser.add_argument("--stage", choices=["placed", "final"], required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--windows", required=True, help="windows.txt of the activity runs")
parser.add_argument("--period-ns", type=float, default=1.066667)
parser.add_argument("--summary", help="file for the summary, verdict first")
parser.add_argument("--held", nargs="+", help="power_CORNER.txt of the same workload window with ld_desc held, "
                    "one a corner; the figures are then reported beside these and not judged")
args = parser.parse_args()


def read_figures(path):
    power = {}
    try:
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in TEXT_LINES:
                power[fields[0]] = line.strip().partition(" ")[2]
                continue
            if len(fields) % 2 != 1:
                sys.exit(f"idle power: unreadable line in {path}: {line.strip()}")
            power[fields[0]] = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}
    except (OSError, ValueError) as error:
        sys.exit(f"idle power: {error}")
    missing = {"corner", "conditions", "parasitics", "idle", "busy"} - set(power)
    if missing:
        sys.exit(f"idle power: {path} has no {', '.join(sorted(missing))} line")
    if power["busy"]["cells_mw"] <= 0:
        sys.exit(f"idle power: full-load standard-cell power is {power['busy']['cells_mw']} mW in {path}")
    return power


def read_corners(paths):
    found = {}
    for path in paths:
        power = read_figures(path)
        if power["corner"] in found:
            sys.exit(f"idle power: corner {power['corner']} given twice")
        found[power["corner"]] = power
    return found


corners = read_corners(args.figures)
if args.judge not in corners:
    sys.exit(f"idle power: no figures of the {args.judge} corner among {', '.join(args.figures)}")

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

if args.stage == "placed":
    basis = "placed design before the clock tree, ideal clocks and estimated wires"
else:
    basis = "final netlist with extracted parasitics"


def describe(corner):
    power = corners[corner]
    idle = power["idle"]["cells_mw"]
    busy = power["busy"]["cells_mw"]
    conditions = power["conditions"]
    point = f"{corner} corner ({conditions['voltage_v']:g} V, {conditions['temperature_c']:g} C)"
    return idle, busy, 100.0 * idle / busy, point


# Changing idle bus beside the held one
# Both sets must share the full-load figure, or they did not use the same
# workload window, database and parasitics.
if args.held:
    held = read_corners(args.held)
    if set(held) != set(corners):
        sys.exit(f"idle power: corners {', '.join(sorted(corners))} with a changing bus, "
                 f"{', '.join(sorted(held))} with it held")
    changing_shares = []
    held_shares = []
    full_loads = []
    for corner in sorted(corners):
        busy = corners[corner]["busy"]["cells_mw"]
        held_busy = held[corner]["busy"]["cells_mw"]
        if abs(busy - held_busy) > 0.001 * held_busy:
            sys.exit(f"idle power: full load at {corner} is {busy:.3f} mW with a changing bus and "
                     f"{held_busy:.3f} mW with it held, so the runs do not share a workload window")
        idle = corners[corner]["idle"]["cells_mw"]
        held_idle = held[corner]["idle"]["cells_mw"]
        changing_shares.append(f"{corner} {100.0 * idle / busy:.1f}% ({idle:.3f} mW)")
        held_shares.append(f"{corner} {100.0 * held_idle / held_busy:.1f}% ({held_idle:.3f} mW)")
        full_loads.append(f"{corner} {busy:.3f} mW")
    line = (f"idle-power-noise: the idle share of full-load standard-cell power is {' and '.join(changing_shares)} "
            f"with ld_desc changing while ld_valid is low, and {' and '.join(held_shares)} with ld_desc held "
            f"(limit {args.limit:g}% at {args.judge}, not judged here). Full load {' and '.join(full_loads)} at {load}, "
            f"{basis} ({corners[args.judge]['parasitics']}), {args.netlist}, idle {windows['idle_start_ns']} to "
            f"{windows['idle_end_ns']} ns of test=idle; an estimate, since the macros have a typical view only")
    print(line)
    if args.summary:
        with open(args.summary, "w") as out:
            out.write(line + "\n")
    sys.exit(0)

idle, busy, share, point = describe(args.judge)
verdict = "PASS" if share <= args.limit else "FAIL"
lines = [f"{verdict} check-idle-power: idle {idle:.3f} mW against full load {busy:.3f} mW of standard-cell power, "
         f"{share:.1f}% (limit {args.limit:g}%), {point}, {basis} ({corners[args.judge]['parasitics']}), "
         f"{args.netlist}, idle {windows['idle_start_ns']} to {windows['idle_end_ns']} ns of test=idle, "
         f"full load {load} of test=workload; an estimate, since the macros have a typical view only"]
for corner in sorted(corners):
    if corner != args.judge:
        idle, busy, share, point = describe(corner)
        lines.append(f"  also at the {point}: idle {idle:.3f} mW against full load {busy:.3f} mW, "
                     f"{share:.1f}%, same netlist and windows ({corners[corner]['parasitics']})")

for corner in sorted(corners):
    for window in ("idle", "busy"):
        figures = corners[corner][window]
        print(f"{corner} {window} window: sequential {figures['sequential_mw']:.3f}, combinational "
              f"{figures['combinational_mw']:.3f}, clock {figures['clock_mw']:.3f}, "
              f"leakage {figures['leakage_mw']:.3f} mW")
print("\n".join(lines))
if args.summary:
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
sys.exit(0 if verdict == "PASS" else 1)
