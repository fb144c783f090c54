import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("results", nargs="+")
parser.add_argument("--record", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--percent", type=float, required=True)
args = parser.parse_args()

# sign-off figures of this revision
figures = {}
with open(args.record, newline="") as record:
    for row in csv.DictReader(record):
        if row["name"] == args.name:
            figures[row["figure"]] = float(row["value"])
missing = [figure for figure in ("period_ns", "setup_slack_ns", "hold_slack_ns") if figure not in figures]
if missing:
    sys.exit(f"{args.record} has no {', '.join(missing)} for {args.name}")
tolerance = args.percent / 100.0 * figures["period_ns"]

# slacks of the hand-off SDC, one line for each mode and corner
slacks = {}
for path in args.results:
    with open(path) as result:
        fields = result.read().split()
    if len(fields) != 4:
        sys.exit(f"{path}: expected 'mode corner setup hold', read {' '.join(fields)!r}")
    mode, corner, setup, hold = fields
    slacks[("setup", mode, corner)] = float(setup)
    slacks[("hold", mode, corner)] = float(hold)

# The record holds the worst slack of each kind, and may hold one for each mode and corner too.
corner_names = {"slow": "slow", "ss": "slow", "ss_100C_1v60": "slow",
                "fast": "fast", "ff": "fast", "ff_n40C_1v95": "fast"}
rows = []
for kind in ("setup", "hold"):
    measured = [value for (check, _, _), value in slacks.items() if check == kind]
    rows.append((f"{kind}, worst", figures[f"{kind}_slack_ns"], min(measured)))
    for figure, value in sorted(figures.items()):
        match = re.fullmatch(rf"{kind}_slack_([a-z]+)_(\w+)_ns", figure)
        if not match:
            continue
        mode, corner = match.group(1), corner_names.get(match.group(2))
        label = f"{kind}, {mode}, {match.group(2)}"
        if (kind, mode, corner) not in slacks:
            sys.exit(f"{figure} in {args.record} has no timing session here")
        rows.append((label, value, slacks[(kind, mode, corner)]))

print(f"tolerance {tolerance:.4f} ns ({args.percent:g}% of {figures['period_ns']:g} ns)")
print(f"{'slack':24} {'sign-off':>9} {'hand-off':>9} {'diff':>8}")
failed = 0
for label, recorded, measured in rows:
    difference = measured - recorded
    verdict = "ok" if abs(difference) <= tolerance else "OUTSIDE"
    failed += verdict != "ok"
    print(f"{label:24} {recorded:9.4f} {measured:9.4f} {difference:+8.4f} {verdict}")
print(f"{'mode':8} {'corner':8} {'setup':>9} {'hold':>9}")
for mode, corner in sorted({(mode, corner) for _, mode, corner in slacks}):
    print(f"{mode:8} {corner:8} {slacks[('setup', mode, corner)]:9.4f} {slacks[('hold', mode, corner)]:9.4f}")

if failed:
    sys.exit(f"{failed} of {len(rows)} compared slacks lie outside the tolerance")
print("every slack within the tolerance")
