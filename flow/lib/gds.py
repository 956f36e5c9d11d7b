# ======================================================================
# gds.py  GDS of a routed DEF merged with the cell layouts
# ======================================================================
#
# klayout -zz -r flow/lib/gds.py -rd def_file=D -rd gds_file=G \
#   -rd tech_file=LYT -rd lef_files="L1 L2" -rd cell_gds="C1 C2"

import os
import sys

import pya

def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lef_files = [os.path.abspath(path) for path in lef_files.split()]
cell_gds = [os.path.abspath(path) for path in cell_gds.split()]

technology = pya.Technology()
technology.load(os.path.abspath(tech_file))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = os.path.join(technology.base_path(), "sg13g2.map")

# ----------------------------------------------------------------------
# Routed design
# ----------------------------------------------------------------------
# Relative paths in the technology count from the DEF's folder, and a
# DEF read from elsewhere loses its vias with only a warning.
os.chdir(os.path.dirname(def_file))
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
# The LEF abstracts of the cells are cleared and filled from the cell
# GDS, whose other cells are then pruned.
used = {layout.cell(index).name for index in top.called_cells()}
placed = {name for name in used if not name.startswith("VIA_")}
for name in placed:
    layout.cell(name).clear()

for path in cell_gds:
    layout.read(path)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    # KLayout ends a script that calls sys.exit with code 0, so an
    # exception is raised to fail the make recipe.
    raise RuntimeError("gds: no layout for " + " ".join(empty))

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
# Layers without a GDS number (outlines, blockages) are dropped.
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

layout.write(gds_file)
print("gds: %s, %d cells, top %s" % (gds_file, len(placed), top.name))
