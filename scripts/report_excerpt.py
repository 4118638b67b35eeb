#!/usr/bin/env python3
# Excerpt of a sign-off log for runs/reports
import argparse
import re
import sys

# Lines that a sign-off log prints for each check, and the verdict at its end
KEEP = re.compile(r"^(signoff \d|PASS |FAIL |N/A |OPEN |SIGNOFF |\s+note: |\s+FAIL |\s+OPEN )")
# Paths outside the project: absolute ones, and any that climb out of it
OUTSIDE = re.compile(r"(^|[\s'\"(=])(/[A-Za-z]|\.\./|~/)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="the sign-off command's output")
    parser.add_argument("--title", required=True, help="first line: which level, run, commit and command")
    options = parser.parse_args()
    with open(options.log, errors="replace") as stream:
        lines = stream.read().splitlines()
    kept, dropped = [], 0
    for line in lines:
        if not KEEP.match(line):
            continue
        if OUTSIDE.search(line):
            dropped += 1
            continue
        kept.append(line.rstrip())
    if not any(line.startswith("SIGNOFF ") for line in kept):
        sys.exit("report_excerpt: %s has no verdict line" % options.log)
    print(options.title)
    if dropped:
        print("(%d line%s naming folders outside the project left out)" % (dropped, "" if dropped == 1 else "s"))
    print()
    print("\n".join(kept))


if __name__ == "__main__":
    main()
