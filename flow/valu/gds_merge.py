# Top GDS from the final DEF

import os
import re
import sys

import klayout.db as db

results = os.environ["VALU_RESULTS"]
def_file = f"{results}/8_final.def"
gds_file = f"{results}/8_final.gds"
sram_masters = {"fakeram7_64x256", "fakeram_256x128"}


# Stop with an error
# KLayout exits with status 0 on sys.exit with a message, so the status is given apart.
def stop(message):
    print(f"GDS merge: {message}", file=sys.stderr)
    sys.exit(1)


# Take the layer map from the platform's technology, with the LEF files given in full
# The technology's own LEF paths count from the DEF's folder, and a DEF read from elsewhere would lose its vias with only a warning.
technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split() + os.environ["SRAM_LEF"].split() + [os.environ["LANE_LEF"]]
lefdef.read_lef_with_def = False

# Draw the cells from the kit's GDS, never from a LEF abstract
# The kit ships no layout for the SRAMs, so they stay empty cells, black boxes to the checks, as in the kit's own flow.
lefdef.macro_layout_files = os.environ["SC_GDS"].split()
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

print(f"GDS merge: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "valu":
    stop(f"the top cell is {top.name if top else 'missing'}, not valu")

# Read the tile's own GDS into its cell
# A cell of the same name is overwritten, so the tile fills its empty cell and its kit cells replace the same kit cells.
tile_options = db.LoadLayoutOptions()
tile_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
print(f"GDS merge: reading the tile from {os.environ['LANE_GDS']}")
layout.read(os.environ["LANE_GDS"], tile_options)

# Place the flipped tiles again
# The reader mirrors an instance about its cell's own box, which the tile's cell lacked while empty, so each flipped tile landed below the die. Each is moved so that its LEF outline, turned as the DEF says, starts at the DEF location again.
lane_lef = open(os.environ["LANE_LEF"]).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lane_lef, re.M)
if size is None:
    stop("no SIZE in the tile's LEF")
moved = 0
for instance in top.each_inst():
    if instance.cell.name != "valu_lane":
        continue
    trans = instance.dcplx_trans
    outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2))).transformed(db.DCplxTrans(1, trans.angle, trans.is_mirror(), 0, 0))
    if outline.p1 != db.DPoint(0, 0):
        instance.dcplx_trans = db.DCplxTrans(1, trans.angle, trans.is_mirror(), trans.disp.x - outline.left, trans.disp.y - outline.bottom)
        moved += 1
print(f"GDS merge: {moved} flipped tiles placed on their DEF outline")

# Stop on a placed cell that no GDS file draws, but for the SRAMs
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()} - sram_masters)
if empty:
    stop(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
lane = layout.cell("valu_lane")
if lane is None or lane.is_empty():
    stop("the tile has no layout")

# Stop on any shape outside the die
# A parent places the block by its outline, so nothing may reach past it.
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", open(def_file).read(), re.M)
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", open(def_file).read(), re.M)
if die is None or units is None:
    stop("no DIEAREA or UNITS in the DEF")
die_box = db.DBox(*[int(value) / int(units.group(1)) for value in die.groups()])
if not die_box.contains(top.dbbox().p1) or not die_box.contains(top.dbbox().p2):
    stop(f"the layout's box {top.dbbox()} reaches past the die {die_box}")
print(f"GDS merge: the layout's box {top.dbbox()} lies inside the die {die_box}")

print(f"GDS merge: {len(list(top.each_child_cell()))} cells, writing {gds_file}")
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
