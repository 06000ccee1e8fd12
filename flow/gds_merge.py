# Tile GDS from the final DEF

import os
import sys

import klayout.db as db

design = os.environ["DESIGN_NAME"]
results = os.environ["RESULTS_DIR"]
def_file = f"{results}/8_final.def"
gds_file = f"{results}/8_final.gds"
cell_gds = os.environ["SC_GDS"].split()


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
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEF"].split()
lefdef.read_lef_with_def = False

# Draw each cell from the kit's GDS, never from its LEF abstract
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

print(f"GDS merge: reading {def_file}")
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != design:
    stop(f"the top cell is {top.name if top else 'missing'}, not {design}")

# Stop on a placed cell that no GDS file draws
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    stop(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")

print(f"GDS merge: {len(list(top.each_child_cell()))} cells, writing {gds_file}")
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
