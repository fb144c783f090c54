import argparse
import re
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="final DEF")
parser.add_argument("--tech-lef", required=True, help="technology LEF, for the row site")
parser.add_argument("--lef", required=True, help="cell LEF")
parser.add_argument("--liberty", required=True, help="cell Liberty at the power corner")
parser.add_argument("--report", required=True)
args = parser.parse_args()

sizes = {}
with open(args.lef) as handle:
    master = None
    for line in handle:
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = float(words[1]) * float(words[3])
            master = None

site_area = None
with open(args.tech_lef) as handle:
    site = None
    for line in handle:
        words = line.split()
        if words[:1] == ["SITE"]:
            site = words[1]
        elif words[:1] == ["SIZE"] and site:
            site_area = float(words[1]) * float(words[3])
            break

units = None
row_sites = 0
cells = Counter()
component = re.compile(r"^\s*- (\S+) (\S+) ")
with open(args.layout) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("ROW "):
            words = line.split()
            row_sites += int(words[7]) * int(words[9])
        else:
            found = component.match(line)
            if found and found.group(2) in sizes:
                cells[found.group(2)] += 1
if units is None or not cells or site_area is None:
    raise SystemExit(f"fill report: no units or no cells in {args.layout}")

leakage = {}
with open(args.liberty) as handle:
    text = handle.read()
for master in cells:
    if re.search(r"__decap_\d+$", master):
        found = re.search(r'cell \("%s"\)(.*?)cell_leakage_power : ([0-9.eE+-]+)' % re.escape(master), text, re.S)
        if not found:
            raise SystemExit(f"fill report: no leakage of {master} in {args.liberty}")
        leakage[master] = float(found.group(2))

row_area = row_sites * site_area
fill_area = sum(sizes[m] * n for m, n in cells.items() if re.search(r"__(decap|fill)_\d+$", m))
decap_area = sum(sizes[m] * n for m, n in cells.items() if re.search(r"__decap_\d+$", m))
decaps = sum(n for m, n in cells.items() if re.search(r"__decap_\d+$", m))
decap_leakage_nw = sum(leakage[m] * n for m, n in cells.items() if re.search(r"__decap_\d+$", m))
lines = [f"{'master':<28} {'cells':>8} {'area_um2':>12}"]
for master in sorted(m for m in cells if re.search(r"__(decap|fill)_\d+$", m)):
    lines.append(f"{master:<28} {cells[master]:>8} {sizes[master] * cells[master]:>12.1f}")
lines += [
    "",
    f"row area                     {row_area:>12.1f} um2",
    f"free row area (decap and fill) {fill_area:>10.1f} um2",
    f"decap cells                  {decaps:>12}",
    f"decap area                   {decap_area:>12.1f} um2",
    f"decap share of free row area {100 * decap_area / fill_area:>11.1f} %",
    f"decap leakage                {decap_leakage_nw / 1e3:>12.3f} uW",
]
with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
