# ======================================================================
# fill_held.py  Base fill of the held layers into the ECO's GDS
# ======================================================================
#
# klayout -zz -r flow/eco2/fill_held.py -rd input=ECO.gds -rd base=BASE.gds \
#   -rd output=OUT.gds -rd changed="Metal1 Metal2 Metal3"

import pya

FILL_DATATYPE = 22
# GDS layers that carry fill
FILL_LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50,
               "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

changed = set(changed.split())
unknown = changed - set(FILL_LAYERS)
if unknown:
    raise RuntimeError(f"fill_held: no fill layer {', '.join(sorted(unknown))}")

eco = pya.Layout()
eco.read(input)
held = pya.Layout()
held.read(base)
eco_top = eco.top_cell()
held_top = held.top_cell()
if eco_top.name != held_top.name:
    raise RuntimeError(f"fill_held: top cells {eco_top.name} and {held_top.name} differ")

# The changed layers' fill is the ECO's own. Every other layer takes
# the base's fill, and any fill of its own there would be an error.
for name, number in FILL_LAYERS.items():
    eco_index = eco.find_layer(number, FILL_DATATYPE)
    if name in changed:
        continue
    if eco_index is not None and not eco_top.shapes(eco_index).is_empty():
        raise RuntimeError(f"fill_held: {input} already has fill on the held layer {name}")
    held_index = held.find_layer(number, FILL_DATATYPE)
    if held_index is None:
        continue
    target = eco.layer(number, FILL_DATATYPE)
    eco_top.shapes(target).insert(held_top.shapes(held_index))
    print(f"fill_held: {name} takes {held_top.shapes(held_index).size()} fill shapes of {base}")

# Without time stamps the same input gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
eco.write(output, options)
