#!/usr/bin/env python3
# ======================================================================
# grid_current.py  Supply grid currents against the LEF density limits
# ======================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run

BUCKET = 20.0
SLACK = 0.005
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def lef_layers(path):
    """Layers in stack order with their type and DC current limit (mA/um or mA/cut)."""
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", read_text(path, "technology LEF"),
                             re.MULTILINE | re.DOTALL):
        kind = re.search(r"^\s*TYPE\s+(\w+)", match.group(2), re.MULTILINE)
        limit = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", match.group(2), re.MULTILINE)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append((match.group(1), kind.group(1), float(limit.group(1)) if limit else None))
    if not layers:
        raise CheckError(f"{path} holds no routing or cut layer")
    return layers


class Shapes:
    """Supply shapes of one net, bucketed by location for point queries."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.pin_buckets = defaultdict(list)
        self.narrowest = {}

    def add(self, kind, layer, box, cuts):
        x0, y0, x1, y1 = box
        # Macro pins stay out of the narrowest wire, so that a segment on
        # a layer that only macro pins use is never taken as inside a cell.
        if kind == "wire":
            width = min(x1 - x0, y1 - y0)
            self.narrowest[layer] = min(width, self.narrowest.get(layer, width))
        buckets = self.pin_buckets if kind == "pin" else self.buckets
        for column in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for row in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                buckets[(layer, column, row)].append((box, cuts))

    def at(self, layer, x, y, pins=False):
        buckets = self.pin_buckets if pins else self.buckets
        return [(box, cuts) for box, cuts in buckets.get((layer, int(x // BUCKET), int(y // BUCKET)), [])
                if box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK]


def read_shapes(path):
    nets = defaultdict(Shapes)
    for number, line in enumerate(read_text(path, "grid shapes").splitlines(), 1):
        fields = line.split("\t")
        try:
            kind, net, layer = fields[:3]
            box = tuple(float(value) for value in fields[3:7])
            cuts = int(fields[7]) if kind == "via" else 0
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number} cannot be read: {line!r}")
        if kind not in ("wire", "via", "pin"):
            raise CheckError(f"{path}:{number} has the shape kind {kind!r}")
        nets[net].add(kind, layer, box, cuts)
    return nets


def width_at(shapes, layer, x0, y0, x1, y1, pins=False):
    """Width of the wire or macro pin that carries a segment, across its direction."""
    found = [box for box, _ in shapes.at(layer, x0, y0, pins)
             if box in [other for other, _ in shapes.at(layer, x1, y1, pins)]]
    if not found:
        return None
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    widths = [(box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in found]
    if x0 == x1 and y0 == y1:
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in found]
    return max(widths)


def check_level(report, level, shapes, currents, layers):
    order = [name for name, _, _ in layers]
    kinds = {name: kind for name, kind, _ in layers}
    limits = {name: limit for name, _, limit in layers}
    for path in currents:
        net = path.name.split(".")[0]
        if net not in shapes:
            raise CheckError(f"{path} names net {net}, which has no supply shapes in the layout")
        worst = {}
        over = defaultdict(int)
        unmatched = []
        in_cells = 0
        on_pins = 0
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                raise CheckError(f"{path} does not start with the expected header")
            for row in reader:
                rows += 1
                try:
                    layer0, x0, y0, layer1, x1, y1, amperes = (
                        row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6]))
                except (ValueError, IndexError):
                    raise CheckError(f"{path}:{rows + 1} cannot be read: {row!r}")
                milliamperes = abs(amperes) * 1e3
                if layer0 == layer1:
                    layer = layer0
                    width = width_at(shapes[net], layer, x0, y0, x1, y1)
                    carrier = "wide"
                    if width is None:
                        width = width_at(shapes[net], layer, x0, y0, x1, y1, pins=True)
                        if width is not None:
                            carrier = "wide macro pin"
                            on_pins += 1
                    # The solver joins each cell's supply pin to its rail by
                    # a short segment inside the cell, which no grid shape
                    # holds. Such a segment is taken at the narrowest grid
                    # wire of its layer, which no cell pin is below.
                    if width is None and layer in shapes[net].narrowest:
                        width = shapes[net].narrowest[layer]
                        in_cells += 1
                    if width is None or width <= 0:
                        unmatched.append(f"{layer} ({x0:g}, {y0:g})-({x1:g}, {y1:g})")
                        continue
                    density = milliamperes / width
                    where = f"{layer} {width:.2f} um {carrier} at ({x0:g}, {y0:g})"
                else:
                    low, high = sorted((layer0, layer1), key=order.index)
                    if order.index(high) - order.index(low) != 2 or kinds[order[order.index(low) + 1]] != "CUT":
                        raise CheckError(f"{path}:{rows + 1} joins {low} and {high}, which no single cut layer joins")
                    layer = order[order.index(low) + 1]
                    # The solver puts a node on the grid of each layer's own
                    # direction, so the via lies where the upright layer's x
                    # meets the flat layer's y, which may be neither node.
                    vias = []
                    for x, y in ((x0, y0), (x1, y1), (x0, y1), (x1, y0)):
                        vias = shapes[net].at(layer, x, y)
                        if vias:
                            break
                    if not vias:
                        unmatched.append(f"{layer} at ({x:g}, {y:g})")
                        continue
                    cuts = max(count for _, count in vias)
                    density = milliamperes / cuts
                    where = f"{layer} {cuts} cuts at ({x:g}, {y:g})"
                if limits.get(layer) is None:
                    raise CheckError(f"the technology LEF gives {layer} no DCCURRENTDENSITY")
                if density > limits[layer]:
                    over[layer] += 1
                if layer not in worst or density > worst[layer][0]:
                    worst[layer] = (density, where)
        if rows == 0:
            raise CheckError(f"{path} holds no segment")
        report.item(f"{level}/{net}/matched", len(unmatched), "= 0", not unmatched,
                    f"{rows} segments, {on_pins} on macro pins, "
                    f"{in_cells} inside cells taken at the narrowest grid wire, "
                    f"unmatched: {', '.join(unmatched[:3]) or 'none'}")
        for layer in sorted(worst, key=order.index):
            density, where = worst[layer]
            unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
            report.item(f"{level}/{net}/{layer}", f"{density:.4f} {unit}", f"<= {limits[layer]:g} {unit}",
                        over[layer] == 0, f"worst {where}, {over[layer]} segments over")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv files")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def body(report):
        layers = lef_layers(args.lef)
        shapes = read_shapes(args.shapes)
        folder = Path(args.currents)
        currents = sorted(folder.glob("*.current.csv")) if folder.is_dir() else []
        if not currents:
            raise CheckError(f"no *.current.csv under {folder}; the sign-off ir check has not run on this level")
        check_level(report, args.level, shapes, currents, layers)
        report.note(f"currents {', '.join(str(path) for path in currents)}, shapes {args.shapes}")

    run("grid_current", args.level, args.out, body)


if __name__ == "__main__":
    main()
