# Scan chain files written by the flow's stitch
import os
import re

HEADER = re.compile(r"^chain (\d+) (\S+) (\S+) (\S+) (\d+)$")


class ChainError(Exception):
    pass


def read(path):
    """Chains as dicts of index, clock, scan_in, scan_out, length and flops, in file order."""
    if not os.path.isfile(path):
        raise ChainError("no chain file at %s" % path)
    chains = []
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if not line.strip() or line.startswith("#"):
                continue
            if match:
                index, clock, scan_in, scan_out, length = match.groups()
                chains.append({"index": int(index), "clock": clock, "scan_in": scan_in, "scan_out": scan_out,
                               "length": int(length), "flops": []})
            elif line.startswith("  ") and chains and len(line.split()) == 1:
                chains[-1]["flops"].append(line.strip())
            else:
                raise ChainError("%s line %d unparsed: %s" % (path, number, line[:120]))
    if not chains:
        raise ChainError("%s lists no chain" % path)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise ChainError("%s: chain %d gives length %d but lists %d flops"
                             % (path, chain["index"], chain["length"], len(chain["flops"])))
    return chains
