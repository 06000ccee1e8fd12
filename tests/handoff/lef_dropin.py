#!/usr/bin/env python3
"""Abstract against the one it replaces"""

import argparse
import sys
from decimal import Decimal, InvalidOperation

PREFIX = "dropin"
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                     "USEMINSPACING", "CLEARANCEMEASURE"}
MACRO_STATEMENTS = {"CLASS", "SYMMETRY", "SITE", "PROPERTY"}
PIN_STATEMENTS = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}


class Unparsed(Exception):
    pass


# Read the numbers of one statement, as exact decimals
def decimals(fields, path, number, line):
    try:
        return [Decimal(field) for field in fields]
    except InvalidOperation:
        raise Unparsed(f"{path} line {number}: {line.strip()}")


# Read the one macro of an abstract: name, outline and pins with their ports
# Every line must be a statement that the abstract writer puts there, each on
# a line of its own. A pin port may hold rectangles alone, since the
# comparison is by rectangle.
def read_abstract(path):
    macro = None
    state = "top"
    pin = None
    with open(path) as source:
        lines = source.readlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[-1] == ";":
            words = words[:-1]
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        elif words[0] not in {"UNITS", "MACRO", "PIN", "PORT", "OBS", "END"} or len(words) > 2:
            raise Unparsed(f"{path} line {number}: {line.strip()}")
        head = words[0]
        problem = Unparsed(f"{path} line {number}: {line.strip()}")

        if state == "top":
            if head in HEADER_STATEMENTS:
                continue
            if head == "UNITS" and len(words) == 1:
                state = "units"
            elif head == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise Unparsed(f"{path} line {number}: a second macro, {words[1]}")
                macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "foreign": None,
                         "pins": {}}
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise problem
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif head not in {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE",
                              "FREQUENCY"}:
                raise problem
        elif state == "macro":
            if head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = tuple(decimals([words[1], words[3]], path, number, line))
            elif head == "ORIGIN" and len(words) == 3:
                macro["origin"] = tuple(decimals(words[1:], path, number, line))
            elif head == "FOREIGN" and len(words) in {2, 4, 5}:
                macro["foreign"] = (words[1],) + tuple(decimals(words[2:4], path, number, line)) + tuple(words[4:])
            elif head in MACRO_STATEMENTS:
                pass
            elif head == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise Unparsed(f"{path} line {number}: pin {words[1]} a second time")
                pin = {"direction": None, "use": None, "ports": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise problem
        elif state == "pin":
            if head == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif head == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif head in PIN_STATEMENTS or head.startswith("ANTENNA"):
                pass
            elif words == ["PORT"]:
                pin["ports"].append([])
                layer = None
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                raise problem
        elif state == "port":
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and layer is not None:
                fields = words[1:]
                if fields[:1] == ["MASK"]:
                    fields = fields[2:]
                values = decimals(fields, path, number, line)
                if len(values) != 4:
                    raise problem
                box = (min(values[0], values[2]), min(values[1], values[3]),
                       max(values[0], values[2]), max(values[1], values[3]))
                pin["ports"][-1].append((layer, box))
            elif words == ["END"]:
                state = "pin"
            else:
                raise problem
        elif state == "obs":
            if head in {"LAYER", "RECT", "POLYGON", "WIDTH"}:
                pass
            elif words == ["END"]:
                state = "macro"
            else:
                raise problem
        else:
            raise Unparsed(f"{path} line {number}: text after END LIBRARY")

    if macro is None:
        raise Unparsed(f"{path}: no macro")
    if state not in {"top", "done"}:
        raise Unparsed(f"{path}: file ends inside a {state} section")
    if macro["size"] is None:
        raise Unparsed(f"{path}: macro {macro['name']} has no SIZE")
    for name, pin in macro["pins"].items():
        if not any(pin["ports"]):
            raise Unparsed(f"{path}: pin {name} has no rectangle")
    return macro


def number_text(value):
    return format(value.normalize(), "f")


def box_text(layer, box):
    return f"{layer} {' '.join(number_text(value) for value in box)}"


# Ports of a pin in an order that doesn't depend on the writer's
def port_key(pin):
    return sorted(tuple(sorted(port)) for port in pin["ports"])


def outline_text(macro):
    foreign = macro["foreign"]
    foreign_text = "none" if foreign is None else " ".join(
        number_text(item) if isinstance(item, Decimal) else item for item in foreign)
    return (f"MACRO {macro['name']}, SIZE {number_text(macro['size'][0])} BY {number_text(macro['size'][1])}, "
            f"ORIGIN {' '.join(number_text(value) for value in macro['origin'])}, FOREIGN {foreign_text}")


def report(item, problems, details=()):
    if problems:
        shown = ", ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
        print(f"{PREFIX}: {item}: FAILED ({len(problems)}: {shown})")
        for line in list(details)[:10]:
            print(f"{PREFIX}:   {line}")
        return 1
    print(f"{PREFIX}: {item}: ok")
    return 0


# Differences between the ports of two pins, as short lines
def shape_differences(name, old, new):
    old_shapes = sorted(shape for port in old["ports"] for shape in port)
    new_shapes = sorted(shape for port in new["ports"] for shape in port)
    lines = []
    for shape in old_shapes:
        if shape not in new_shapes:
            lines.append(f"{name}: {box_text(*shape)} only in the reference")
    for shape in new_shapes:
        if shape not in old_shapes:
            lines.append(f"{name}: {box_text(*shape)} only in the new abstract")
    if not lines:
        lines.append(f"{name}: the same rectangles, grouped into other ports "
                     f"({len(old['ports'])} in the reference, {len(new['ports'])} in the new abstract)")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="new abstract")
    parser.add_argument("--reference", required=True, help="abstract that the new one replaces")
    args = parser.parse_args()

    # Read both abstracts
    print(f"{PREFIX}: {args.lef} against {args.reference}")
    abstracts = {}
    errors = []
    for role, path in (("reference", args.reference), ("new", args.lef)):
        try:
            abstracts[role] = read_abstract(path)
        except (Unparsed, OSError, UnicodeDecodeError) as error:
            errors.append(str(error))
    if errors:
        print(f"{PREFIX}: both abstracts read: FAILED ({'; '.join(errors)})")
        print(f"{PREFIX}: FAIL")
        return 1
    print(f"{PREFIX}: both abstracts read: ok")
    reference, new = abstracts["reference"], abstracts["new"]
    for role, macro in (("reference", reference), ("new", new)):
        supplies = [name for name, pin in macro["pins"].items() if pin["use"] in {"POWER", "GROUND"}]
        shapes = sum(len(port) for pin in macro["pins"].values() for port in pin["ports"])
        print(f"{PREFIX}: {role}: {outline_text(macro)}, {len(macro['pins'])} pins with {shapes} rectangles, "
              f"supply pins {' '.join(sorted(supplies)) or 'none'}")
    failures = 0

    # Compare the outlines
    problems = []
    for label, key in (("macro name", "name"), ("SIZE", "size"), ("ORIGIN", "origin"), ("FOREIGN", "foreign")):
        if reference[key] != new[key]:
            problems.append(label)
    details = [f"reference {outline_text(reference)}", f"new {outline_text(new)}"] if problems else []
    failures += report("same macro and outline (SIZE, ORIGIN, FOREIGN)", problems, details)

    # Compare the pin lists
    missing = sorted(set(reference["pins"]) - set(new["pins"]))
    added = sorted(set(new["pins"]) - set(reference["pins"]))
    failures += report("every pin of the reference present", missing)
    failures += report("no pin beyond the reference's", added)
    common = sorted(set(reference["pins"]) & set(new["pins"]))

    # Compare each pin's direction and use
    problems = []
    details = []
    for name in common:
        old, now = reference["pins"][name], new["pins"][name]
        if (old["direction"], old["use"]) != (now["direction"], now["use"]):
            problems.append(name)
            details.append(f"{name}: {old['direction']} {old['use']} in the reference, "
                           f"{now['direction']} {now['use']} in the new abstract")
    failures += report("same direction and use on every pin", problems, details)

    # Compare each pin's layers and rectangles, signal and supply pins apart
    for kind, uses in (("signal", None), ("supply", {"POWER", "GROUND"})):
        problems = []
        details = []
        compared = 0
        for name in common:
            old, now = reference["pins"][name], new["pins"][name]
            supply = old["use"] in {"POWER", "GROUND"}
            if supply != (uses is not None):
                continue
            compared += 1
            if port_key(old) != port_key(now):
                problems.append(name)
                details += shape_differences(name, old, now)
        print(f"{PREFIX}: {compared} {kind} pins compared")
        if kind == "supply" and compared == 0:
            problems.append("no supply pin in the reference")
        failures += report(f"same layers and rectangles on every {kind} pin", problems, details)

    if failures:
        print(f"{PREFIX}: {failures} item(s) failed")
        print(f"{PREFIX}: FAIL")
        return 1
    print(f"{PREFIX}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
