#!/usr/bin/env python3
"""Netlist copy with one flop's reset cut"""

import argparse
import re
import sys

HOLD_CELL = "INVx1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="part of the flop's instance name")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find the flop by name
    pattern = re.compile(r"^([ \t]*)((?:DFF|SDF)\w+)\s+(\S*" + re.escape(arguments.flop) + r"\S*)\s*\(", re.MULTILINE)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"cut reset: no flop named like {arguments.flop}")
    indent, master, name = match.group(1), match.group(2), match.group(3)
    end = text.index(");", match.end())
    body = text[match.end():end]
    output = re.search(r"\.QN\s*\(\s*(\\\S+ |[^()\s]+)\s*\)", body)
    if output is None or not re.search(r"\.D\s*\(", body):
        sys.exit(f"cut reset: {name} has no QN and D pins")

    # Feed the flop its own value, so that it holds whatever it starts with
    body = re.sub(r"\.D\s*\([^()]*\)", ".D(cut_reset_hold)", body, count=1)
    hold = (f"{indent}wire cut_reset_hold;\n"
            f"{indent}{HOLD_CELL} cut_reset_inverter (.A({output.group(1)}), .Y(cut_reset_hold));\n")
    text = text[:match.start()] + hold + text[match.start():match.end()] + body + text[end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"cut reset: {master} {name} now holds its own value")


if __name__ == "__main__":
    main()
