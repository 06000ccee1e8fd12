#!/usr/bin/env python3
"""Broken copies of a layout with spare cells and of its spare record"""

import argparse
import heapq
import re
import sys

CASES = ("removed", "open_input", "moved", "resized", "output_load", "flop_data", "flop_clock", "clock_inverted", "tie_high",
         "cluster_removed")
KINDS = ("grid", "fill", "mouth")


def fail(message):
    sys.exit(f"break_spares: {message}")


def read_lefs(paths):
    # Gather each macro's class, size and pin directions, and the core site width
    macros = {}
    site_width = None
    for path in paths:
        name = pin = None
        in_site = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if name is None and words[0] == "SITE" and len(words) == 2:
                    in_site = True
                elif in_site:
                    if words[0] == "SIZE" and site_width is None:
                        site_width = round(float(words[1]) * 1000)
                    elif words[0] == "END":
                        in_site = False
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        name = None
                    elif words[1] == pin:
                        pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = ""
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE" and pin is None:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
    if site_width is None:
        fail("no core site in the LEFs")
    return macros, site_width


def read_record(path):
    clusters = {}
    spares = []
    with open(path) as record:
        lines = record.readlines()
    for line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "cluster" and len(fields) == 6:
            if fields[4] not in KINDS:
                fail(f"cluster {fields[1]} in {path} is of kind {fields[4]}, not one of {', '.join(KINDS)}")
            clusters[fields[1]] = {"x": float(fields[2]), "y": float(fields[3]), "kind": fields[4]}
        elif fields[0] == "spare" and len(fields) == 9:
            spares.append(dict(zip(("name", "master", "x", "y", "orient", "cluster", "role", "clock"), fields[1:])))
    if not clusters or not spares:
        fail(f"no clusters or spares in {path}")
    counts = ", ".join(f"{sum(cluster['kind'] == kind for cluster in clusters.values())} {kind}" for kind in KINDS)
    print(f"break_spares: {len(clusters)} clusters ({counts}) and {len(spares)} spares in {path}")
    return lines, clusters, spares


class Layout:
    # A DEF as lines, with its components and net statements found

    def __init__(self, path):
        with open(path) as source:
            self.lines = source.readlines()
        self.sections = {}
        for index, line in enumerate(self.lines):
            for name in ("COMPONENTS", "NETS"):
                if line.startswith(name + " "):
                    self.sections[name] = [index, None]
                elif line.startswith("END " + name):
                    self.sections[name][1] = index
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections or self.sections[name][1] is None:
                fail(f"no {name} section in {path}")
        self.components = self.statements("COMPONENTS")
        self.nets = self.statements("NETS")
        self.pin_nets = None

    def statements(self, section):
        # Map each name to the first and last line of its statement
        first, last = self.sections[section]
        found = {}
        start = None
        for index in range(first + 1, last):
            line = self.lines[index]
            if start is None and line.lstrip().startswith("- "):
                start = index
            if start is not None and line.rstrip().endswith(";"):
                found[self.lines[start].split()[1]] = (start, index)
                start = None
        return found

    def text(self, span):
        return "".join(self.lines[span[0]:span[1] + 1])

    def set_text(self, span, text):
        self.lines[span[0]] = text
        for index in range(span[0] + 1, span[1] + 1):
            self.lines[index] = ""

    def pins(self, net):
        # The connections of a net, which stand before its first attribute
        start, end = self.nets[net]
        header = ""
        for index in range(start, end + 1):
            part = re.split(r"(?:^|\s)\+\s", self.lines[index], maxsplit=1)
            header += part[0]
            if len(part) > 1:
                break
        return re.findall(r"\( (\S+) (\S+) \)", header)

    def net_of(self, inst, pin):
        if self.pin_nets is None:
            self.pin_nets = {}
            for net in self.nets:
                for connection in self.pins(net):
                    self.pin_nets[connection] = net
        return self.pin_nets.get((inst, pin))

    def remove_pin(self, inst, pin):
        net = self.net_of(inst, pin)
        if net is None:
            return None
        span = self.nets[net]
        text = self.text(span)
        self.set_text(span, text.replace(f" ( {inst} {pin} )", "", 1))
        del self.pin_nets[(inst, pin)]
        return net

    def add_component(self, text):
        end = self.sections["COMPONENTS"][1]
        self.lines[end] = text + self.lines[end]
        self.count("COMPONENTS", 1)

    def add_net(self, text):
        end = self.sections["NETS"][1]
        self.lines[end] = text + self.lines[end]
        self.count("NETS", 1)

    def add_pin(self, net, inst, pin):
        span = self.nets[net]
        first = self.lines[span[0]]
        self.lines[span[0]] = first.replace(f"- {net}", f"- {net} ( {inst} {pin} )", 1)
        if self.pin_nets is not None:
            self.pin_nets[(inst, pin)] = net

    def master(self, inst):
        return self.lines[self.components[inst][0]].split()[2]

    def count(self, section, step):
        index = self.sections[section][0]
        number = int(self.lines[index].split()[1]) + step
        self.lines[index] = f"{section} {number} ;\n"

    def write(self, path):
        with open(path, "w") as target:
            target.writelines(self.lines)


