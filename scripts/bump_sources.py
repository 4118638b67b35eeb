#!/usr/bin/env python3
# Bump plan of lta_top as sign-off feed points
import argparse
import json
import re
import sys

# Bump columns on the M9 straps of each rail, 50 um apart (five on lta_top, three on the
# four-lane derivative's narrower die), and rows 50 um apart for each rail, the two rails
# alternating every 25 um. The twelve rows span 275 um and are
# centred on the 298.6 um die, with every pad inside it. The straps are laid by the top's
# power grid script: VDD on x = 8.5 + 10 k and VSS on x = 3.5 + 10 k.
COLUMNS = 5
VDD_ROWS = [12.0 + 50 * row for row in range(6)]
VSS_ROWS = [37.0 + 50 * row for row in range(6)]

# A bump lands on a 16 um pad, which joins the strap under it along its whole length.
# The points stand 2 um apart on the strap, each covering the strap's 2 um width.
PAD_UM = 16.0
STRAP_UM = 2.0
BEGIN = "# Feed points of the bump plan, written by scripts/bump_sources.py"


def points(columns, rows):
    steps = int(PAD_UM / STRAP_UM)
    offsets = [-PAD_UM / 2 + STRAP_UM * (step + 0.5) for step in range(steps)]
    return [["M9", x, round(y + offset, 3)] for x in columns for y in rows for offset in offsets]


def block(count):
    vdd_columns = [28.5 + 50 * column for column in range(count)]
    vss_columns = [33.5 + 50 * column for column in range(count)]
    lines = [BEGIN, "[power]"]
    for net, columns, rows in (("VDD", vdd_columns, VDD_ROWS), ("VSS", vss_columns, VSS_ROWS)):
        lines.append(f"sources.{net} = {json.dumps(points(columns, rows))}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("configs", nargs="+", help="sign-off configurations whose [power] block is rewritten")
    parser.add_argument("--check", action="store_true", help="fail where a configuration differs, writing nothing")
    parser.add_argument("--columns", type=int, default=COLUMNS, help="bump columns of each rail")
    args = parser.parse_args()
    stale = []
    for path in args.configs:
        text = open(path).read()
        # Replace everything from the block's first line, or from [power], to the end
        match = re.search(r"^(# Feed points of the bump plan.*|\[power\])$", text, re.M)
        if not match:
            sys.exit(f"bump_sources: {path} has no [power] block")
        new = text[:match.start()] + block(args.columns)
        if new != text:
            stale.append(path)
            if not args.check:
                with open(path, "w") as stream:
                    stream.write(new)
        print(f"bump_sources: {path} {'differs' if new != text else 'is current'}")
    if args.check and stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
