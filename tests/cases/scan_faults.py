#!/usr/bin/env python3
# ======================================================================
# scan_faults.py  Netlists with a broken, swapped or reordered chain
# ======================================================================
#
# Generates cases for the scan shift check, which must fail on each:
#   broken      the scan data pin of one flop is tied low
#   swapped     two scan outputs of the top trade places
#   reordered   the two chain inputs of one engine trade places
#   loose       the chain passes one functional flop by, which is left
#               on no chain
#   spare_lost  one spare flop is taken out of the netlist
#   mux_broken  the scan input of one plain flop's scan mux is tied low

import argparse
import re
import sys
from pathlib import Path


def broken(text, args):
    pattern = re.compile(r"(\.SCD\()([^()]+)(\))")
    matches = list(pattern.finditer(text))
    if len(matches) <= args.index:
        sys.exit(f"case: the netlist has only {len(matches)} scan data pins")
    match = matches[args.index]
    print(f"case: scan data pin {args.index} tied low, was {match.group(2).strip()}")
    return text[:match.start(2)] + "1'b0" + text[match.end(2):]


def swapped(text, args):
    first, second = (f"scan_out[{bit}]" for bit in args.bits)
    body = text.index(";", text.index("module"))
    marker = "\0"
    tail = text[body:].replace(f"({first})", marker).replace(f"({second})", f"({first})").replace(marker, f"({second})")
    if tail == text[body:]:
        sys.exit(f"case: no connection to {first} or {second}")
    print(f"case: {first} and {second} trade drivers")
    return text[:body] + tail


def reordered(text, args):
    start = text.index(f" {args.instance} (")
    end = text.index(";", start)
    instance = text[start:end]
    match = re.search(r"\.scan_in\(\{([^,{}]+),([^,{}]+)\}\)", instance)
    if not match:
        sys.exit(f"case: {args.instance} has no two-bit scan_in connection")
    changed = instance[:match.start()] + f".scan_in({{{match.group(2).strip()}, {match.group(1).strip()}}})" \
        + instance[match.end():]
    print(f"case: the scan inputs of {args.instance} trade places")
    return text[:start] + changed + text[end:]


def instance_span(text, position):
    """Start and end of the instance statement around position."""
    return text.rindex(";", 0, position) + 1, text.index(";", position) + 1


def loose(text, args):
    pattern = re.compile(r"\.SCD\(([^()]+)\)")
    matches = list(pattern.finditer(text))
    for match in matches[args.index:]:
        start, end = instance_span(text, match.start())
        instance = text[start:end]
        if re.search(r"\sspare_\d+_\d+_\w+\s*\(", instance):
            continue
        output = re.search(r"\.Q\(([^()]+)\)", instance)
        if not output:
            continue
        net = output.group(1).strip()
        following = [other for other in matches if other.group(1).strip() == net]
        if len(following) != 1:
            continue
        name = instance.split("(")[0].split()[-1]
        print(f"case: {name} left out of its chain, the next flop reads {match.group(1).strip()}")
        edits = sorted([(match, "1'b0"), (following[0], match.group(1))], key=lambda edit: -edit[0].start(1))
        for edited, value in edits:
            text = text[:edited.start(1)] + value + text[edited.end(1):]
        return text
    sys.exit(f"case: no functional flop from scan data pin {args.index} on has a single next flop")


def spare_lost(text, args):
    match = re.search(r"\s(sg13g2_\w+)\s+(spare_\d+_\d+_flop)\s*\(", text)
    if not match:
        sys.exit("case: the netlist holds no spare flop")
    start, end = instance_span(text, match.start(2))
    print(f"case: spare flop {match.group(2)} removed")
    return text[:start] + text[end:]


def mux_broken(text, args):
    match = re.search(r"\s(\\?\S+__scan_mux)\s*\(", text)
    if not match:
        sys.exit("case: the netlist holds no scan mux")
    start, end = instance_span(text, match.start(1))
    instance = text[start:end]
    data = re.search(r"\.A1\(([^()]+)\)", instance)
    if not data:
        sys.exit(f"case: {match.group(1)} has no A1 connection")
    print(f"case: scan input of {match.group(1)} tied low, was {data.group(1).strip()}")
    changed = instance[:data.start(1)] + "1'b0" + instance[data.end(1):]
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["broken", "swapped", "reordered", "loose", "spare_lost", "mux_broken"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--index", type=int, default=2000)
    parser.add_argument("--bits", type=int, nargs=2, default=[9, 10])
    parser.add_argument("--instance", default="u_engine1")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    text = {"broken": broken, "swapped": swapped, "reordered": reordered, "loose": loose,
            "spare_lost": spare_lost, "mux_broken": mux_broken}[args.fault](text, args)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
