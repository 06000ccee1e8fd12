#!/usr/bin/env python3
"""Scan chain trace and shift harness"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verilog_netlist import read_netlists, read_pin_directions  # noqa: E402

CLOCK_PORTS = ("core_clk", "fab_clk")
RESET_PORTS = ("core_rst_n", "fab_rst_n")


def model_name(master):
    # The kit's models are RVT only, and other Vt flavors share their function
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.chains = {}

    def pin_bits(self, master, pin, count):
        # Bit names of a pin, in the order of the connection list
        module = self.modules.get(master)
        if module is not None:
            return module.bits(pin)
        return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def direction(self, master, pin):
        module = self.modules.get(master)
        if module is not None:
            return module.directions.get(pin)
        return self.cells.get(model_name(master), {}).get(pin)

    def drivers(self, module):
        # Map every driven bit to its instance and output pin bit
        result = {}
        for master, name, connections in module.instances:
            for pin, nets in connections.items():
                if self.direction(master, pin) != "output":
                    continue
                for bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    result[net] = (master, name, bit)
        return result

    def trace(self, module_name):
        # Trace every scan output of a module back to its scan input
        if module_name in self.chains:
            return self.chains[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        assigned = dict(module.assigns)
        inputs = set(module.port_bits("input"))
        connections = {name: connections for _, name, connections in module.instances}
        results = []
        for index, out_bit in enumerate(reversed(module.bits("scan_out"))):
            results.append(self.trace_one(index, out_bit, drivers, assigned, inputs, connections))
        self.chains[module_name] = results
        return results

    def trace_one(self, index, out_bit, drivers, assigned, inputs, connections):
        chain = {"index": index, "flops": 0, "latches": 0, "inverters": 0, "stitched": False, "reason": "",
                 "own_flops": []}
        net = out_bit
        seen = set()
        while True:
            if net in seen:
                chain["reason"] = f"loop at net {net}"
                return chain
            seen.add(net)

            # Stop at a module input
            if net in inputs:
                if net != f"scan_in[{index}]":
                    chain["reason"] = f"scan_out[{index}] is reached from input {net}"
                elif chain["flops"] == 0:
                    chain["reason"] = f"scan_out[{index}] holds no flop"
                else:
                    chain["stitched"] = True
                return chain
            if net.startswith("1'b"):
                chain["reason"] = f"tied to {net}, {chain['flops']} flops before scan_out[{index}]"
                return chain

            # Step through assignments
            if net in assigned:
                net = assigned[net]
                continue
            if net not in drivers:
                chain["reason"] = f"net {net} has no driver, {chain['flops']} flops before scan_out[{index}]"
                return chain

            # Step back through the driving cell
            master, name, pin = drivers[net]
            pins = connections[name]
            cell = model_name(master)
            if master in self.modules and pin.startswith("scan_out["):
                inner_index = int(pin[len("scan_out["):-1])
                inner = self.trace(master)[inner_index]
                if not inner["stitched"]:
                    chain["reason"] = f"chain {inner_index} of {name} ({master}) is not stitched: {inner['reason']}"
                    return chain
                for key in ("flops", "latches", "inverters"):
                    chain[key] += inner[key]
                bits = self.pin_bits(master, "scan_in", len(pins["scan_in"]))
                net = dict(zip(bits, pins["scan_in"]))[f"scan_in[{inner_index}]"]
            elif cell.startswith("SDF") and pin == "QN":
                chain["flops"] += 1
                chain["own_flops"].append(name)
                net = pins["SI"][0]
            elif re.match(r"D[HL]Lx", cell) and pin == "Q":
                chain["latches"] += 1
                net = pins["D"][0]
            elif cell.startswith(("BUF", "HB")) and pin == "Y":
                net = pins["A"][0]
            elif cell.startswith(("INV", "CKINV")) and pin == "Y":
                chain["inverters"] += 1
                net = pins["A"][0]
            else:
                chain["reason"] = f"net {net} is driven by {master} {name}, {chain['flops']} flops before scan_out[{index}]"
                return chain


def write_harness(path, top, module, chains):
    # Package of chain figures and a wrapper around the netlist
    count = len(chains)
    lengths = ", ".join(str(chain["flops"]) for chain in chains)
    inverting = ", ".join(str((chain["flops"] + chain["inverters"]) % 2) for chain in chains)
    stitched = ", ".join(str(int(chain["stitched"])) for chain in chains)
    longest = max([chain["flops"] for chain in chains] + [1])
    ports = set(module.ports)
    lines = [
        "// Scan chains of " + top,
        "",
        "package valu_scan_chains;",
        f"  localparam int Chains = {count};",
        f"  localparam int Longest = {longest};",
        f"  localparam int Length [Chains] = '{{{lengths}}};",
        f"  localparam bit Inverting [Chains] = '{{{inverting}}};",
        f"  localparam bit Stitched [Chains] = '{{{stitched}}};",
        "endpackage",
        "",
        "module valu_scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_en,",
        f"  input  logic [{count - 1}:0] scan_in,",
        f"  output logic [{count - 1}:0] scan_out",
        ");",
        "",
        f"  {top} u_netlist (",
    ]
    connections = [f"    .{port}(clock)" for port in CLOCK_PORTS if port in ports]
    connections += [f"    .{port}(1'b1)" for port in RESET_PORTS if port in ports]
    connections += ["    .scan_en(scan_en)", "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the specification gives")
    parser.add_argument("--harness", required=True, help="generated package and wrapper")
    arguments = parser.parse_args()

    # Read the netlists and the cell pins
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"scan trace: no module {arguments.top} in {' '.join(arguments.netlist)}")
    cells = {}
    for path in arguments.models:
        cells.update(read_pin_directions(path))
    module = modules[arguments.top]
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            sys.exit(f"scan trace: {arguments.top} has no port {port}")

    # Trace and report each chain
    chains = Tracer(modules, cells).trace(arguments.top)
    for chain in chains:
        parity = "inverting" if (chain["flops"] + chain["inverters"]) % 2 else "not inverting"
        if chain["stitched"]:
            print(f"scan trace: chain {chain['index']} length {chain['flops']}, "
                  f"{chain['latches']} lockup latches, {chain['inverters']} inverters, {parity}")
        else:
            print(f"scan trace: chain {chain['index']} NOT STITCHED: {chain['reason']}")
    write_harness(arguments.harness, arguments.top, module, chains)

    # Check the count and the stitching
    status = 0
    if len(chains) != arguments.chains:
        print(f"scan trace: {len(chains)} chains, the specification gives {arguments.chains}")
        status = 1
    broken = [str(chain["index"]) for chain in chains if not chain["stitched"]]
    if broken:
        print(f"scan trace: chains {' '.join(broken)} are not stitched and fail")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
