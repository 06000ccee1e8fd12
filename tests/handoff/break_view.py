#!/usr/bin/env python3
"""Broken copies of the top's hand-off views"""

import argparse
import re
import sys


def break_lef(text, track, pin, supply):
    # Close one free M7 track over the whole block
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("break: no SIZE in the abstract")
    height = float(size.group(2))
    centre = 0.144 + 0.192 * track
    shape = f"     RECT  {centre - 0.016:.3f} 0 {centre + 0.016:.3f} {height:.3f} ;\n"
    text, count = re.subn(r"(^\s*LAYER M7 ;\n)", lambda match: match.group(1) + shape, text, count=1, flags=re.M)
    if count == 0:
        text, count = re.subn(r"(^  OBS\n)", lambda match: match.group(1) + "    LAYER M7 ;\n" + shape, text, count=1, flags=re.M)
    if count == 0:
        sys.exit("break: no OBS section in the abstract")
    print(f"break: M7 obstruction over free track {track} at x = {centre:.3f} um")

    # Move one signal pin half an M4 track
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not block:
        sys.exit(f"break: no pin {pin}")
    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                   lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + 0.024:.3f} {m.group(3)} {float(m.group(4)) + 0.024:.3f}",
                   block.group(0))
    text = text.replace(block.group(0), moved)
    print(f"break: pin {pin} moved up 0.024 um")

    # Put one supply pin on M8
    block = re.search(rf"^  PIN {re.escape(supply)}\n.*?^  END {re.escape(supply)}\n", text, re.M | re.S)
    if not block:
        sys.exit(f"break: no pin {supply}")
    text = text.replace(block.group(0), block.group(0).replace("LAYER M9 ;", "LAYER M8 ;"))
    print(f"break: supply pin {supply} on M8")
    return text


def break_liberty(text, pin, delay):
    # Add a delay to every table of one output's timing groups
    block = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not block:
        sys.exit(f"break: no pin {pin} in the model")
    inside = False
    lines = []
    for line in block.group(0).splitlines(keepends=True):
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            inside = True
        elif inside and re.match(r"\s*\}", line):
            inside = False
        elif inside:
            line = re.sub(r"-?\d+(\.\d*)?(e[-+]?\d+)?", lambda m: f"{float(m.group(0)) + delay:.3f}", line)
        lines.append(line)
    print(f"break: {delay:+.1f} ps on the delays to {pin}")
    return text.replace(block.group(0), "".join(lines))


def break_sdc(text, port, reference):
    # Refer one port to a register inside the block, and derate its SRAMs
    text += f"set_input_delay 100 -clock core_clk -reference_pin [get_pins {{{reference}}}] -add_delay [get_ports {{{port}}}]\n"
    text += "set_timing_derate -cell_delay -late 1.5950 [get_lib_cells {fakeram7_64x256/fakeram7_64x256}]\n"
    print(f"break: {port} referred to {reference}, and an SRAM derate added")
    return text


def break_outline(text, pin, excess):
    # Move one pin rectangle past the north edge
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("break: no SIZE in the abstract")
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    rect = block and re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    if not rect:
        sys.exit(f"break: no pin {pin} with a rectangle")
    shift = float(size.group(2)) + excess - float(rect.group(4))
    moved = f"RECT  {rect.group(1)} {float(rect.group(2)) + shift:.3f} {rect.group(3)} {float(rect.group(4)) + shift:.3f} ;"
    text = text.replace(block.group(0), block.group(0).replace(rect.group(0), moved, 1))
    print(f"break: a rectangle of pin {pin} moved to {excess * 1000:.0f} nm past the north edge")
    return text


def break_dropin(text, fault, pin, supply, pitch):
    # Change one thing that a parent relies on when it swaps the abstract
    size = re.search(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+)(\S+)(\s*;)", text, re.M)
    if not size:
        sys.exit("break: no SIZE in the abstract")
    name = supply if fault == "supply" else pin
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if fault != "outline" and not block:
        sys.exit(f"break: no pin {name}")
    if fault == "move":
        # Move the pin one track along its edge
        width = float(size.group(2))

        def move(match):
            x0, y0, x1, y1 = match.groups()
            if min(float(x0), float(x1)) <= 0 or max(float(x0), float(x1)) >= width:
                return f"RECT  {x0} {float(y0) + pitch:.3f} {x1} {float(y1) + pitch:.3f}"
            return f"RECT  {float(x0) + pitch:.3f} {y0} {float(x1) + pitch:.3f} {y1}"

        moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", move, block.group(0))
        text = text.replace(block.group(0), moved)
        print(f"break: pin {pin} moved one track ({pitch} um) along its edge")
    elif fault == "remove":
        text = text.replace(block.group(0), "")
        print(f"break: pin {pin} removed")
    elif fault == "outline":
        wider = f"{float(size.group(2)) + 0.054:.3f}"
        text = text[:size.start()] + size.group(1) + wider + size.group(3) + size.group(4) + size.group(5) + text[size.end():]
        print(f"break: SIZE {size.group(2)} BY {size.group(4)} made {wider} BY {size.group(4)}, one site wider")
    elif fault == "supply":
        rect = re.search(r"^\s*RECT[^\n]*\n", block.group(0), re.M)
        if not rect:
            sys.exit(f"break: no rectangle on pin {supply}")
        text = text.replace(block.group(0), block.group(0).replace(rect.group(0), "", 1))
        print(f"break: one strap of supply pin {supply} removed ({rect.group(0).strip()})")
    else:
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
        if not rect:
            sys.exit(f"break: no rectangle on pin {pin}")
        cut = f"RECT  {rect.group(1)} {rect.group(2)} {rect.group(3)} ;"
        text = text.replace(block.group(0), block.group(0).replace(rect.group(0), cut, 1))
        print(f"break: a rectangle of pin {pin} cut to three numbers ({cut})")
    return text


