#!/usr/bin/env python3
# Cell area and routed wire occupancy by floorplan region
import argparse
import re
import sys

import layout_reader

# Preferred-direction tracks per micron: M2 has seven tracks in each 0.27 um row
TRACKS_PER_UM = {"M2": 7 / 0.27, "M3": 1 / 0.036, "M4": 1 / 0.048, "M5": 1 / 0.048, "M6": 1 / 0.064, "M7": 1 / 0.064}


def bounds(text):
    return sorted(float(value) for value in text.split(",")) if text else []


def band(value, edges):
    return sum(1 for edge in edges if value >= edge)


def wire_lengths(path, xs, ys):
    """Routed length of each layer in each region, from the NETS section of a DEF."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if not units or start < 0 or end < 0:
        raise layout_reader.ReadError("%s: no UNITS or NETS section" % path)
    scale = int(units.group(1))
    tokens = text[start:end].replace("(", " ( ").replace(")", " ) ").split()
    lengths = {}
    segments = 0

    def add(layer, first, second):
        nonlocal segments
        (x0, y0), (x1, y1) = first, second
        if x0 != x1 and y0 != y1:
            raise layout_reader.ReadError("%s: diagonal wire on %s at (%g %g)" % (path, layer, x0, y0))
        vertical = x0 == x1
        low, high = sorted((y0, y1) if vertical else (x0, x1))
        edges = [-1e9] + (ys if vertical else xs) + [1e9]
        for index in range(len(edges) - 1):
            part = min(high, edges[index + 1]) - max(low, edges[index])
            if part > 0:
                key = (layer, band(x0, xs), index) if vertical else (layer, index, band(y0, ys))
                lengths[key] = lengths.get(key, 0.0) + part
        segments += 1

    layer = None
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            points = []
            layer = tokens[index + 1]
            index += 2
            continue
        if token in (";", "+", "-"):
            layer, points = None, []
        elif token == "(" and layer:
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise layout_reader.ReadError("%s: unparsed point %s" % (path, " ".join(values)))
            x = points[-1][0] if values[0] == "*" else int(values[0]) / scale
            y = points[-1][1] if values[1] == "*" else int(values[1]) / scale
            if points and (x, y) != points[-1]:
                add(layer, points[-1], (x, y))
            points.append((x, y))
            index = close + 1
            continue
        elif token in ("RECT", "VIRTUAL"):
            # A patch or a virtual point is not a wire, and it ends the current wire's points
            points = []
            index += 1
            while index < len(tokens) and tokens[index] == "(":
                index = tokens.index(")", index) + 1
            continue
        index += 1
    if not segments:
        raise layout_reader.ReadError("%s: no routed wire found" % path)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--x", default="", help="x edges of the columns, um, comma separated")
    parser.add_argument("--y", default="", help="y edges of the rows, um, comma separated")
    options = parser.parse_args()
    xs, ys = bounds(options.x), bounds(options.y)
    lef = layout_reader.Lef(layout_reader.kit_lefs())
    design = layout_reader.Def(options.def_file)
    core = design.core(lef)
    print("floorplan_regions: %s, core %s" % (options.def_file, " ".join("%.3f" % value for value in core)))

    # Standard-cell area by column, without taps and macros
    columns = {}
    for component in design.components.values():
        master = lef.masters.get(component["master"])
        if master is None:
            raise layout_reader.ReadError("no LEF for master %s" % component["master"])
        if master["class"].startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")) or "TAPCELL" in component["master"]:
            continue
        width, height = lef.size(component)
        column = band(component["x"] + width / 2, xs)
        columns[column] = columns.get(column, 0.0) + width * height
    column_edges = [core[0]] + xs + [core[2]]
    row_edges = [core[1]] + ys + [core[3]]
    print("  column  x from   x to     cells (um2)  density of the column")
    for column in range(len(column_edges) - 1):
        width = column_edges[column + 1] - column_edges[column]
        area = columns.get(column, 0.0)
        print("  %6d %7.2f %7.2f %12.1f %8.1f%%" % (column, column_edges[column], column_edges[column + 1], area,
                                                   100 * area / (width * (core[3] - core[1]))))

    # Wire occupancy: routed length over the length of the region's preferred-direction tracks
    lengths = wire_lengths(options.def_file, xs, ys)
    layers = sorted({key[0] for key in lengths if key[0] in TRACKS_PER_UM})
    print("  region  area (um2)  " + "  ".join("%6s" % layer for layer in layers) + "   (% of tracks)")
    for row in range(len(row_edges) - 1):
        for column in range(len(column_edges) - 1):
            area = (column_edges[column + 1] - column_edges[column]) * (row_edges[row + 1] - row_edges[row])
            shares = [100 * lengths.get((layer, column, row), 0.0) / (area * TRACKS_PER_UM[layer]) for layer in layers]
            print("  x%d y%d %10.0f    " % (column, row, area) + "  ".join("%5.1f%%" % share for share in shares))


if __name__ == "__main__":
    try:
        main()
    except (layout_reader.ReadError, OSError, ValueError) as error:
        print("floorplan_regions: FAIL: %s" % error)
        sys.exit(1)
