#!/usr/bin/env python3
# ======================================================================
# gds_layers.py  Masks that differ between two GDS of one top cell
# ======================================================================
"""List the layers whose shapes differ between two GDS files.

Every cell of both files is compared shape by shape on each layer and
datatype, and the top cells' instances by cell and placement. A changed
instance counts on every layer of the cell that it places. The layer
names are those of the kit's layer properties.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import pya


def layer_names(path):
    """Layer names by GDS layer and datatype, from a KLayout layer properties file."""
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def shapes_of(layout, cell, index):
    found = Counter()
    for shape in cell.shapes(index).each():
        found[str(shape.polygon if not shape.is_text() else shape.text)] += 1
    return found


def cell_layers(layout, cell):
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = pya.Layout()
    base.read(arguments.base)
    new = pya.Layout()
    new.read(arguments.new)
    if base.top_cell().name != new.top_cell().name:
        sys.exit("gds_layers: the top cells differ")

    changed = Counter()
    notes = []

    # Shapes of every cell that both files hold
    keys = {(info.layer, info.datatype) for layout in (base, new)
            for info in (layout.get_info(index) for index in layout.layer_indexes())}
    for base_cell in base.each_cell():
        new_cell = new.cell(base_cell.name)
        if new_cell is None:
            notes.append(f"cell {base_cell.name} is only in the base")
            for key in cell_layers(base, base_cell):
                changed[key] += 1
            continue
        for key in keys:
            base_index = base.find_layer(*key)
            new_index = new.find_layer(*key)
            before = shapes_of(base, base_cell, base_index) if base_index is not None else Counter()
            after = shapes_of(new, new_cell, new_index) if new_index is not None else Counter()
            if before != after:
                changed[key] += sum(((before - after) + (after - before)).values())
    for new_cell in new.each_cell():
        if base.cell(new_cell.name) is None:
            notes.append(f"cell {new_cell.name} is only in the new file")

    # Instances of the top cells, by cell and placement
    def instances(layout):
        return Counter((instance.cell.name, str(instance.trans)) for instance in layout.top_cell().each_inst())
    before = instances(base)
    after = instances(new)
    for (name, trans), count in ((before - after) + (after - before)).items():
        layout, cell = (base, base.cell(name)) if base.cell(name) is not None else (new, new.cell(name))
        for key in cell_layers(layout, cell):
            changed[key] += count

    names = layer_names(arguments.names)
    with open(arguments.out, "w") as out:
        out.write(f"# {arguments.base} against {arguments.new}\n")
        out.write(f"{'layer':<20} {'gds':>8} {'status':<8} {'shapes':>8}\n")
        for key in sorted(keys):
            name = names.get(key, f"{key[0]}/{key[1]}")
            count = changed.get(key, 0)
            out.write(f"{name:<20} {key[0]:>4}/{key[1]:<3} {'changed' if count else 'equal':<8} {count:>8}\n")
        for note in notes:
            out.write(f"# {note}\n")
    masks = sorted({names.get(key, f"{key[0]}/{key[1]}").split(".")[0] for key, count in changed.items() if count})
    print(f"gds_layers: changed masks: {', '.join(masks) if masks else 'none'}")


if __name__ == "__main__":
    main()
