#!/usr/bin/env python3
"""Power reports of the final layout from the figures of the idle-power check."""
import argparse
import os
import sys
import tomllib

TEXT_LINES = {"corner", "parasitics", "database", "constraints"}

parser = argparse.ArgumentParser()
parser.add_argument("figures", nargs="+", help="power_CORNER.txt from idle_power.tcl, one a corner")
parser.add_argument("--windows", required=True, help="windows.txt of the activity runs")
parser.add_argument("--limits", required=True, help="signoff/NAME.limits.toml")
parser.add_argument("--limit", type=float, required=True, help="largest idle share, percent")
parser.add_argument("--netlist", required=True)
parser.add_argument("--period-ns", type=float, default=1.066667)
parser.add_argument("--out", required=True, help="folder of the reports")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power reports: {message}")


def read_figures(path):
    power = {}
    try:
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in TEXT_LINES:
                power[fields[0]] = line.strip().partition(" ")[2]
            elif len(fields) % 2 == 1:
                power[fields[0]] = {key: float(value) for key, value in zip(fields[1::2], fields[2::2])}
            else:
                fail(f"unreadable line in {path}: {line.strip()}")
    except (OSError, ValueError) as error:
        fail(error)
    missing = {"corner", "conditions", "parasitics", "database", "constraints", "idle", "busy"} - set(power)
    if missing:
        fail(f"{path} has no {', '.join(sorted(missing))} line")
    return power


try:
    with open(args.limits, "rb") as file:
        macro_mw = tomllib.load(file)["power"]["macro_mw"]
    windows = {name: int(value) for name, value in (line.split() for line in open(args.windows))}
    busy_cycles = (windows["busy_end_ns"] - windows["busy_start_ns"]) / args.period_ns
    load = (f"{windows['busy_launches'] / busy_cycles:.2f} launches and "
            f"{windows['busy_events'] / busy_cycles:.2f} events a cycle")
except (OSError, ValueError, KeyError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
    fail(error)
if len(set(macro_mw.values())) != 1:
    fail(f"power.macro_mw in {args.limits} differs between macros: {macro_mw}")
per_macro = next(iter(macro_mw.values()))

os.makedirs(args.out, exist_ok=True)
rows = []
for path in args.figures:
    power = read_figures(path)
    corner = power["corner"]
    conditions = power["conditions"]
    macros = int(conditions["macros"])
    if macros == 0:
        fail(f"no macro counted in {path}")
    spec_macros = macros * per_macro
    folder = os.path.dirname(path)
    raw = {}
    for window in ("idle", "busy"):
        raw_path = os.path.join(folder, f"power_{corner}_{window}.rpt")
        try:
            raw[window] = open(raw_path).read()
        except OSError as error:
            fail(error)

    idle, busy = power["idle"], power["busy"]
    share = 100.0 * idle["cells_mw"] / busy["cells_mw"]
    table = [
        ("clock network", "clock_mw"),
        ("registers", "sequential_mw"),
        ("combinational", "combinational_mw"),
        ("standard cells", "cells_mw"),
        ("  of which leakage", "leakage_mw"),
    ]
    lines = [
        f"# wrc: power of the final layout at {corner}",
        f"# database    {power['database']} (netlist {args.netlist})",
        f"# parasitics  {power['parasitics']}",
        f"# corner      {corner}, ASAP7 standard cells at {conditions['voltage_v']:g} V and "
        f"{conditions['temperature_c']:g} C; register files from their typical view (0.7 V, 25 C)",
        f"# mode        func, {power['constraints']}, propagated clocks",
        "# derates     those of the SDC (5% OCV, 10% on the register files); they move delays, not power",
        f"# activity    idle {windows['idle_start_ns']} to {windows['idle_end_ns']} ns of test=idle, full load "
        f"{windows['busy_start_ns']} to {windows['busy_end_ns']} ns of test=workload ({load}), "
        "from the runs of check-idle-power",
        "# power in mW; written by scripts/power_report.py from report_power of each window in the layout tool",
        "",
        f"{'group':34s} {'idle':>9s} {'full load':>10s}",
    ]
    for label, key in table:
        lines.append(f"{label:34s} {idle[key]:9.3f} {busy[key]:10.3f}")
    lines += [
        f"{'macros, specification':34s} {spec_macros:9.3f} {spec_macros:10.3f}",
        f"{'macros, Liberty (estimate)':34s} {idle['macro_mw']:9.3f} {busy['macro_mw']:10.3f}",
        f"{'total with the specification':34s} {idle['cells_mw'] + spec_macros:9.3f} "
        f"{busy['cells_mw'] + spec_macros:10.3f}",
        "",
        f"Idle share of standard-cell power: {share:.1f}% (limit {args.limit:g}%).",
        "",
        "Registers hold the flops' own clock-pin power, and the clock network holds the",
        "tree buffers and clock gates. The idle share counts standard cells only, as the",
        f"plan does. The macros are counted at the specification's {per_macro:g} mW each",
        f"(power.macro_mw) for all {macros} of them in both windows, as the IR-drop budget",
        "assumes, and are not scaled by their activity. The Liberty line is the kit's",
        "typical view under the same activity and is shown for comparison only.",
        "",
        "report_power, idle window",
        "",
        raw["idle"].rstrip(),
        "",
        "report_power, full-load window",
        "",
        raw["busy"].rstrip(),
        "",
    ]
    with open(os.path.join(args.out, f"power_{corner}.rpt"), "w") as out:
        out.write("\n".join(lines))
    for window, figures in (("idle", idle), ("full_load", busy)):
        rows.append([corner, window] + [f"{figures[key]:.4f}" for _, key in table]
                    + [f"{spec_macros:.4f}", f"{figures['macro_mw']:.4f}",
                       f"{figures['cells_mw'] + spec_macros:.4f}", f"{share:.2f}"])

header = ["corner", "window", "clock_mw", "registers_mw", "combinational_mw", "cells_mw", "leakage_mw",
          "macros_spec_mw", "macros_liberty_mw", "total_spec_mw", "idle_share_pct"]
with open(os.path.join(args.out, "summary.tsv"), "w") as out:
    out.write("\t".join(header) + "\n")
    for row in rows:
        out.write("\t".join(row) + "\n")
print(f"power reports: {', '.join(row[0] + ' ' + row[1] for row in rows)} in {args.out}")
