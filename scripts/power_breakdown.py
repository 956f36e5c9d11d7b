#!/usr/bin/env python3
# ======================================================================
# power_breakdown.py  Power of a level by unit and by flop group
# ======================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run
from netlist import cell_directions, read_netlists

SPLIT = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def unit_of(name):
    """Unit of a named instance: the first level, or two for generate loops."""
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    if parts[0].startswith("g_") and len(parts) > 2 and parts[1].startswith("u_"):
        return f"{parts[0]}.{parts[1]}"
    return parts[0]


def register_of(name):
    """Register of a flop instance, bit index and synthesis suffix dropped."""
    name = re.sub(r"\$_.*$", "", name)
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def read_activity(path):
    activity = {}
    for line in read_text(path, "activity").splitlines():
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise CheckError(f"{path} holds no activity")
    return activity


def read_instances(path):
    rows = {}
    lines = read_text(path, "instance power").splitlines()
    if not lines or not lines[0].startswith("instance\tcell\t"):
        raise CheckError(f"{path}: no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise CheckError(f"{path}: cannot read {line[:60]!r}")
        rows[fields[0]] = (fields[1], float(fields[5]))
    return rows


def attribute(rows, netlist_path, models, macros):
    """Unit of every instance; unnamed logic goes to the unit of the flops it feeds."""
    directions = cell_directions(models)
    modules = read_netlists([netlist_path])
    top = [module for module in modules.values() if module.instances]
    if len(top) != 1:
        raise CheckError(f"{netlist_path}: expected one module with instances, read {len(top)}")
    loads = defaultdict(list)
    outputs = {}
    for instance in top[0].instances:
        pins = directions.get(instance.cell)
        outs = []
        for pin, bits in instance.pins.items():
            direction = pins.get(pin) if pins else None
            for bit in bits:
                if direction == "output":
                    outs.append(bit)
                else:
                    loads[bit].append(instance.name)
        outputs[instance.name] = outs

    units = {}
    for name, (cell, _) in rows.items():
        unit = unit_of(name)
        if cell in macros:
            units[name] = macros[cell]
        elif re.match(r"clk(buf|load)|.*clock_gate|clkbuf", name) or cell.startswith("sg13g2_slgcp"):
            units[name] = "clock tree and gates"
        elif name.startswith("hold"):
            units[name] = "hold buffers"
        elif name.startswith("spare_"):
            units[name] = "spare cells"
        elif re.match(r"(FILLER|ANTENNA|antenna|TAP|tie)", name):
            units[name] = "fill, taps and diodes"
        elif unit:
            units[name] = unit
        elif re.search(r"\$_(S?DFF|DLATCH)", name) or "dfrbpq" in cell:
            units[name] = "pin flops"

    # Forward walk from each unnamed cell to the first named unit it feeds.
    memo = {}

    def feeds(name, depth=0):
        if name in units:
            return units[name]
        if name in memo:
            return memo[name]
        memo[name] = None
        found = None
        if depth < 60:
            for bit in outputs.get(name, []):
                for load in loads.get(bit, []):
                    found = feeds(load, depth + 1)
                    if found:
                        break
                if found:
                    break
        memo[name] = found
        return found

    sys.setrecursionlimit(10000)
    for name in rows:
        if name not in units:
            units[name] = feeds(name) or "other logic"
    return units


def fold(name, folded):
    return re.sub(r"\[\d+\]", "[*]", name) if folded else name


def flop_groups(rows, activity, clock_name, folded):
    clock = activity.get(clock_name)
    if not clock:
        raise CheckError(f"no activity on {clock_name}")
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, watts) in rows.items():
        if "dfrbpq" not in cell:
            continue
        key = name.replace("/", ".")
        if key + ".Q" not in activity or key + ".CLK" not in activity:
            raise CheckError(f"no activity on the pins of flop {name}")
        group = groups[fold(register_of(name), folded)]
        group[0] += 1
        group[1] += watts * 1e3
        group[2] += activity[key + ".Q"] / (clock / 2)
        group[3] += activity[key + ".CLK"] / clock
    return groups


def table(title, header, lines):
    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "", rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in lines]
    return out + [rule, ""]


def judge(args, report):
    folder = Path(args.signoff)
    summary = json.loads(read_text(folder / "report.json", "sign-off report"))
    figures = summary.get("figures", {})
    if "power_mw" not in figures:
        raise CheckError(f"{folder}/report.json has no power_mw")
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    macros = dict(item.split("=", 1) for item in args.macro)
    units = attribute(rows, args.netlist, args.models, macros)

    out = [f"Level {summary.get('name')}, sign-off run of {folder}", ""]
    out += table("Power by component (mW)", ["component", "mW"],
                 [["total", f"{figures['power_mw']:.2f}"]]
                 + [[part, f"{figures.get(part + '_power_mw', 0.0):.2f}"] for part in SPLIT])

    shares = defaultdict(lambda: [0, 0.0])
    for name, (cell, watts) in rows.items():
        unit = fold(units[name], args.fold)
        shares[unit][0] += 1
        shares[unit][1] += watts * 1e3
    for name, watts in args.macro_power:
        shares[name] = [shares[name][0], float(watts)]
    total = sum(value[1] for value in shares.values())
    lines = [[unit, count, f"{mw:.3f}", f"{100 * mw / total:.1f}"]
             for unit, (count, mw) in sorted(shares.items(), key=lambda item: -item[1][1]) if mw >= 0.001]
    out += table("Power by unit", ["unit", "instances", "mW", "share %"], lines)

    groups = flop_groups(rows, activity, args.clock, args.fold)
    lines = []
    for register, (count, mw, changes, clocked) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if changes / count < args.hold_below and mw >= args.min_mw:
            lines.append([register, count, f"{mw:.3f}", f"{100 * changes / count:.2f}", f"{100 * clocked / count:.0f}"])
    out += table(f"Flop groups that change in fewer than {100 * args.hold_below:.0f}% of cycles",
                 ["register", "flops", "mW", f"{args.clock} cycles changed %", "clock running %"], lines)
    Path(args.out).write_text("\n".join(out))
    flops = sum(group[0] for group in groups.values())
    report.item("breakdown/units", len(shares), "> 1", len(shares) > 1, f"{total:.2f} mW over {len(rows)} instances")
    report.item("breakdown/flops", flops, "> 0", flops > 0, f"{len(lines)} holding groups listed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a level's sign-off output folder")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--models", required=True, help="Verilog models of the cells, for pin directions")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--macro", action="append", default=[], help="CELL=UNIT for macro instances")
    parser.add_argument("--macro-power", nargs=2, action="append", default=[], metavar=("UNIT", "MW"),
                        help="a unit whose power the instance table does not hold")
    parser.add_argument("--fold", action="store_true", help="count the entries of arrays and loops together")
    parser.add_argument("--hold-below", type=float, default=0.05)
    parser.add_argument("--min-mw", type=float, default=0.02)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run("power_breakdown", Path(args.signoff).name, Path(args.out).parent, lambda report: judge(args, report))


if __name__ == "__main__":
    main()
