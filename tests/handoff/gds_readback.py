#!/usr/bin/env python3
"""Hand-off GDS read back"""

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Transformation codes of KLayout for the placement orientations
ORIENTATIONS = {"R0": 0, "R90": 1, "R180": 2, "R270": 3, "MX": 4, "MY": 6}

failures = 0


def result(ok, what, detail=""):
    global failures
    if ok:
        print(f"gds: {what}: ok")
    else:
        print(f"gds: {what}: FAILED {detail}".rstrip())
        failures += 1


def stop(message):
    print(f"gds: {message}")
    print("gds: FAIL")
    sys.exit(1)


# Read the outline of one macro from its LEF, as a box in microns
def lef_outline(path, name):
    if not os.path.isfile(path):
        stop(f"no abstract {path}, so nothing can be checked")
    text = open(path).read()
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        stop(f"no MACRO {name} with a SIZE in {path}")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.M)
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    return db.DBox(left, bottom, left + float(size.group(1)), bottom + float(size.group(2)))


# Read the macro placements of the floorplan report
def placements(path):
    if not os.path.isfile(path):
        stop(f"no floorplan report {path}, so the placements can't be checked")
    found = {}
    die = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die_um" and len(fields) == 3:
            die = db.DBox(0, 0, float(fields[1]), float(fields[2]))
        elif fields[0] == "spine_um":
            continue
        elif len(fields) == 7 and fields[2] in ORIENTATIONS:
            found[fields[0]] = (fields[1], fields[2], db.DBox(*[float(value) for value in fields[3:]]))
        else:
            stop(f"line not understood in {path}: {line.strip()}")
    if die is None or not found:
        stop(f"no die or no macros in {path}")
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="abstract of the top")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile")
    parser.add_argument("--placements", required=True, help="floorplan report with the macro placements")
    parser.add_argument("--top", default="valu")
    parser.add_argument("--tile", default="valu_lane")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--memories", default="fakeram7_64x256=8,fakeram_256x128=1",
                        help="abstract-only memory masters and their counts")
    args = parser.parse_args()
    memories = {name: int(count) for name, count in (item.split("=") for item in args.memories.split(","))}

    # Read the layout
    if not os.path.isfile(args.gds):
        stop(f"no layout {args.gds}, so nothing can be checked")
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    print(f"gds: read {args.gds} in {time.time() - start:.1f} s, {layout.cells()} cells, database unit {layout.dbu} um")
    outline = lef_outline(args.lef, args.top)
    tile_outline = lef_outline(args.tile_lef, args.tile)
    die, placed = placements(args.placements)
    print(f"gds: expected placements from {args.placements}, which is outside the hand-off set "
          f"(written {time.strftime('%Y-%m-%d %H:%M', time.gmtime(os.path.getmtime(args.placements)))} UTC)")

    # Check the top cell and its box
    tops = layout.top_cells()
    names = " ".join(cell.name for cell in tops)
    result(len(tops) == 1 and tops[0].name == args.top, f"exactly one top cell, named {args.top}",
           f"({len(tops)} top cell{'s' if len(tops) != 1 else ''}: {names})")
    top = layout.cell(args.top) or (tops[0] if len(tops) == 1 else None)
    if top is None:
        stop("no top cell to check further")
    result(die == outline, f"die of the floorplan report equal to the LEF SIZE of {args.top}",
           f"(report {die}, LEF {outline})")
    box = top.bbox()
    expected = outline.to_itype(layout.dbu)
    print(f"gds: {top.name} box {top.dbbox()}, LEF outline {outline}")
    offsets = {"west": expected.left - box.left, "south": expected.bottom - box.bottom,
               "east": box.right - expected.right, "north": box.top - expected.top}
    differences = ", ".join(f"{side} edge {value * layout.dbu * 1000:+.1f} nm" for side, value in offsets.items() if value)
    result(box == expected, f"box of {top.name} equal to the LEF SIZE of {args.top}",
           f"(layout {top.dbbox()}: {differences}, + meaning past the LEF box)")

    # Check the tile cell
    tile = layout.cell(args.tile)
    if tile is None:
        stop(f"no cell {args.tile} in the layout")
    result(tile.bbox() == tile_outline.to_itype(layout.dbu), f"box of {args.tile} equal to its LEF SIZE",
           f"(layout {tile.dbbox()}, LEF {tile_outline})")
    parents = [layout.cell(index).name for index in tile.each_parent_cell()]
    result(parents == [top.name], f"{args.tile} placed in {top.name} only", f"(parents: {' '.join(parents)})")

    # Match every macro instance with its placement
    # The GDS merge keeps each DEF instance name as property 1. An instance
    # without it is matched by its box.
    def unplaced(master, orientation, box):
        # The memories are empty cells, so their outline before placement is
        # taken from the report's box, turned back for a rotated orientation.
        if master == args.tile:
            return tile_outline
        if ORIENTATIONS[orientation] % 2:
            return db.DBox(0, 0, box.height(), box.width())
        return db.DBox(0, 0, box.width(), box.height())

    instances = {}
    unnamed = []
    arrays = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name != args.tile and name not in memories:
            continue
        if instance.is_regular_array():
            arrays += 1
        label = instance.property(1)
        if label is None:
            unnamed.append(instance)
        else:
            instances[str(label)] = instance
    result(arrays == 0, "no macro placed as an array", f"({arrays})")
    for instance in unnamed:
        label = f"{instance.cell.name} at {instance.dbbox()}"
        for name, (master, orientation, box) in placed.items():
            if name not in instances and master == instance.cell.name and \
                    instance.dcplx_trans * unplaced(master, orientation, box) == box:
                label = name
                break
        instances[label] = instance
    if unnamed:
        print(f"gds: {len(unnamed)} macro instances carry no name and were matched by their box")

    faults = []
    for name, (master, orientation, box) in sorted(placed.items()):
        instance = instances.get(name)
        if instance is None:
            faults.append(f"{name} ({master}) missing")
            continue
        if instance.cell.name != master:
            faults.append(f"{name} is {instance.cell.name}, not {master}")
            continue
        where = instance.dcplx_trans * unplaced(master, orientation, box)
        code = instance.trans.rot
        if code != ORIENTATIONS[orientation] or where != box:
            turned = next((key for key, value in ORIENTATIONS.items() if value == code), str(code))
            faults.append(f"{name} at {where} {turned}, not {box} {orientation}")
    extra = sorted(set(instances) - set(placed))
    for name in extra:
        faults.append(f"{name} ({instances[name].cell.name}) at {instances[name].dbbox()} not in the floorplan report")
    print(f"gds: {len(instances)} macro instances in {top.name}, {len(placed)} placements in the report")
    for fault in faults[:12]:
        print(f"gds:   {fault}")

    # Count the tiles and memories
    counts = {}
    for instance in instances.values():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    tiles = counts.get(args.tile, 0)
    missing_tiles = [fault for fault in faults if fault.endswith(f"({args.tile}) missing")]
    result(tiles == args.tiles, f"{args.tile} placed exactly {args.tiles} times", f"({tiles}; {', '.join(missing_tiles)})")
    for master, count in memories.items():
        result(counts.get(master, 0) == count, f"{master} placed exactly {count} time{'s' if count != 1 else ''}", f"({counts.get(master, 0)})")
    result(not faults, "every macro at its floorplan location and orientation",
           f"({len(faults)}: {'; '.join(faults[:4])})")

    # Check the tiles against the die and each other
    tile_boxes = sorted((instance.dbbox(), name) for name, instance in instances.items() if instance.cell.name == args.tile)
    outside = [name for box, name in tile_boxes if not outline.contains(box.p1) or not outline.contains(box.p2)]
    result(not outside, f"every {args.tile} inside the die", f"({' '.join(outside)})")
    overlaps = [f"{first[1]} and {second[1]}" for index, first in enumerate(tile_boxes) for second in tile_boxes[index + 1:]
                if (first[0] & second[0]).area() > 0]
    result(not overlaps, f"no two {args.tile} overlapping", f"({', '.join(overlaps)})")

    # Find the cells without layout
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    black_boxes = [name for name in empty if name in memories]
    others = [name for name in empty if name not in memories]
    if black_boxes:
        print(f"gds: {' and '.join(black_boxes)} have no layout: they are the kit's abstract-only memories, "
              f"placed as empty cells (black boxes)")
    result(not others, "no other cell without layout", f"({len(others)}: {' '.join(others[:10])})")

    if failures:
        print(f"gds: {failures} item(s) failed")
        print("gds: FAIL")
        return 1
    print("gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
