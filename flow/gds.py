import glob
import os
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# the platform's layer map, pins on datatype 251 and labels on 2
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config

# every LEF by its full path, so that nothing depends on the folder of the DEF
lef_dir = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_128x64.lef")]
config.read_lef_with_def = False

# cells from the kit's GDS, and the SRAM, which has no GDS in the kit, as its LEF abstract
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    sys.exit("GDS FAIL: %d top cells in %s" % (len(tops), def_file))
top = tops[0]

kit_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

# via cells of the DEF are not checked, only the masters of the LEF files
masters = set()
for path in config.lef_files:
    for line in open(path):
        if line.startswith("MACRO "):
            masters.add(line.split()[1])

empty = []
abstract = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name not in masters:
        continue
    if cell.name in kit_cells:
        if cell.is_empty():
            empty.append(cell.name)
    else:
        abstract.append(cell.name)
if empty:
    sys.exit("GDS FAIL: kit cells without layout: %s" % " ".join(sorted(empty)))
for name in abstract:
    if not name.startswith("fakeram7_"):
        sys.exit("GDS FAIL: %s has no layout in the kit's GDS" % name)

layout.write(gds_file)
print("wrote %s: top %s, LEF abstract for %s" % (gds_file, top.name, " ".join(sorted(abstract)) or "none"))
