#!/usr/bin/env python3
# ======================================================================
# diode_pin.py  Netlist with an antenna diode as a port's only load
# ======================================================================
#
# Generates a case for the lane skew report, which must fail on it: the
# port's loads are left unconnected but for an antenna diode, so the
# pin reaches no register.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="port bit, as lane2_data[9]")
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    if text.count("endmodule") != 1:
        sys.exit("case: the netlist must hold exactly one module")
    body = text.index(";", text.index("module")) + 1
    load = re.compile(r"(\.\w+\()" + re.escape(args.port) + r"(\s*\))")

    statements = text[body:].split(";")
    cut = 0
    for index, statement in enumerate(statements):
        if statement.split() and statement.split()[0] == args.diode:
            continue
        statements[index], count = load.subn(lambda match: match.group(1) + match.group(2), statement)
        cut += count
    if cut == 0:
        sys.exit(f"case: nothing but diodes is connected to {args.port}")

    tail = ";".join(statements)
    end = tail.rindex("endmodule")
    diode = f" {args.diode} case_diode (.A({args.port}));\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:body] + tail[:end] + diode + tail[end:])
    print(f"case: {cut} loads of {args.port} left unconnected, {args.diode} case_diode on it")


if __name__ == "__main__":
    main()