def spare_of_role(spares, role, layout=None, used=()):
    for spare in spares:
        if spare["role"] == role and spare["name"] not in used and (layout is None or spare["name"] in layout.components):
            return spare
    fail(f"no spare {role} in the record")


def logic_net(layout):
    # Find a signal net with a driver and a load, and no spare on it
    for net, span in layout.nets.items():
        if net.startswith("spare_") or "+ USE SIGNAL" not in layout.text(span):
            continue
        pins = layout.pins(net)
        if len(pins) < 2 or any(inst == "PIN" or inst.startswith("spare_") for inst, _ in pins):
            continue
        return net
    fail("no logic net")


def outputs(macros, master):
    return [pin for pin, direction in macros[master]["pins"].items() if direction == "OUTPUT"]


def inputs(macros, master):
    return [pin for pin, direction in macros[master]["pins"].items() if direction == "INPUT"]


def resized_master(macros, master):
    # Find the next larger drive of the same function with the same pins
    match = re.match(r"(.+?x)(\d+)(p\d+)?(f?)(_.+)$", master)
    if not match:
        return None
    stem, suffix = match.group(1), match.group(5)
    drive = float(match.group(2) + "." + (match.group(3) or "p0")[1:])
    candidates = []
    for other in macros:
        found = re.match(re.escape(stem) + r"(\d+)(p\d+)?(f?)" + re.escape(suffix) + "$", other)
        if not found or other == master or set(macros[other]["pins"]) != set(macros[master]["pins"]):
            continue
        size = float(found.group(1) + "." + (found.group(2) or "p0")[1:])
        if size > drive:
            candidates.append((size, other))
    return min(candidates)[1] if candidates else None


def cells_and_channels(layout, macros):
    # Centres of the standard cells, in um, and the pair channels between facing register SRAMs
    cells = []
    srams = []
    pattern = re.compile(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    for name, span in layout.components.items():
        match = pattern.search(" ".join(layout.text(span).split()))
        if not match:
            continue
        master = match.group(2)
        if master not in macros:
            fail(f"master {master} of {name} is in no LEF given")
        width, height = macros[master]["size"]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / 1000, int(match.group(4)) / 1000
        if master == "fakeram7_64x256":
            srams.append((x, y, x + width, y + height, match.group(5)))
        lef_class = macros[master]["class"]
        if not lef_class.startswith("CORE") or lef_class in ("CORE WELLTAP", "CORE SPACER"):
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP)", master) or name.startswith("spare_"):
            continue
        cells.append((name, x + width / 2, y + height / 2))
    channels = []
    for west in srams:
        if west[4] != "FN":
            continue
        east = [sram for sram in srams if sram[1] == west[1] and sram[0] >= west[2]]
        if east and min(east)[4] == "N":
            channels.append((west[2], west[1], min(east)[0], west[3]))
    return cells, channels


