#!/usr/bin/env python3
# ======================================================================
# grid_overload.py  Grid currents over a strap's limit or off it
# ======================================================================
#
# Generates cases for the grid current check, which must fail on them.
# Two segments run along the widest strap of one layer in a layout's
# supply shapes, a grid wire or a macro pin. With the fault overload,
# one is well within the LEF limit and one at three times it. With the
# fault unmatched, both lie just past an end of the strap, on no shape.

import argparse
import sys
from pathlib import Path

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
SLACK = 0.005


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="Metal4")
    parser.add_argument("--kind", choices=("wire", "pin"), default="wire")
    parser.add_argument("--fault", choices=("overload", "unmatched"), default="overload")
    parser.add_argument("--limit", type=float, default=2.0, help="LEF limit of the layer in mA/um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = []
    covered = []
    for line in Path(args.shapes).read_text().splitlines():
        kind, net, layer, *box = line.split("\t")
        if net != args.net or layer != args.layer or kind == "via":
            continue
        x0, y0, x1, y1 = (float(value) for value in box[:4])
        covered.append((x0, y0, x1, y1))
        if kind == args.kind:
            width, length = sorted((x1 - x0, y1 - y0))
            if length >= 25:
                straps.append((width, length, x0, y0, x1, y1))
    if not straps:
        sys.exit(f"case: no {args.layer} {args.kind} of {args.net} at least 25 um long in {args.shapes}")
    width, length, x0, y0, x1, y1 = max(straps)

    # Points along the strap's centre line, from its low end
    upright = y1 - y0 > x1 - x0
    if upright:
        def point(offset):
            return (x0 + x1) / 2, y0 + offset
    else:
        def point(offset):
            return x0 + offset, (y0 + y1) / 2

    def free(offset):
        x, y = point(offset)
        return not any(box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK
                       for box in covered)

    # Past either end the next macro can be a few microns away, so the
    # unmatched segments are kept short and checked against every shape.
    if args.fault == "overload":
        offsets = (1, 11, 21)
    else:
        choices = [(length + 1, length + 2, length + 3), (-3, -2, -1)]
        offsets = next((choice for choice in choices if all(free(offset) for offset in choice)), None)
        if offsets is None:
            sys.exit(f"case: both ends of the {args.layer} {args.kind} at ({x0}, {y0}) meet other shapes")

    low = 0.1 * args.limit * width * 1e-3
    high = 3.0 * args.limit * width * 1e-3
    (ax, ay), (bx, by), (cx, cy) = (point(offset) for offset in offsets)
    rows = [HEADER,
            f"{args.layer},{ax:.4f},{ay:.4f},{args.layer},{bx:.4f},{by:.4f},{low:.3e}",
            f"{args.layer},{bx:.4f},{by:.4f},{args.layer},{cx:.4f},{cy:.4f},{high:.3e}"]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{args.net}.current.csv").write_text("\n".join(rows) + "\n")
    print(f"case: {high * 1e3:.2f} mA from ({bx:.2f}, {by:.2f}) to ({cx:.2f}, {cy:.2f}) um, "
          f"{args.fault} against a {width:.2f} um {args.layer} {args.kind}")


if __name__ == "__main__":
    main()
