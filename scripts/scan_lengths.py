#!/usr/bin/env python3
# Chain lengths of a top for the scan shift bench
import argparse
import sys

import scan_chains

QUAD_CHAINS = 4
TOP_CHAINS = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quad", required=True, help="chain file of lta_quad")
    parser.add_argument("--top", required=True, help="chain file of the top")
    parser.add_argument("--partitions", type=int, default=4, help="partitions placed in the top")
    parser.add_argument("--out", required=True, help="simulator argument file with one plusarg a chain")
    options = parser.parse_args()

    # The partitions' chains come first on the top's scan ports, then the top's own
    first_top_chain = QUAD_CHAINS * options.partitions
    top_chains = range(first_top_chain, first_top_chain + TOP_CHAINS)
    try:
        quad = {chain["index"]: chain for chain in scan_chains.read(options.quad)}
        top = {chain["index"]: chain for chain in scan_chains.read(options.top)}
        if sorted(quad) != list(range(QUAD_CHAINS)):
            raise scan_chains.ChainError("%s holds chains %s, not 0 to %d" % (options.quad, sorted(quad), QUAD_CHAINS - 1))
        if sorted(top) != list(top_chains):
            raise scan_chains.ChainError("%s holds chains %s, not %d to %d" % (options.top, sorted(top), top_chains[0], top_chains[-1]))
    except scan_chains.ChainError as error:
        print("scan_lengths: %s" % error)
        print("scan_lengths: FAIL")
        return 1

    # Chain 4q+c of the top is chain c of partition q
    lengths = {QUAD_CHAINS * partition + index: chain["length"] for partition in range(options.partitions) for index, chain in quad.items()}
    lengths.update({index: chain["length"] for index, chain in top.items()})
    with open(options.out, "w") as handle:
        for index in sorted(lengths):
            handle.write("+length_%d=%d\n" % (index, lengths[index]))
    print("scan_lengths: %s, partition chains %s, top chains %s" % (
        options.out, " ".join(str(quad[index]["length"]) for index in sorted(quad)),
        " ".join("%d on %s" % (top[index]["length"], top[index]["clock"]) for index in sorted(top))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
