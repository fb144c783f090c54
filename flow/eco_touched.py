import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base_def")
parser.add_argument("eco_def")
parser.add_argument("--report", required=True)
parser.add_argument("--fill", required=True, help="pattern of the filler masters")
parser.add_argument("--limit", type=int, required=True, help="most cells added and moved together")
parser.add_argument("--spares", required=True, help="name prefix of the spare cells, which must stay as they are")
args = parser.parse_args()


def statements(path, section):
    """Each statement of a DEF section, from its dash to its semicolon, as one string."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    raise SystemExit(f"touched: {path} has no complete {section} section")


def read_def(path):
    cells = {}
    pattern = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for text in statements(path, "COMPONENTS"):
        found = pattern.match(text)
        if not found:
            raise SystemExit(f"touched: unread component in {path}: {text[:120]}")
        name, master, _, x, y, orient = found.groups()
        cells[name] = (master, int(x), int(y), orient)
    pins = {}
    for text in statements(path, "PINS"):
        pins[text.split()[1]] = hashlib.sha256(text.encode()).hexdigest()
    nets = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        routed = text.find("+ ROUTED")
        wires = text[routed:] if routed >= 0 else ""
        connections = sorted(re.findall(r"\( (\S+ \S+) \)", text[:routed] if routed >= 0 else text))
        nets[name] = (tuple(connections), hashlib.sha256(wires.encode()).hexdigest())
    if not cells or not nets:
        raise SystemExit(f"touched: {path} has no cells or no nets")
    return cells, pins, nets


base_cells, base_pins, base_nets = read_def(args.base_def)
eco_cells, eco_pins, eco_nets = read_def(args.eco_def)
fill = re.compile(args.fill)

counts = {key: [] for key in ("added", "removed", "resized", "moved", "fill_added", "fill_removed", "fill_changed")}
for name, (master, x, y, orient) in eco_cells.items():
    if name not in base_cells:
        counts["fill_added" if fill.search(master) else "added"].append(name)
        continue
    base_master, base_x, base_y, base_orient = base_cells[name]
    if fill.search(master) or fill.search(base_master):
        if (master, x, y, orient) != base_cells[name]:
            counts["fill_changed"].append(name)
        continue
    if master != base_master:
        counts["resized"].append(name)
    if (x, y, orient) != (base_x, base_y, base_orient):
        counts["moved"].append(name)
for name, (master, *_) in base_cells.items():
    if name not in eco_cells:
        counts["fill_removed" if fill.search(master) else "removed"].append(name)

rerouted = [name for name, (pins, wires) in eco_nets.items() if name in base_nets and base_nets[name][1] != wires]
reconnected = [name for name, (pins, wires) in eco_nets.items() if name in base_nets and base_nets[name][0] != pins]
new_nets = [name for name in eco_nets if name not in base_nets]
gone_nets = [name for name in base_nets if name not in eco_nets]
moved_pins = [name for name, shape in eco_pins.items() if base_pins.get(name) != shape]


def spare_pins(nets):
    pins = {}
    for name, (connections, _) in nets.items():
        for connection in connections:
            if connection.startswith(args.spares):
                pins[connection] = name
    return pins


spares = [name for name in base_cells if name.startswith(args.spares)]
base_spare_pins = spare_pins(base_nets)
eco_spare_pins = spare_pins(eco_nets)
spares_changed = sorted({name for name in spares if eco_cells.get(name) != base_cells[name]}
                        | {pin.split()[0] for pin in set(base_spare_pins) | set(eco_spare_pins)
                           if base_spare_pins.get(pin) != eco_spare_pins.get(pin)})

touched = len(counts["added"]) + len(counts["moved"])
rows = [
    ("cells added", len(counts["added"])),
    ("cells removed", len(counts["removed"])),
    ("cells resized", len(counts["resized"])),
    ("cells moved", len(counts["moved"])),
    ("fillers added", len(counts["fill_added"])),
    ("fillers removed", len(counts["fill_removed"])),
    ("fillers changed", len(counts["fill_changed"])),
    ("nets added", len(new_nets)),
    ("nets removed", len(gone_nets)),
    ("nets reconnected", len(reconnected)),
    ("nets rerouted", len(rerouted)),
    ("pins changed", len(moved_pins)),
    ("cells added and moved", touched),
    ("spare cells", len(spares)),
    ("spare cells used or moved", len(spares_changed)),
]
lines = [f"base {args.base_def}", f"eco  {args.eco_def}", ""]
lines += [f"{label:<24} {value:>8}" for label, value in rows]
lines.append("")
for key in ("added", "removed", "resized", "moved"):
    for name in sorted(counts[key]):
        if key in ("resized", "moved") and name in base_cells:
            before, after = base_cells[name], eco_cells[name]
            lines.append(f"{key} {name} {before[0]} ({before[1]} {before[2]} {before[3]}) -> {after[0]} ({after[1]} {after[2]} {after[3]})")
        else:
            lines.append(f"{key} {name} {eco_cells.get(name, base_cells.get(name))[0]}")
lines += [f"spare {name}" for name in spares_changed]
lines += [f"pin {name}" for name in sorted(moved_pins)]
lines += [f"rerouted {name}" for name in sorted(rerouted)]
verdict = "PASS" if touched <= args.limit and spares and not spares_changed else "FAIL"
lines.append(f"{verdict} {touched} cells added or moved, at most {args.limit}; "
             f"{len(spares_changed)} of {len(spares)} spare cells used or moved")

with open(args.report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for label, value in rows:
    print(f"{label:<24} {value:>8}")
print(lines[-1])
sys.exit(0 if verdict == "PASS" else 1)
