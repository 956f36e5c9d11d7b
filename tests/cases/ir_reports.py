#!/usr/bin/env python3
# ======================================================================
# ir_reports.py  Sign-off reports whose drops overrun the shared limit
# ======================================================================
#
# Generates a case for the IR split check, which must fail on it: the
# the partition stays within its 1.5% while the top takes 2.0%, and the
# sum of 3.2% exceeds the 3% of the rail.

import argparse
import json
from pathlib import Path


def report(name, drop):
    item = {"name": "drop/VDD", "status": "pass" if drop <= 1.5 else "fail",
            "text": f"{drop:.5g} % (at most 1.5), {drop * 12:.3g} mV at case_cell (10, 10)"}
    return {"name": name, "verdict": "FAIL", "early": False, "figures": {"ir_drop_pct": drop},
            "checks": {"ir": {"status": item["status"], "items": [item], "figures": {}, "notes": []}}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for name, drop in (("replay_engine", 1.2), ("pielinen_sre", 2.0)):
        folder = Path(args.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "report.json").write_text(json.dumps(report(name, drop), indent=1) + "\n")
    print(f"case: drops of 1.2% and 2.0% under {args.out}")


if __name__ == "__main__":
    main()
