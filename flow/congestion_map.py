import argparse
import re
import struct
import zlib
from collections import Counter

import numpy as np

parser = argparse.ArgumentParser(description="Where the global router's congestion report lies on the floorplan")
parser.add_argument("def_file")
parser.add_argument("report")
parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
parser.add_argument("--png")
parser.add_argument("--um-per-pixel", type=float, default=2.0)
parser.add_argument("--edge", type=float, default=25.0, help="distance from a macro edge that counts as its pin area (um)")
parser.add_argument("--near-spares", type=float, default=20.0, help="distance from a spare group that counts as at it (um)")
args = parser.parse_args()

# macro sizes
sizes = {}
for lef in args.lef:
    text = open(lef).read()
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

# macros and spare groups from the DEF
die = None
scale = 1000.0
macros = []
groups = {}
component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
with open(args.def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / scale, numbers[3] / scale)
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            x, y = float(x) / scale, float(y) / scale
            if master in sizes:
                width, height = sizes[master]
                macros.append((x, y, x + width, y + height))
            group = re.match(r"spare_(g\d+)_", name)
            if group:
                groups.setdefault(group.group(1), []).append((x, y))
spare_sites = [tuple(np.mean(points, axis=0)) for points in groups.values()]

# congestion entries
entries = []
text = open(args.report).read()
pattern = re.compile(
    r"violation type: (\w+) congestion\s+srcs: (.*?)\n\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
for match in pattern.finditer(text):
    direction, sources, capacity, usage, overflow, x0, y0, x1, y1 = match.groups()
    nets = re.findall(r"net:(\S+)", sources)
    entries.append(dict(direction=direction, nets=nets, capacity=int(capacity), usage=int(usage),
                        overflow=int(overflow), box=tuple(float(value) for value in (x0, y0, x1, y1))))

# regions of the floorplan
rows = sorted({(round(box[1], 1), round(box[3], 1)) for box in macros})
row_spans = {}
for box in macros:
    key = round(box[1], 1)
    low, high = row_spans.get(key, (box[1], box[3]))
    row_spans[key] = (min(low, box[1]), max(high, box[3]))
row_spans = sorted(row_spans.values())
columns = sorted({(box[0], box[2]) for box in macros})
west_edge = min(box[0] for box in macros)
east_edge = max(box[2] for box in macros)
lane_gaps = []
pair_gap = None
for (left0, left1), (right0, right1) in zip(columns, columns[1:]):
    if right0 - left1 < 150:
        lane_gaps.append((left1, right0))
    else:
        pair_gap = (left1, right0)


def region(x, y):
    for low, high in row_spans:
        if low <= y <= high:
            for left, right in lane_gaps:
                if left <= x <= right:
                    return "lane gap"
    for x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and (abs(y - y0) <= args.edge or abs(y - y1) <= args.edge):
            return "macro top or bottom edge"
        if y0 <= y <= y1 and (abs(x - x0) <= args.edge or abs(x - x1) <= args.edge):
            return "macro side edge"
    if x < west_edge:
        return "west strip"
    if x > east_edge:
        return "east strip"
    if pair_gap and pair_gap[0] <= x <= pair_gap[1]:
        return "gap between the lane pairs"
    for index, (low, high) in enumerate(row_spans):
        if y < low:
            return f"channel C{index}"
    return f"channel C{len(row_spans)}"


counts = Counter()
tracks = Counter()
at_spares = 0
spare_nets = Counter()
clock_entries = 0
for entry in entries:
    x0, y0, x1, y1 = entry["box"]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    entry["region"] = region(x, y)
    counts[entry["region"], entry["direction"]] += 1
    tracks[entry["region"]] += entry["overflow"]
    if any(abs(x - sx) + abs(y - sy) <= args.near_spares for sx, sy in spare_sites):
        at_spares += 1
    for net in entry["nets"]:
        if net.startswith("spare_"):
            spare_nets[net] += 1
    if any(net.startswith("clknet") for net in entry["nets"]):
        clock_entries += 1

print(f"entries {len(entries)}, overflow {sum(entry['overflow'] for entry in entries)} tracks, "
      f"{len(spare_sites)} spare groups, {len(macros)} macros")
print(f"{'region':28s} {'horizontal':>10s} {'vertical':>9s} {'tracks':>7s}")
for name in sorted({key[0] for key in counts}):
    print(f"{name:28s} {counts[name, 'Horizontal']:10d} {counts[name, 'Vertical']:9d} {tracks[name]:7d}")
print(f"entries within {args.near_spares:.0f} um of a spare group's centre: {at_spares}")
print(f"entries with a spare tie net among their nets: {sum(spare_nets.values())} {dict(spare_nets)}")
print(f"entries with a clock net among their nets: {clock_entries}")

# picture: macros grey, spare groups green, horizontal entries red, vertical blue
if args.png:
    step = args.um_per_pixel
    width, height = int(die[0] / step) + 1, int(die[1] / step) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(box, colour, grow=0):
        x0, y0, x1, y1 = (int(value / step) for value in box)
        x0, y0, x1, y1 = max(x0 - grow, 0), max(y0 - grow, 0), min(x1 + grow, width - 1), min(y1 + grow, height - 1)
        image[height - 1 - y1:height - y0, x0:x1 + 1] = colour

    for box in macros:
        fill(box, (200, 200, 200))
    for sx, sy in spare_sites:
        fill((sx, sy, sx, sy), (0, 160, 0), grow=4)
    for entry in entries:
        colour = (220, 0, 0) if entry["direction"] == "Horizontal" else (0, 0, 220)
        fill(entry["box"], colour, grow=2)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    with open(args.png, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        picture.write(chunk(b"IEND", b""))
