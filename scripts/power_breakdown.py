#!/usr/bin/env python3
# Sign-off power by unit and kind
import argparse
import collections
import gzip
import json
import os
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_MW = 0.05
FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
]
KINDS = ["clock", "sequential", "combinational", "hold", "macro"]

# Cells without logic that the layout adds; they must carry no power.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD = re.compile(r"^hold\d+$")

# Units of each level, by instance name
LANE = r"^g_lane\[(\d+)\]\.u_lane\."
DESIGNS = {
    "lta_quad": {
        "lanes": 4,
        "rules": [
            (LANE + r"u_search\.", "search"),
            (LANE + r"u_aligner\.", "aligner"),
            (LANE + r"u_decoder\.(previous_symbol|pattern\[|u_pattern_gate\.)", "precoding"),
            (LANE + r"u_decoder\.", "decoder"),
            (LANE + r"u_prbs\.", "prbs"),
            (LANE + r"u_lock\.", "lock"),
            (LANE + r"u_history\.u_sram\.u_macro$", "history_sram"),
            (LANE + r"u_history\.", "history"),
            (LANE + r"(stage\d+_|event_|word_count|u_count_gate\.)", "pipeline"),
            (LANE, "lane_other"),
            (r"^g_pair\[\d+\]\.", "pair"),
            (r"^u_reg_slice\.", "reg_slice"),
            (r"^(reset_n|stage1_time)\b", "partition_regs"),
            (r"^spare_", "spare"),
        ],
        "units": [
            ("search", "marker search (u_search)"),
            ("aligner", "aligner (u_aligner)"),
            ("decoder", "field decoder, fields and flags (u_decoder)"),
            ("precoding", "field decoder, precoding removal (previous_symbol, pattern)"),
            ("prbs", "PRBS checker (u_prbs)"),
            ("lock", "lock (u_lock)"),
            ("pipeline", "lane pipeline registers (stage1/4/5_*, event_*, word_count)"),
            ("history", "history logic (u_history without its SRAM)"),
            ("lane_other", "lane, other"),
            ("pair", "pair checkers (g_pair)"),
            ("reg_slice", "register slice (u_reg_slice)"),
            ("partition_regs", "partition registers (reset_n, stage1_time)"),
        ],
        "owners": {"history_sram": "history"},
        "srams": [("history_sram", "history SRAMs, Liberty (fakeram_256x64)")],
    },
    "lta_top": {
        "lanes": 0,
        "rules": [
            (r"^u_lane_stage\.", "lane_stage"),
            (r"^u_timestamp\.", "timestamp"),
            (r"^u_merge\.", "merge"),
            (r"^u_fifo\.u_bank\d+\.u_macro$", "capture_sram"),
            (r"^u_fifo\.", "fifo"),
            (r"^u_decode\.", "decode"),
            (r"^u_crossing\.", "crossing"),
            (r"^(u_core_reset\.|u_reg_reset\.|quad_reset_n\b)", "reset"),
            (r"^u_quad\d+$", "partition"),
            (r"^spare_", "spare"),
        ],
        "units": [
            ("lane_stage", "lane staging (u_lane_stage)"),
            ("timestamp", "timestamp (u_timestamp)"),
            ("merge", "merge queues (u_merge)"),
            ("fifo", "capture FIFO logic (u_fifo without its SRAMs)"),
            ("decode", "register decode (u_decode)"),
            ("crossing", "crossing (u_crossing)"),
            ("reset", "reset synchronizers (u_core_reset, u_reg_reset, quad_reset_n)"),
            ("partition_inputs", "partition inputs (top cells feeding u_quad0-3)"),
        ],
        "owners": {"capture_sram": "fifo", "partition": "partition_inputs"},
        "srams": [("capture_sram", "capture SRAMs, Liberty (fakeram_256x128)")],
    },
}
ORIGINS = [
    ("synthesis (_N_)", r"^_\d+_$"),
    ("hold buffers (holdN)", r"^hold\d+$"),
    ("slew repair (load_slewN)", r"^load_slew\d+$"),
    ("timing repair (rebufferN, splitN)", r"^(rebuffer|split)\d+$"),
    ("port buffers (inputN, outputN)", r"^(input|output)\d+$"),
    ("wire repair (max_lengthN)", r"^max_length\d+$"),
    ("scan enable tree", r"^scan_enable_"),
    ("engineering change (remapN)", r"^remap\d+$"),
]
TAIL_UNITS = [
    ("spare", "spare cells"),
    ("output_ports", "output ports (cells reaching only outputs)"),
    ("input_ports", "input ports only (cells reaching nothing named)"),
    ("unconnected", "unconnected"),
    ("other", "other named cells"),
    ("clock_tree", "clock tree (buffers and clock gates)"),
]


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def progress(message):
    print(f"power_breakdown: {message}", file=sys.stderr, flush=True)


