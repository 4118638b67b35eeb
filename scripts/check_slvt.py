#!/usr/bin/env python3
# SLVT share of standard cells at each level
import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 32.0
PARTITION = "lta_quad"
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL|SRAM)$")
# Taps, fill and decap cells have no function and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_in_verilog(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def masters_in_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError("no COMPONENTS section")
    found = [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)]
    if len(found) != int(section.group(1)):
        raise ValueError("%s components declared, %d read" % (section.group(1), len(found)))
    return found


def count(path, module):
    if not os.path.isfile(path):
        raise ValueError("no file %s" % path)
    with open(path, errors="replace") as handle:
        text = handle.read()
    if not re.search(r"^\s*(module|DESIGN)\s+%s\b" % module, text, re.M):
        raise ValueError("%s holds no design %s" % (path, module))
    instances = masters_in_def(text) if path.endswith(".def") else masters_in_verilog(text)
    flavours = collections.Counter()
    for master, _ in instances:
        match = CELL.match(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += 1
    if not flavours:
        raise ValueError("no standard cell instance in %s" % path)
    partitions = sum(master == PARTITION for master, _ in instances)
    return flavours, partitions


def line(name, flavours):
    total = sum(flavours.values())
    share = 100.0 * flavours["SL"] / total
    passed = share <= LIMIT_PCT
    print("  %-22s %7d cells, R %d, L %d, SL %d, SRAM %d: SLVT %.2f%% %s"
          % (name, total, flavours["R"], flavours["L"], flavours["SL"], flavours["SRAM"], share, "ok" if passed else "FAIL"))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad", required=True, help="final netlist (.v) or DEF of lta_quad")
    parser.add_argument("--top", required=True, help="final netlist (.v) or DEF of the top")
    parser.add_argument("--top-module", default="lta_top")
    options = parser.parse_args()

    print("check-slvt: at most %.0f%% SLVT cells at each level and in all" % LIMIT_PCT)
    try:
        print("  reading %s" % options.quad)
        quad, _ = count(options.quad, PARTITION)
        print("  reading %s" % options.top)
        top, partitions = count(options.top, options.top_module)
        if not partitions:
            raise ValueError("%s places no %s instance" % (options.top, PARTITION))
    except ValueError as error:
        print("  error: %s" % error)
        print("check-slvt: FAIL (error)")
        return 1
    whole = collections.Counter()
    for _ in range(partitions):
        whole.update(quad)
    whole.update(top)
    results = [line(PARTITION, quad), line("%s (own cells)" % options.top_module, top),
               line("all (%d %s + top)" % (partitions, PARTITION), whole)]
    print("check-slvt: %s" % ("PASS" if all(results) else "FAIL"))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
