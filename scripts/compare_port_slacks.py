#!/usr/bin/env python3
"""Port slacks of a timing model against flat timing of the layout it came from."""
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: not 'port direction setup hold': {line.strip()!r}")
            slacks[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[2:])
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("model")
parser.add_argument("--tolerance", type=float, required=True, help="ps")
parser.add_argument("--skip", nargs="*", default=[], help="ports left out, with their reason in the caller")
parser.add_argument("--what", required=True)
parser.add_argument("--summary")
args = parser.parse_args()

faults = []
worst = (0.0, "")
compared = 0
try:
    layout = read_slacks(args.layout)
    model = read_slacks(args.model)
except (OSError, ValueError) as error:
    faults.append(str(error))
    layout = model = {}

for port in sorted(set(layout) | set(model)):
    if port in args.skip:
        continue
    if port not in layout or port not in model:
        faults.append(f"{port} only in the {'layout' if port in layout else 'model'}")
        continue
    for check, flat, modelled in zip(("setup", "hold"), layout[port], model[port]):
        if (flat is None) != (modelled is None):
            faults.append(f"{port} {check}: {'no path' if flat is None else flat} in the layout, {'no path' if modelled is None else modelled} in the model")
        elif flat is not None:
            compared += 1
            gap = modelled - flat
            if abs(gap) > abs(worst[0]):
                worst = (gap, f"{port} {check}")
            if abs(gap) > args.tolerance:
                faults.append(f"{port} {check}: {modelled:.2f} ps in the model, {flat:.2f} ps in the layout")

if compared == 0 and not faults:
    faults.append("no port slack to compare")
verdict = "FAIL" if faults else "PASS"
line = (f"{verdict} {args.what}: {compared} port slacks compared, largest gap {worst[0]:+.2f} ps ({worst[1] or 'none'}), "
        f"tolerance {args.tolerance} ps, left out: {' '.join(args.skip) or 'none'}")
for fault in faults[:20]:
    print(f"  {fault}")
if len(faults) > 20:
    print(f"  ... {len(faults) - 20} more")
print(line)
if args.summary:
    with open(args.summary, "a") as out:
        out.write(line + "\n")
sys.exit(1 if faults else 0)
