#!/usr/bin/env python3
"""Probe of the valid flops in a netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
from verilog_netlist import read_netlists  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")


def valid_flops(modules, module_name, scope):
    # Hierarchical paths of the flops named valid, in submodules too
    result = []
    for master, name, _ in modules[module_name].instances:
        if master in modules:
            result.extend(valid_flops(modules, master, f"{scope}.{reference(name)}"))
        elif FLOP.match(master) and "valid" in name:
            result.append(f"{scope}.{reference(name)}")
    return result


def reference(name):
    # An escaped name needs a space before the next dot
    return name + " " if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="path of the netlist instance in the testbench")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Read the netlists and collect the flops
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"xprop probe: no module {arguments.top}")
    flops = valid_flops(modules, arguments.top, arguments.scope)
    if not flops:
        sys.exit(f"xprop probe: no valid flop in {arguments.top}")

    # Write a function that counts and names the unknown ones
    lines = [
        "// Valid flops of " + arguments.top,
        "",
        "module valu_xprop_probe;",
        "",
        f"  localparam int Flops = {len(flops)};",
        "",
        "  function automatic int unknown(input bit verbose);",
        "    int count;",
        "    count = 0;",
    ]
    for path in flops:
        printable = path.replace("\\", "\\\\").replace('"', '\\"').replace(" .", ".").rstrip()
        lines += [
            f"    if ($isunknown({path}.QN)) begin",
            "      count++;",
            f'      if (verbose) $display("xprop: unknown flop {printable}");',
            "    end",
        ]
    lines += ["    return count;", "  endfunction", "", "endmodule", ""]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"xprop probe: {len(flops)} valid flops in {arguments.top}")


if __name__ == "__main__":
    main()
