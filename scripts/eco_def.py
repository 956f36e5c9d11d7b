#!/usr/bin/env python3
# ======================================================================
# eco_def.py  Metal-only patch of a routed DEF from spare cells
# ======================================================================
"""Apply a metal-only patch script to a routed DEF, and splice routes.

prepare: reads the start DEF, the cell LEF and the patch script, and
writes the DEF that the router gets: the patched connectivity, every
stub of a cut pin removed, and one branch net for each new pin on an
existing net, which joins the new pin to the nearest old pin of that
net. It also writes the change list that splice reads.

absorb: takes the routes of one routing pass into the state DEF that
the next pass reads. A branch joins the net that it taps there.

splice: writes the patched DEF from the last state. Every net that the
patch does not name is copied from the start DEF unchanged. A net that
the patch names keeps its start wiring less the cut stubs, and gains
the wiring that the router drew for its new pins; no shape of it from
Via3 up may change. New nets take the router's wiring.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# A via lands on a pin where its enclosure overlaps it, so its centre
# may lie this far outside the pin's rectangles.
PIN_REACH = 150
HELD_LANDING = 1000
TAP_WINDOW = 600
TAP_CLEAR = 900
GROUP_SPACING = 30000
LANDING_DETOUR = 30000


# ----------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------
def read_lef_pins(paths):
    """Cell size and the rectangles of each pin, per layer, in microns."""
    cells = {}
    for path in paths:
        cell = pin = layer = None
        in_port = False
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = cells.setdefault(words[1], {"size": None, "pins": {}})
            elif cell is None:
                continue
            elif words[0] == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = cell["pins"].setdefault(words[1], [])
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "END" and len(words) == 1 and in_port:
                in_port = False
            elif words[0] == "LAYER" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and in_port and pin is not None:
                pin.append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 2 and cell is not None and words[1] in cell["pins"]:
                pin = None
    return cells


def read_lef_vias(paths):
    """Each via's rectangles by layer, in DEF units, from its LEF definition."""
    vias = {}
    for path in paths:
        via = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0].upper() == "VIA":
                via = vias.setdefault(words[1], {})
            elif via is not None and words[:1] == ["LAYER"]:
                layer = words[1]
            elif via is not None and words[:1] == ["RECT"] and layer:
                via.setdefault(layer, []).append(tuple(round(float(value) * 1000) for value in words[1:5]))
            elif via is not None and words[:1] == ["END"]:
                via = layer = None
    return vias


def split_def(text):
    """The DEF around its NETS section, the nets in order, and each net's text."""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("FAIL  eco_def: no NETS section")
    body = text[start.end():end.start()]
    nets = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        nets[name] = chunk
        order.append(name)
    return text[:start.start()], order, nets, text[end.start():]


def read_components(text):
    components = {}
    for match in re.finditer(r"^    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return components


class Net:
    """One net: its pins, its other attributes and its wiring elements."""

    def __init__(self, chunk):
        head, _, rest = chunk.partition("+ ")
        self.name = head.split()[1]
        self.pins = re.findall(r"\( (\S+) (\S+) \)", head)
        rest = "+ " + rest
        routed = rest.find("+ ROUTED")
        self.attributes = rest[:routed] if routed >= 0 else rest.rstrip().rstrip(";").rstrip()
        self.elements = []
        if routed >= 0:
            wiring = rest[routed + len("+ ROUTED"):].strip()
            wiring = wiring[:-1].strip() if wiring.endswith(";") else wiring
            self.elements = [part.strip() for part in wiring.split("\n") if part.strip()]
            self.elements = [re.sub(r"^NEW ", "", element) for element in self.elements]
        self.attributes = self.attributes.strip()

    def text(self):
        lines = ["    - " + self.name + "".join(f" ( {inst} {pin} )" for inst, pin in self.pins)]
        attributes = self.attributes
        if attributes:
            lines[0] += " " + attributes
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element)
        return "\n".join(lines) + " ;\n"


