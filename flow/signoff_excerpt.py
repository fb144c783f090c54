import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--layout", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

MAIN_FIGURES = [
    "period_ns", "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns",
    "port_skew_ns", "clock_slew_ps", "power_mw", "ir_drop_pct", "die_area_um2", "utilisation_pct",
    "synth_cells", "placed_cells", "wire_length_um", "router_violations",
]

if not os.path.isfile(args.report):
    sys.exit(f"no sign-off report at {args.report}: run the sign-off command on this layout first")

lines = [f"sign-off report {args.report}"]

# JSON report: verdict, main figures and each check
if args.report.endswith(".json"):
    with open(args.report) as file:
        try:
            report = json.load(file)
        except json.JSONDecodeError as error:
            sys.exit(f"{args.report} cannot be read: {error}")
    verdict = report.get("verdict")
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    missing = [figure for figure in ("setup_slack_ns", "hold_slack_ns") if figure not in figures]
    if not verdict or missing:
        sys.exit(f"{args.report} lacks {', '.join((['verdict'] if not verdict else []) + missing)}")

    # The report names each input with its hash, the layout among them on a run that reads it.
    layout_hash = report.get("inputs", {}).get(os.path.normpath(args.layout))
    if layout_hash is None:
        layout_note = f"{args.layout} is not among the report's inputs"
    else:
        with open(args.layout, "rb") as file:
            digest = hashlib.file_digest(file, "sha256").hexdigest()
        if digest != layout_hash:
            sys.exit(f"{args.report} was made on another {args.layout}")
        layout_note = f"made on this {args.layout}"

    lines += [f"verdict {verdict}", layout_note, ""]
    names = MAIN_FIGURES + sorted(name for name in figures if re.fullmatch(r"(setup|hold)_slack_\w+_\w+_ns", name))
    lines += [f"{name:32} {figures[name]:g}" for name in names if name in figures]
    lines.append("")
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(item.get("status") == "pass" for item in items)
        lines.append(f"{check.get('status', '?').upper():6} {name:12} {passed} of {len(items)} items passed")
    not_run = report.get("not_run", [])
    if not_run:
        lines.append(f"not run: {', '.join(not_run)}")

# text report: the check lines and the verdict as printed
else:
    with open(args.report) as file:
        text = file.read().splitlines()
    verdicts = [line for line in text if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line)]
    if not verdicts:
        sys.exit(f"{args.report} has no SIGNOFF verdict line")
    lines += [verdicts[-1], "figures are not in the text report", ""]
    lines += [line for line in text if re.match(r"(PASS|FAIL|OPEN|N/A)\s+\w+\s", line)]

with open(args.output + ".new", "w") as file:
    file.write("\n".join(lines) + "\n")
os.replace(args.output + ".new", args.output)
print("\n".join(lines[:3]))
