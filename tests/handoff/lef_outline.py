#!/usr/bin/env python3
"""Shapes of a LEF abstract against its outline"""

import argparse
import re
import sys
from decimal import Decimal

GEOMETRY_SKIPPED = {"WIDTH", "CLASS", "EXCEPTPGNET"}
PIN_SKIPPED = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "MUSTJOIN", "PROPERTY"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
TOP_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
               "USEMINSPACING", "CLEARANCEMEASURE", "FIXEDMASK"}
TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "LAYER", "SITE", "VIARULE", "NONDEFAULTRULE", "SPACING"}


class Unparsed(Exception):
    pass


# Split a LEF file into words, keeping quoted strings whole and dropping comments
def words(path):
    found = []
    for line in open(path):
        found += re.findall(r'"[^"]*"|#.*|;|[^\s;"#]+', line)
    return [word for word in found if not word.startswith("#")]


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = words(path)
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise Unparsed(f"{self.path}: file ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self):
        found = []
        while (word := self.next()) != ";":
            found.append(word)
        return found

    def skip_block(self, name):
        while True:
            if self.next() == "END" and self.at < len(self.words) and self.words[self.at] == name:
                self.at += 1
                return


# Read one PORT, OBS or VIA body up to its END, as shapes of (layer, box, text)
def geometry(reader, vias, end_name=None):
    shapes = []
    layer = None
    width = Decimal(0)
    while True:
        word = reader.next()
        if word == "END":
            if end_name is not None:
                name = reader.next()
                if name != end_name:
                    raise Unparsed(f"{reader.path}: END {name} inside {end_name}")
            return shapes
        fields = reader.statement()
        if word == "LAYER":
            layer = fields[0]
            width = Decimal(0)
            continue
        if word == "WIDTH":
            width = Decimal(fields[0])
            continue
        if word in GEOMETRY_SKIPPED or (end_name is not None and word in {"RESISTANCE", "PROPERTY"}):
            continue
        text = " ".join([word] + fields)
        if fields[:1] == ["MASK"]:
            fields = fields[2:]
        if "ITERATE" in fields or (layer is None and word != "VIA"):
            raise Unparsed(f"{reader.path}: {text}")
        try:
            numbers = [Decimal(field) for field in fields if field not in {"(", ")"}] if word != "VIA" else []
        except ArithmeticError:
            raise Unparsed(f"{reader.path}: {text}")
        if word == "RECT" and len(numbers) == 4:
            x = sorted(numbers[0::2])
            y = sorted(numbers[1::2])
            shapes.append((layer, (x[0], y[0], x[1], y[1]), text))
        elif word == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
            shapes.append((layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])), text))
        elif word == "PATH" and len(numbers) >= 2 and len(numbers) % 2 == 0:
            half = width / 2
            shapes.append((layer, (min(numbers[0::2]) - half, min(numbers[1::2]) - half,
                                   max(numbers[0::2]) + half, max(numbers[1::2]) + half), text))
        elif word == "VIA" and len(fields) >= 3:
            point = [Decimal(field) for field in fields[:-1] if field not in {"(", ")"}]
            name = fields[-1]
            if name not in vias:
                raise Unparsed(f"{reader.path}: {text}, via {name} not defined")
            for via_layer, box, _ in vias[name]:
                shapes.append((via_layer, (box[0] + point[0], box[1] + point[1], box[2] + point[0], box[3] + point[1]),
                               f"{text} ({via_layer})"))
        else:
            raise Unparsed(f"{reader.path}: {text}")


# Read the macros and the fixed vias of a LEF file
def read_lef(path, vias):
    reader = Reader(path)
    macros = {}
    while reader.at < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name, vias)
        elif word == "VIA":
            name = reader.next()
            if reader.words[reader.at].upper() == "DEFAULT":
                reader.next()
            vias[name] = geometry(reader, vias, name)
        elif word in TOP_BLOCKS:
            name = reader.next() if word not in {"UNITS", "PROPERTYDEFINITIONS", "SPACING"} else word
            reader.skip_block(name)
        elif word == "BEGINEXT":
            while reader.next() != "ENDEXT":
                pass
        elif word == "END":
            if reader.next() != "LIBRARY":
                raise Unparsed(f"{path}: END at the top level")
        elif word in TOP_SKIPPED:
            reader.statement()
        else:
            raise Unparsed(f"{path}: {word} at the top level")
    return macros


