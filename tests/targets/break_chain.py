#!/usr/bin/env python3
"""Broken copy of a top netlist with the scan inputs of two tiles swapped"""

import argparse
import re
import sys


def scan_input(netlist, instance):
    block = re.search(r"\bvalu_lane\s+" + instance + r"\s*\((.*?)\);", netlist, re.S)
    if not block:
        sys.exit(f"break_chain: no tile {instance}")
    port = re.search(r"\.scan_in\s*\(", block.group(1))
    if not port:
        sys.exit(f"break_chain: {instance} has no scan_in connection")
    start = block.start(1) + port.end()
    end = netlist.index(")", start)
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        netlist = source.read()

    # Swap the two connections, the later one first so that the earlier offsets hold
    spans = sorted([scan_input(netlist, arguments.first), scan_input(netlist, arguments.second)])
    (first_start, first_end), (second_start, second_end) = spans
    first = netlist[first_start:first_end]
    second = netlist[second_start:second_end]
    netlist = netlist[:second_start] + first + netlist[second_end:]
    netlist = netlist[:first_start] + second + netlist[first_end:]

    with open(arguments.target, "w") as target:
        target.write(netlist)
    print(f"break_chain: scan_in of {arguments.first} and {arguments.second} swapped, written to {arguments.target}")


if __name__ == "__main__":
    main()
