#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chain_table.py : chain lengths and stream inversion for the shift bench
# ----------------------------------------------------------------------------

import argparse
import sys

CHAINS = 32


def read_chains(path):
    chains = {}
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 2:
            chain = {"index": int(words[1]), "parities": [], "flops": []}
        elif chain is None:
            raise ValueError(f"{path}:{number}: line outside a chain")
        elif words[0] == "flop" and len(words) == 4:
            chain["parities"].append(int(words[2]))
            chain["flops"].append(words[3])
        elif words[0] in ("length", "out_parity", "group") and len(words) == 2:
            chain[words[0]] = int(words[1])
        elif words[0] == "end":
            chains[chain["index"]] = chain
            chain = None
        elif words[0] not in ("scan_in", "scan_out", "clock"):
            raise ValueError(f"{path}:{number}: '{line.strip()}' is not a chain line")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Write the shift bench's chain table.")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--table", required=True, help="hex file: {inverted, length[15:0]} a chain")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError, KeyError) as error:
        print(f"chain table: {error}")
        sys.exit(2)
    if sorted(chains) != list(range(CHAINS)):
        print(f"chain table: chains {sorted(chains)} are not 0 to {CHAINS - 1}")
        sys.exit(2)

    # Every QN inverts once; a link that inverts as well shows as a parity
    # step of 0 instead of 1 from one flip-flop to the next.
    lines = []
    for index in range(CHAINS):
        chain = chains[index]
        parities = chain["parities"]
        if not parities or chain.get("length") != len(parities):
            print(f"chain table: chain {index} has {len(parities)} flip-flops, length {chain.get('length')}")
            sys.exit(2)
        link_inversions = parities[0]
        for before, after in zip(parities, parities[1:]):
            link_inversions += (after - before - 1) % 2
        tail_inversions = (chain["out_parity"] - parities[-1] - 1) % 2
        inverted = (len(parities) + link_inversions + tail_inversions) % 2
        lines.append(f"{(inverted << 16) | len(parities):05x}")
        print(f"chain {index:2d}: {len(parities)} flip-flops, {len(parities)} QN inversions, "
              f"{link_inversions + tail_inversions} link inversions, stream {'inverted' if inverted else 'true'}")

    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
