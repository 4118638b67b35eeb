#!/usr/bin/env python3
# Merge-queue entry spread of a placed top
import argparse
import re
import statistics
import sys

import layout_reader

ENTRY = re.compile(r"u_merge\.g_queue\[(\d+)\]\.u_queue\.g_entry\[(\d+)\]\.(entry\[\d+\]|u_gate)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of a top")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the hardened blocks")
    options = parser.parse_args()
    lef = layout_reader.Lef(layout_reader.kit_lefs() + options.lef)
    design = layout_reader.Def(options.def_path)

    # Gather each entry's registers and gate
    entries = {}
    for name, component in design.components.items():
        match = ENTRY.match(name.replace("\\", ""))
        if not match:
            continue
        x1, y1, x2, y2 = lef.box(component)
        spot = ((x1 + x2) / 2, (y1 + y2) / 2)
        entry = entries.setdefault((int(match.group(1)), int(match.group(2))), {"registers": [], "gate": None})
        if match.group(3) == "u_gate":
            entry["gate"] = spot
        else:
            entry["registers"].append(spot)
    if not entries or any(not entry["registers"] or entry["gate"] is None for entry in entries.values()):
        sys.exit("queue_spread: no complete merge-queue entries in %s" % options.def_path)

    # Measure each entry's reach from its registers' median, and its gate's distance
    reaches = []
    gates = []
    for entry in entries.values():
        x = statistics.median(spot[0] for spot in entry["registers"])
        y = statistics.median(spot[1] for spot in entry["registers"])
        reaches.append(max(abs(spot[0] - x) + abs(spot[1] - y) for spot in entry["registers"]))
        gates.append(abs(entry["gate"][0] - x) + abs(entry["gate"][1] - y))
    print("queue_spread: %d entries in %s" % (len(entries), options.def_path))
    print("  registers from their entry's median: median %.1f um, widest %.1f um" % (statistics.median(reaches), max(reaches)))
    print("  gate from its registers' median: median %.1f um, farthest %.1f um" % (statistics.median(gates), max(gates)))


if __name__ == "__main__":
    main()
