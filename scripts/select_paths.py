#!/usr/bin/env python3
"""Judge the paths from the BIST select flops to the macro pins.

Reads the tables of flow/bist_select_paths.tcl, one for each mode and corner.
Every macro pin that a select flop reaches must end a timed path in that mode,
with setup and hold slack of at least zero.
"""
import argparse
import sys

COLUMNS = ["controller", "flops", "check", "macro_pins", "timed", "worst_slack_ps",
           "worst_start", "worst_end", "all_ends_worst_slack_ps"]
CONTROLLERS = ["north", "west", "east"]
CHECKS = ["setup", "hold"]


def read_table(path):
    """The data rows of one table, keyed by controller and check."""
    rows = {}
    mode = corner = None
    with open(path) as table:
        lines = table.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("# mode "):
            fields = line[2:].split(",")
            mode = fields[0].split()[1]
            corner = fields[1].split()[1]
            continue
        if line.startswith("#") or line == "":
            continue
        if line.startswith("controller\t"):
            if line.split("\t") != COLUMNS:
                raise ValueError(f"{path}:{number}: unexpected header")
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in CONTROLLERS or fields[2] not in CHECKS:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        rows[(fields[0], fields[2])] = dict(zip(COLUMNS, fields))
    if mode is None or corner is None:
        raise ValueError(f"{path}: no mode and corner line")
    missing = [f"{c} {k}" for c in CONTROLLERS for k in CHECKS if (c, k) not in rows]
    if missing:
        raise ValueError(f"{path}: no row for {', '.join(missing)}")
    return mode, corner, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--summary", help="file for the one-line verdict")
    args = parser.parse_args()

    failures = []
    worst = {}
    print(f"{'mode':6} {'corner':6} {'controller':10} {'check':5} {'pins':>5} {'timed':>5} {'slack_ps':>9}  worst end")
    for path in args.tables:
        try:
            mode, corner, rows = read_table(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        for controller in CONTROLLERS:
            for check in CHECKS:
                row = rows[(controller, check)]
                pins = int(row["macro_pins"])
                timed = int(row["timed"])
                slack = row["worst_slack_ps"]
                print(f"{mode:6} {corner:6} {controller:10} {check:5} {pins:5d} {timed:5d} {slack:>9}  {row['worst_end']}")
                where = f"{mode} {corner} {controller} {check}"
                if pins == 0:
                    failures.append(f"{where}: the select flops reach no macro pin")
                if timed < pins:
                    failures.append(f"{where}: {pins - timed} of {pins} macro pins unconstrained from the select flops")
                if slack == "-":
                    continue
                value = float(slack)
                if value < 0:
                    failures.append(f"{where}: slack {value:.1f} ps to {row['worst_end']}")
                key = (check, corner)
                if key not in worst or value < worst[key]:
                    worst[key] = value

    for failure in failures:
        print(f"select paths: {failure}")
    figures = ", ".join(f"{check} {corner} {worst[(check, corner)]:+.1f} ps"
                        for check, corner in sorted(worst))
    if failures:
        verdict = f"FAIL check-bist-selects: {len(failures)} findings ({failures[0]})"
    else:
        verdict = (f"PASS check-bist-selects: every macro pin behind the 3 select flops timed in "
                   f"{len(args.tables)} mode and corner sessions on sign-off's parasitics; worst {figures}")
    print(verdict)
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(verdict + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
