#!/usr/bin/env python3
"""Broken copies of a placed DEF"""

import argparse
import re
import sys


def move_pin(lines, pin, step):
    # Move the pin's placement up by step (in DEF units)
    inside = False
    for index, line in enumerate(lines):
        if re.match(r"\s*- " + re.escape(pin) + r" \+ NET ", line):
            inside = True
        elif inside:
            match = re.match(r"(\s*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)", line)
            if match:
                y = int(match.group(3)) + step
                lines[index] = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}\n"
                return f"moved pin {pin} by {step} units"
    sys.exit(f"break_def: no placed pin {pin}")


def open_scan_input(lines):
    # Drop the first scan input from its net
    section = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            section = True
        elif section:
            match = re.search(r" \( (\S+) SI \)", line)
            if match:
                lines[index] = line.replace(match.group(0), "", 1)
                return f"opened the scan input of {match.group(1)}"
    sys.exit("break_def: no scan input in the nets")


def add_wire(lines, layer):
    # Route the first signal net with a short wire on the given layer
    section = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            section = True
        elif section and line.rstrip().endswith(";") and line.lstrip().startswith("- "):
            name = line.split()[1]
            lines[index] = line.rstrip()[:-1].rstrip() + f" + ROUTED {layer} ( 10000 10000 ) ( 12000 * ) ;\n"
            return f"added a {layer} wire to net {name}"
    sys.exit("break_def: no net to route")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--move-pin")
    parser.add_argument("--step", type=int, default=48)
    parser.add_argument("--open-scan-input", action="store_true")
    parser.add_argument("--add-wire")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()

    if arguments.move_pin:
        change = move_pin(lines, arguments.move_pin, arguments.step)
    elif arguments.open_scan_input:
        change = open_scan_input(lines)
    elif arguments.add_wire:
        change = add_wire(lines, arguments.add_wire)
    else:
        sys.exit("break_def: name one change")

    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"break_def: {change}, written to {arguments.target}")


if __name__ == "__main__":
    main()
