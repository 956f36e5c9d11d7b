# ======================================================================
# fill.py  Activ and metal fill in the top cell of a GDS
# ======================================================================
#
# klayout -zz -r flow/lib/fill.py -rd input=IN.gds -rd output=OUT.gds \
#   -rd layers="Activ Metal1 ..." -rd macros="CELL ..." -rd threads=4 \
#   [-rd keepout=6_fill_keepout.txt]

import os
import time

import pya

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
# GDS layer, smallest width, largest size and space of the fill shapes,
# and the density that a tile is filled up to.
FILL_RULES = {
    "Activ":     (1,   1.0, 5.0,  0.42, 0.45),
    "Metal1":    (8,   1.0, 5.0,  0.42, 0.50),
    "Metal2":    (10,  1.0, 5.0,  0.42, 0.50),
    "Metal3":    (30,  1.0, 5.0,  0.42, 0.50),
    "Metal4":    (50,  1.0, 5.0,  0.42, 0.50),
    "Metal5":    (67,  1.0, 5.0,  0.42, 0.50),
    "TopMetal1": (126, 5.0, 10.0, 3.0,  0.50),
    "TopMetal2": (134, 5.0, 10.0, 3.0,  0.50),
}
FILL_DATATYPE = 22
GRID = 0.005

# Shapes that fill keeps away from: GDS layer, datatype and distance (um).
# A datatype of None takes every datatype of the layer but fill, so pins
# and the macros' own purposes are kept clear too.
KEEP_CLEAR = {
    "Activ":     [(1, None, 0.42), (5, 0, 1.1), (6, 0, 1.1), (31, 0, 1.0), (32, 0, 1.0),
                  (46, 21, 1.5), (26, 0, 1.0)],
    "Metal1":    [(8, None, 0.42), (26, 0, 1.0), (160, 0, 0.0)],
    "Metal2":    [(10, None, 0.42), (26, 0, 1.0), (160, 0, 0.0)],
    "Metal3":    [(30, None, 0.42), (26, 0, 1.0), (160, 0, 0.0)],
    "Metal4":    [(50, None, 0.42), (26, 0, 1.0), (160, 0, 0.0)],
    "Metal5":    [(67, None, 0.42), (26, 0, 1.0), (160, 0, 0.0)],
    "TopMetal1": [(126, None, 3.0), (26, 0, 4.9), (160, 0, 0.0)],
    "TopMetal2": [(134, None, 3.0), (26, 0, 4.9), (160, 0, 0.0)],
}

# Keep-out around the wires that flow/lib/fill_keepout.tcl lists (clock
# nets and the nets on output ports): fill keeps KEEPOUT_SAME from them
# on their own layer, where the kit's smallest space would let it come
# to 0.42 um, and KEEPOUT_ADJACENT beyond their edges on the metal
# layers just above and below, so that no fill lies over or under them.
# At 2.0 and 1.0 um the partition's Metal2 fell to 34.2% against the
# kit's 35% (the clock leaves run there); at 1.0 and 0.5 um it kept 38.2%.
KEEPOUT_SAME = 1.0
KEEPOUT_ADJACENT = 0.5
METAL_STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Macro outlines close these layers. Activ stays out of every instance
# that holds devices, which are found by their layers below Metal1.
MACRO_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
DEVICE_LAYERS = [1, 5, 6, 7, 14, 31, 32, 46]

# The top routes up to 2 um inside a partition's outline to reach its
# pins, so the margin exceeds that band and the fill space beside it.
EDGE_MARGIN = 3.0
TILE_PIECES = 20
TILE_BORDER = 6.0

input_file = os.path.abspath(input)
output_file = os.path.abspath(output)
fill_layers = layers.split()
macro_names = set(macros.split())
thread_count = int(threads)
try:
    keepout_file = os.path.abspath(keepout)
except NameError:
    keepout_file = None

start = time.time()
layout = pya.Layout()
layout.read(input_file)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# ----------------------------------------------------------------------
# Outline and closed areas
# ----------------------------------------------------------------------
outline_index = layout.find_layer(189, 4)
if outline_index is not None and not top.shapes(outline_index).is_empty():
    outline = pya.Region(top.shapes(outline_index))
else:
    outline = pya.Region(top.bbox())
origin = outline.bbox().p1
inner = outline.sized(-um(EDGE_MARGIN))

device_cells = set()
for index in layout.layer_indexes():
    if layout.get_info(index).layer in DEVICE_LAYERS:
        for cell in layout.each_cell():
            if not cell.bbox_per_layer(index).empty():
                device_cells.add(cell.cell_index())

