#!/usr/bin/env python3
"""Writes the scan bench's include from the flow's chain list.

Each line of the list is: chain, clock, region, position, flop instance.
"""

import argparse
import collections
import sys

CHAINS = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_list")
    parser.add_argument("include")
    args = parser.parse_args()

    chains = collections.defaultdict(dict)
    with open(args.chain_list) as listing:
        for number, line in enumerate(listing, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{args.chain_list}:{number}: expected 5 fields, found {len(fields)}")
            chain, _clock, _region, position, flop = fields
            chain = int(chain)
            position = int(position)
            if position in chains[chain]:
                sys.exit(f"{args.chain_list}:{number}: chain {chain} lists position {position} twice")
            chains[chain][position] = flop.replace("\\", "")

    # Every chain present, its positions running from 0 without a gap
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{args.chain_list}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, flops in chains.items():
        if sorted(flops) != list(range(len(flops))):
            sys.exit(f"{args.chain_list}: chain {chain} has gaps in its positions")

    with open(args.include, "w") as out:
        out.write(f"localparam int CHAINS = {CHAINS};\n")
        lengths = ", ".join(str(len(chains[chain])) for chain in range(CHAINS))
        out.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n\n")
        out.write("task automatic check_flops();\n")
        for chain in range(CHAINS):
            for position in range(len(chains[chain])):
                flop = chains[chain][position]
                out.write(f"  check_flop({chain}, {position}, dut.\\{flop} .QN);\n")
        out.write("endtask\n")


if __name__ == "__main__":
    main()