def element_shapes(element):
    """Layer and points of one wiring element, with its via if it has one."""
    words = element.replace("TAPER", "").split()
    layer = words[0]
    points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", element)
    via = next((word for word in words if re.match(r"(Via\d|TopVia\d|via\d)", word, re.I)), None)
    return layer, points, via


def element_geometry(element):
    """Kind, layer and points of an element: a segment, a via or a patch."""
    layer, points, via = element_shapes(element)
    resolved = []
    for x, y in points:
        last = resolved[-1] if resolved else (None, None)
        resolved.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    if via:
        number = int(re.match(r"(?:Top)?Via(\d)", via, re.I).group(1))
        return "via", layer, resolved, number
    if "RECT" in element:
        return "patch", layer, resolved, None
    if len(resolved) == 2:
        return "segment", layer, resolved, None
    return "point", layer, resolved, None


def touches(geometry, layer, point):
    """Whether an element has metal of a layer at a point."""
    kind, element_layer, points, number = geometry
    if kind == "via":
        layers = (f"Metal{number}", f"Metal{number + 1}")
        return layer in layers and points[0] == point
    if element_layer != layer:
        return False
    if kind == "segment":
        (x1, y1), (x2, y2) = points
        return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)
    return points[0] == point


def on_segment(point, points):
    (x1, y1), (x2, y2) = points
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def attachments(element, elements, pins_here):
    """The places where an element meets other metal or a pin, per side."""
    kind, layer, points, number = element_geometry(element)
    if kind == "via":
        sides = []
        for side_layer in (f"Metal{number}", f"Metal{number + 1}"):
            met = pins_here(side_layer, points[0]) or any(
                other is not element and element_geometry(other)[0] != "patch"
                and touches(element_geometry(other), side_layer, points[0])
                for other in elements)
            sides.append({points[0]} if met else set())
        return sides
    places = set()
    for end in points:
        if pins_here(layer, end):
            places.add(end)
    for other in elements:
        if other is element:
            continue
        other_kind, other_layer, other_points, other_number = element_geometry(other)
        if other_kind == "via":
            if layer in (f"Metal{other_number}", f"Metal{other_number + 1}"):
                near = [other_points[0]]
            else:
                continue
        elif other_layer != layer:
            continue
        elif other_kind == "segment":
            near = list(other_points) + [p for p in points if on_segment(p, other_points)]
        else:
            near = [other_points[0]]
        for point in near:
            if (on_segment(point, points) if kind == "segment" else point == points[0]):
                places.add(point)
    return [places]


def dead_via(element, elements, pins_here):
    sides = attachments(element, elements, pins_here)
    return not all(sides)


def dead_ends(elements, pins_here, vias, keep=()):
    """The elements left when wire that leads nowhere is taken away.

    A via with nothing on one side, a segment that meets other metal or
    a pin at one place at most, and a patch that meets no wire go, on
    Metal1 to Metal3, Via1 and Via2, until none is left. Metal3 within a
    micron of a via to Metal4 stays, or that via's landing could fall
    below the minimum area; a Via2 there gives way to a patch of its
    Metal3. Elements in keep stay."""
    elements = list(elements)
    held_vias = [element_geometry(e)[2][0] for e in elements
                 if element_geometry(e)[0] == "via" and element_geometry(e)[3] >= 3]
    while True:
        changed = False
        for index, element in enumerate(elements):
            if element in keep:
                continue
            kind, layer, points, number = element_geometry(element)
            if kind == "via" and number > 2 or kind != "via" and layer not in ("Metal1", "Metal2", "Metal3"):
                continue
            if kind == "patch":
                wires = [other for other in elements if element_geometry(other)[0] != "patch"]
                dead = not attachments(element, wires + [element], pins_here)[0]
            elif kind == "via":
                dead = dead_via(element, elements, pins_here)
            else:
                dead = len(attachments(element, elements, pins_here)[0]) <= 1
            if not dead:
                continue
            near_held = (layer == "Metal3" or kind == "via" and number == 2) and any(
                abs(x - hx) <= HELD_LANDING and abs(y - hy) <= HELD_LANDING
                for x, y in points for hx, hy in held_vias)
            if near_held and not (kind == "via" and number == 2):
                continue
            if near_held:
                name = element.split()[-1]
                rects = vias.get(name, {}).get("Metal3")
                if not rects:
                    sys.exit(f"FAIL  eco_def: no Metal3 of via {name} in the LEF")
                x1, y1, x2, y2 = rects[0]
                elements[index] = f"Metal3 ( {points[0][0]} {points[0][1]} ) RECT ( {x1} {y1} {x2} {y2} )"
            else:
                del elements[index]
            changed = True
            break
        if not changed:
            return elements


