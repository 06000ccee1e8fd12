#!/usr/bin/env python3
"""Run list and sources of the four-state bench runs"""

import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="List the four-state runs and write the file list")
    parser.add_argument("--design", default="designs/valu.json")
    parser.add_argument("--rtl", default="", help="folder that replaces the design's RTL folder (a broken copy)")
    parser.add_argument("--cells", required=True, help="the kit's sequential cell models")
    parser.add_argument("--files", required=True, help="file list to write")
    parser.add_argument("--runs", required=True, help="run list to write")
    parser.add_argument("--random-seeds", type=int, default=3)
    parser.add_argument("--only", default="", help="keep the runs whose name contains this text")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    rtl_folders = {os.path.dirname(pattern) for pattern in design["files"]}

    # The SRAM access monitor, bound into the bench as in its extra bench in sign-off
    monitor = os.path.join(os.path.dirname(bench["files"][0]), "valu_sram_monitor.sv")

    # Sources: RTL, macro models, kit cells, bench, monitor
    sources = []
    for pattern in design["files"]:
        if arguments.rtl:
            pattern = os.path.join(arguments.rtl, os.path.basename(pattern))
        sources += sorted(glob.glob(pattern))
    for macro in design["macros"]:
        model = macro["model"]
        if os.path.dirname(model) not in rtl_folders:
            sources.append(model)
    if not sources:
        print("four-state: no RTL found")
        return 1
    lines = ["-I " + folder for folder in bench["inc"]]
    lines.append("-v " + arguments.cells)
    lines += sources + bench["files"] + [monitor]
    for path in [arguments.cells] + sources + bench["files"] + [monitor]:
        if not os.path.isfile(path):
            print("four-state: missing " + path)
            return 1
    with open(arguments.files, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Every row from an unknown start and from a random start, and the reset
    # rows from more random starts
    period = "+period_ns=%s" % design["clocks"][0]["period_ns"]
    runs = []
    for plusargs in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name + ",start=x", "x", plusargs + " " + period))
        seeds = arguments.random_seeds if "test=reset" in plusargs else 1
        for seed in range(1, seeds + 1):
            runs.append((name + ",start=random%d" % seed, str(seed), plusargs + " " + period))
    runs = [run for run in runs if arguments.only in run[0]]
    if not runs:
        print("four-state: no run matches '%s'" % arguments.only)
        return 1
    with open(arguments.runs, "w") as handle:
        for run in runs:
            handle.write("|".join(run) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