def need(path, what):
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path


# Configuration with its includes
def merge(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        else:
            base[key] = value
    return base


def load_config(path, depth=0):
    need(path, "configuration")
    try:
        data = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        fail(f"{path}: {error}")
    includes = data.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    config = {}
    for name in includes:
        candidates = [path.parent / name, path.parent.parent / name, Path(name)]
        found = next((candidate for candidate in candidates if candidate.is_file()), None)
        if found is None or depth > 4:
            fail(f"{path}: included file {name} is missing")
        merge(config, load_config(found, depth + 1))
    return merge(config, data)


# Sign-off outputs
def read_report(path):
    try:
        report = json.loads(need(path, "report").read_text())
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: figures {', '.join(missing)} are missing")
    return report.get("top"), figures


def read_instances(path):
    rows = {}
    with open(need(path, "instance power table")) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path}: header is {header}, not {expected}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields instead of 6")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: power is not a number")
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                fail(f"{path}:{number}: total is not internal + switching + leakage")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[:3])
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(need(path, "clock and register groups")) as log:
        for line in log:
            if line.startswith("GROUP "):
                kind, _, name = line.rstrip("\n")[6:].partition(" ")
                if kind in groups:
                    groups[kind].add(name)
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished:
        fail(f"{path}: the run did not finish")
    for kind, names in groups.items():
        if not names:
            fail(f"{path}: no {kind} group")
    return groups


def read_liberty_paths(path):
    text = need(path, "power script").read_text()
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", text)
    if not match:
        fail(f"{path}: no Liberty list")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]
    for library in paths:
        need(library, "Liberty file")
    return paths


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(need(path, "workload activity")) as annotation:
        for line in annotation:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Pin directions of the cells in use
def read_directions(paths, cells):
    directions = {}
    pattern = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^"\)\s]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as library:
            text = library.read()
        cell = pin = None
        for match in pattern.finditer(text):
            group, name, direction = match.groups()
            if group == "cell":
                cell = name if name in cells else None
                pin = None
                if cell:
                    directions.setdefault(cell, {})
            elif group and cell and "[" not in name:
                pin = name
            elif direction and cell and pin:
                directions[cell].setdefault(pin, direction)
                pin = None
    missing = sorted(cells - set(directions))
    if missing:
        fail(f"no Liberty view gives the pins of {', '.join(missing[:5])}")
    return directions


# Flat gate-level netlist
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+")
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^)\\])*)\)")


def net_names(text):
    names = []
    for token in NET.findall(text):
        if token[0].isdigit() or token[0] == "'":
            continue
        names.append(re.sub(r"\s+", "", token.lstrip("\\")))
    return names


def read_netlist(path):
    text = need(path, "netlist").read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    module = None
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            if module is not None:
                fail(f"{path}: more than one module; a flat netlist is needed")
            module = statement.split(None, 2)[1].split("(")[0]
        elif keyword in ("input", "output", "inout"):
            declaration = statement[len(keyword):]
            bounds = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
            if bounds:
                declaration = declaration[bounds.end():]
            for name in declaration.replace(",", " ").split():
                if bounds:
                    high, low = sorted(int(value) for value in bounds.groups())[::-1]
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword in ("wire", "assign", "supply0", "supply1", "tri"):
            if keyword == "assign":
                fail(f"{path}: assign statements are not handled ({statement[:60]})")
        else:
            match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, body = match.groups()
            pins = {pin: net_names(nets) for pin, nets in CONNECTION.findall(body)}
            instances[name.lstrip("\\")] = (cell, pins)
    if module is None or not instances:
        fail(f"{path}: no module with instances")
    return module, ports, instances