def tap_point(item, components, inst):
    """The point of a net's plain Metal2 or Metal3 wire nearest to a cell.

    The router sees the net's Metal2 and Metal3 cut away within
    TAP_WINDOW of the point and lands on a pin there. No via, patch or
    other segment end of the net lies within TAP_CLEAR of the point, so
    that the cut-away metal is a plain piece of one wire, which the
    branch joins on its track or from the layer above or below."""
    _, px, py, _ = components[inst]
    others = []
    for element in item.elements:
        kind, layer, points, number = element_geometry(element)
        if kind == "via":
            others += [(f"Metal{number}", points[0]), (f"Metal{number + 1}", points[0])]
        elif kind == "patch":
            others.append((layer, points[0]))
        elif kind == "segment":
            others += [(layer, points[0]), (layer, points[1])]
    best = None
    for element in item.elements:
        kind, layer, points, number = element_geometry(element)
        if kind != "segment" or layer not in ("Metal2", "Metal3"):
            continue
        (x1, y1), (x2, y2) = points
        length = max(abs(x2 - x1), abs(y2 - y1))
        for step in range(0, length + 1, 120):
            share = step / max(length, 1)
            point = (round(x1 + (x2 - x1) * share), round(y1 + (y2 - y1) * share))
            if any(abs(point[0] - x) <= TAP_CLEAR and abs(point[1] - y) <= TAP_CLEAR
                   for other_layer, (x, y) in others if other_layer in ("Metal2", "Metal3")):
                continue
            distance = abs(point[0] - px) + abs(point[1] - py)
            if best is None or distance < best[0]:
                best = (distance, layer, point)
    # A net of a few short pieces, or one that stays on the upper layers
    # near the cell, has no such wire there; its nearest landing of a via
    # on Metal3 then serves, where the router keeps clear of the cuts.
    landing = None
    for element in item.elements:
        kind, layer, points, number = element_geometry(element)
        if kind == "via" and number in (2, 3):
            distance = abs(points[0][0] - px) + abs(points[0][1] - py)
            if landing is None or distance < landing[0]:
                landing = (distance, "Metal3", points[0])
    if landing is not None and (best is None or best[0] > landing[0] + LANDING_DETOUR):
        best = landing
    if best is None:
        sys.exit(f"FAIL  eco_def: {item.name} has no Metal2 or Metal3 wire to tap")
    return [best[1], best[2][0], best[2][1]]


def route_groups(new_nets, branches):
    """Routing passes: the new nets first, then the branches in batches
    whose tap points lie GROUP_SPACING apart, so that no branch is routed
    while another's tap window is open near it."""
    groups = [sorted(new_nets)] if new_nets else []
    batches = []
    for name in sorted(branches, key=lambda n: int(n.rsplit("_", 1)[1])):
        tap = branches[name]["tap"]
        for batch in batches:
            if all(abs(tap[1] - branches[o]["tap"][1]) + abs(tap[2] - branches[o]["tap"][2]) > GROUP_SPACING
                   for o in batch):
                batch.append(name)
                break
        else:
            batches.append([name])
    return groups + batches


