#!/usr/bin/env python3
# Scan chains after the ECO's splices

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Put the flops that the ECO spliced into the release's chain record.")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the release")
    parser.add_argument("--splices", required=True, help="flop and the released flop that it went ahead of, a line each")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = json.load(open(args.chains))
    with open(args.splices) as stream:
        splices = list(csv.DictReader(stream, delimiter="\t"))

    # Insert each flop ahead of its released neighbour
    for splice in splices:
        placed = False
        for chain in record["chains"]:
            if splice["ahead_of"] in chain["flops"]:
                chain["flops"].insert(chain["flops"].index(splice["ahead_of"]), splice["flop"])
                placed = True
                print(f"eco_chains: {splice['flop']} into the chain from {chain['in']}, ahead of {splice['ahead_of']}")
                break
        if not placed:
            print(f"eco_chains: FAIL: {splice['ahead_of']} is in no chain of {args.chains}", file=sys.stderr)
            return 1

    json.dump(record, open(args.out, "w"))
    print(f"eco_chains: {len(splices)} flops spliced, chains in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
