#!/usr/bin/env python3
# Cell models of every Vt for netlist simulation
import argparse
import glob
import os
import re
import sys

STDCELL = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the run-time copies")
    parser.add_argument("--flavours", nargs="+", default=["L", "SL"])
    options = parser.parse_args()

    # The kit models RVT alone: its user-defined primitives come once, from those files.
    sources = sorted(glob.glob(os.path.join(STDCELL, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(STDCELL, "empty.v")]
    if len(sources) < 6 or not all(os.path.isfile(path) for path in sources):
        print("cell_models: the kit's models are missing in %s" % STDCELL)
        return 1
    os.makedirs(options.out, exist_ok=True)
    text = ""
    for path in sources:
        with open(path, errors="replace") as handle:
            text += re.sub(r"(?ms)^primitive\b.*?^endprimitive\b", "", handle.read()) + "\n"
    for flavour in options.flavours:
        copy = os.path.join(options.out, "asap7_cells_%s.v" % flavour)
        renamed, count = re.subn(r"\b(\w+)_ASAP7_75t_R\b", r"\1_ASAP7_75t_%s" % flavour, text)
        with open(copy, "w") as handle:
            handle.write(renamed)
        print("cell_models: %s with %d names" % (copy, count))
    with open(os.path.join(options.out, "cells.f"), "w") as handle:
        for path in sources:
            handle.write(path + "\n")
        for flavour in options.flavours:
            handle.write(os.path.join(os.path.abspath(options.out), "asap7_cells_%s.v" % flavour) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