def read_macro(reader, name, vias):
    macro = {"origin": (Decimal(0), Decimal(0)), "size": None, "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise Unparsed(f"{reader.path}: END inside MACRO {name}")
            return macro
        if word == "ORIGIN":
            fields = [field for field in reader.statement() if field not in {"(", ")"}]
            macro["origin"] = (Decimal(fields[0]), Decimal(fields[1]))
        elif word == "SIZE":
            fields = reader.statement()
            macro["size"] = (Decimal(fields[0]), Decimal(fields[2]))
        elif word == "PIN":
            pin = reader.next()
            while True:
                word = reader.next()
                if word == "END":
                    if reader.next() != pin:
                        raise Unparsed(f"{reader.path}: END inside PIN {pin}")
                    break
                if word == "PORT":
                    macro["shapes"] += [(f"PIN {pin}",) + shape for shape in geometry(reader, vias)]
                elif word in PIN_SKIPPED or word.startswith("ANTENNA"):
                    reader.statement()
                else:
                    raise Unparsed(f"{reader.path}: {word} in PIN {pin}")
        elif word == "OBS":
            macro["shapes"] += [("OBS",) + shape for shape in geometry(reader, vias)]
        elif word == "DENSITY":
            while reader.next() != "END":
                pass
        elif word in MACRO_SKIPPED:
            reader.statement()
        else:
            raise Unparsed(f"{reader.path}: {word} in MACRO {name}")


def nm(value):
    return f"{value * 1000:.1f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--tech", help="technology LEF with the vias that the abstract may place")
    args = parser.parse_args()
    prefix = "lef"

    # Read the abstract and the kit's vias
    print(f"{prefix}: outline of {args.lef}")
    vias = {}
    try:
        if args.tech:
            read_lef(args.tech, vias)
        macros = read_lef(args.lef, vias)
    except (Unparsed, OSError, IndexError, ArithmeticError) as error:
        print(f"{prefix}: abstract read: FAILED ({error})")
        print(f"{prefix}: FAIL")
        return 1
    failures = 0
    if not macros:
        print(f"{prefix}: a macro in the abstract: FAILED (none)")
        failures += 1

    # Check every shape of each macro against its SIZE box
    for name, macro in macros.items():
        if macro["size"] is None:
            print(f"{prefix}: SIZE of {name}: FAILED (none)")
            failures += 1
            continue
        width, height = macro["size"]
        left, bottom = -macro["origin"][0], -macro["origin"][1]
        right, top = left + width, bottom + height
        layers = sorted({shape[1] for shape in macro["shapes"]})
        print(f"{prefix}: {name}: SIZE {width} x {height} um, box ({left}, {bottom}) to ({right}, {top}), "
              f"{len(macro['shapes'])} shapes on {' '.join(layers)}")
        groups = {}
        outside = []
        for owner, layer, box, text in macro["shapes"]:
            excess = {"west": left - box[0], "south": bottom - box[1], "east": box[2] - right, "north": box[3] - top}
            sides = {side: value for side, value in excess.items() if value > 0}
            if not sides:
                continue
            outside.append((owner, layer, text, sides))
            for side, value in sides.items():
                key = (owner.startswith("OBS"), owner, side)
                shape_layers, count, most = groups.get(key, (set(), 0, Decimal(0)))
                groups[key] = (shape_layers | {layer}, count + 1, max(most, value))
        if outside:
            summary = [f"{owner} on {' '.join(sorted(shape_layers))}, {count} shape{'s' if count > 1 else ''} "
                       f"up to {nm(most)} nm past the {side} edge"
                       for (_, owner, side), (shape_layers, count, most) in sorted(groups.items())]
            more = f", and {len(summary) - 8} more groups" if len(summary) > 8 else ""
            print(f"{prefix}: every shape of {name} inside its SIZE box: FAILED ({len(outside)} shape{'s' if len(outside) > 1 else ''}: "
                  f"{'; '.join(summary[:8])}{more})")
            for owner, layer, text, sides in outside[:10]:
                past = ", ".join(f"{nm(value)} nm past the {side} edge" for side, value in sides.items())
                print(f"{prefix}:   {owner} {layer} {text}: {past}")
            failures += 1
        else:
            print(f"{prefix}: every shape of {name} inside its SIZE box: ok")

    if failures:
        print(f"{prefix}: {failures} item(s) failed")
        print(f"{prefix}: FAIL")
        return 1
    print(f"{prefix}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
