#!/usr/bin/env python3
# Gate change in a register's fan-in
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+\s|[\w$\[\]:]+)\s*=\s*(\\\S+\s|[\w$\[\]:]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def plain(name):
    return name.strip().lstrip("\\")


def read(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = name
    for target, source in ASSIGN.findall(text):
        drivers.setdefault(plain(target), "=" + plain(source))
    return text, cells, drivers


def find_register(cells, register):
    found = [name for name in cells if name == register or name.startswith(register + "$")]
    if len(found) != 1:
        raise ValueError("%d instances named %s" % (len(found), register))
    return found[0]


def first_gate(cells, drivers, register, old):
    cell, pins, _ = cells[register]
    if "D" not in pins:
        raise ValueError("%s (%s) has no D pin" % (register, cell))
    queue = collections.deque([pins["D"]])
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        if driver.startswith("="):
            queue.append(driver[1:])
            continue
        cell, pins, _ = cells[driver]
        if not STANDARD_CELL.search(cell) or SEQUENTIAL.match(cell):
            continue
        if re.match(old + "x", cell):
            return driver
        queue.extend(net for pin, net in sorted(pins.items()) if pin not in OUTPUTS)
    raise ValueError("no %s gate in the fan-in of %s" % (old, register))


def main():
    parser = argparse.ArgumentParser(description="Change the first gate of one kind in the fan-in of a register's D pin")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="RTL name of the register bit, such as u_merge.dropped_total_q[1]")
    parser.add_argument("--from", dest="old", required=True, help="cell function to change, such as AND2")
    parser.add_argument("--to", dest="new", required=True, help="cell function it becomes, such as OR2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text, cells, drivers = read(args.netlist)
        register = find_register(cells, args.register)
        gate = first_gate(cells, drivers, register, args.old)
    except (OSError, ValueError) as error:
        print("change_gate: %s: FAIL" % error)
        return 1

    cell, _, start = cells[gate]
    changed = args.new + cell[len(args.old):]
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[start + len(cell):])
    print("change_gate: %s %s becomes %s in the fan-in of %s" % (gate, cell, changed, args.register))
    return 0


if __name__ == "__main__":
    sys.exit(main())