def held_element(element):
    """Whether an element has metal or a cut from Via3 up."""
    kind, layer, points, number = element_geometry(element)
    if kind == "via":
        return number >= 3
    return layer not in ("Metal1", "Metal2", "Metal3")


def pin_boxes(components, cells, inst, pin):
    """A pin's rectangles in DEF units, after the instance's placement."""
    master, x, y, orient = components[inst]
    cell = cells[master]
    width, height = (round(value * 1000) for value in cell["size"])
    boxes = []
    for layer, x1, y1, x2, y2 in cell["pins"][pin]:
        x1, y1, x2, y2 = (round(value * 1000) for value in (x1, y1, x2, y2))
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            sys.exit(f"FAIL  eco_def: orientation {orient} of {inst} is not read")
        boxes.append((layer, box))
    return boxes


def inside(point, box, margin=0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


# ----------------------------------------------------------------------
# Patch script
# ----------------------------------------------------------------------
def read_patch(path, components):
    """Groups, named cells and the edits of a patch script."""
    groups = {}
    edits = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "group" and len(words) == 4 and words[2] == "nearest":
            groups[words[1]] = nearest_group(components, words[3], where)
        elif words[0] in ("join", "move") and len(words) == 4:
            edits.append((words[0], cell_name(words[1], groups, components, where), words[2], words[3], None, where))
        elif words[0] == "drive" and len(words) == 6 and words[4] == "replaces":
            edits.append(("drive", cell_name(words[1], groups, components, where), words[2], words[3], words[5], where))
        else:
            sys.exit(f"FAIL  eco_def: {where}: cannot read '{line.strip()}'")
    return groups, edits


def nearest_group(components, anchor, where):
    """The spare group (spare_ROW_COLUMN_KIND) whose cells lie nearest to a cell."""
    if anchor not in components:
        sys.exit(f"FAIL  eco_def: {where}: no cell {anchor}")
    _, ax, ay, _ = components[anchor]
    centres = {}
    for name, (_, x, y, _) in components.items():
        match = re.match(r"^(spare_\d+_\d+)_\w+$", name)
        if match:
            centres.setdefault(match.group(1), []).append((x, y))
    if not centres:
        sys.exit(f"FAIL  eco_def: {where}: the DEF has no spare cells")
    distance = {group: min(abs(x - ax) + abs(y - ay) for x, y in points) for group, points in centres.items()}
    return min(distance, key=distance.get)


def cell_name(reference, groups, components, where):
    if "." in reference:
        group, kind = reference.split(".", 1)
        if group not in groups:
            sys.exit(f"FAIL  eco_def: {where}: no group {group}")
        reference = f"{groups[group]}_{kind}"
    if reference not in components:
        sys.exit(f"FAIL  eco_def: {where}: no cell {reference}")
    return reference


# ----------------------------------------------------------------------
# prepare
# ----------------------------------------------------------------------
def prepare(arguments):
    text = Path(arguments.start).read_text()
    components = read_components(text)
    cells = read_lef_pins(arguments.lef)
    vias = read_lef_vias(arguments.lef)
    head, order, chunks, tail = split_def(text)
    nets = {}
    pin_net = {}
    for name in order:
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", chunks[name].partition("+ ")[0]):
            pin_net[(inst, pin)] = name
    groups, edits = read_patch(arguments.patch, components)

    def net(name):
        if name not in nets:
            nets[name] = Net(chunks[name]) if name in chunks else Net(f"    - {name} + USE SIGNAL ;\n")
        return nets[name]

    driver_cuts = set()
    cuts = []        # (net, inst, pin): a pin leaves a net and its stubs go
    joins = []       # (net, inst, pin): a pin joins a net
    for kind, inst, pin, target, old_driver, where in edits:
        if kind == "drive":
            old = pin_net.get((old_driver, pin))
            if old != target:
                sys.exit(f"FAIL  eco_def: {where}: {old_driver} {pin} does not drive {target}")
            cuts.append((target, old_driver, pin))
            driver_cuts.add((target, old_driver, pin))
        current = pin_net.get((inst, pin))
        if kind == "move" and current is None:
            sys.exit(f"FAIL  eco_def: {where}: {inst} {pin} is on no net")
        if kind == "join" and current is not None and not re.match(r"^spare_\d+_\d+_tie\w+_net$", current):
            sys.exit(f"FAIL  eco_def: {where}: {inst} {pin} is on {current}, not on a spare tie net")
        if current is not None:
            cuts.append((current, inst, pin))
        joins.append((target, inst, pin))

    # Stubs of the cut pins
    removed = []
    for name, inst, pin in cuts:
        item = net(name)
        if (inst, pin) not in item.pins:
            sys.exit(f"FAIL  eco_def: {inst} {pin} is not on {name}")
        item.pins.remove((inst, pin))
        boxes = pin_boxes(components, cells, inst, pin)
        kept = []
        hits = []
        for element in item.elements:
            layer, points, via = element_shapes(element)
            point = tuple(int(value) for value in points[0]) if points and "*" not in points[0] else None
            on_pin = point is not None and any(inside(point, box) for pin_layer, box in boxes if pin_layer == layer)
            if on_pin and layer == "Metal1" and len(points) == 1:
                hits.append(element)
            else:
                kept.append(element)
        if not hits and item.elements:
            sys.exit(f"FAIL  eco_def: no stub of {inst} {pin} found on {name}")
        for element in hits:
            layer, points, via = element_shapes(element)
            if via and not re.match(r"Via1_", via):
                sys.exit(f"FAIL  eco_def: the stub of {inst} {pin} on {name} is {element}, not Metal1 or Via1")
        item.elements = kept
        removed += [{"net": name, "inst": inst, "pin": pin, "element": element} for element in hits]

    # Wire left leading only to cut pins goes too, down to the first via
    # to Metal4, so that the pins are free for their new nets. A driver's
    # trunk is kept: the new driver joins the net there. Dead ends of the
    # start DEF are left alone.
    for name in sorted({cut[0] for cut in cuts if cut not in driver_cuts}):
        item = nets[name]
        terminals = [pin_boxes(components, cells, i, q) for i, q in item.pins
                     if i in components and components[i][0] in cells]
        def pins_here(layer, point, terminals=terminals):
            return any(inside(point, box, PIN_REACH) for boxes in terminals for pin_layer, box in boxes if pin_layer == layer)
        start_pins = [pin_boxes(components, cells, i, q) for i, q in Net(chunks[name]).pins
                      if i in components and components[i][0] in cells]
        def start_pins_here(layer, point, terminals=start_pins):
            return any(inside(point, box, PIN_REACH) for boxes in terminals for pin_layer, box in boxes if pin_layer == layer)
        start_elements = Net(chunks[name]).elements
        already = set(start_elements) - set(dead_ends(start_elements, start_pins_here, vias))
        kept = dead_ends(item.elements, pins_here, vias, keep=already)
        for element in item.elements:
            if element not in kept:
                removed.append({"net": name, "element": element, "dead_end": True})
        for element in kept:
            if element not in item.elements:
                removed.append({"net": name, "element": element, "patch_added": True})
        item.elements = kept

    # New pins: on a new net they are routed with it, on an existing net
    # through a branch net to the nearest old pin.
    branches = {}
    for name, inst, pin in joins:
        item = net(name)
        item.pins.append((inst, pin))
    routed = set()
    cut_pins = {(n, i, q) for n, i, q in cuts}
    for name, inst, pin in joins:
        if name not in chunks:
            routed.add(name)
            continue
        branch = next((b for b, info in branches.items() if info["net"] == name), None)
        if branch is None:
            branch = f"eco_branch_{len(branches)}"
            branches[branch] = {"net": name, "pins": [], "tap": tap_point(net(name), components, inst)}
            routed.add(branch)
        branches[branch]["pins"].append([inst, pin])

    # The router's DEF: patched nets, and branch nets that borrow the anchor
    route_nets = {name: Net(item.text()) for name, item in nets.items()}
    for branch, info in branches.items():
        parent = route_nets[info["net"]]
        members = [tuple(pin) for pin in info["pins"]]
        for member in members:
            parent.pins.remove(member)
        route_nets[branch] = Net(f"    - {branch}" + "".join(f" ( {i} {q} )" for i, q in members)
                                 + " + USE SIGNAL ;\n")
    write_def(arguments.route_def, head, order, chunks, route_nets, tail)

    changes = {
        "start": arguments.start,
        "groups": groups,
        "cuts": [list(cut) for cut in cuts],
        "joins": [list(join) for join in joins],
        "removed": removed,
        "branches": branches,
        "route": sorted(routed),
        "touched": sorted(set(nets) - {name for name in nets if name not in chunks}),
        "new": sorted(name for name in nets if name not in chunks),
        "nets": {name: item.text() for name, item in nets.items()},
    }
    Path(arguments.changes).write_text(json.dumps(changes, indent=1) + "\n")
    passes = route_groups([n for n in changes["route"] if n not in branches], branches)
    changes["passes"] = passes
    Path(arguments.changes).write_text(json.dumps(changes, indent=1) + "\n")
    with open(arguments.route_nets, "w") as out:
        for number, group in enumerate(passes):
            for name in group:
                tap = branches[name]["tap"] if name in branches else None
                out.write(f"{number} {name} {branches[name]['net']} {tap[0]} {tap[1]} {tap[2]}\n" if tap
                          else f"{number} {name}\n")
    print(f"eco_def: groups {', '.join(f'{k} = {v}' for k, v in groups.items())}; {len(cuts)} pins cut "
          f"({len(removed)} stubs), {len(joins)} pins joined, {len(changes['new'])} new nets, "
          f"{len(branches)} branches in {len(passes)} routing passes, {len(changes['touched'])} nets touched")


def write_def(path, head, order, chunks, changed, tail):
    names = list(order) + sorted(name for name in changed if name not in chunks)
    with open(path, "w") as out:
        out.write(head)
        out.write(f"NETS {len(names)} ;\n")
        for name in names:
            out.write(changed[name].text() if name in changed else chunks[name])
        out.write(tail)


# ----------------------------------------------------------------------
# splice
# ----------------------------------------------------------------------
def splice(arguments):
    changes = json.loads(Path(arguments.changes).read_text())
    head, order, chunks, tail = split_def(Path(changes["start"]).read_text())
    _, _, routed_chunks, _ = split_def(Path(arguments.routed).read_text())
    nets = {}
    for name in changes["nets"]:
        if name not in routed_chunks:
            sys.exit(f"FAIL  eco_def: the routed DEF has no net {name}")
        nets[name] = Net(routed_chunks[name])
        start_elements = set(Net(chunks[name]).elements) if name in chunks else set()
        for element in nets[name].elements:
            if element in start_elements:
                continue
            layer, points, via = element_shapes(element)
            if layer not in ("Metal1", "Metal2", "Metal3") or (via and not re.match(r"Via[12]_", via)):
                sys.exit(f"FAIL  eco_def: {name} is routed on a held layer: {element}")
    for name in changes["route"]:
        if name in changes["branches"] and name in routed_chunks:
            sys.exit(f"FAIL  eco_def: branch {name} was not joined to its net")

    # The trunk of a replaced driver and a tapped wire can now end in
    # nothing. Such ends go, on Metal1 to Metal3 and Via1 and Via2.
    text = Path(changes["start"]).read_text()
    components = read_components(text)
    cells = read_lef_pins(arguments.lef)
    vias = read_lef_vias(arguments.lef)
    trimmed = 0
    for name, item in nets.items():
        terminals = [pin_boxes(components, cells, i, q) for i, q in item.pins
                     if i in components and components[i][0] in cells]
        def pins_here(layer, point, terminals=terminals):
            return any(inside(point, box, PIN_REACH) for boxes in terminals for pin_layer, box in boxes if pin_layer == layer)
        kept = dead_ends(item.elements, pins_here, vias)
        trimmed += len(set(item.elements) - set(kept))
        item.elements = kept
    # Every touched net keeps its wires and vias from Via3 up as they were.
    rows = []
    for name, item in sorted(nets.items()):
        held_before = sorted(e for e in Net(chunks[name]).elements if held_element(e)) if name in chunks else []
        held_after = sorted(e for e in item.elements if held_element(e))
        if held_before != held_after:
            sys.exit(f"FAIL  eco_def: {name} would change its wiring on a held layer")
        role = "new" if name not in chunks else ", ".join(sorted(
            {"cut" for cut in changes["cuts"] if cut[0] == name}
            | {"joined" for join in changes["joins"] if join[0] == name}))
        rows.append(f"{name:<28} {role:<12} {len(held_before):>6}")
    if arguments.nets:
        with open(arguments.nets, "w") as out:
            out.write(f"{'net':<28} {'change':<12} {'held':>6}\n")
            out.write("\n".join(rows) + "\n")
    write_def(arguments.out, head, order, chunks, nets, tail)
    print(f"eco_def: {trimmed} dead ends trimmed, {len(nets)} nets patched, {len(order) + len(changes['new'])} nets in {arguments.out}")


# ----------------------------------------------------------------------
# absorb
# ----------------------------------------------------------------------
def absorb(arguments):
    """The router's wiring of one pass's nets, into the state DEF.

    A branch joins its net there, pins and wiring, so that later passes
    hold it as part of that net."""
    changes = json.loads(Path(arguments.changes).read_text())
    head, order, chunks, tail = split_def(Path(arguments.state).read_text())
    _, _, routed_chunks, _ = split_def(Path(arguments.routed).read_text())
    changed = {}
    for name in arguments.nets:
        if name not in routed_chunks or name not in chunks:
            sys.exit(f"FAIL  eco_def: no net {name} in both DEFs")
        wiring = Net(routed_chunks[name]).elements
        if not wiring:
            sys.exit(f"FAIL  eco_def: the router left {name} unrouted")
        if name in changes["branches"]:
            parent_name = changes["branches"][name]["net"]
            parent = changed.get(parent_name) or Net(chunks[parent_name])
            parent.pins += Net(chunks[name]).pins
            parent.elements += wiring
            changed[parent_name] = parent
            order.remove(name)
            del chunks[name]
        else:
            item = Net(chunks[name])
            item.elements = wiring
            changed[name] = item
    write_def(arguments.out, head, order, chunks, changed, tail)
    print(f"eco_def: {len(arguments.nets)} nets routed into {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--start", required=True)
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--patch", required=True)
    first.add_argument("--route-def", required=True)
    first.add_argument("--changes", required=True)
    first.add_argument("--route-nets", required=True)
    second = commands.add_parser("splice")
    second.add_argument("--changes", required=True)
    second.add_argument("--routed", required=True)
    second.add_argument("--lef", nargs="+", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--nets", help="table of the touched nets and their held shapes")
    third = commands.add_parser("absorb")
    third.add_argument("--changes", required=True)
    third.add_argument("--state", required=True)
    third.add_argument("--routed", required=True)
    third.add_argument("--nets", nargs="+", required=True)
    third.add_argument("--out", required=True)
    arguments = parser.parse_args()
    {"prepare": prepare, "splice": splice, "absorb": absorb}[arguments.command](arguments)


if __name__ == "__main__":
    main()
