#!/usr/bin/env python3
# ======================================================================
# ir_split.py  Static drop of both levels against the shared limit
# ======================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run


def level_drops(path):
    """Drop of each supply net in percent, from a sign-off report."""
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} has no ir check; run the whole sign-off of {report.get('name', 'this level')}")
    if report.get("early"):
        raise CheckError(f"{path} is an early run, which has no drop")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"^drop/(.+)$", item["name"])
        figure = re.match(r"^\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
    if not drops:
        status = check.get("status")
        texts = "; ".join(item.get("text", "") for item in check.get("items", []))[:200]
        raise CheckError(f"{path}: the ir check ({status}) gives no drop per net: {texts or 'no items'}")
    return drops, report.get("verdict")


def judge(args, report):
    share = args.share
    total = args.limit
    block, block_verdict = level_drops(args.block_report)
    top, top_verdict = level_drops(args.top_report)
    for name, drops in ((args.block, block), (args.top, top)):
        for net, value in sorted(drops.items()):
            report.at_most(f"{name}/{net}", value, share, "%", f"{value * args.supply * 10:.2f} mV of {args.supply:g} V")
    for net in sorted(set(block) | set(top)):
        if net not in block or net not in top:
            report.cannot_read(f"sum/{net}", f"{net} has a drop in one level only")
            continue
        value = block[net] + top[net]
        report.at_most(f"sum/{net}", value, total, "%", f"{args.block} {block[net]:.3f} + {args.top} {top[net]:.3f}")
    report.note(f"sign-off verdicts: {args.block} {block_verdict}, {args.top} {top_verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", default="replay_engine")
    parser.add_argument("--top", default="pielinen_sre")
    parser.add_argument("--block-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--share", type=float, default=1.5)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run("ir_split", args.top, args.out, lambda report: judge(args, report))


if __name__ == "__main__":
    main()
