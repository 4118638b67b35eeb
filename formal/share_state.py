#!/usr/bin/env python3
# State ties between two copies of a block in a flattened proof
import argparse
import json
import re
import sys

STATE_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff", "$anyinit",
}


def plain(name):
    return re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.]*", name) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flattened design, as write_json gives it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--base", required=True, help="name prefix of the base copy")
    parser.add_argument("--copy", required=True, help="name prefix of the copy to tie")
    parser.add_argument("--differ", action="append", default=[],
                        help="pattern of names, below the prefix, whose state stays apart")
    args = parser.parse_args()

    with open(args.design) as stream:
        module = json.load(stream)["modules"][args.top]
    netnames = module["netnames"]
    cells = module["cells"]

    # Map bits to names, and state bits to their cell type
    names_of_bit = {}
    for name, net in netnames.items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names_of_bit.setdefault(bit, []).append((name, index))
    state_type_of_bit = {}
    for cell in cells.values():
        if cell["type"] in STATE_TYPES:
            for bit in cell["connections"]["Q"]:
                state_type_of_bit[bit] = cell["type"]

    def signal(name, low, width):
        if low == 0 and width == len(netnames[name]["bits"]):
            return name
        return f"{name} [{low + width - 1}:{low}]"

    # Pair each state cell of the copy with the base's state of the same name
    tied = []
    apart = []
    for cell_name, cell in sorted(cells.items()):
        if cell["type"] not in STATE_TYPES:
            continue
        q = cell["connections"]["Q"]
        names = [(name, index) for name, index in names_of_bit.get(q[0], [])
                 if name.startswith(args.copy) and netnames[name]["bits"][index:index + len(q)] == q]
        choices = [(name, index) for name, index in names if plain(name)]
        if not choices:
            if names:
                apart.append(names[0][0])
            continue
        choices.sort(key=lambda choice: (len(netnames[choice[0]]["bits"]) != len(q), choice[0]))
        name, low = choices[0]
        base_name = args.base + name[len(args.copy):]
        differs = any(re.search(pattern, other[len(args.copy):])
                      for other, _ in choices for pattern in args.differ)
        if differs or base_name not in netnames:
            apart.append(name)
            continue
        base_bits = netnames[base_name]["bits"][low:low + len(q)]
        if base_bits == q:
            continue
        if len(base_bits) != len(q) or any(state_type_of_bit.get(bit) != cell["type"] for bit in base_bits):
            sys.exit(f"share_state: {base_name} is not state of the same type as {name}")
        tied.append((cell_name, len(q), signal(name, low, len(q)), signal(base_name, low, len(q))))

    print(f"# {len(tied)} state cells of {args.copy} tied to {args.base}, {len(apart)} apart")
    for name in apart:
        print(f"#   apart: {name}")
    print(f"cd {args.top}")

    # Move each tied cell onto a wire of its own and let its readers read the base's state
    for number, (cell_name, width, copy_signal, base_signal) in enumerate(tied):
        print(f"add -wire share_tied_{number} {width}")
        print(f"connect -port {cell_name} Q share_tied_{number}")
        print(f"connect -set {copy_signal} {base_signal}")

    # Merge, then check that each moved cell became its base cell, which proves the tie
    print("opt_merge -share_all")
    for number, (cell_name, width, copy_signal, base_signal) in enumerate(tied):
        print(f"equiv_add {base_signal} share_tied_{number}")
    print("equiv_status -assert")
    print("equiv_remove")
    print("opt_clean")
    print("cd ..")


if __name__ == "__main__":
    main()
