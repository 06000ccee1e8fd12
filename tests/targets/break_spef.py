#!/usr/bin/env python3
"""Broken copy of a SPEF with one net's wires made heavier"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", required=True)
    parser.add_argument("--factor", type=float, default=20.0)
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()

    # Find the net's index in the name map, if the file has one
    key = arguments.net
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1] == arguments.net:
            key = words[0]
            break
        if line.startswith("*D_NET"):
            break

    # Scale the total, every capacitance and every resistance of its section
    inside = False
    section = None
    scaled = 0
    for index, line in enumerate(lines):
        words = line.split()
        if line.startswith("*D_NET"):
            inside = words[1] == key
            if inside:
                words[2] = f"{float(words[2]) * arguments.factor:g}"
                lines[index] = " ".join(words) + "\n"
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            inside = False
        elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
            section = words[0]
        elif section in ("*CAP", "*RES") and len(words) >= 3 and words[0].isdigit():
            words[-1] = f"{float(words[-1]) * arguments.factor:g}"
            lines[index] = " ".join(words) + "\n"
            scaled += 1

    if not scaled:
        sys.exit(f"break_spef: no net {arguments.net} with wires in {arguments.source}")
    with open(arguments.target, "w") as target:
        target.writelines(lines)
    print(f"break_spef: {scaled} values of {arguments.net} scaled by {arguments.factor:g}, written to {arguments.target}")


if __name__ == "__main__":
    main()
