#!/usr/bin/env python3
"""SLVT share of each level"""

import argparse
import re
import sys

LIMIT_PCT = 25.0
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    # Count the standard cells of a DEF's components by threshold voltage
    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if not match:
                    continue
                master = match.group(1)
                vt = CELL.search(master)
                if PHYSICAL.match(master):
                    continue
                if vt:
                    counts[vt.group(1)] += 1
                else:
                    others += 1
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return counts, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    arguments = parser.parse_args()

    failures = 0
    for entry in arguments.layouts:
        level, _, path = entry.partition("=")
        if not path:
            print(f"slvt: {level}: no DEF named: FAILED")
            failures += 1
            continue
        print(f"slvt: {level}: reading {path}")
        try:
            counts, others = count_cells(path)
        except (OSError, ValueError) as error:
            print(f"slvt: {level}: no readable DEF: FAILED ({error})")
            failures += 1
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"slvt: {level}: no standard cells found: FAILED")
            failures += 1
            continue
        share = 100.0 * counts["SL"] / total
        print(f"slvt: {level}: {total} cells (taps, fill and decaps left out), "
              f"{counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT, {others} macros")
        if share <= LIMIT_PCT:
            print(f"slvt: {level}: SLVT share {share:.1f}%, at most {LIMIT_PCT:.0f}%: ok")
        else:
            print(f"slvt: {level}: SLVT share {share:.1f}%, at most {LIMIT_PCT:.0f}%: FAILED")
            failures += 1

    print("slvt: PASS" if failures == 0 else "slvt: FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