device_boxes = pya.Region()
macro_boxes = pya.Region()
for instance in top.each_inst():
    if instance.cell_index in device_cells:
        device_boxes.insert(instance.bbox())
    if instance.cell.name in macro_names:
        macro_boxes.insert(instance.bbox())

placed = {layout.cell(index).name for index in top.called_cells()}
if macro_names - placed:
    raise RuntimeError("fill: no instance of " + " ".join(sorted(macro_names - placed)))


# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------
keepout_wires = {name: pya.Region() for name in METAL_STACK}
keepout_counts = {}
if keepout_file is not None:
    with open(keepout_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or fields[1] not in keepout_wires:
                raise RuntimeError("fill: %s line %d not understood: %s" % (keepout_file, number, line.strip()))
            kind, layer_name = fields[:2]
            x1, y1, x2, y2 = (um(float(value)) for value in fields[2:])
            keepout_wires[layer_name].insert(pya.Box(x1, y1, x2, y2))
            keepout_counts[kind] = keepout_counts.get(kind, 0) + 1
    if not keepout_counts:
        raise RuntimeError("fill: no wire in the keep-out list " + keepout_file)
    print("fill: keep-out around %s from %s" % (", ".join("%d %s wire shapes" % (count, kind)
          for kind, count in sorted(keepout_counts.items())), keepout_file))


def keepout_region(name):
    if keepout_file is None or name not in METAL_STACK:
        return pya.Region()
    index = METAL_STACK.index(name)
    region = keepout_wires[name].sized(um(KEEPOUT_SAME))
    for neighbour in METAL_STACK[max(index - 1, 0):index] + METAL_STACK[index + 1:index + 2]:
        region += keepout_wires[neighbour].sized(um(KEEPOUT_ADJACENT))
    return region.merged()


def shapes_of(layer, datatype):
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer:
            continue
        if datatype is None and info.datatype != FILL_DATATYPE or info.datatype == datatype:
            shapes = top.begin_shapes_rec(index)
            shapes.shape_flags = pya.Shapes.SBoxes | pya.Shapes.SPolygons | pya.Shapes.SPaths
            found.append(shapes)
    return found


# ----------------------------------------------------------------------
# Pieces
# ----------------------------------------------------------------------
class TileAreas(pya.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(tile.left, tile.bottom)] = area


def grid_gaps(size, space):
    # Gaps of the fill space at a pitch of size and space: no piece grows
    # beyond the largest size, whatever room it stands in.
    pitch = um(size + space)
    box = outline.bbox()
    gaps = pya.Region()
    for x in range(origin.x + um(size), box.right, pitch):
        gaps.insert(pya.Box(x, box.bottom, x + um(space), box.top))
    for y in range(origin.y + um(size), box.top, pitch):
        gaps.insert(pya.Box(box.left, y, box.right, y + um(space)))
    return gaps


def cut_pieces(name):
    layer, width, size, space, target = FILL_RULES[name]
    closed = pya.Region()
    if name == "Activ":
        closed += device_boxes
    if name in MACRO_LAYERS:
        closed += macro_boxes
    kept_out = keepout_region(name)
    closed += kept_out
    gaps = grid_gaps(size, space)

    # Shapes are read only near the open area, so the partitions and the
    # cell rows that fill cannot enter are not flattened.
    reach = max(distance for _, _, distance in KEEP_CLEAR[name]) + width
    near = (inner - closed).sized(um(reach))

    # Tiles start on a grid piece, so no piece crosses a tile's edge.
    tile = (size + space) * TILE_PIECES
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(tile, tile)
    processor.tile_origin(origin.x * dbu, origin.y * dbu)
    processor.tile_border(TILE_BORDER, TILE_BORDER)
    processor.var("border", um(TILE_BORDER))
    processor.var("half", um(width / 2))
    processor.var("width", um(width))
    processor.var("space", um(space))

    # The processor holds its inputs by reference, so every input stays
    # in this list until it has run.
    inputs = [inner, closed, gaps, near]
    processor.input("inner", inner)
    processor.input("closed", closed)
    processor.input("gaps", gaps)
    script = "var room = (inner & _tile.sized(border)) - closed"
    for keep_layer, keep_datatype, distance in KEEP_CLEAR[name]:
        for shapes in shapes_of(keep_layer, keep_datatype):
            shapes.region = near
            processor.input("keep%d" % len(inputs), shapes)
            script += " - keep%d.sized(%d)" % (len(inputs), um(distance))
            inputs.append(shapes)

    # Room is cut at the gaps and opened to the smallest width, and the
    # few pieces that still break width or space are dropped.
    script += "; var pieces = (room - gaps).sized(-half).sized(half)"
    script += "; pieces = pieces.not_interacting(pieces.width_check(width).polygons)"
    script += "; pieces = pieces.not_interacting(pieces.space_check(space).polygons)"
    script += "; _output(fill, pieces & _tile)"

    # Density counts the drawn shapes and the fill of the levels below.
    present = []
    for datatype in (0, FILL_DATATYPE):
        for shapes in shapes_of(layer, datatype):
            processor.input("present%d" % len(inputs), shapes)
            present.append("present%d" % len(inputs))
            inputs.append(shapes)
    if present:
        script += "; _output(present_area, ((%s) & _tile).area)" % " + ".join(present)

    pieces = pya.Region()
    areas = TileAreas()
    processor.output("fill", pieces)
    processor.output("present_area", areas)
    processor.queue(script)
    processor.execute("fill " + name)
    return pieces, areas.areas, kept_out.area()


# ----------------------------------------------------------------------
# Density
# ----------------------------------------------------------------------
def thin_out(name, pieces, present_areas):
    # Each tile takes its pieces in a fixed, scattered order up to the
    # target density of the shapes present and the new fill together.
    layer, width, size, space, target = FILL_RULES[name]
    pitch = um(size + space)
    tile = pitch * TILE_PIECES
    groups = {}
    for polygon in pieces.each():
        corner = polygon.bbox().p1
        column = (corner.x - origin.x) // pitch
        row = (corner.y - origin.y) // pitch
        order = (column * 7919 + row * 104729) % 1009
        key = (origin.x + column // TILE_PIECES * tile, origin.y + row // TILE_PIECES * tile)
        groups.setdefault(key, []).append((order, column, row, polygon.to_s(), polygon))

    kept = []
    for (left, bottom), members in sorted(groups.items()):
        window = (outline & pya.Region(pya.Box(left, bottom, left + tile, bottom + tile))).area()
        budget = window * target - present_areas.get((left, bottom), 0)
        for *_, polygon in sorted(members, key=lambda member: member[:4]):
            if budget < polygon.area():
                break
            kept.append(polygon)
            budget -= polygon.area()
    return kept


def drop_breaking(name, kept):
    # The tiles judge their own pieces. Over the whole layer a few pieces
    # still met at a corner or came within the smallest width across one
    # (M2Fil.a1 at the top), so every piece that the kit's width or
    # space rule marks is dropped.
    layer, width, size, space, target = FILL_RULES[name]
    merged = pya.Region()
    for polygon in kept:
        merged.insert(polygon)
    errors = merged.width_check(um(width)).polygons(1) + merged.space_check(um(space)).polygons(1)
    if errors.is_empty():
        return kept, 0
    pieces = pya.Region()
    pieces.merged_semantics = False
    for polygon in kept:
        pieces.insert(polygon)
    touched = merged.interacting(errors)
    left = [polygon for polygon in pieces.not_interacting(touched).each()]
    return left, len(kept) - len(left)


def check_shapes(name, kept):
    grid = um(GRID)
    for polygon in kept:
        if not polygon.is_rectilinear() or any(point.x % grid or point.y % grid
                                               for point in polygon.each_point_hull()):
            raise RuntimeError("fill: %s shape off the grid or not rectilinear: %s" % (name, polygon))


# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------
report = []
for name in fill_layers:
    layer_start = time.time()
    pieces, present_areas, kept_out_area = cut_pieces(name)
    kept = thin_out(name, pieces, present_areas)
    kept, dropped = drop_breaking(name, kept)
    if dropped:
        print("fill: %s, %d pieces dropped by the width and space rules" % (name, dropped))
    check_shapes(name, kept)

    shapes = top.shapes(layout.layer(FILL_RULES[name][0], FILL_DATATYPE))
    for polygon in kept:
        shapes.insert(polygon)
    report.append((name, sum(present_areas.values()), sum(polygon.area() for polygon in kept),
                   pieces.area(), kept_out_area, len(kept), time.time() - layer_start))

# Without time stamps the same input gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_file, options)

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
area = outline.area()
print("%-10s %8s %8s %8s %8s %9s %8s" % ("layer", "present", "fill", "room", "keepout", "shapes", "seconds"))
for name, present_area, fill_area, room_area, kept_out_area, count, seconds in report:
    print("%-10s %7.2f%% %7.2f%% %7.2f%% %7.2f%% %9d %8.1f" % (
        name, 100 * present_area / area, 100 * fill_area / area, 100 * room_area / area,
        100 * kept_out_area / area, count, seconds))
print("fill: %s, %d layers, %.1f s" % (output_file, len(report), time.time() - start))
