#!/usr/bin/env python3
"""Broken copies of a netlist for the scan shift check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Tracer  # noqa: E402
from verilog_netlist import read_netlist, read_pin_directions  # noqa: E402


def tie_pin(text, instance, pin):
    # Connect one pin of one instance to a constant low
    start = re.search(r"(?<=\s)" + re.escape(instance) + r"\s*\(", text)
    if start is None:
        sys.exit(f"break chain: no instance {instance} in the netlist text")
    end = text.index(");", start.end())
    body = text[start.end():end]
    changed, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", f".{pin}(1'b0)", body, count=1)
    if count != 1:
        sys.exit(f"break chain: {instance} has no pin {pin}")
    return text[:start.end()] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist that holds the top module")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--chain", type=int, required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--scan-enable-low", action="store_true",
                       help="hold the scan enable of one flop of the chain low")
    fault.add_argument("--cut", action="store_true", help="tie the scan input of one flop of the chain low")
    arguments = parser.parse_args()

    # Find the chain's own flops
    modules = read_netlist(arguments.netlist)
    cells = {}
    for path in arguments.models:
        cells.update(read_pin_directions(path))
    chains = Tracer(modules, cells).trace(arguments.top)
    if arguments.chain >= len(chains) or not chains[arguments.chain]["own_flops"]:
        sys.exit(f"break chain: chain {arguments.chain} has no flop of its own in {arguments.top}")
    flops = chains[arguments.chain]["own_flops"]
    victim = flops[len(flops) // 2]

    # Write the copy
    with open(arguments.netlist) as handle:
        text = handle.read()
    pin = "SE" if arguments.scan_enable_low else "SI"
    with open(arguments.output, "w") as handle:
        handle.write(tie_pin(text, victim, pin))
    print(f"break chain: {pin} of {victim} in chain {arguments.chain} tied low")


if __name__ == "__main__":
    main()
