#!/usr/bin/env python3
# DEF wiring splice
import argparse
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def read(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read()


def section(text, name, path):
    """Return the header line, the statements and the text before and after a section."""
    start = re.search(r"(?m)^%s (\d+) ;[^\n]*\n" % name, text)
    end = re.search(r"(?m)^END %s\b" % name, text)
    if not start or not end or end.start() < start.end():
        raise SpliceError("%s: no %s section" % (path, name))
    statements = []
    lines = text[start.end():end.start()].splitlines(keepends=True)
    for line in lines:
        if line.lstrip().startswith("- "):
            statements.append([line])
        elif statements:
            statements[-1].append(line)
        elif line.strip():
            raise SpliceError("%s: text ahead of the first %s statement" % (path, name))
    blocks = ["".join(lines) for lines in statements]
    for block in blocks:
        if not block.rstrip().endswith(";"):
            raise SpliceError("%s: %s statement not closed: %s" % (path, name, block.split("\n")[0]))
    return int(start.group(1)), blocks, text[:start.end()], text[end.start():]


def net_table(blocks, path):
    table = {}
    for block in blocks:
        name = block.split()[1]
        if name in table:
            raise SpliceError("%s: net %s given twice" % (path, name))
        table[name] = block
    return table


def wiring_start(block):
    """Index of the line that opens the wiring, or None for a net without wiring."""
    lines = block.splitlines(keepends=True)
    for index, line in enumerate(lines):
        tokens = line.split()
        for position, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[position + 1] in WIRING:
                if position != 0:
                    raise SpliceError("wiring of %s does not begin a line" % block.split()[1])
                return index
    return None


def wiring(block):
    start = wiring_start(block)
    if start is None:
        return None, block
    lines = block.splitlines(keepends=True)
    routing = "".join(lines[start:])
    for line in lines[start + 1:]:
        tokens = line.split() + [""]
        if any(token == "+" and tokens[position + 1] not in WIRING for position, token in enumerate(tokens)):
            raise SpliceError("net %s has other statements after its wiring" % block.split()[1])
    return routing, "".join(lines[:start])


def appended(stub):
    """A stub's wiring as further segments of a routed net, closed again"""
    text = re.sub(r"^(\s*)\+ (ROUTED|FIXED|COVER|NOSHIELD) ", r"\1NEW ", stub, count=1)
    newline = "\r\n" if stub.endswith("\r\n") else "\n"
    return newline + text.rstrip().rstrip(";").rstrip() + newline + " ;" + newline


def head_tokens(text):
    return text.replace(";", " ").split()


def splice(design_text, routed_text, names, stubs, paths):
    design_path, routed_path = paths
    count, design_blocks, before, after = section(design_text, "NETS", design_path)
    routed_table = net_table(section(routed_text, "NETS", routed_path)[1], routed_path)
    design_table = net_table(design_blocks, design_path)

    # Take each listed net's wiring from the routed DEF
    replacements = {}
    for name in names:
        if name not in design_table:
            raise SpliceError("%s: no net %s" % (design_path, name))
        if name not in routed_table:
            raise SpliceError("%s: no regular net %s" % (routed_path, name))
        if wiring(design_table[name])[0] is not None:
            raise SpliceError("%s: net %s has wiring already" % (design_path, name))
        routing, head = wiring(routed_table[name])
        if routing is None:
            raise SpliceError("%s: net %s has no wiring" % (routed_path, name))
        if head_tokens(head) != head_tokens(design_table[name]):
            raise SpliceError("net %s connects differently in the two DEF files" % name)
        kept = re.sub(r"\s*;\s*$", "", design_table[name])
        newline = "\r\n" if design_table[name].endswith("\r\n") else "\n"
        replacements[name] = kept + newline + routing
        print("splice: %s takes %d wiring lines" % (name, len(routing.splitlines())))

    # Add each tapped net's stub to its own wiring
    for name in stubs:
        if name not in design_table or name not in routed_table:
            raise SpliceError("tapped net %s is missing in one of the DEF files" % name)
        routing, head = wiring(design_table[name])
        stub = wiring(routed_table[name])[0]
        if routing is None or stub is None:
            raise SpliceError("tapped net %s has no wiring in one of the DEF files" % name)
        replacements[name] = design_table[name][:design_table[name].rindex(";")].rstrip() + appended(stub)
        print("splice: %s takes a stub of %d wiring lines" % (name, len(stub.splitlines())))

    blocks = [replacements.get(block.split()[1], block) for block in design_blocks]
    return before + "".join(blocks) + after


def verify(design_text, routed_text, final_text, names, stubs, paths):
    """Check the written DEF against its inputs."""
    design_path, routed_path, final_path = paths
    count, design_blocks, before, after = section(design_text, "NETS", design_path)
    final_count, final_blocks, final_before, final_after = section(final_text, "NETS", final_path)
    routed_table = net_table(section(routed_text, "NETS", routed_path)[1], routed_path)
    problems = []

    if (final_before, final_after) != (before, after):
        problems.append("text outside the nets differs")
    if final_count != count or len(final_blocks) != len(design_blocks):
        problems.append("nets %d (%d statements), was %d (%d)"
                        % (final_count, len(final_blocks), count, len(design_blocks)))
    components = section(design_text, "COMPONENTS", design_path)
    final_components = section(final_text, "COMPONENTS", final_path)
    if final_components[0] != components[0] or len(final_components[1]) != len(components[1]):
        problems.append("components %d, was %d" % (len(final_components[1]), len(components[1])))

    final_table = net_table(final_blocks, final_path)
    listed = set(names)
    changed = 0
    for block in design_blocks:
        name = block.split()[1]
        final = final_table.get(name)
        if final is None:
            problems.append("net %s is missing" % name)
        elif name in listed:
            routing, head = wiring(final)
            if routing is None:
                problems.append("net %s has no wiring" % name)
            elif routing != wiring(routed_table[name])[0]:
                problems.append("net %s wiring differs from %s" % (name, routed_path))
            elif head.rstrip() != re.sub(r"\s*;\s*$", "", block):
                problems.append("net %s connections changed" % name)
            changed += 1
        elif name in stubs:
            expected = block[:block.rindex(";")].rstrip() + appended(wiring(routed_table[name])[0])
            if final != expected:
                problems.append("net %s is not its wiring and the stub" % name)
            changed += 1
        elif final != block:
            problems.append("net %s changed" % name)
    for problem in problems[:20]:
        print("splice: FAIL %s" % problem)
    if problems:
        raise SpliceError("%s: %d problems" % (final_path, len(problems)))
    print("splice: %d nets wired, %d other nets and %d components unchanged"
          % (changed, len(design_blocks) - changed, len(components[1])))


def main():
    parser = argparse.ArgumentParser(description="Put the routed wiring of listed nets into a DEF.")
    parser.add_argument("design", help="DEF of the changed design, listed nets without wiring")
    parser.add_argument("routed", help="DEF from the ECO routing session")
    parser.add_argument("nets", help="file of listed nets, one a line")
    parser.add_argument("output", help="DEF to write")
    parser.add_argument("--stubs", help="file of tapped nets, whose stubs join their wiring")
    arguments = parser.parse_args()

    try:
        with open(arguments.nets) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not names:
            raise SpliceError("%s: no nets" % arguments.nets)
        if len(set(names)) != len(names):
            raise SpliceError("%s: a net is listed twice" % arguments.nets)
        stubs = []
        if arguments.stubs:
            with open(arguments.stubs) as handle:
                stubs = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        if set(stubs) & set(names):
            raise SpliceError("a net is both changed and tapped")
        design_text = read(arguments.design)
        routed_text = read(arguments.routed)
        final_text = splice(design_text, routed_text, names, stubs, (arguments.design, arguments.routed))
        with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
            handle.write(final_text)
        verify(design_text, routed_text, read(arguments.output), names, stubs,
               (arguments.design, arguments.routed, arguments.output))
    except (OSError, SpliceError) as error:
        print("splice: FAIL %s" % error)
        return 1
    print("splice: wrote %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
