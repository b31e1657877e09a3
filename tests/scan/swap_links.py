#!/usr/bin/env python3
"""Swap two scan chain links in a netlist copy."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain description: chain length first last")
    parser.add_argument("output")
    parser.add_argument("--links", nargs=2, default=("4:first", "5:last"), metavar="CHAIN:END",
                        help="swap the scan inputs of these flip-flops, END being first or last")
    options = parser.parse_args()

    ends = {}
    with open(options.chains) as description:
        next(description)
        for row in description:
            fields = row.split()
            ends[f"{fields[0]}:first"] = fields[2]
            ends[f"{fields[0]}:last"] = fields[3]

    text = open(options.netlist).read()

    # Find the scan input net of each chosen flip-flop
    spans = []
    for chain in options.links:
        if chain not in ends:
            sys.exit(f"swap links: no flip-flop {chain} in {options.chains}")
        name = ends[chain]
        instance = re.search(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
        if not instance:
            sys.exit(f"swap links: flip-flop {name} of chain {chain} not found")
        scan_input = re.compile(r"\.SI\((.*?)\)\s*(?=\)|,)", re.S).search(text, instance.start(1), instance.end(0))
        if not scan_input:
            sys.exit(f"swap links: flip-flop {name} has no SI pin")
        spans.append((scan_input.start(1), scan_input.end(1), scan_input.group(1)))
        print(f"swap links: {chain}, {name}, SI on net {scan_input.group(1).strip()}")

    # Replace the later span first so that the earlier offsets stay valid
    (first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
    text = text[:second_start] + first_net + text[second_end:]
    text = text[:first_start] + second_net + text[first_end:]
    with open(options.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
