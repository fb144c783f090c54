import argparse
import re

from drive_limits import load_at_limit, worst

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


reach_load = (args.reach * args.wire_ff_per_um + args.pin_ff) / 1000
print(f"slow corner, input transition {args.slew} ns, {args.wire_ff_per_um} fF/um of wire")
print(f"{'master':<28} {'load at limit':>14} {'wire at limit':>14} "
      f"{'delay at ' + format(args.reach, '.0f') + ' um':>16} {'transition':>11}")
for master in masters:
    low = load_at_limit(text, master, args.slew, args.slew)
    wire = (low * 1000 - args.pin_ff) / args.wire_ff_per_um
    delay = worst(text, master, ("cell_rise", "cell_fall"), args.slew, reach_load)
    transition = worst(text, master, ("rise_transition", "fall_transition"), args.slew, reach_load)
    print(f"{master:<28} {low * 1000:>11.1f} fF {wire:>11.0f} um {delay:>13.3f} ns {transition:>8.3f} ns")
