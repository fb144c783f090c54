"""Liberty tables at one corner: the load at which a cell's output reaches a transition limit."""
import argparse
import re


def numbers(body, key):
    return [float(value) for value in re.search(key + r'\("([^"]+)"\)', body).group(1).split(",")]


def cell_text(text, master):
    start = text.index(f'cell ("{master}")')
    end = text.find("\n    cell (", start + 1)
    return text[start:end]


def tables(text, master, kind):
    for found in re.finditer(kind + r' \("[^"]*"\) \{(.*?)\}', cell_text(text, master), re.S):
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


def worst(text, master, kinds, slew, load):
    return max(lookup(table, slew, load) for kind in kinds for table in tables(text, master, kind))


def load_at_limit(text, master, slew, limit):
    low, high = 0.0, 0.7
    for _ in range(40):
        middle = (low + high) / 2
        if worst(text, master, ("rise_transition", "fall_transition"), slew, middle) > limit:
            high = middle
        else:
            low = middle
    return low


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", help="cell Liberty")
    parser.add_argument("masters", nargs="+")
    parser.add_argument("--slew", type=float, required=True, help="input transition, ns")
    parser.add_argument("--limit", type=float, required=True, help="output transition limit, ns")
    args = parser.parse_args()
    with open(args.liberty) as handle:
        text = handle.read()
    for master in args.masters:
        if 'rise_transition' in cell_text(text, master):
            print(f"{master} {load_at_limit(text, master, args.slew, args.limit) * 1000:.2f}")
