#!/usr/bin/env python3
"""Broken copy of a SPEF with one net's wires made heavier, or left out"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--net")
    choice.add_argument("--heaviest", metavar="PREFIX", help="the net of largest total capacitance whose name starts with PREFIX")
    parser.add_argument("--factor", type=float, default=20.0)
    parser.add_argument("--drop", action="store_true", help="leave the net's section out instead")
    arguments = parser.parse_args()

    with open(arguments.source) as source:
        lines = source.readlines()

    # Read the name map, if the file has one
    names = {}
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            break
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
            names[words[0]] = words[1]

    # Pick the heaviest net of the prefix
    if arguments.heaviest:
        totals = []
        for line in lines:
            if line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1])
                if name.startswith(arguments.heaviest):
                    totals.append((float(words[2]), name))
        if not totals:
            sys.exit(f"break_spef: no net starting with {arguments.heaviest} in {arguments.source}")
        arguments.net = max(totals)[1]

    # Find the net's index in the name map
    key = next((index for index, name in names.items() if name == arguments.net), arguments.net)

    # Leave the net's section out, from its *D_NET line to its *END line
    if arguments.drop:
        kept = []
        inside = False
        dropped = 0
        for line in lines:
            words = line.split()
            if line.startswith("*D_NET") and words[1] == key:
                inside = True
                dropped += 1
            if not inside:
                kept.append(line)
            elif line.startswith("*END"):
                inside = False
        if dropped != 1:
            sys.exit(f"break_spef: {dropped} sections of {arguments.net} in {arguments.source}, one expected")
        with open(arguments.target, "w") as target:
            target.writelines(kept)
        print(f"break_spef: {arguments.net} left out, written to {arguments.target}")
        return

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
