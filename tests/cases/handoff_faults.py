#!/usr/bin/env python3
# ======================================================================
# handoff_faults.py  Hand-off folders and constraints with one fault
# ======================================================================
#
# views: a hand-off folder of links to the sources of a hand-off list,
# with one view emptied, removed, taken from another corner or replaced
# by a file that sign-off never read.
# budget: a written SDC with the input budget of one port moved.

import argparse
import os
import re
import sys
from pathlib import Path


def views(args):
    manifest = Path(args.manifest)
    folder = manifest.parent
    rows = [line.split("\t") for line in manifest.read_text().splitlines()]
    sources = {row[0]: row[2] for row in rows if row[0] != "-"}
    for name in (args.empty, args.remove, args.stand_in, *(args.swap or [])):
        if name and name not in sources:
            sys.exit(f"case: {name} is not in {manifest}")

    if args.stand_in:
        stand_in = folder / f"stand_in_{args.stand_in}"
        stand_in.write_text("a file that no sign-off run read\n")
        sources[args.stand_in] = str(stand_in)
        rows = [[row[0], row[1], str(stand_in), *row[3:]] if row[0] == args.stand_in else row for row in rows]
        manifest.write_text("".join("\t".join(row) + "\n" for row in rows))
    if args.swap:
        sources[args.swap[0]] = sources[args.swap[1]]

    for name, source in sources.items():
        link = folder / name
        link.unlink(missing_ok=True)
        if name == args.remove:
            continue
        if name == args.empty:
            link.write_text("")
            continue
        os.symlink(Path(source).resolve(), link)


def budget(args):
    text = Path(args.sdc).read_text()
    pattern = re.compile(r"^(set_input_delay )([-\d.]+)( .*-max .*\[get_ports \{" + re.escape(args.port) + r"\}\])$",
                         re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{float(match.group(2)) + args.add:.6f}"
                               f"{match.group(3)}", text)
    if count == 0:
        sys.exit(f"case: no maximum input delay on {args.port} in {args.sdc}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    folder = steps.add_parser("views")
    folder.add_argument("--manifest", required=True)
    folder.add_argument("--empty")
    folder.add_argument("--remove")
    folder.add_argument("--swap", nargs=2, metavar=("VIEW", "FROM"))
    folder.add_argument("--stand-in")
    constraints = steps.add_parser("budget")
    constraints.add_argument("--sdc", required=True)
    constraints.add_argument("--port", required=True)
    constraints.add_argument("--add", type=float, required=True, help="ns added to the maximum input delay")
    constraints.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "views":
        views(args)
    else:
        budget(args)


if __name__ == "__main__":
    main()
