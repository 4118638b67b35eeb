#!/usr/bin/env python3
# Verdict of an eqcheck run
import argparse
import collections
import json
import re
import sys


# Map each register cell of gatesyn's reference to the net that its Q pin drives
def register_names(reference):
    names = {}
    with open(reference, errors="replace") as handle:
        text = handle.read()
    for match in re.finditer(r"\)\s+(\S+)\s*\((.*?)\);", text, re.S):
        q = re.search(r"\.Q\(\s*(\\\S+|[A-Za-z_][\w$.]*)\s*\)", match.group(2))
        if q:
            names[match.group(1)] = q.group(1).lstrip("\\")
    return names


# List the points that the log's diagnosis gives as differing, registers by their RTL names
def differing_points(log, reference):
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError:
        return ""
    match = re.search(r"points that differ, with registers paired[^:]*: (.*)", text)
    if not match:
        return ""
    names = register_names(reference)
    listed, more = re.match(r"(.*?)( and \d+ more)?$", match.group(1).strip()).groups()
    found = []
    for item in listed.split(", "):
        point = re.match(r"(\S+?)(\[\d+\])?:data$", item)
        if point and point.group(1) in names:
            found.append(names[point.group(1)] + (point.group(2) or ""))
        else:
            found.append(item)
    return ", ".join(found) + (more or "")


# Find the cells that the log's diagnosis names as able to mend every difference
def suspects(log):
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError:
        return []
    return re.findall(r"suspect: (\S+ \(\S+\)) net \S+; a change here can mend all", text)


# Count the fill, decap and tap cells of a netlist, which the checker drops
def physical_cells(netlist):
    with open(netlist, errors="replace") as handle:
        return len(re.findall(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(", handle.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Judge an eqcheck run by its exit status and its JSON report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of eqcheck")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("equivalence: %s not proved, no report (exit %d, %s): FAIL" % (args.name, args.status, error))
        return 1

    verdict = report.get("verdict", "")
    resources = report.get("resources") or {}
    spent = "%.1f s, %d MB" % (resources.get("wall_s", 0.0), resources.get("peak_rss_mb", 0))

    # Report a difference by the first output or box pin that parts
    if args.status == 1 and verdict == "NOT-EQUIVALENT":
        difference = (report.get("comparison", {}).get("differences") or [{}])[0]
        print("equivalence: %s netlist differs from the RTL at %s in frame %s (%s): FAIL"
              % (args.name, difference.get("golden", "an unnamed point"), difference.get("frames", "?"), spent))
        points = differing_points(args.log, args.reference)
        if points:
            print("equivalence: %s diagnosis, with registers paired by name: %s differ" % (args.name, points))
        for cell in suspects(args.log):
            print("equivalence: %s a change of %s alone mends every difference" % (args.name, cell))
        return 1

    if args.status != 0 or verdict != "EQUIVALENT" or report.get("exit_code") != 0:
        print("equivalence: %s not decided (exit %d, %s: %s) (%s): FAIL"
              % (args.name, args.status, verdict or "no verdict", report.get("why", ""), spent))
        return 1

    # Count a pass only when every compare point of the RTL was compared and none was left out
    points = report["designs"][0]["compare_points"]
    comparison = report["comparison"]
    gaps = collections.Counter({"not compared": points["collected"] - comparison.get("compare_points_compared", 0)})
    for design in report["designs"]:
        side = design["compare_points"]
        gaps["open"] += side.get("open", 0) + side.get("agreed_open", 0)
        gaps["broken"] += side.get("broken", 0)
        gaps["one-sided"] += side.get("one_sided", 0)
        gaps["skipped"] += sum(side.get("skipped", {}).values())
    if any(gaps.values()):
        print("equivalence: %s passed with points left out (%s): FAIL"
              % (args.name, ", ".join("%d %s" % (count, kind) for kind, count in gaps.items() if count)))
        return 1

    # Let the checker drop fill, decap and tap cells alone
    counted = report.get("counted", {})
    dropped = counted.get("instances_dropped", [0, 0])
    physical = physical_cells(args.netlist)
    if dropped[0] or dropped[1] > physical:
        print("equivalence: %s dropped %d instances of the RTL and %d of the netlist, which has %d fill, decap and tap cells: FAIL"
              % (args.name, dropped[0], dropped[1], physical))
        return 1
    print("equivalence: %s proved at %d of %d compare points (%d outputs, %d box pins, %d register inputs; %d register bits) in %s"
          % (args.name, comparison["compare_points_compared"], points["collected"], points["top_outputs"],
             counted.get("box_pins_compared", points["other"]), points["sequential_inputs"],
             counted.get("stores", [0])[0], spent))
    print("equivalence: %s assumes %s" % (args.name, "; ".join(report.get("assumes", []))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
