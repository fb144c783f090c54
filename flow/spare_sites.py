import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="lines 'x y register' of the placed logic cells, in um")
parser.add_argument("sites", help="written: lines 'x y' of the group sites, in um")
parser.add_argument("--groups", type=int, required=True, help="groups that follow the logic")
parser.add_argument("--reach", type=float, required=True, help="most distance from a register to a group, in um")
parser.add_argument("--strips", type=float, nargs=2, required=True,
                    help="west and east ends of the macro rows, in um: the strips beyond get a group each")
parser.add_argument("--keepout", type=float, nargs=4, action="append", default=[],
                    help="x0 y0 x1 y1 of an area that holds no group, in um: a site there moves to its nearer end in y")
parser.add_argument("--blocked", type=float, nargs=4, action="append", default=[],
                    help="x0 y0 x1 y1 of a macro with its halo, in um: a site there moves to the nearest place "
                         "outside every macro, halo and keepout")
parser.add_argument("--core", type=float, nargs=4, help="x0 y0 x1 y1 of the core, in um, which holds a moved site")
parser.add_argument("--sample", type=int, default=3, help="every how many logic cells the medians read")
args = parser.parse_args()
if args.blocked and not args.core:
    parser.error("--blocked needs --core")

logic = []
registers = []
with open(args.cells) as handle:
    for line in handle:
        x, y, register = line.split()
        logic.append((float(x), float(y)))
        if register == "1":
            registers.append((float(x), float(y)))
if len(logic) < args.groups or not registers:
    sys.exit(f"spare sites: {len(logic)} cells and {len(registers)} registers are too few")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# A place found on the edge of the reach can lie a rounding step beyond it.
def within_reach(a, b):
    return distance(a, b) <= args.reach + 1e-6


def median(values):
    values = sorted(values)
    return values[len(values) // 2]


def inside(site, areas):
    x, y = site
    return any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in areas)


# The nearest free place lies on the lines through the site, the register to reach and the area edges,
# or where such a line meets the edge of the reach around the register.
def free_place(site, register):
    areas = args.blocked + args.keepout
    xs = {site[0]} | {x for area in areas for x in area[0::2]} | set(args.core[0::2])
    ys = {site[1]} | {y for area in areas for y in area[1::2]} | set(args.core[1::2])
    if register:
        xs.add(register[0])
        ys.add(register[1])
    candidates = [(x, y) for x in xs for y in ys]
    if register:
        for x in xs:
            span = args.reach - abs(x - register[0])
            candidates += [(x, register[1] - span), (x, register[1] + span)] if span >= 0 else []
        for y in ys:
            span = args.reach - abs(y - register[1])
            candidates += [(register[0] - span, y), (register[0] + span, y)] if span >= 0 else []
    x0, y0, x1, y1 = args.core
    candidates = [point for point in candidates if x0 <= point[0] <= x1 and y0 <= point[1] <= y1
                  and not inside(point, areas)
                  and (not register or within_reach(point, register))]
    if not candidates:
        sys.exit(f"spare sites: no free place near {site[0]:.1f} {site[1]:.1f} within the reach")
    return min(candidates, key=lambda point: (distance(point, site), point))


def allowed(site, register=None):
    x, y = site
    for x0, y0, x1, y1 in args.keepout:
        if x0 < x < x1 and y0 < y < y1:
            site = (x, y0 if y - y0 < y1 - y else y1)
            break
    # a keepout's edge can lie beyond the reach of the register that asked for the group
    if args.blocked and (inside(site, args.blocked) or (register and not within_reach(site, register))):
        return free_place(site, register)
    return site


def nearest(point, sites):
    return min(range(len(sites)), key=lambda index: distance(point, sites[index]))


# k-medians over the logic, so that a region gets groups in proportion to its cells, started
# from cells spread evenly in x
points = sorted(logic)[:: args.sample]
sites = [allowed(points[int((index + 0.5) * len(points) / args.groups)]) for index in range(args.groups)]
for _ in range(20):
    members = [[] for _ in sites]
    for point in points:
        members[nearest(point, sites)].append(point)
    moved = [allowed((median([x for x, _ in group]), median([y for _, y in group]))) if group else site
             for site, group in zip(sites, members)]
    if moved == sites:
        break
    sites = moved

# one group in each edge strip that holds logic
west, east = args.strips
for strip in ([point for point in logic if point[0] < west], [point for point in logic if point[0] > east]):
    if strip:
        sites.append(allowed((median([x for x, _ in strip]), median([y for _, y in strip]))))

# coverage of the registers
added = 0
while True:
    far = max(registers, key=lambda point: distance(point, sites[nearest(point, sites)]))
    if within_reach(far, sites[nearest(far, sites)]):
        break
    around = [point for point in registers if distance(point, far) <= args.reach / 2]
    sites.append(allowed((median([x for x, _ in around]), median([y for _, y in around])), far))
    added += 1
    if added > 4 * args.groups:
        sys.exit("spare sites: the reach is not met after four times the groups")

with open(args.sites, "w") as handle:
    for x, y in sites:
        handle.write(f"{x:.3f} {y:.3f}\n")
worst = max(distance(point, sites[nearest(point, sites)]) for point in registers)
print(f"spare sites: {args.groups} groups after the logic, {added} added for reach, "
      f"farthest register {worst:.1f} um from its group")
