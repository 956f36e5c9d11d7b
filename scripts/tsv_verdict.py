#!/usr/bin/env python3
# ======================================================================
# tsv_verdict.py  Verdict on figures written by a layout session
# ======================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run


def judge(args, report):
    for path in args.tsv:
        rows = 0
        for number, line in enumerate(read_text(path, "figures").splitlines(), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind == "note" and len(fields) == 3:
                report.note(fields[2])
                continue
            if kind == "fail" and len(fields) == 3:
                report.item(fields[1], "none", "measured", False, fields[2])
                rows += 1
                continue
            if kind != "item" or len(fields) != 7:
                raise CheckError(f"{path}:{number} cannot be read: {line!r}")
            _, name, figure, unit, bound, limit, text = fields
            try:
                value, bar = float(figure), float(limit)
            except ValueError:
                report.item(name, figure, f"{bound} {limit} {unit}", False, f"no value was measured, {text}")
                rows += 1
                continue
            if bound == "<=":
                report.at_most(name, value, bar, unit, text)
            elif bound == ">=":
                report.at_least(name, value, bar, unit, text)
            else:
                raise CheckError(f"{path}:{number} has the bound {bound!r}")
            rows += 1
        if rows == 0:
            raise CheckError(f"{path} holds no item")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--tsv", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run(args.check, args.level, args.out, lambda report: judge(args, report))


if __name__ == "__main__":
    main()
