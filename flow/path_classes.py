#!/usr/bin/env python3
import argparse
import re
import sys

# first match wins; start and end are instance paths without the pin
CLASSES = [
    ("SRAM read data and SRAM inputs", lambda s, e: "u_macro" in s or "u_macro" in e),
    ("lane answers to the decoder", lambda s, e: "gen_lane" in s and "u_command_decoder" in e),
    ("decoder to the lanes", lambda s, e: "u_command_decoder" in s and "gen_lane" in e),
    ("uplink and event builder", lambda s, e: s.startswith("up_") or e.startswith("up_")
     or "u_event_builder" in s or "u_event_builder" in e),
    ("centre-of-gravity divider", lambda s, e: "u_divider" in e or "record_cog" in e),
    ("cluster state and running sum", lambda s, e: "u_cluster" in e),
    ("merge (saturation, ratio, selection)", lambda s, e: "u_merge" in e),
    ("common mode (products, sums, subtraction)", lambda s, e: "u_common_mode" in e),
    ("pedestal", lambda s, e: "u_pedestal" in e),
    ("record FIFO", lambda s, e: "u_fifo" in e),
    ("command path", lambda s, e: "u_command" in s or "u_command" in e),
    ("lane inputs", lambda s, e: s.startswith("lane_")),
]


def instance(pin):
    return re.sub(r"/[^/]*$", "", pin) if "/" in pin else pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("--bin", type=float, default=0.1)
    args = parser.parse_args()

    rows = []
    with open(args.summary) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 3 or fields[0] in ("Startpoint",) or line.startswith("-"):
                continue
            try:
                slack = float(fields[-1])
            except ValueError:
                sys.exit(f"unparsed line: {line.rstrip()}")
            pins = [f for f in fields[:-1] if not f.startswith("(")]
            if len(pins) != 2:
                sys.exit(f"unparsed line: {line.rstrip()}")
            rows.append((instance(pins[0]), instance(pins[1]), slack))
    if not rows:
        sys.exit(f"{args.summary}: no endpoints")

    classes = {}
    for start, end, slack in rows:
        name = next((n for n, test in CLASSES if test(start, end)), "other")
        classes.setdefault(name, []).append((slack, start, end))

    print(f"{'class':44s} {'endpoints':>9s} {'worst':>7s}  worst path")
    for name, entries in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        slack, start, end = min(entries)
        print(f"{name:44s} {len(entries):9d} {slack:7.3f}  {start} -> {end}")

    print()
    print(f"{'slack (ns)':>16s} {'endpoints':>9s}")
    low = min(slack for _, _, slack in rows)
    edge = args.bin * (low // args.bin)
    while edge < 1.0 - 1e-9:
        count = sum(1 for _, _, slack in rows if edge <= slack < edge + args.bin)
        print(f"{edge:7.2f} to {edge + args.bin:5.2f} {count:9d}")
        edge += args.bin


if __name__ == "__main__":
    main()