# Endpoint sets through unnamed logic
def reach(start, successors, is_endpoint, own_ports, memo):
    stack = [(start, iter(successors[start]))]
    on_stack = {start}
    found = {start: set(own_ports[start])}
    while stack:
        node, children = stack[-1]
        child = next(children, None)
        if child is None:
            stack.pop()
            on_stack.discard(node)
            memo[node] = frozenset(found.pop(node))
            if stack:
                found[stack[-1][0]] |= memo[node]
            continue
        if is_endpoint(child):
            found[node].add(child)
        elif child in memo:
            found[node] |= memo[child]
        elif child not in on_stack:
            on_stack.add(child)
            found[child] = set(own_ports[child])
            stack.append((child, iter(successors[child])))
    return memo[start]


def split(endpoints, key_of):
    counts = collections.Counter(key_of(endpoint) for endpoint in endpoints)
    total = sum(counts.values())
    return {key: count / total for key, count in counts.items()}


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and kind")
    parser.add_argument("signoff", type=Path, help="the level's sign-off folder, e.g. build/signoff/lta_quad")
    parser.add_argument("config", type=Path, help="its configuration, e.g. signoff/lta_quad.toml")
    parser.add_argument("netlist", type=Path, help="its final netlist, e.g. build/lta_quad/views/lta_quad.v")
    parser.add_argument("--run", default="", help="run name and commit for the table's head")
    parser.add_argument("--block", action="append", default=[], metavar="MACRO=FOLDER",
                        help="sign-off folder of a hardened block (default: beside the level's, named as the folder of its views)")
    parser.add_argument("--out", type=Path, help="write the table here as well as to stdout")
    args = parser.parse_args()

    # Read the run
    if not args.signoff.is_dir():
        fail(f"sign-off folder {args.signoff} is missing")
    config = load_config(args.config)
    top, figures = read_report(args.signoff / "report.json")
    power = read_instances(args.signoff / "power" / "instances.tsv")
    groups = read_groups(args.signoff / "power" / "clocks.log")
    activity = read_activity(args.signoff / "activity" / "activity.tcl")
    libraries = read_liberty_paths(args.signoff / "power" / "power.tcl")
    progress(f"read {len(power)} instances from {args.signoff}")
    module, ports, instances = read_netlist(args.netlist)
    progress(f"read {len(instances)} instances of {module} from {args.netlist}")
    if top != module:
        fail(f"{args.netlist} holds {module}, but the sign-off run is of {top}")
    directions = read_directions(libraries, {cell for cell, pins in instances.values() if pins})
    progress(f"read pin directions of {len(directions)} cells from {len(libraries)} Liberty files")

    # Match the power table with the netlist
    absent = [name for name, (cell, values) in power.items()
              if name not in instances and not (PHYSICAL.match(cell) and not any(values))]
    if absent:
        fail(f"{len(absent)} instances of {args.signoff}/power/instances.tsv are not in {args.netlist}, "
             f"e.g. {', '.join(absent[:3])}")
    unlisted = [name for name, (cell, pins) in instances.items() if name not in power and pins]
    if unlisted:
        fail(f"{len(unlisted)} connected instances of {args.netlist} are not in instances.tsv, "
             f"e.g. {', '.join(unlisted[:3])}")
    for kind, names in groups.items():
        strays = sorted(names - set(power))
        if strays:
            fail(f"{len(strays)} {kind} cells of clocks.log are not in instances.tsv, e.g. {strays[0]}")
    if module not in DESIGNS:
        progress(f"{module} has no unit table; units are the first level of hierarchy")
    design = DESIGNS.get(module, {"lanes": 0, "rules": [(r"^([^.]+)\.", None)], "units": [],
                                  "owners": {}, "srams": []})

    # Find a hardened block's build folder from its views' path (build/FOLDER/views/...)
    def block_folder(config, macro):
        for entry in config.get("macro", []):
            if entry.get("name") == macro and "lef" in entry:
                parts = Path(entry["lef"]).parts
                if len(parts) > 2 and parts[0] == "build" and parts[2] == "views":
                    return parts[1]
        return macro

    # Allowances per macro instance
    macros = {entry.get("name") for entry in config.get("macro", [])}
    macro_mw = config.get("power", {}).get("macro_mw", {})
    if any("=" not in item for item in args.block):
        fail("--block takes MACRO=FOLDER")
    blocks = dict(item.split("=", 1) for item in args.block)
    allowance = {}
    allowance_source = {}
    for macro in sorted(macros):
        if macro in macro_mw:
            allowance[macro] = float(macro_mw[macro])
            allowance_source[macro] = f"{args.config} [power] macro_mw.{macro}"
            continue
        folder = Path(blocks.get(macro, args.signoff.parent / block_folder(config, macro)))
        if (folder / "report.json").is_file():
            allowance[macro] = read_report(folder / "report.json")[1]["power_mw"]
            allowance_source[macro] = f"power_mw of {folder}/report.json"
    unknown = set(blocks) - macros
    if unknown:
        fail(f"--block names {', '.join(sorted(unknown))}, which the configuration does not list as macros")

    # Classify every instance
    def unit_of(name):
        for pattern, unit in design["rules"]:
            match = re.match(pattern, name)
            if match:
                lane = int(match.group(1)) if design["lanes"] and pattern.startswith(LANE) else None
                return (unit or match.group(1), lane)
        return None

    kind_of = {}
    for name, (cell, values) in power.items():
        if name in groups["clock"]:
            kind_of[name] = "clock"
        elif cell in macros:
            kind_of[name] = "macro"
        elif name in groups["sequential"]:
            kind_of[name] = "sequential"
        elif HOLD.match(name):
            kind_of[name] = "hold"
        else:
            kind_of[name] = "combinational"
    macro_instances = [name for name in power if kind_of[name] == "macro"]
    strangers = sorted({cell for cell, _ in power.values() if "_ASAP7_" not in cell and cell not in macros})
    if strangers:
        fail(f"{', '.join(strangers)} are neither library cells nor macros of {args.config}")

    # Build the graph of the netlist
    names = list(instances)
    index = {name: number for number, name in enumerate(names)}
    driver = {}
    loads = collections.defaultdict(list)
    for number, name in enumerate(names):
        cell, pins = instances[name]
        for pin, nets in pins.items():
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} of {cell} has no direction in Liberty")
            for net in nets:
                if direction == "output":
                    driver[net] = number
                else:
                    loads[net].append(number)
    successors = [[] for _ in names]
    own_ports = [[] for _ in names]
    predecessors = [[] for _ in names]
    port_numbers = {port: len(names) + number for number, port in enumerate(ports)}
    fed_by_input = [False] * len(names)
    for net, sinks in loads.items():
        source = driver.get(net)
        for sink in sinks:
            if source is not None:
                successors[source].append(sink)
                predecessors[sink].append(source)
            elif ports.get(net) == "input":
                fed_by_input[sink] = True
    for net, source in driver.items():
        if ports.get(net) == "output":
            own_ports[source].append(port_numbers[net])

    named_unit = {}
    for name in names:
        unit = unit_of(name)
        if unit is None and (name in groups["sequential"] or instances[name][0] in macros):
            unit = ("other", None)
        named_unit[index[name]] = unit

    def attribution_key(endpoint):
        if endpoint >= len(names):
            return ("output_ports", None)
        name = names[endpoint]
        if name in groups["clock"] and named_unit[endpoint] is None:
            return ("clock_tree", None)
        unit, lane = named_unit[endpoint] or ("other", None)
        return (design["owners"].get(unit, unit), lane)

    unnamed = [number for number in range(len(names))
               if named_unit[number] is None and names[number] not in groups["clock"]
               and names[number] in power and instances[names[number]][1]]
    unnamed_set = set(unnamed)
    is_endpoint = lambda number: number not in unnamed_set
    memo = {}

    # Attribute power
    table = collections.defaultdict(lambda: {kind: [0.0, 0.0, 0.0] for kind in KINDS})
    allowances = collections.defaultdict(float)
    spread = collections.defaultdict(float)
    shared = [0, 0.0]
    unnamed_count = collections.Counter()
    origins = collections.defaultdict(lambda: [0, collections.defaultdict(float)])
    holds = collections.defaultdict(lambda: [0.0, 0.0])

    def add(key, kind, values, weight=1.0):
        for part in range(3):
            table[key][kind][part] += values[part] * weight

    for name, (cell, values) in power.items():
        kind = kind_of[name]
        number = index.get(name)
        if kind == "clock":
            add(("clock_tree", None), kind, values)
        elif kind == "macro":
            unit, lane = named_unit[number] or ("other", None)
            add((unit, None), kind, values)
            if cell in allowance:
                allowances[(unit, cell)] += allowance[cell]
        elif number is None or number not in unnamed_set:
            add(named_unit[number] if number is not None and named_unit[number] else ("other", None), kind, values)
        else:
            endpoints = reach(number, successors, is_endpoint, own_ports, memo)
            if endpoints:
                shares = split(endpoints, attribution_key)
            else:
                seen, todo, from_input = {number}, [number], False
                while todo and not from_input:
                    node = todo.pop()
                    from_input = fed_by_input[node]
                    for previous in predecessors[node]:
                        if previous in unnamed_set and previous not in seen:
                            seen.add(previous)
                            todo.append(previous)
                shares = {("input_ports" if from_input else "unconnected", None): 1.0}
            origin = next((label for label, pattern in ORIGINS if re.match(pattern, name)), "other")
            origins[origin][0] += 1
            for key, weight in shares.items():
                origins[origin][1][key[0]] += sum(values) * weight
                if kind == "hold":
                    holds[key[0]][0] += weight
                    holds[key[0]][1] += sum(values) * weight
            if len({key[0] for key in shares}) > 1:
                shared[0] += 1
                shared[1] += sum(values)
            for key, weight in shares.items():
                add(key, kind, values, weight)
                spread[key[0]] += sum(values) * weight
            unnamed_count[kind] += 1
    progress(f"attributed {len(unnamed)} unnamed cells by their fanout")

    # Clock power by the units it clocks
    clock_numbers = {index[name] for name in groups["clock"] if name in index}
    clock_memo = {}
    clock_by_unit = collections.defaultdict(float)
    for number in clock_numbers:
        sinks = reach(number, successors, lambda other: other not in clock_numbers, own_ports, clock_memo)
        values = power[names[number]][1]
        if not sinks:
            clock_by_unit["unconnected"] += sum(values)
            continue
        for (unit, lane), weight in split(sinks, lambda sink: attribution_key(sink)
                                          if sink >= len(names) or sink not in unnamed_set
                                          else ("clock_as_data", None)).items():
            clock_by_unit[unit] += sum(values) * weight

    # Fold lanes and order the rows
    lanes = design["lanes"]
    folded = collections.defaultdict(lambda: {kind: [0.0, 0.0, 0.0] for kind in KINDS})
    per_lane = collections.defaultdict(lambda: [0.0] * max(lanes, 1))
    for (unit, lane), kinds in table.items():
        for kind, values in kinds.items():
            for part in range(3):
                folded[unit][kind][part] += values[part]
        if lane is not None:
            per_lane[unit][lane] += sum(sum(values) for values in kinds.values())
    labels = dict(design["units"] + TAIL_UNITS)
    order = [unit for unit, _ in design["units"]]
    order += sorted(unit for unit in folded if unit not in labels and unit not in dict(design["srams"])
                    and unit != "partition")
    order += [unit for unit, _ in TAIL_UNITS]
    logic_rows = [unit for unit in order if unit in folded and any(any(v) for v in folded[unit].values())]

    # Format the table
    lines = []
    write = lines.append
    resolved = os.path.realpath(args.signoff)
    write(f"Power of {module} by unit and kind, written by scripts/power_breakdown.py")
    write(f"Sign-off folder: {args.signoff} ({resolved})")
    if args.run:
        write(f"Run: {args.run}")
    write(f"Configuration: {args.config}; netlist: {args.netlist}")
    write(f"Workload: {figures.get('workload_ns', float('nan')):.1f} ns, "
          f"{len(power)} instances in instances.tsv; all figures in mW")
    write("")
    header = (f"{'unit':<64}{'clock':>8}{'seq':>8}{'comb':>8}{'hold':>8}{'macro':>9}{'total':>9}{'share':>7}"
              f" |{'internal':>9}{'switch':>8}{'leakage':>8}")
    rule = "-" * len(header)
    write(header)
    write(rule)
    total_power = figures["power_mw"]
    sums = {kind: [0.0, 0.0, 0.0] for kind in KINDS}

    def row(label, kinds, extra=0.0, parts=True):
        kind_totals = [sum(kinds[kind]) for kind in KINDS]
        kind_totals[4] += extra
        total = sum(kind_totals)
        cells = "".join(f"{value:>8.3f}" if value else f"{'-':>8}" for value in kind_totals[:4])
        macro = f"{kind_totals[4]:>9.3f}" if kind_totals[4] else f"{'-':>9}"
        split_parts = [sum(kinds[kind][part] for kind in KINDS) for part in range(3)]
        tail = "".join(f"{value:>{width}.3f}" for value, width in zip(split_parts, (9, 8, 8))) if parts else ""
        write(f"{label:<64}{cells}{macro}{total:>9.3f}{100 * total / total_power:>6.1f}% |{tail}")
        return total

    grand = 0.0
    for unit in logic_rows:
        grand += row(labels.get(unit, unit), folded[unit])
        for kind in KINDS:
            for part in range(3):
                sums[kind][part] += folded[unit][kind][part]
    logic_total = sum(sum(values) for values in sums.values())
    write(rule)
    write(f"{'logic and clock tree':<64}{'':>50}{logic_total:>9.3f}{100 * logic_total / total_power:>6.1f}%")
    write("")
    macro_rows = list(design["srams"])
    if "partition" in folded:
        macro_rows.append(("partition", "partitions u_quad0-3, Liberty (hardened lta_quad)"))
    for unit, label in macro_rows:
        if unit not in folded:
            continue
        count = sum(1 for name in macro_instances if named_unit[index[name]][0] == unit)
        grand += row(f"{label}, {count}", folded[unit])
        for kind in KINDS:
            for part in range(3):
                sums[kind][part] += folded[unit][kind][part]
    allowance_total = 0.0
    for (unit, cell), value in sorted(allowances.items()):
        count = sum(1 for name in macro_instances if power[name][0] == cell)
        if unit == "partition":
            label = f"partitions at their own sign-off: {count} x {allowance[cell]:.3f}"
        else:
            label = f"SRAM fixed allowance: {count} x {allowance[cell]:.1f} ({cell})"
        empty = {kind: [0.0, 0.0, 0.0] for kind in KINDS}
        grand += row(label, empty, extra=value, parts=False)
        allowance_total += value
    write(rule)
    totals = [sum(sums[kind]) for kind in KINDS]
    totals[4] += allowance_total
    parts = [sum(sums[kind][part] for kind in KINDS) for part in range(3)]
    write(f"{'total':<64}" + "".join(f"{value:>8.3f}" for value in totals[:4]) + f"{totals[4]:>9.3f}"
          f"{grand:>9.3f}{100.0:>6.1f}% |" + "".join(f"{value:>{width}.3f}" for value, width in zip(parts, (9, 8, 8))))
    write("")
    write("The clock column holds every cell of the clock tree (its buffers and clock gates), the seq column")
    write("the registers, hold the holdN buffers and comb the other logic, as sign-off groups them. internal,")
    write("switching and leakage split the Liberty power of each row; an allowance has no such split.")

    # Reconcile with report.json
    write("")
    write("Reconciliation with report.json")
    write(f"{'figure':<58}{'table':>10}{'report':>10}{'diff':>8}")
    instance_sum = sum(sum(values) for _, values in power.values())
    checks = [
        ("power_mw (instances.tsv + allowances)", grand, figures["power_mw"]),
        ("internal_power_mw", parts[0], figures["internal_power_mw"]),
        ("switching_power_mw", parts[1], figures["switching_power_mw"]),
        ("leakage_power_mw", parts[2], figures["leakage_power_mw"]),
        ("clock_power_mw (clock)", totals[0], figures["clock_power_mw"]),
        ("sequential_power_mw (seq)", totals[1], figures["sequential_power_mw"]),
        ("combinational_power_mw (comb + hold)", totals[2] + totals[3], figures["combinational_power_mw"]),
        ("macro_power_mw (macro Liberty + allowances)", totals[4], figures["macro_power_mw"]),
    ]
    failures = []
    for label, ours, theirs in checks:
        write(f"{label:<58}{ours:>10.3f}{theirs:>10.3f}{ours - theirs:>8.3f}")
        if abs(ours - theirs) > TOLERANCE_MW:
            failures.append(f"{label}: {ours:.3f} here against {theirs:.3f} in report.json")
    write(f"instances.tsv sums to {instance_sum:.3f}; the allowances add {allowance_total:.3f}:")
    for cell in sorted(allowance):
        count = sum(1 for name in macro_instances if power[name][0] == cell)
        if count:
            write(f"  {cell}: {count} x {allowance[cell]:.3f} from {allowance_source[cell]}")
    for cell in sorted(macros - set(allowance)):
        if any(power[name][0] == cell for name in macro_instances):
            write(f"  {cell}: no allowance, Liberty power only")

    # Per lane
    if lanes:
        write("")
        write("Lane units per lane (total mW)")
        write(f"{'unit':<64}" + "".join(f"{'lane ' + str(lane):>9}" for lane in range(lanes)))
        for unit in order:
            if unit in per_lane and any(per_lane[unit]):
                write(f"{labels.get(unit, unit):<64}" + "".join(f"{value:>9.3f}" for value in per_lane[unit]))
        sram_lanes = [0.0] * lanes
        for name in macro_instances:
            unit, lane = unit_of(name) or ("other", None)
            if lane is not None:
                sram_lanes[lane] += sum(power[name][1])
        write(f"{'history SRAM, Liberty':<64}" + "".join(f"{value:>9.3f}" for value in sram_lanes))

    # Clock tree by the units it clocks
    write("")
    write("Clock tree by the units it clocks (the same rule as below, with the register and macro clock pins")
    write("each clock cell reaches through the tree as its endpoints)")
    clock_total = sum(clock_by_unit.values())
    for unit, value in sorted(clock_by_unit.items(), key=lambda item: -item[1]):
        label = labels.get(unit, dict(macro_rows).get(unit, unit))
        write(f"  {label:<62}{value:>9.3f}{100 * value / clock_total:>6.1f}%")

    # Unnamed cells
    unnamed_power = sum(spread.values())
    write("")
    write(f"Unnamed cells: {sum(unnamed_count.values())} ({unnamed_count['hold']} of them hold buffers), "
          f"{unnamed_power:.3f} mW, {100 * unnamed_power / logic_total:.1f}% of logic and clock tree, "
          f"{100 * unnamed_power / total_power:.1f}% of all")
    write("Each unnamed cell outside the clock tree is followed forward through unnamed cells to the named")
    write("cells, registers, macros and output ports it reaches. Its power is split over their units in")
    write("proportion to the number of those endpoints in each unit. An SRAM or partition endpoint counts for")
    write("the logic that owns it, a clock gate for its unit, an output port for the output ports line. A cell")
    write("that reaches nothing goes to input ports only if input ports feed it, else to unconnected.")
    write(f"{shared[0]} cells ({shared[1]:.3f} mW) reach more than one unit and were split.")
    for unit, value in sorted(spread.items(), key=lambda item: -item[1]):
        write(f"  {labels.get(unit, unit):<62}{value:>9.3f}{100 * value / unnamed_power:>6.1f}%")
    write("")
    write("Unnamed cells by origin, and the unit that takes most of each")
    write(f"  {'origin':<36}{'cells':>7}{'mW':>9}{'share':>7}  largest unit")
    for origin, (count, units) in sorted(origins.items(), key=lambda item: -sum(item[1][1].values())):
        value = sum(units.values())
        unit, most = max(units.items(), key=lambda item: item[1])
        mostly = f"{labels.get(unit, unit).split(' (')[0]} {100 * most / value:.0f}%" if value else "-"
        write(f"  {origin:<36}{count:>7}{value:>9.3f}{100 * value / unnamed_power:>6.1f}%  {mostly}")

    # Hold buffers
    write("")
    write("Hold buffers by unit, split as above")
    write(f"  {'unit':<62}{'cells':>9}{'mW':>9}")
    for unit, (count, value) in sorted(holds.items(), key=lambda item: -item[1][0]):
        write(f"  {labels.get(unit, unit):<62}{count:>9.0f}{value:>9.3f}")

    # Macro activity
    write("")
    write("Macro pins in the workload (toggles per us, duty)")
    for name in sorted(macro_instances):
        pins = []
        for pin in ("clk", "ce_in", "we_in", "clk_core"):
            key = next((key for key in (f"{name}.{pin}", f"{name}/{pin}") if key in activity), None)
            if key:
                rate, duty = activity[key]
                pins.append(f"{pin} {rate / 1e6:.1f} {duty:.4f}")
        write(f"  {name:<50} " + ", ".join(pins))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        for failure in failures:
            print(f"power_breakdown: FAIL: {failure}", file=sys.stderr)
        fail(f"{len(failures)} figures do not reconcile within {TOLERANCE_MW} mW")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        progress(f"wrote {args.out}")
    progress("PASS: the table reconciles with report.json")


if __name__ == "__main__":
    main()
