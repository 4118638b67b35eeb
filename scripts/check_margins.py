#!/usr/bin/env python3
# Placement margin of the lock path and the aligner
import argparse
import re
import sys

PERIOD_PS = 888.9
MARGIN_PCT = 10.0
PATHS = {"lock": "lock_path_margin", "aligner": "aligner_path_margin"}


def pending_keys(path):
    keys = set()
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the partition's placement stage")
    parser.add_argument("--block", default="lta_quad")
    parser.add_argument("--period", type=float, default=PERIOD_PS, help="core clock period in ps")
    parser.add_argument("--pending", help="open items: a miss listed under its key is open, not failed")
    options = parser.parse_args()

    needed = options.period * MARGIN_PCT / 100
    print("check-margins %s: %s, at least %.1f ps at placement" % (options.block, options.log, needed))
    try:
        text = open(options.log).read()
        listed = pending_keys(options.pending) if options.pending else set()
    except OSError as error:
        print("check-margins %s: FAIL (%s)" % (options.block, error))
        return 1

    # Read the placement's slack into each path's end registers
    failed, open_items = [], []
    for path, stem in PATHS.items():
        key = "%s_%s" % (stem, options.block)
        found = re.findall(r"^report: worst path into the %s, slack (-?[\d.]+) ps" % path, text, re.M)
        if len(found) != 1:
            print("  %-8s %d reports of its slack in the log, 1 expected  FAIL" % (path, len(found)))
            failed.append(path)
            continue
        slack = float(found[0])
        met = slack >= needed
        print("  %-8s %.1f ps  %s" % (path, slack, "ok" if met else "FAIL"))
        if met and key in listed:
            print("  %-8s passes, but %s stands in the open items: remove the row  FAIL" % (path, key))
            failed.append("stale " + key)
        elif not met:
            (open_items if key in listed else failed).append(path)

    if failed:
        verdict = "FAIL (%s)" % ", ".join(failed)
    elif open_items:
        verdict = "OPEN (%s listed in %s)" % (", ".join(open_items), options.pending)
    else:
        verdict = "PASS"
    print("check-margins %s: %s" % (options.block, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
