#!/usr/bin/env python3
# ======================================================================
# handoff_sdc.py  Verdict on a written hand-off SDC
# ======================================================================

import argparse
import re
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense",
    "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load", "set_ideal_latency",
    "set_ideal_network", "set_ideal_transition", "set_input_delay", "set_input_transition",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow",
    "set_max_transition", "set_min_capacitance", "set_min_delay", "set_min_pulse_width",
    "set_multicycle_path", "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model",
    "set_wire_load_selection_group",
}
QUERIES = {"list", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_nets", "get_pins",
           "get_ports", "all_clocks", "all_inputs", "all_outputs", "all_registers"}
TOLERANCE_NS = 0.001

MODES = {"func": "functional mode", "shift": "scan shift", "capture": "scan capture"}


def commands(text):
    """Each command with the number of its first line, continuations joined."""
    joined, start = "", None
    for number, line in enumerate(text.splitlines(), 1):
        if start is None:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            start = number
        joined += line[:-1] + " " if line.endswith("\\") else line
        if not line.endswith("\\"):
            yield start, joined
            joined, start = "", None
    if start is not None:
        yield start, joined


def check_plain(report, name, text):
    """Every command is an SDC command, and every value is written out."""
    count, faults = 0, []
    for number, command in commands(text):
        count += 1
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        word = bare.split()[0]
        if word not in SDC_COMMANDS:
            faults.append(f"line {number}: {word}")
            continue
        for query in re.findall(r"\[\s*(\S+)", bare):
            if query not in QUERIES:
                faults.append(f"line {number}: [{query}")
        if "$" in bare:
            faults.append(f"line {number}: a variable")
    if count == 0:
        raise CheckError(f"{name} holds no command")
    text_of = f"{count} commands" if not faults else f"{len(faults)} not plain, first {faults[0]}"
    report.item(f"plain/{name}", len(faults), "0", not faults, text_of)


def check_read(report, name, log):
    """The session read the file without a warning or an error."""
    lines = log.splitlines()
    begin = next((i for i, line in enumerate(lines) if line.startswith("handoff_sdc: reading")), None)
    end = next((i for i, line in enumerate(lines) if line == "handoff_sdc: read"), None)
    if begin is None or end is None or end < begin:
        faults = [line for line in lines if re.match(r"^(Error|Warning)", line)]
        report.item(f"read/{name}", "none", "read", False,
                    faults[0] if faults else "the timing session did not finish reading it")
        return
    faults = [line for line in lines[begin + 1:end] if re.match(r"^(Error|Warning)", line)]
    report.item(f"read/{name}", len(faults), "0", not faults,
                faults[0] if faults else "no warning or error")


def slacks(path, what):
    table = {}
    for number, line in enumerate(read_text(path, what).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) == 4 and fields[0] in ("wns", "tns"):
            table[tuple(fields[:3])] = [fields[3]]
        elif len(fields) == 4 and fields[0] in ("endpoint", "port"):
            table[tuple(fields[:2])] = fields[2:]
        else:
            raise CheckError(f"{path}:{number} cannot be read: {line!r}")
    return table


def difference(first, second):
    if first == second:
        return 0.0
    if "none" in (first, second):
        return float("inf")
    return abs(float(first) - float(second))


def compare(report, source, check):
    """Worst and total slack of each corner, then every endpoint and port."""
    for side, corner in sorted({key[1:] for key in source if key[0] == "wns"}):
        worst, total = source[("wns", side, corner)][0], source[("tns", side, corner)][0]
        ours = check.get(("wns", side, corner), ["none"])[0]
        ours_total = check.get(("tns", side, corner), ["none"])[0]
        gap = max(difference(worst, ours), difference(total, ours_total))
        report.item(f"slack/{side}/{corner}", f"{ours} ns", f"{worst} ns", gap <= TOLERANCE_NS,
                    f"TNS {ours_total} ns" + ("" if gap <= TOLERANCE_NS else f", {gap:.6f} ns apart"))
    for kind in ("endpoint", "port"):
        names = {key[1] for key in source if key[0] == kind}
        read_back = {key[1] for key in check if key[0] == kind}
        differing = []
        for name in sorted(names & read_back):
            for side, first, second in zip(("setup", "hold"), source[(kind, name)], check[(kind, name)]):
                gap = difference(first, second)
                if gap > TOLERANCE_NS:
                    differing.append((gap, f"{name} {side} {second} ns against {first} ns"))
        missing = len(names ^ read_back)
        passed = not differing and not missing and names
        text = f"{len(names)} timed alike" if passed else \
            f"{len(differing)} differ, {missing} missing" + (f", worst {max(differing)[1]}" if differing else "")
        report.item(f"{kind}s", len(differing) + missing, "0", passed, text)


def header(args, text):
    name = Path(args.out).name
    level, _, mode = Path(args.source).stem.rpartition("_")
    body = (f"Written by scripts/handoff_sdc.tcl from {args.source}, the file that sign-off read, "
            f"on the netlist and parasitics in {args.signoff}. Every clock is propagated.")
    if "-reference_pin" in text:
        body += (" Budgets that the source counts from the mean clock arrival are written against "
                 "the register nearest that mean at every corner.")
    rule = "# " + "=" * 70
    lines = [rule, f"# {name}  {level} hand-off constraints, {MODES.get(mode, mode)}", rule]
    lines += textwrap.wrap(body, 70, initial_indent="# ", subsequent_indent="# ")
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--written", required=True, help="SDC written by the timing session")
    parser.add_argument("--source-slacks", required=True)
    parser.add_argument("--check-slacks", required=True)
    parser.add_argument("--check-log", required=True)
    parser.add_argument("--source", required=True, help="constraints file that sign-off read")
    parser.add_argument("--signoff", required=True, help="sign-off run of the netlist and parasitics")
    parser.add_argument("--out", required=True, help="hand-off SDC")
    parser.add_argument("--folder", required=True, help="folder of the check report")
    args = parser.parse_args()
    name = Path(args.out).name

    def body(report):
        Path(args.out).unlink(missing_ok=True)
        text = read_text(args.written, "written SDC")
        check_plain(report, name, text)
        check_read(report, name, read_text(args.check_log, "log of the read-back session"))
        compare(report, slacks(args.source_slacks, "slacks from the source constraints"),
                slacks(args.check_slacks, "slacks from the written constraints"))
        if not report.failed():
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(header(args, text) + text)

    run(f"sdc_{Path(args.out).stem}", "handoff", args.folder, body)


if __name__ == "__main__":
    main()
