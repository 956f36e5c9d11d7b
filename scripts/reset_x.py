#!/usr/bin/env python3
# ======================================================================
# reset_x.py  Verdict of the four-state reset simulation
# ======================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run

MIN_CYCLES = 600


def judge(args, report):
    log = read_text(args.log, "simulation log")
    if not re.search(r"^XRESET DONE", log, re.MULTILINE):
        raise CheckError(f"{args.log} has no 'XRESET DONE' line; the simulation did not finish")
    match = re.search(r"^XRESET cycles (\d+) unknown (\d+) words (\d+) status_words (\d+) needed (\d+)",
                      log, re.MULTILINE)
    if not match:
        raise CheckError(f"{args.log} has no 'XRESET cycles' line")
    cycles, unknown, words, status_words, needed = (int(value) for value in match.groups())
    first = re.search(r"^UNKNOWN at .*$", log, re.MULTILINE)
    report.item("unknown_cycles", unknown, "= 0", unknown == 0,
                first.group() if first else "cmd_ready, res_valid, scan_out, and res_data while valid")
    report.item("cycles_watched", cycles, f">= {MIN_CYCLES}", cycles >= MIN_CYCLES, "core cycles after rst_n rose")
    report.item("status_words", status_words, f">= {needed}", status_words >= needed,
                f"{words} result words accepted for the commands sent")
    report.note(f"log {args.log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", default="pielinen_sre")
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run("reset_x", args.level, args.out, lambda report: judge(args, report))


if __name__ == "__main__":
    main()