def pick_cluster(layout, macros, clusters, reach, channel_reach):
    # Find the cluster whose loss puts a cell farthest beyond its limit
    cells, channels = cells_and_channels(layout, macros)
    worst = {}
    for name, x, y in cells:
        inside = any(x0 < x < x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels)
        if inside and channel_reach is None:
            continue
        limit = channel_reach if inside else reach
        distances = heapq.nsmallest(2, (
            (abs(x - cluster["x"]) + abs(y - cluster["y"]), cluster_name)
            for cluster_name, cluster in clusters.items()
            if not inside or cluster["kind"] == "mouth"
        ))
        if not distances:
            continue
        second = distances[1][0] if len(distances) > 1 else float("inf")
        excess = second - limit
        nearest = distances[0][1]
        if nearest not in worst or excess > worst[nearest][0]:
            worst[nearest] = (excess, name, second)
    if not worst:
        fail("no cell to judge the clusters by")
    cluster, (excess, cell, distance) = max(worst.items(), key=lambda item: item[1][0])
    if excess <= 0:
        fail(f"no single cluster whose loss puts a cell beyond its limit (best {cluster}, {cell} then {distance:.3f} um away)")
    return cluster, cell, distance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("record_in")
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--def-out")
    parser.add_argument("--record-out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sites", type=int, default=3)
    parser.add_argument("--reach", type=float)
    parser.add_argument("--channel-reach", type=float)
    parser.add_argument("--used", help="list of the spares that metal-only ECOs used, which no case takes")
    arguments = parser.parse_args()
    used = set()
    if arguments.used:
        with open(arguments.used) as listing:
            used = {line.split()[2] for line in listing if line.startswith("used ")}

    macros, site_width = read_lefs(arguments.lef)
    record_lines, clusters, spares = read_record(arguments.record_in)
    layout = Layout(arguments.def_in)
    case = arguments.case

    # Drop one cluster and its spares from the record
    if case == "cluster_removed":
        if not arguments.record_out or arguments.reach is None:
            fail("cluster_removed needs --record-out and --reach")
        cluster, cell, distance = pick_cluster(layout, macros, clusters, arguments.reach, arguments.channel_reach)
        kept = [
            line for line in record_lines
            if not (line.split()[:2] == ["cluster", cluster] or (line.startswith("spare ") and line.split()[6] == cluster))
        ]
        with open(arguments.record_out, "w") as record:
            record.writelines(kept)
        print(f"break_spares: removed {clusters[cluster]['kind']} cluster {cluster} from the record, which leaves {cell} {distance:.3f} um "
              f"from the next cluster, written to {arguments.record_out}")
        return

    if not arguments.def_out:
        fail(f"{case} needs --def-out")
    if case == "tie_high" and not arguments.record_out:
        fail("tie_high needs --record-out")
    gate = spare_of_role(spares, "gate", layout, used)
    flop = spare_of_role(spares, "flop", layout) if case in ("flop_data", "flop_clock", "clock_inverted") else None

    # Remove a gate with its connections
    if case == "removed":
        for pin in macros[layout.master(gate["name"])]["pins"]:
            layout.remove_pin(gate["name"], pin)
        start, end = layout.components[gate["name"]]
        for index in range(start, end + 1):
            layout.lines[index] = ""
        layout.count("COMPONENTS", -1)
        change = f"removed {gate['name']}"

    # Open a gate input
    elif case == "open_input":
        pin = inputs(macros, gate["master"])[0]
        net = layout.remove_pin(gate["name"], pin)
        if net is None:
            fail(f"{gate['name']}/{pin} is on no net")
        change = f"took {gate['name']}/{pin} off {net}"

    # Move a gate by a few sites
    elif case == "moved":
        span = layout.components[gate["name"]]
        text = layout.text(span)
        match = re.search(r"\( (-?\d+) (-?\d+) \)", text)
        x = int(match.group(1)) + arguments.sites * site_width
        layout.set_text(span, text[:match.start()] + f"( {x} {match.group(2)} )" + text[match.end():])
        change = f"moved {gate['name']} by {arguments.sites} sites to x {x}"

    # Give a gate the next larger drive of its function
    elif case == "resized":
        for spare in spares:
            if spare["role"] != "gate" or spare["name"] not in layout.components or spare["name"] in used:
                continue
            larger = resized_master(macros, spare["master"])
            if larger:
                break
        else:
            fail("no spare gate with a larger drive in the LEFs")
        span = layout.components[spare["name"]]
        text = layout.text(span)
        layout.set_text(span, text.replace(f"- {spare['name']} {spare['master']} ", f"- {spare['name']} {larger} ", 1))
        change = f"resized {spare['name']} from {spare['master']} to {larger}"

    # Put a gate output on a logic net
    elif case == "output_load":
        pin = outputs(macros, gate["master"])[0]
        layout.remove_pin(gate["name"], pin)
        net = logic_net(layout)
        layout.add_pin(net, gate["name"], pin)
        change = f"put {gate['name']}/{pin} on logic net {net}"

    # Clock a flop through an added inverter on its clock net
    elif case == "clock_inverted":
        inverter = "broken_clock_inverter"
        net = layout.remove_pin(flop["name"], "CLK")
        if net is None:
            fail(f"{flop['name']}/CLK is on no net")
        master = "INVx2_ASAP7_75t_R"
        if master not in macros:
            fail(f"no {master} in the LEFs")
        layout.add_component(f"    - {inverter} {master} + PLACED ( {flop['x']} {flop['y']} ) {flop['orient']} ;\n")
        layout.add_pin(net, inverter, "A")
        layout.add_net(f"    - {inverter}_out ( {inverter} Y ) ( {flop['name']} CLK ) + USE CLOCK ;\n")
        change = f"put {flop['name']}/CLK behind {inverter} ({master}) on {net}"

    # Make one cluster's tie a TIEHI, in the layout and in the record
    elif case == "tie_high":
        tie = spare_of_role(spares, "tie", layout)
        high = tie["master"].replace("TIELO", "TIEHI", 1)
        if high == tie["master"] or high not in macros:
            fail(f"no TIEHI twin of {tie['master']} in the LEFs")
        low_pin, high_pin = outputs(macros, tie["master"])[0], outputs(macros, high)[0]
        net = layout.remove_pin(tie["name"], low_pin)
        if net is None:
            fail(f"{tie['name']}/{low_pin} is on no net")
        layout.add_pin(net, tie["name"], high_pin)
        span = layout.components[tie["name"]]
        text = layout.text(span)
        layout.set_text(span, text.replace(f"- {tie['name']} {tie['master']} ", f"- {tie['name']} {high} ", 1))
        with open(arguments.record_out, "w") as record:
            record.writelines(
                line.replace(f" {tie['master']} ", f" {high} ", 1) if line.split()[:2] == ["spare", tie["name"]] else line
                for line in record_lines
            )
        change = f"made {tie['name']} of cluster {tie['cluster']} a {high} driving {net} from {high_pin}, also in {arguments.record_out}"

    # Move a flop's data or clock pin onto a logic net
    else:
        pin = "D" if case == "flop_data" else "CLK"
        old = layout.remove_pin(flop["name"], pin)
        net = logic_net(layout)
        layout.add_pin(net, flop["name"], pin)
        change = f"moved {flop['name']}/{pin} from {old} to logic net {net}"

    layout.write(arguments.def_out)
    print(f"break_spares: {change}, written to {arguments.def_out}")


if __name__ == "__main__":
    main()