def break_gds(source, copy, rename, drop):
    # Rename the top cell, or drop one instance of a cell from it
    import klayout.db as db

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    if rename:
        print(f"break: top cell {top.name} renamed {rename}")
        top.name = rename
    if drop:
        dropped = sorted((instance for instance in top.each_inst() if instance.cell.name == drop),
                         key=lambda instance: (-instance.dbbox().top, instance.dbbox().left))
        if not dropped:
            sys.exit(f"break: no instance of {drop} in {top.name}")
        print(f"break: instance of {drop} at {dropped[0].dbbox()} dropped")
        dropped[0].delete()
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(copy, save)


def break_netlist(text, cell):
    # Give the first instance of a cell a master that no library holds
    found = re.search(rf"^(\s*){re.escape(cell)}(\s+)(\S+)(\s*\()", text, re.M)
    if not found:
        sys.exit(f"break: no instance of {cell} in the netlist")
    text = text[:found.start()] + f"{found.group(1)}{cell}_unknown{found.group(2)}{found.group(3)}{found.group(4)}" + text[found.end():]
    print(f"break: instance {found.group(3)} of {cell} now names cell {cell}_unknown")
    return text


def break_spef(text, net):
    # Remove one net's section
    key = re.search(rf"^(\*\d+)\s+{re.escape(net)}\s*$", text, re.M)
    key = key.group(1) if key else net
    section = re.search(rf"^\*D_NET\s+{re.escape(key)}\s.*?^\*END\s*\n\n?", text, re.M | re.S)
    if not section:
        sys.exit(f"break: no section of net {net} in the parasitics")
    print(f"break: section of net {net} ({key}, {section.group(0).count(chr(10))} lines) removed")
    return text.replace(section.group(0), "", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lef", "liberty", "sdc", "outline", "dropin", "gds", "netlist", "spef"])
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--track", type=int, default=116, help="free M7 track to close")
    parser.add_argument("--pin", default="op_valid", help="pin to move, or output to delay")
    parser.add_argument("--supply", default="VDD", help="supply pin to move to M8")
    parser.add_argument("--delay", type=float, default=30.0, help="ps added to the output's delays")
    parser.add_argument("--reference", default="u_intake.head[3]$_DFFE_PP_/CLK", help="register clock pin inside the block")
    parser.add_argument("--excess", type=float, default=0.023, help="um past the north edge for the outline break")
    parser.add_argument("--fault", default="move", choices=["move", "remove", "outline", "supply", "unparsed"],
                        help="change for the drop-in break")
    parser.add_argument("--pitch", type=float, default=0.048, help="track pitch in um for a moved pin")
    parser.add_argument("--rename", help="new name of the GDS top cell")
    parser.add_argument("--drop", help="cell of which one instance is dropped from the GDS top cell")
    parser.add_argument("--cell", default="valu_lane", help="cell whose first instance gets an unknown master")
    parser.add_argument("--net", default="op_ready", help="net whose parasitics are removed")
    args = parser.parse_args()

    if args.kind == "gds":
        break_gds(args.source, args.copy, args.rename, args.drop)
        return
    with open(args.source) as source:
        text = source.read()
    if args.kind == "lef":
        text = break_lef(text, args.track, args.pin, args.supply)
    elif args.kind == "liberty":
        text = break_liberty(text, args.pin, args.delay)
    elif args.kind == "outline":
        text = break_outline(text, args.pin, args.excess)
    elif args.kind == "dropin":
        text = break_dropin(text, args.fault, args.pin, args.supply, args.pitch)
    elif args.kind == "netlist":
        text = break_netlist(text, args.cell)
    elif args.kind == "spef":
        text = break_spef(text, args.net)
    else:
        text = break_sdc(text, args.pin, args.reference)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
