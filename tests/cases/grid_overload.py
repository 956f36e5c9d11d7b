#!/usr/bin/env python3
# ======================================================================
# grid_overload.py  Grid currents with one strap over its limit
# ======================================================================
#
# Generates a case for the grid current check, which must fail on it:
# two segments on the widest Metal4 strap of a layout's supply shapes,
# one well within the LEF limit and one at three times it.

import argparse
import sys
from pathlib import Path

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--layer", default="Metal4")
    parser.add_argument("--limit", type=float, default=2.0, help="LEF limit of the layer in mA/um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = []
    for line in Path(args.shapes).read_text().splitlines():
        kind, net, layer, *box = line.split("\t")
        if kind == "wire" and net == args.net and layer == args.layer:
            x0, y0, x1, y1 = (float(value) for value in box[:4])
            straps.append((x1 - x0, x0, y0, x1, y1))
    if not straps:
        sys.exit(f"case: no {args.layer} wire of {args.net} in {args.shapes}")
    width, x0, y0, x1, y1 = max(straps)
    x = (x0 + x1) / 2
    low = 0.1 * args.limit * width * 1e-3
    high = 3.0 * args.limit * width * 1e-3
    rows = [HEADER,
            f"{args.layer},{x:.4f},{y0 + 1:.4f},{args.layer},{x:.4f},{y0 + 11:.4f},{low:.3e}",
            f"{args.layer},{x:.4f},{y0 + 11:.4f},{args.layer},{x:.4f},{y0 + 21:.4f},{high:.3e}"]
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{args.net}.current.csv").write_text("\n".join(rows) + "\n")
    print(f"case: {high * 1e3:.2f} mA on a {width:.2f} um {args.layer} strap at x = {x:.2f} um")


if __name__ == "__main__":
    main()
