import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("liberty", help="cell Liberty at the slow corner")
parser.add_argument("--settings", required=True, help="flow settings with the spare mix")
parser.add_argument("--slew", type=float, required=True, help="input and output transition limit, ns")
parser.add_argument("--wire-ff-per-um", type=float, required=True, help="wire capacitance")
parser.add_argument("--reach", type=float, required=True, help="wire from a group to a register, um")
parser.add_argument("--pin-ff", type=float, default=2.0, help="load of the pin at the end of the wire")
args = parser.parse_args()

with open(args.settings) as handle:
    mix = re.search(r"set spare_mix \{(.*?)\}", handle.read(), re.S).group(1).split()
masters = [name for name in mix[::2] if not re.search(r"__s?df", name)]
with open(args.liberty) as handle:
    text = handle.read()


def numbers(body, key):
    return [float(value) for value in re.search(key + r'\("([^"]+)"\)', body).group(1).split(",")]


def tables(master, kind):
    start = text.index(f'cell ("{master}")')
    end = text.find("\n    cell (", start + 1)
    for found in re.finditer(kind + r' \("[^"]*"\) \{(.*?)\}', text[start:end], re.S):
        body = found.group(1)
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', body.split("values", 1)[1])]
        yield numbers(body, "index_1"), numbers(body, "index_2"), rows


def interpolate(axis, value):
    for index in range(1, len(axis)):
        if value <= axis[index] or index == len(axis) - 1:
            return index - 1, (value - axis[index - 1]) / (axis[index] - axis[index - 1])


def lookup(table, slew, load):
    slews, loads, rows = table
    i, u = interpolate(slews, slew)
    j, v = interpolate(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + (1 - u) * v * rows[i][j + 1]
            + u * (1 - v) * rows[i + 1][j] + u * v * rows[i + 1][j + 1])


def worst(master, kinds, load):
    return max(lookup(table, args.slew, load) for kind in kinds for table in tables(master, kind))


reach_load = (args.reach * args.wire_ff_per_um + args.pin_ff) / 1000
print(f"slow corner, input transition {args.slew} ns, {args.wire_ff_per_um} fF/um of wire")
print(f"{'master':<28} {'load at limit':>14} {'wire at limit':>14} "
      f"{'delay at ' + format(args.reach, '.0f') + ' um':>16} {'transition':>11}")
for master in masters:
    low, high = 0.0, 0.7
    for _ in range(40):
        middle = (low + high) / 2
        if worst(master, ("rise_transition", "fall_transition"), middle) > args.slew:
            high = middle
        else:
            low = middle
    wire = (low * 1000 - args.pin_ff) / args.wire_ff_per_um
    delay = worst(master, ("cell_rise", "cell_fall"), reach_load)
    transition = worst(master, ("rise_transition", "fall_transition"), reach_load)
    print(f"{master:<28} {low * 1000:>11.1f} fF {wire:>11.0f} um {delay:>13.3f} ns {transition:>8.3f} ns")
