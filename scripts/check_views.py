#!/usr/bin/env python3
# Hand-off SDC against the router's own timing
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

import flat_timing

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units",
}
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SESSION_SECONDS = 1800

SESSION = """suppress_msg 1212
foreach lib {{{libs}}} {{
    read_liberty $lib
}}
read_verilog {netlist}
link_design {level}
read_spef {spef}
puts "SDC begin"
if {{[catch {{read_sdc {sdc}}} message]}} {{
    puts "Error: $message"
}}
puts "SDC end"
{bounded}
source {root}/flow/common/port_slack.tcl
dict for {{port slacks}} [port_slacks] {{
    puts "PORT $port $slacks"
}}
"""


class CheckError(Exception):
    pass


def standalone_faults(path):
    """Commands of an SDC that are not plain SDC, or that reach outside the file."""
    faults = []
    command = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not command:
                first = number
            command += line.strip()
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            text, command = command, ""
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            # A dollar sign inside braces is part of a name, such as a register's $_DFF_P_
            bare = text
            while True:
                stripped = re.sub(r"\{[^{}]*\}", "", bare)
                if stripped == bare:
                    break
                bare = stripped
            if words[0] not in SDC_COMMANDS:
                faults.append("line %d runs %s" % (first, words[0]))
            elif "$" in bare or "-reference_pin" in words:
                faults.append("line %d names a variable or a reference pin" % first)
    return faults


def bounded_pins(path):
    """[(start, pin)] for each pin that a set_max_delay of the SDC ends on, with the SDC's
    own -from expression, or an empty one."""
    bounds = []
    command = ""
    with open(path) as handle:
        for line in handle:
            command += line.strip()
            if command.endswith("\\"):
                command = command[:-1] + " "
                continue
            text, command = command, ""
            if not text.startswith("set_max_delay") or " -to " not in text:
                continue
            head, tail = text.split(" -to ", 1)
            start = head.split(" -from ", 1)[1].strip() if " -from " in head else ""
            bounds += [(start, pin) for pin in re.findall(r"get_pins \{([^{}]+)\}", tail)]
    return bounds


def bound_script(bounds):
    """Session lines that time each bounded pin from its bound's start."""
    lines = []
    for start, pin in bounds:
        origin = "-from %s " % start if start else ""
        lines.append("set paths [find_timing_paths %s-to [get_pins {%s}] -path_delay max]" % (origin, pin))
        lines.append('puts "BOUND {%s} [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : \"none\"}]"' % pin)
    return "\n".join(lines)


def slack(text):
    """A slack in ps; the timers' INF and their 1e30 both mean that no path is timed."""
    value = float(text.replace("INF", "inf"))
    return math.inf if value >= 1e29 else value


def parse_slacks(lines, where):
    """{port: (setup, hold)} from lines of 'port setup hold'."""
    slacks = {}
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            slacks[fields[0]] = tuple(slack(value) for value in fields[1:3])
        except (IndexError, ValueError):
            raise CheckError("unparsed line in %s: %s" % (where, line))
        if len(fields) != 3:
            raise CheckError("unparsed line in %s: %s" % (where, line))
    if not slacks:
        raise CheckError("no port slacks in %s" % where)
    return slacks


def block_libraries(netlist, blocks, names):
    """Liberty of each hardened block that the netlist places."""
    with open(netlist, errors="replace") as handle:
        text = handle.read()
    return [flat_timing.need(path.format(**names), "%s Liberty" % name) for name, path in blocks
            if re.search(r"^\s*%s\s+\S+\s*\(" % re.escape(name), text, re.M)]


def run_sta(name, script, work):
    """Run one sta session and return its log; a crash or time-out raises."""
    os.makedirs(work, exist_ok=True)
    script_path = os.path.join(work, name + ".tcl")
    log_path = os.path.join(work, name + ".log")
    with open(script_path, "w") as handle:
        handle.write(script)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["sta", "-no_splash", "-exit", script_path], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckError("sta ran past %d s; see %s" % (SESSION_SECONDS, log_path))
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    if result.returncode:
        raise CheckError("sta exit %d; see %s" % (result.returncode, log_path))
    return text


