#!/usr/bin/env python3
# Floorplan and scan targets of a placed or routed level
import argparse
import fnmatch
import math
import re
import sys

import layout_reader
import scan_chains

ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
UTILIZATION = 46.0
UTILIZATION_ABOVE = 2.0
WEST_KEEPOUT_UM = 43.74
PIN_AISLE_UM = 4.32
CLOCK_CORNER_UM = 10.0
CHANNEL_UM = 12.0
# A macro stands against an edge or a neighbour when the gap is at most this, so a halo of a few rows still counts.
AGAINST_UM = 2.0
PIN_EDGE_UM = 1.0
SPINE_UM = (45.0, 55.0)
# The derivative's spine stands behind a channel east of its partitions, so it is measured
# from the partitions' east edge to the die's east edge less the channel of the settings.
COLUMN_SPINE_UM = (40.0, 50.0)

LEVELS = {
    "lta_quad": {
        "top_layer": "M6",
        "chains": {"clk_core": [0, 1, 2, 3]},
        "macros": {"fakeram_256x64": 4},
        "sides": [("corner", ["clk_core"]),
                  ("west", ["lane_*", "ts_value*", "rst_core_n", "scan_en", "scan_in*"]),
                  ("east", ["evt_*", "rs_*", "scan_out*"])],
    },
    "lta_top": {
        "top_layer": "M7",
        "chains": {"clk_core": [16, 17, 18], "clk_reg": [19]},
        "macros": {"lta_quad": 4, "fakeram_256x128": 2},
        "sides": [("corner", ["clk_core", "rst_core_n"]),
                  ("west", ["lane_*", "scan_en", "scan_in*"]),
                  ("east", ["evt_*", "reg_*", "scan_out*", "clk_reg", "rst_reg_n"])],
    },
    "lta_top_kr4": {
        "top_layer": "M7",
        "chains": {"clk_core": [8, 9, 10], "clk_reg": [11]},
        "macros": {"lta_quad": 2, "fakeram_256x128": 2},
        "sides": [("corner south", ["clk_core"]),
                  ("corner west", ["rst_core_n"]),
                  ("west", ["lane_*", "scan_en", "scan_in*"]),
                  ("east", ["evt_*", "reg_*", "scan_out*", "clk_reg", "rst_reg_n"])],
    },
}

failures = []
reported = []


def report(name, passed, text):
    print("  %-14s %-64s %s" % (name, text, "ok" if passed else "FAIL"))
    reported.append(name)
    if not passed:
        failures.append(name)


def pending_keys(path):
    """Keys of the rows in an open-items file, one row a line after its key."""
    keys = set()
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def check_outline(design, lef, level):
    llx, lly, urx, ury = design.die
    width, height = urx - llx, ury - lly
    print("  die %.3f x %.3f um, core %s" % (width, height, " ".join("%.3f" % value for value in design.core(lef))))
    if level == "lta_quad":
        ratio = height / width
        report("outline", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
               "height/width %.4f (%.1f within %.0f%%)" % (ratio, ASPECT, ASPECT_TOLERANCE * 100))


