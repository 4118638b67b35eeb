#!/usr/bin/env python3
# Clock insertion delay and skew across the hierarchy
import argparse
import concurrent.futures
import os
import sys

import flat_timing

INSERTION_PS = 595.0
INSERTION_CORNER = "SS"
PARTITION_SKEW_PS = 80.0
HIERARCHY_SKEW_PS = 100.0


def measure(corner, options):
    sink_file = os.path.abspath(os.path.join(options.work, "sinks_%s.tsv" % corner))
    script = flat_timing.preamble(corner, options.sdc, options.quad_netlist, options.top_netlist,
                                  options.quad_spef, options.top_spef, options.work, options.top_module)
    script += "set sink_file %s\nsource %s\n" % (sink_file, os.path.join(flat_timing.ROOT, "scripts", "clock_sinks.tcl"))
    _, crossing = flat_timing.run("clock_%s" % corner, script, options.work)

    # Sort the sinks by level
    groups = {}
    unclocked = []
    seen = set()
    with open(sink_file) as handle:
        for line in handle:
            name, early, late = line.rstrip("\n").split("\t")
            if name in seen:
                continue
            seen.add(name)
            try:
                # Take the latency midway between early and late, which undoes the symmetric derates.
                latency = (float(early) + float(late)) / 2
            except ValueError:
                latency = float("inf")
            if abs(latency) > 1e6:
                unclocked.append(name)
                continue
            first = name.split("/")[0]
            groups.setdefault(first if first in options.partitions else options.top_module, []).append((latency, name))
    return groups, unclocked, crossing


def judge(corner, groups, unclocked, crossing, levels):
    print("  corner %s (note: %d nets through partition pins carry the top's parasitics only)" % (corner, crossing))
    passed = not unclocked
    if unclocked:
        print("    %d sinks without a clock arrival, such as %s FAIL" % (len(unclocked), " ".join(unclocked[:3])))

    # Judge the skew of each partition
    for group in levels:
        sinks = groups.get(group, [])
        if not sinks:
            print("    %-8s has no clock sink FAIL" % group)
            passed = False
            continue
        low, high = min(sinks), max(sinks)
        skew = high[0] - low[0]
        limited = group != levels[-1]
        ok = not limited or skew <= PARTITION_SKEW_PS
        print("    %-8s %6d sinks, latency %.1f to %.1f ps, skew %.1f ps%s %s"
              % (group, len(sinks), low[0], high[0], skew, " (at most %.0f)" % PARTITION_SKEW_PS if limited else "",
                 "ok" if ok else "FAIL"))
        passed &= ok

    # Judge the skew across the hierarchy and the insertion delay
    everything = [sink for sinks in groups.values() for sink in sinks]
    if everything:
        low, high = min(everything), max(everything)
        ok = high[0] - low[0] <= HIERARCHY_SKEW_PS
        print("    all      skew %.1f ps (at most %.0f), earliest %s, latest %s %s"
              % (high[0] - low[0], HIERARCHY_SKEW_PS, low[1], high[1], "ok" if ok else "FAIL"))
        passed &= ok
        if corner == INSERTION_CORNER:
            ok = high[0] <= INSERTION_PS
            print("    insertion delay %.1f ps (at most %.0f) at %s %s" % (high[0], INSERTION_PS, high[1], "ok" if ok else "FAIL"))
            passed &= ok
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--quad-spef", required=True, help="path with {corner} or {role}")
    parser.add_argument("--top-spef", required=True, help="path with {corner} or {role}")
    parser.add_argument("--sdc", required=True, help="the top's functional SDC")
    parser.add_argument("--top-module", default="lta_top")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--work", required=True)
    options = parser.parse_args()

    print("check-clock: clk_core insertion at most %.0f ps at %s, skew %.0f ps in a partition and %.0f ps in all"
          % (INSERTION_PS, INSERTION_CORNER, PARTITION_SKEW_PS, HIERARCHY_SKEW_PS))
    if INSERTION_CORNER not in options.corners:
        print("check-clock: FAIL (the %s corner is not measured)" % INSERTION_CORNER)
        return 1
    try:
        options.partitions = flat_timing.partitions(options.top_netlist, options.top_module)
    except (flat_timing.SessionError, OSError) as error:
        print("  error: %s" % error)
        print("check-clock: FAIL")
        return 1
    levels = options.partitions + [options.top_module]
    passed = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(options.corners)) as pool:
        jobs = {corner: pool.submit(measure, corner, options) for corner in options.corners}
        print("  timing %s in %s" % (" and ".join(options.corners), options.work))
        for corner, job in jobs.items():
            try:
                passed &= judge(corner, *job.result(), levels)
            except (flat_timing.SessionError, OSError, ValueError) as error:
                print("  corner %s: error: %s" % (corner, error))
                passed = False
    print("check-clock: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
