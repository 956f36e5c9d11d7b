#!/usr/bin/env python3
# ======================================================================
# lost_reset.py  Result link RTL with one reset removed
# ======================================================================
#
# Generates a case for the four-state reset check, which must fail on
# it: without its reset the result stage count stays unknown, and so
# does res_valid.

import argparse
import sys
from pathlib import Path

LINE = "      stage_count <= '0;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/result_mux.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.rtl).read_text()
    if text.count(LINE) != 1:
        sys.exit(f"case: {args.rtl} does not hold the reset line exactly once")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text.replace(LINE, ""))
    print(f"case: {args.out} has no reset of stage_count")


if __name__ == "__main__":
    main()
