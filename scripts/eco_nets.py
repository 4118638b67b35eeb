#!/usr/bin/env python3
# Nets of a routed netlist that carry given register functions
#
# A metal-only change taps signals that the base already computes, whose nets are named
# afresh by every synthesis. Each target is a Boolean expression of register states and
# ports; the netlist is simulated on random register states and inputs, and every net
# whose value equals the target, or its complement, is listed with its polarity.
import argparse
import fnmatch
import gzip
import random
import re
import sys

WIDTH = 2048


def read_liberty(paths):
    """Pin functions of combinational cells, and the names of sequential ones"""
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body):
                sequential.add(name)
                continue
            pins = {}
            for chunk in re.split(r"\bpin\s*\(", body)[1:]:
                pin = re.match(r"\s*\"?(\w+)\"?\s*\)", chunk)
                function = re.search(r"(?<!_)\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if pin and function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions, sequential


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pin['\1']", text)


def read_netlist(path):
    """Instances with their pin connections, assigns, and the ports"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = []
    assigns = []
    ports = set()
    for declaration in re.finditer(r"\b(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text):
        for name in declaration.group(5).split(","):
            name = name.strip()
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(("%s[%d]" % (name, bit), declaration.group(1)))
            else:
                ports.add((name, declaration.group(1)))
    for assign in re.finditer(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        assigns.append((assign.group(1), assign.group(2)))
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances.append((master, name.lstrip("\\").strip(), pins))
    return instances, assigns, ports


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", required=True, help="lines of: name = expression")
    parser.add_argument("--out", required=True, help="Tcl file of candidate nets")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sparse", nargs="*", default=[],
                        help="registers, as patterns, that are all 0 together in half the patterns")
    options = parser.parse_args()

    functions, sequential = read_liberty(options.liberty)
    instances, assigns, ports = read_netlist(options.netlist)
    print("eco_nets: %d instances, %d cell functions" % (len(instances), len(functions)))

    # Free values: register states, macro outputs and input ports
    generator = random.Random(options.seed)
    mask = (1 << WIDTH) - 1
    value = {"1'b0": 0, "1'b1": mask}
    state = {}
    drivers = {}
    gates = []
    for name, direction in ports:
        if direction == "input":
            value[name] = generator.getrandbits(WIDTH)
    sparse_mask = generator.getrandbits(WIDTH)
    for master, name, pins in instances:
        if master in sequential or master not in functions:
            bits = generator.getrandbits(WIDTH)
            if any(fnmatch.fnmatchcase(register_name(name), pattern) for pattern in options.sparse):
                bits &= sparse_mask
            state[register_name(name)] = bits
            for pin, net in pins.items():
                if pin in ("QN",):
                    value[net] = bits ^ mask
                elif pin in ("Q",):
                    value[net] = bits
                elif master not in sequential and master not in functions and re.match(r"(rd_out|dout|Q)", pin):
                    value[net] = generator.getrandbits(WIDTH)
            continue
        outputs = functions[master]
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin)
        gates.append((master, name, pins))

    # Any other net that no gate drives (clock gates, macros, open inputs) is free
    for master, name, pins in instances:
        for net in pins.values():
            if net and net not in value and net not in drivers:
                value[net] = generator.getrandbits(WIDTH)

    # Evaluate the gates in order of their inputs
    pending = list(gates)
    compiled = {}
    for master in {gate[0] for gate in gates}:
        compiled[master] = {pin: compile(python_expression(function).strip(), master, "eval")
                            for pin, function in functions[master].items()}
    while pending:
        remaining = []
        for master, name, pins in pending:
            inputs = {pin: net for pin, net in pins.items() if pin not in functions[master]}
            if not all(net in value or net == "" for net in inputs.values()):
                remaining.append((master, name, pins))
                continue
            pin_values = {pin: value.get(net, 0) for pin, net in inputs.items()}
            for pin, code in compiled[master].items():
                if pins.get(pin):
                    value[pins[pin]] = eval(code, {}, {"pin": pin_values}) & mask
        if len(remaining) == len(pending):
            print("eco_nets: %d gates never got their inputs, such as %s" % (len(remaining), remaining[0][1]))
            return 1
        pending = remaining
        for target, source in assigns:
            if source in value:
                value[target] = value[source]

    # Evaluate each target, and list the nets that carry it
    def register(name):
        if name not in state:
            raise KeyError("no register %s" % name)
        return state[name]

    def port(name):
        if name not in value:
            raise KeyError("no port %s" % name)
        return value[name]

    def zero(name, width):
        bits = mask
        for bit in range(width):
            bits &= register("%s[%d]" % (name, bit)) ^ mask
        return bits

    found = 0
    missing = 0
    with open(options.out, "w") as out:
        out.write("# written by scripts/eco_nets.py from %s\n" % options.netlist)
        with open(options.targets) as handle:
            for line in handle:
                line = line.split("#")[0].strip()
                if not line:
                    continue
                target, expression = [part.strip() for part in line.split("=", 1)]
                bits = eval(expression, {}, {"r": register, "p": port, "zero": zero}) & mask
                if bits in (0, mask):
                    print("eco_nets: target %s is constant on %d patterns" % (target, WIDTH))
                    return 1
                matches = []
                for net, net_value in value.items():
                    if net.startswith("1'b"):
                        continue
                    if net_value == bits:
                        matches.append((net, "+"))
                    elif net_value == bits ^ mask:
                        matches.append((net, "-"))
                print("eco_nets: %s: %d nets" % (target, len(matches)))
                for net, polarity in matches[:8]:
                    print("    %s %s" % (polarity, net))
                if not matches:
                    print("eco_nets: no net carries %s" % target)
                    missing += 1
                    continue
                items = " ".join("{%s %s}" % (net.lstrip("\\"), polarity) for net, polarity in matches)
                out.write("set eco_candidates(%s) {%s}\n" % (target, items))
                found += 1
    print("eco_nets: %d targets found, %d missing, written to %s" % (found, missing, options.out))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
