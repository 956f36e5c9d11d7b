#!/usr/bin/env python3
# ======================================================================
# fill_margin.py  Sign-off slack less the metal fill's loss
# ======================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run

# corner, check, sign-off corner folder, side of the sign-off lines
CORNERS = [
    ("slow", "setup", "slow_1p08V_125C", "max"),
    ("fast", "hold", "fast_1p32V_m40C", "min"),
]
SHOWN = 10


def read_flow(path, level, corner, check):
    """Slack without and with fill of each endpoint, and the unconstrained ones."""
    slacks = {}
    unconstrained = set()
    header = {}
    for number, line in enumerate(read_text(path, "fill timing table").splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "level" and len(fields) == 2:
                header["level"] = fields[1]
            elif fields[0] == "corner" and len(fields) == 3:
                header["corner"] = (fields[1], fields[2])
            elif fields[0] == "unconstrained" and len(fields) == 2:
                unconstrained.add(fields[1])
            elif fields[0] == "endpoint" and len(fields) == 4:
                if fields[1] in slacks:
                    raise ValueError("endpoint listed twice")
                slacks[fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                raise ValueError(fields[0])
        except ValueError:
            raise CheckError(f"{path}:{number} cannot be read: {line!r}")
    if header.get("level") != level or header.get("corner") != (corner, check):
        raise CheckError(f"{path} is for {header.get('level')} {header.get('corner')}, "
                         f"not {level} ({corner!r}, {check!r})")
    return slacks, unconstrained


def read_signoff(path, side):
    """Worst slack and its check kind of each endpoint on one side, and the reported worst."""
    slacks = {}
    kinds = {}
    worst = None
    for number, line in enumerate(read_text(path, "sign-off timing").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in ("slack", "worst"):
            continue
        try:
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise ValueError(fields)
                if fields[1] == side:
                    worst = float(fields[2])
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise ValueError(fields)
            _, line_side, kind, _, slack, endpoint, _ = fields
            slack = float(slack)
        except ValueError:
            raise CheckError(f"{path}:{number} cannot be read: {line!r}")
        if line_side != side:
            continue
        kinds[kind] = kinds.get(kind, 0) + 1
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, kind)
    return slacks, kinds, worst


def judge(args, report):
    level = args.level
    for corner, check, folder, side in CORNERS:
        flow, unconstrained = read_flow(Path(args.flow) / f"fill_endpoints_{check}_{corner}.tsv",
                                        level, corner, check)
        signoff_path = Path(args.signoff) / "timing" / "func" / folder / "sta.tsv"
        signoff, kinds, worst = read_signoff(signoff_path, side)
        name = f"{corner}/{check}"
        if not signoff:
            raise CheckError(f"{signoff_path} lists no {side} endpoint")
        if not flow:
            raise CheckError(f"the fill timing table of {corner} lists no endpoint")

        # The slack lines must hold sign-off's own worst, or they are cut short.
        listed = min(slack for slack, _ in signoff.values())
        if worst is None:
            report.item(f"{name}/listed", f"{listed:.3f} ns", "worst line", False,
                        f"{signoff_path} has no worst {side} line")
        elif abs(listed - worst) > 0.0005:
            report.item(f"{name}/listed", f"{listed:.3f} ns", f"{worst:.3f} ns", False,
                        f"the slack lines of {signoff_path} do not reach sign-off's worst {side} slack")

        # Every endpoint of sign-off needs a flow figure, and every endpoint
        # that the flow constrains must be in sign-off. A single one off
        # fails, because it points to another layout or other constraints.
        missing = sorted(set(signoff) - set(flow))
        flow_only = sorted(set(flow) - set(signoff))
        text = ", ".join(f"{pin}{' (unconstrained in the flow)' if pin in unconstrained else ''}"
                         for pin in missing[:SHOWN])
        report.item(f"{name}/matched", f"{len(signoff) - len(missing)} of {len(signoff)}",
                    "every endpoint", not missing, f"no flow figure for {text}" if missing else "")
        report.item(f"{name}/flow_only", len(flow_only), "none", not flow_only,
                    f"not in sign-off: {', '.join(flow_only[:SHOWN])}" if flow_only else "")

        rows = []
        for pin, (slack, kind) in signoff.items():
            if pin in flow:
                bare, fill = flow[pin]
                loss = bare - fill
                rows.append((slack - loss, slack, loss, kind, pin))
        if not rows:
            raise CheckError(f"no endpoint of {corner} is in both the flow's table and sign-off's")
        rows.sort()
        negative = sum(1 for row in rows if row[0] < 0)
        estimate, slack, loss, kind, pin = rows[0]
        report.at_least(f"{name}/estimate", estimate, 0.0, "ns",
                        f"{negative} of {len(rows)} endpoints below 0, worst {pin} ({kind}), "
                        f"sign-off {slack:.3f} less loss {loss:.3f}")

        kind_text = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        report.note(f"{name}: {len(rows)} endpoints judged, sign-off lines by kind: {kind_text}; "
                    f"{len(unconstrained)} unconstrained in the flow; "
                    f"loss {min(row[2] for row in rows):.3f} to {max(row[2] for row in rows):.3f} ns")
        report.note(f"{name}: {'sign-off':>9} {'loss':>9} {'estimate':>9}  kind           endpoint")
        for estimate, slack, loss, kind, pin in rows[:SHOWN]:
            report.note(f"{name}: {slack:9.3f} {loss:9.3f} {estimate:9.3f}  {kind:<14} {pin}")

        table = Path(args.out) / f"fill_margin_{check}_{corner}.tsv"
        table.parent.mkdir(parents=True, exist_ok=True)
        with table.open("w") as handle:
            handle.write("endpoint\tkind\tsignoff_ns\tloss_ns\testimate_ns\n")
            for estimate, slack, loss, kind, pin in rows:
                handle.write(f"{pin}\t{kind}\t{slack:.4f}\t{loss:.4f}\t{estimate:.4f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="folder of the fill timing tables")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run("fill_margin", args.level, args.out, lambda report: judge(args, report))


if __name__ == "__main__":
    main()