def time_session(level, mode, corner, options):
    names = {"level": level, "mode": mode, "corner": corner}
    netlist = flat_timing.need(options.netlist.format(**names), "netlist")
    spef = flat_timing.need(options.spef.format(**names), "SPEF")
    sdc = flat_timing.need(options.sdc.format(**names), "hand-off SDC")
    reference = flat_timing.need(options.reference.format(**names), "router's port slacks")

    # Refuse an SDC that leans on anything outside itself
    faults = standalone_faults(sdc)
    if faults:
        raise CheckError("%s does not stand alone: %s" % (sdc, "; ".join(faults[:3])))

    # Time the views alone
    work = os.path.abspath(os.path.join(options.work, level))
    libs = flat_timing.liberty(CORNERS[corner], flat_timing.flavours([netlist]), work)
    libs += block_libraries(netlist, options.block, names)
    bounds = bounded_pins(sdc)
    bounded = [pin for start, pin in bounds]
    script = SESSION.format(libs=" ".join(libs), netlist=netlist, level=level, spef=spef, sdc=sdc,
                            root=flat_timing.ROOT, bounded=bound_script(bounds))
    log = run_sta("%s_%s" % (mode, corner), script, work)
    if "SDC end\n" not in log:
        raise CheckError("sta stopped before the SDC was read")
    reading = log.split("SDC begin\n", 1)[1].split("SDC end\n", 1)[0]
    complaints = [line for line in reading.splitlines() if re.match(r"(Warning|Error)", line)]

    # A maximum delay may end on a block's pin that has no check, such as an unread input of
    # a hardened partition. The timer calls that pin no valid endpoint but still times the
    # path to it, which is accepted only where the session shows that path.
    timed = {}
    for line in log.splitlines():
        if line.startswith("BOUND "):
            match = re.match(r"BOUND \{([^{}]+)\} (\S+)$", line)
            if not match:
                raise CheckError("unparsed line in the sta log: %s" % line)
            timed[match.group(1)] = match.group(2)
    for pin in bounded:
        if timed.get(pin, "none") == "none":
            raise CheckError("reading %s: no path is timed to %s, which a maximum delay bounds" % (sdc, pin))
    for line in list(complaints):
        match = re.match(r"Warning 1551: .* '([^']+)' is not a valid endpoint\.$", line)
        if match and match.group(1) in bounded:
            complaints.remove(line)
    if complaints:
        raise CheckError("reading %s: %s" % (sdc, complaints[0]))
    if bounded:
        worst = min(slack(value) for value in timed.values())
        print("  %s %s %s: %d pins bounded by a maximum delay, worst slack %.2f ps" % (level, mode, corner, len(bounded), worst))

    # Pair each port's figures with the router's
    with open(reference) as handle:
        expected = parse_slacks(handle.read().splitlines(), reference)
    found = parse_slacks([line[5:] for line in log.splitlines() if line.startswith("PORT ")], "the sta log")
    if set(found) != set(expected):
        raise CheckError("ports differ from %s: %s" % (reference, " ".join(sorted(set(found) ^ set(expected))[:5])))
    return {port: expected[port] + found[port] for port in expected}


def gap(first, second):
    if first == second:
        return 0.0
    return abs(first - second) if math.isfinite(first - second) else math.inf


def report(figures, path):
    """Write the worst slack of each port group both ways; returns the largest difference and its port."""
    groups = {}
    for port, (setup, hold, views_setup, views_hold) in sorted(figures.items()):
        name = re.sub(r"\[\d+\]$", "", port)
        worst = groups.setdefault(name, [math.inf, math.inf, math.inf, math.inf, 0.0])
        for index, value in enumerate((setup, hold, views_setup, views_hold)):
            worst[index] = min(worst[index], value)
        worst[4] = max(worst[4], gap(setup, views_setup), gap(hold, views_hold))
    largest = max(((max(gap(values[0], values[2]), gap(values[1], values[3])), port)
                   for port, values in figures.items()))
    with open(path, "w") as handle:
        handle.write("%-12s %10s %10s %10s %10s %8s\n" % ("ports", "setup", "hold", "views", "views", "largest"))
        handle.write("%-12s %10s %10s %10s %10s %8s\n" % ("", "router", "router", "setup", "hold", "diff"))
        for name, worst in groups.items():
            handle.write("%-12s %10.2f %10.2f %10.2f %10.2f %8.2f\n" % (name, *worst))
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="path with {level}")
    parser.add_argument("--spef", required=True, help="path with {level} and {corner}")
    parser.add_argument("--sdc", required=True, help="hand-off SDC, path with {level}, {mode} and {corner}")
    parser.add_argument("--reference", required=True, help="the router's port slacks, path with {level}, {mode} and {corner}")
    parser.add_argument("--block", nargs="*", default=[], help="NAME=LIBERTY of a hardened block, path with {corner}")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    options.block = [tuple(item.split("=", 1)) for item in options.block]

    print("check-views: port slacks from the hand-off views alone against the router's, within %.1f ps" % options.tolerance)
    sessions = [(level, mode, corner) for level in options.levels for mode in options.modes for corner in options.corners]
    passed = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(4, len(sessions))) as pool:
        jobs = {session: pool.submit(time_session, *session, options) for session in sessions}
        print("  timing %d sessions in %s, with each port group's worst slack in LEVEL/MODE_CORNER.txt"
              % (len(jobs), options.work))
        for (level, mode, corner), job in jobs.items():
            label = "%-8s %-5s %-7s" % (level, mode, corner)
            try:
                figures = job.result()
            except (CheckError, flat_timing.SessionError, OSError) as error:
                print("  %s error: %s FAIL" % (label, error))
                passed = False
                continue
            table = os.path.join(options.work, level, "%s_%s.txt" % (mode, corner))
            largest, port = report(figures, table)
            setup = min(values[2] for values in figures.values())
            hold = min(values[3] for values in figures.values())
            ok = largest <= options.tolerance
            print("  %s %4d ports, worst setup %7.1f ps, hold %6.1f ps, largest difference %.2f ps at %s %s"
                  % (label, len(figures), setup, hold, largest, port, "ok" if ok else "FAIL"))
            passed &= ok
    print("check-views: %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