def check_utilization(design, lef, stage):
    core = design.core(lef)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for component in design.components.values():
        master = lef.masters.get(component["master"])
        if master is None:
            raise layout_reader.ReadError("no LEF for master %s" % component["master"])
        if master["class"].startswith("CORE SPACER"):
            continue
        width, height = master["width"], master["height"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    percent = 100.0 * (cells + macros) / core_area
    text = "%.2f%% (cells %.1f, macros %.1f, core %.1f um2)" % (percent, cells, macros, core_area)
    if stage == "route":
        report("utilization", UTILIZATION <= percent <= UTILIZATION + UTILIZATION_ABOVE,
               text + ", target %.0f to %.0f" % (UTILIZATION, UTILIZATION + UTILIZATION_ABOVE))
    else:
        report("placed density", percent <= UTILIZATION + UTILIZATION_ABOVE,
               text + ", at most %.0f before routing" % (UTILIZATION + UTILIZATION_ABOVE))


def check_placed(design):
    unplaced = [name for name, component in design.components.items() if component["status"] is None]
    report("placed", not unplaced and design.components,
           "%d components, %d unplaced %s" % (len(design.components), len(unplaced), " ".join(unplaced[:3])))


def macros_of(design, lef, masters):
    found = {}
    for name, component in design.components.items():
        master = lef.masters.get(component["master"])
        if master and master["class"].startswith("BLOCK"):
            found.setdefault(component["master"], []).append((name, component, lef.box(component)))
    counts = {master: len(found.get(master, [])) for master in set(masters) | set(found)}
    report("macros", counts == masters, " ".join("%s %d" % item for item in sorted(counts.items())))
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_quad_macros(design, lef):
    core = design.core(lef)
    rams = macros_of(design, lef, LEVELS["lta_quad"]["macros"]).get("fakeram_256x64", [])
    if not rams:
        return
    west = min(ram[2][0] for ram in rams)
    report("keep-out", west >= core[0] + WEST_KEEPOUT_UM,
           "westmost macro %.2f um into the core (at least %.2f)" % (west - core[0], WEST_KEEPOUT_UM))
    for edge in ("south", "north"):
        if edge == "south":
            pair = [ram for ram in rams if ram[2][1] - core[1] <= AGAINST_UM]
        else:
            pair = [ram for ram in rams if core[3] - ram[2][3] <= AGAINST_UM]
        pair.sort(key=lambda ram: ram[2][0])
        if len(pair) != 2:
            report(edge + " pair", False, "%d macros against the %s edge, 2 wanted" % (len(pair), edge))
            continue
        (west_name, west_ram, west_box), (east_name, east_ram, east_box) = pair
        orientations = (west_ram["orient"], east_ram["orient"])
        gap = east_box[0] - west_box[2]
        report(edge + " pair", orientations == ("N", "FN") and 0 <= gap <= AGAINST_UM and abs(west_box[1] - east_box[1]) < 0.01,
               "%s %s, %s %s, back gap %.2f um" % (west_name, orientations[0], east_name, orientations[1], gap))
        for name, ram, ram_box in pair:
            aisle = pin_aisle(ram, ram_box)
            inside = aisle[0] >= core[0] - 1e-6 and aisle[2] <= core[2] + 1e-6
            blocked = [other for other, _, other_box in rams if other != name and overlaps(aisle, other_box)]
            report("pin aisle", inside and not blocked,
                   "%s: %.2f um from x %.2f to %.2f, %s" % (name, PIN_AISLE_UM, aisle[0], aisle[2],
                                                            "blocked by " + " ".join(blocked) if blocked else
                                                            ("inside the core" if inside else "outside the core")))


def facing(orient):
    """The side that an SRAM's pins face: they are on the west edge of the unturned macro."""
    return "west" if orient in ("N", "FS") else "east"


def pin_aisle(ram, ram_box):
    if facing(ram["orient"]) == "west":
        return (ram_box[0] - PIN_AISLE_UM, ram_box[1], ram_box[0], ram_box[3])
    return (ram_box[2], ram_box[1], ram_box[2] + PIN_AISLE_UM, ram_box[3])


def check_top_macros(design, lef):
    die = design.die
    found = macros_of(design, lef, LEVELS["lta_top"]["macros"])
    quads = sorted(found.get("lta_quad", []), key=lambda quad: (quad[2][0], quad[2][1]))
    rams = found.get("fakeram_256x128", [])
    if len(quads) != 4:
        report("partitions", False, "%d partitions placed, 4 wanted" % len(quads))
        return
    report("orientation", all(quad[1]["orient"] == "N" for quad in quads),
           " ".join("%s %s" % (quad[0], quad[1]["orient"]) for quad in quads))
    columns = [quads[:2], quads[2:]]
    aligned = all(abs(column[0][2][0] - column[1][2][0]) < 0.01 for column in columns)
    report("columns", aligned and columns[0][0][2][2] <= columns[1][0][2][0],
           "west %s, east %s" % (" ".join(q[0] for q in columns[0]), " ".join(q[0] for q in columns[1])))
    channels = {"west edge": columns[0][0][2][0] - die[0], "east edge": die[2] - columns[1][0][2][2]}
    for side, column in zip(("west", "east"), columns):
        south, north = column
        channels[side + " south edge"] = south[2][1] - die[1]
        channels[side + " middle"] = north[2][1] - south[2][3]
        channels[side + " north edge"] = die[3] - north[2][3]
    for name, width in channels.items():
        report("channel", 0 <= width <= CHANNEL_UM, "%s %.2f um (at most %.0f)" % (name, width, CHANNEL_UM))
    spine = (columns[0][0][2][2], columns[1][0][2][0])
    print("  spine %.2f um wide, from x %.2f to %.2f (planned %.0f to %.0f)" % (spine[1] - spine[0], spine[0], spine[1], *SPINE_UM))
    middle = (die[1] + die[3]) / 2
    halves = set()
    for name, ram, ram_box in rams:
        pins = facing(ram["orient"])
        upright = ram["orient"] in ("N", "FN", "S", "FS")
        if ram_box[0] - spine[0] <= AGAINST_UM:
            side, wanted = "west side", "east"
        elif spine[1] - ram_box[2] <= AGAINST_UM:
            side, wanted = "east side", "west"
        else:
            side, wanted = "not against a side", None
        halves.add("north" if ram_box[1] >= middle else "south" if ram_box[3] <= middle else "across")
        report("capture SRAM", upright and pins == wanted and ram_box[0] >= spine[0] and ram_box[2] <= spine[1],
               "%s %s, spine %s, pins face %s" % (name, ram["orient"], side, pins))
    report("capture SRAMs", halves == {"north", "south"}, "one above and one below the middle: %s" % " ".join(sorted(halves)))


def setting(paths, name):
    """A number that the flow's settings set, or None."""
    value = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*set\s+%s\s+([-+0-9.eE]+)\s*$" % name, line)
                if match:
                    value = float(match.group(1))
    return value


def check_column_macros(design, lef, level, settings):
    die = design.die
    core = design.core(lef)
    found = macros_of(design, lef, LEVELS[level]["macros"])
    quads = sorted(found.get("lta_quad", []), key=lambda quad: quad[2][1])
    rams = found.get("fakeram_256x128", [])
    if len(quads) != 2:
        report("partitions", False, "%d partitions placed, 2 wanted" % len(quads))
        return
    report("orientation", all(quad[1]["orient"] == "N" for quad in quads),
           " ".join("%s %s" % (quad[0], quad[1]["orient"]) for quad in quads))

    # Check the column, south to north
    south, north = quads
    report("column", [south[0], north[0]] == ["u_quad0", "u_quad1"] and abs(south[2][0] - north[2][0]) < 0.01
           and south[2][3] <= north[2][1],
           "south %s, north %s, west edges at x %.2f and %.2f" % (south[0], north[0], south[2][0], north[2][0]))
    channels = {"west edge": min(south[2][0], north[2][0]) - die[0], "south edge": south[2][1] - die[1],
                "middle": north[2][1] - south[2][3], "north edge": die[3] - north[2][3]}
    for name, width in channels.items():
        report("channel", 0 <= width <= CHANNEL_UM, "%s %.2f um (at most %.0f)" % (name, width, CHANNEL_UM))

    # Check the spine and the capture SRAMs against the core's east edge
    channel, spine_setting = setting(settings, "channel"), setting(settings, "spine")
    if channel is None or spine_setting is None:
        raise layout_reader.ReadError("no channel or spine in the flow's settings")
    east = max(south[2][2], north[2][2])
    spine = (east + channel, die[2])
    width = spine[1] - spine[0]
    report("channel", 0 <= die[2] - east - spine_setting <= CHANNEL_UM,
           "east of the partitions %.2f um, to a spine of %.2f um (at most %.0f)"
           % (die[2] - east - spine_setting, spine_setting, CHANNEL_UM))
    report("spine", COLUMN_SPINE_UM[0] <= width <= COLUMN_SPINE_UM[1],
           "%.2f um from x %.2f, behind a %.2f um channel, to the die's east edge (%.0f to %.0f)"
           % (width, spine[0], channel, *COLUMN_SPINE_UM))
    middle = (die[1] + die[3]) / 2
    halves = set()
    for name, ram, ram_box in rams:
        pins = facing(ram["orient"])
        gap = core[2] - ram_box[2]
        halves.add("north" if ram_box[1] >= middle else "south" if ram_box[3] <= middle else "across")
        report("capture SRAM", ram["orient"] == "N" and pins == "west" and 0 <= gap <= AGAINST_UM and ram_box[0] >= spine[0],
               "%s %s, %.2f um from the core's east edge, pins face %s" % (name, ram["orient"], gap, pins))
    report("capture SRAMs", halves == {"north", "south"}, "one above and one below the middle: %s" % " ".join(sorted(halves)))


def check_pins(design, level):
    llx, lly, urx, ury = design.die
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    unknown = []
    for name, pin in sorted(signals.items()):
        if pin["x"] is None:
            wrong.append(name + " unplaced")
            continue
        edges = {"west": pin["x"] - llx, "east": urx - pin["x"], "south": pin["y"] - lly, "north": ury - pin["y"]}
        edge = min(edges, key=edges.get)
        rule = next((side for side, patterns in LEVELS[level]["sides"] if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if rule is None:
            unknown.append(name)
        elif edges[edge] > PIN_EDGE_UM:
            wrong.append("%s off the edge" % name)
        elif rule.startswith("corner"):
            # A corner rule may also name the edge that the pin must sit on
            distance = math.hypot(pin["x"] - llx, pin["y"] - lly)
            print("  %s %.2f um from the south-west corner" % (name, distance))
            if distance > CLOCK_CORNER_UM:
                wrong.append("%s %.1f um from the corner" % (name, distance))
            elif rule != "corner" and edge != rule.split()[1]:
                wrong.append("%s on the %s edge" % (name, edge))
        elif edge != rule:
            wrong.append("%s on the %s edge" % (name, edge))
    report("pin sides", signals and not wrong and not unknown,
           "%d pins, %d misplaced %s%s" % (len(signals), len(wrong), " ".join(wrong[:4]),
                                           " unknown: " + " ".join(unknown[:4]) if unknown else ""))


def check_layers(design, lef, level):
    limit = LEVELS[level]["top_layer"]
    order = {layer: index for index, layer in enumerate(lef.layers)}
    highest = {}
    routed = 0
    for net, (layers, vias) in design.nets.items():
        used = set(layers)
        for via in vias:
            if via not in design.vias and via not in lef.vias:
                raise layout_reader.ReadError("net %s uses via %s, which no DEF or LEF defines" % (net, via))
            used |= design.vias.get(via, lef.vias.get(via, set()))
        routed += bool(layers)
        for layer in used:
            if layer in order and order[layer] > order[limit]:
                highest[net] = layer
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if pin["use"] not in ("POWER", "GROUND") and order.get(layer, 0) > order[limit]:
                highest["pin " + name] = layer
    report("routed", routed > 0, "%d of %d nets carry wires" % (routed, len(design.nets)))
    report("layers", not highest, "%d nets or pins above %s %s" % (len(highest), limit, " ".join(sorted(highest)[:4])))


def check_layer_setting(paths, lef, level):
    limit = LEVELS[level]["top_layer"]
    order = {layer: index for index, layer in enumerate(lef.layers)}
    found = []
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        found += re.findall(r"MAX_ROUTING_LAYER\s*[?:]?=\s*(M\d)\b", text)
        found += re.findall(r"^\s*set\s+(?:signal|clock)_layers\s+(?:M\d-)?(M\d)\b", text, re.M)
        found += re.findall(r"set_routing_layers\b.*?-(?:signal|clock)\s+(?:M\d-)?(M\d)\b", text)
    report("layer setting", found and all(order[layer] <= order[limit] for layer in found),
           "signal layers up to %s in the flow's settings (at most %s)" % (" ".join(found) or "nothing found", limit))


def check_chains(path, level):
    chains = scan_chains.read(path)
    found = {}
    for chain in chains:
        found.setdefault(chain["clock"], []).append(chain["index"])
    wanted = LEVELS[level]["chains"]
    report("scan chains", {clock: sorted(indices) for clock, indices in found.items()} == wanted,
           "%s; lengths %s" % ("; ".join("%s chains %s" % (clock, " ".join(map(str, sorted(indices))))
                                         for clock, indices in sorted(found.items())),
                               " ".join(str(chain["length"]) for chain in chains)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(LEVELS))
    parser.add_argument("--stage", required=True, choices=("place", "route"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[], help="abstracts of hardened blocks")
    parser.add_argument("--pending", help="open items: a failed item listed as ITEM_BLOCK is open, not failed")
    options = parser.parse_args()

    print("check-floorplan %s %s: %s" % (options.block, options.stage, options.def_path))
    try:
        lef = layout_reader.Lef(layout_reader.kit_lefs() + options.lef)
        design = layout_reader.Def(options.def_path, nets=options.stage == "route")
        if design.design != options.block:
            raise layout_reader.ReadError("the DEF holds %s, not %s" % (design.design, options.block))
        check_placed(design)
        check_outline(design, lef, options.block)
        if options.block == "lta_quad":
            check_utilization(design, lef, options.stage)
            check_quad_macros(design, lef)
        elif options.block == "lta_top_kr4":
            check_column_macros(design, lef, options.block, options.settings)
        else:
            check_top_macros(design, lef)
        check_pins(design, options.block)
        if options.stage == "route":
            check_layers(design, lef, options.block)
        else:
            if not options.settings:
                raise layout_reader.ReadError("no flow settings given for the routing layers")
            check_layer_setting(options.settings, lef, options.block)
        check_chains(options.chains, options.block)
    except (layout_reader.ReadError, scan_chains.ChainError, OSError, ValueError, KeyError) as error:
        print("  error: %s" % error)
        failures.append("error")
    # Split the listed misses from the failures, and fail a listed item that passes
    listed = set()
    if options.pending:
        try:
            listed = pending_keys(options.pending)
        except OSError as error:
            print("  error: %s" % error)
            failures.append("error")
    key = lambda name: "%s_%s" % (name.replace(" ", "_"), options.block)
    open_items = [name for name in dict.fromkeys(failures) if key(name) in listed]
    for name in dict.fromkeys(reported):
        if key(name) in listed and name not in failures:
            print("  %-14s %-64s %s" % (name, "passes, but %s stands in the open items: remove the row" % key(name), "FAIL"))
            failures.append("stale %s" % key(name))
    failed = [name for name in dict.fromkeys(failures) if name not in open_items]
    if failed:
        verdict = "FAIL (%s)" % ", ".join(failed)
    elif open_items:
        verdict = "OPEN (%s listed in %s)" % (", ".join(open_items), options.pending)
    else:
        verdict = "PASS"
    print("check-floorplan %s %s: %s" % (options.block, options.stage, verdict))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
