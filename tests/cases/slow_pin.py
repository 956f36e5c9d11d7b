#!/usr/bin/env python3
# ======================================================================
# slow_pin.py  Netlist with delay cells behind one input port
# ======================================================================
#
# Generates cases for the flat timing check (a slow partition input)
# and the lane skew report (one lane pin late against its neighbours),
# which must fail on them.

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--port", required=True, help="port bit, as job_valid or lane0_data[5]")
    parser.add_argument("--cells", type=int, default=12)
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    body = text.index(";", text.index("module"))
    load = re.compile(r"(\.\w+\()" + re.escape(args.port) + r"(\s*\))")
    tail, count = load.subn(lambda match: f"{match.group(1)}case_delay_{args.cells}{match.group(2)}", text[body:])
    if count == 0:
        sys.exit(f"case: nothing is connected to {args.port}")

    cells = [f" wire case_delay_{index};" for index in range(1, args.cells + 1)]
    previous = args.port
    for index in range(1, args.cells + 1):
        cells.append(f" {args.cell} case_delay_cell_{index} (.A({previous}), .X(case_delay_{index}));")
        previous = f"case_delay_{index}"
    end = tail.rindex("endmodule")
    if text.count("endmodule") != 1:
        sys.exit("case: the netlist must hold exactly one module")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text[:body] + tail[:end] + "\n".join(cells) + "\n" + tail[end:])
    print(f"case: {args.cells} cells of {args.cell} between {args.port} and its {count} loads")


if __name__ == "__main__":
    main()
