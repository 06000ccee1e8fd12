#!/usr/bin/env python3
"""Broken RTL copies for the four-state checks"""

import argparse
import json
import os
import re
import shutil
import sys

# Each fault: file, pattern, replacement, and how many places it must change
FAULTS = {
    # the sign of an unused DP3 or DPH term reaches the sum again
    "unmasked_sign": [
        ("valu_lane_unpack.sv",
         r"term_negative\[k\] = used & \(a_word\[31\] \^ b_word\[31\]\);",
         "term_negative[k] = a_word[31] ^ b_word[31];", 1),
    ],
    # the read enable of u_rf_b1_z held on, which changes no output
    "read_held_on": [
        ("valu.sv",
         r"(valu_rf_sram u_rf_b1_z \(\s*\.clk\s*\(core_clk\),\s*\.read\s*\()rf_read\[6\](\))",
         r"\g<1>1'b1\g<2>", 1),
    ],
    # the RTL assertions act before the first reset
    "early_checks": [
        ("valu.sv", r"initial core_reset_seen = 1'b0;", "initial core_reset_seen = 1'b1;", 1),
        ("valu_issue.sv", r"initial reset_seen = 1'b0;", "initial reset_seen = 1'b1;", 1),
        ("valu_broadcast.sv", r"initial reset_seen = 1'b0;", "initial reset_seen = 1'b1;", 1),
    ],
}


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one fault planted")
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("output", help="folder to write")
    parser.add_argument("--design", default="designs/valu.json", help="design whose RTL folder is copied")
    parser.add_argument("--rtl", default="", help="RTL folder, in place of the design's")
    arguments = parser.parse_args()

    rtl = arguments.rtl
    if not rtl:
        with open(arguments.design) as handle:
            rtl = os.path.dirname(json.load(handle)["files"][0])
    shutil.rmtree(arguments.output, ignore_errors=True)
    shutil.copytree(rtl, arguments.output)
    for name, pattern, replacement, count in FAULTS[arguments.fault]:
        path = "%s/%s" % (arguments.output, name)
        with open(path) as handle:
            text = handle.read()
        text, changed = re.subn(pattern, replacement, text)
        if changed != count:
            print("break rtl: %s changed %d places in %s, expected %d" % (arguments.fault, changed, name, count))
            return 1
        with open(path, "w") as handle:
            handle.write(text)
        print("break rtl: %s planted in %s" % (arguments.fault, path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
