#!/usr/bin/env python3
# ======================================================================
# layout_figures.py  Partition utilization and channel width verdicts
# ======================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run


def read_figures(path):
    figures = {"macros": [], "cells": {}}
    for number, line in enumerate(read_text(path, "layout figures").splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] in ("die", "core"):
                figures[fields[0]] = [float(value) for value in fields[1:5]]
            elif fields[0] == "cells":
                figures["cells"][fields[1]] = (int(fields[2]), float(fields[3]))
            elif fields[0] == "macro":
                figures["macros"].append((fields[1], fields[2], fields[3], [float(value) for value in fields[4:8]]))
            elif fields[0] == "unplaced":
                figures["unplaced"] = int(fields[1])
            else:
                raise ValueError(fields[0])
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number} cannot be read: {line!r}")
    for key in ("die", "core", "unplaced"):
        if key not in figures:
            raise CheckError(f"{path} has no {key} line")
    if "logic" not in figures["cells"]:
        raise CheckError(f"{path} has no cell area")
    return figures


def utilization(args, report):
    figures = read_figures(args.figures)
    x0, y0, x1, y1 = figures["core"]
    core = (x1 - x0) * (y1 - y0)
    count, area = figures["cells"]["logic"]
    if core <= 0 or count == 0:
        raise CheckError(f"{args.figures} gives a core of {core:.1f} um2 and {count} cells")
    percent = 100 * area / core
    report.item("utilization", f"{percent:.2f} %", f"{args.target:g} +- {args.tolerance:g} %",
                abs(percent - args.target) <= args.tolerance + 1e-9,
                f"{count} cells, {area:.0f} um2 in a core of {x1 - x0:.2f} x {y1 - y0:.2f} um")
    report.item("unplaced", figures["unplaced"], "= 0", figures["unplaced"] == 0, "cells without a place")
    report.note(f"stage {args.stage}")


def channels(args, report):
    figures = read_figures(args.figures)
    blocks = sorted((box, name) for name, master, _, box in figures["macros"] if master == args.master)
    report.item("partitions", len(blocks), f"= {args.count}", len(blocks) == args.count,
                ", ".join(name for _, name in blocks) or f"no instance of {args.master}")
    for (left, left_name), (right, right_name) in zip(blocks, blocks[1:]):
        gap = right[0] - left[2]
        shared = min(left[3], right[3]) - max(left[1], right[1])
        report.item(f"channel/{left_name}-{right_name}", f"{gap:.2f} um", f"0 < w <= {args.width:g} um",
                    0 < gap <= args.width + 1e-9, f"facing over {max(shared, 0):.2f} um of height")
    report.note(f"stage {args.stage}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["utilization", "channels"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--stage", default="")
    parser.add_argument("--target", type=float, default=58.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--master", default="replay_engine")
    parser.add_argument("--count", type=int, default=4)
    parser.add_argument("--width", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    check = utilization if args.step == "utilization" else channels
    run(args.step, args.level, args.out, lambda report: check(args, report))


if __name__ == "__main__":
    main()
