#!/usr/bin/env python3
# ======================================================================
# scan_chains.py  Scan chain trace and shift simulation verdict
# ======================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run
from netlist import cell_directions, read_netlists

PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
LOCKUP = re.compile(r"^sg13g2_dllrq_\d+$")
SPARE = re.compile(r"^spare_\d+_\d+_\w+$")
# A plain flop takes its scan input through a mux of this name suffix.
SCAN_MUX = "__scan_mux"


# ----------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------
class Design:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for module in modules.values():
            loads, drivers = {}, {}
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    direction = self.direction(instance, pin)
                    for offset, bit in enumerate(bits):
                        entry = (instance, pin, offset)
                        if direction == "input":
                            loads.setdefault(bit, []).append(entry)
                        elif direction == "output":
                            drivers.setdefault(bit, []).append(entry)
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers

    def direction(self, instance, pin):
        if instance.cell == "assign":
            return "input" if pin == "A" else "output"
        if instance.cell in self.modules:
            return self.modules[instance.cell].ports.get(pin)
        return self.directions.get(instance.cell, {}).get(pin)

    def port_bit(self, module_name, pin, offset):
        """Bit name inside a module for the offset-th bit (MSB first) of a port."""
        module = self.modules[module_name]
        if pin not in module.ranges:
            return pin
        msb, lsb = module.ranges[pin]
        step = -1 if msb >= lsb else 1
        return f"{pin}[{msb + step * offset}]"

    def port_offset(self, module_name, bit):
        module = self.modules[module_name]
        match = re.match(r"^(.*)\[(\d+)\]$", bit)
        if not match or match.group(1) not in module.ranges:
            return bit, 0
        msb, lsb = module.ranges[match.group(1)]
        index = int(match.group(2))
        return match.group(1), (msb - index) if msb >= lsb else (index - msb)

    def scan_loads(self, module_name, bit, out_base):
        """Scan loads reached from one net through buffers and inverter pairs."""
        module = self.modules[module_name]
        found, seen, todo = [], set(), [(bit, False)]
        while todo:
            bit, inverted = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            name, _ = self.port_offset(module_name, bit)
            if name == out_base and module.ports.get(name) == "output":
                found.append(("port", bit, None, inverted))
            for instance, pin, offset in self.loads[module_name].get(bit, []):
                cell = instance.cell
                if cell in self.modules:
                    if pin.startswith("scan_in"):
                        found.append(("block", instance, self.port_bit(cell, pin, offset), inverted))
                elif pin == "SCD":
                    found.append(("flop", instance, None, inverted))
                elif pin == "A1" and instance.name.endswith(SCAN_MUX):
                    found.append(("flop", self.mux_flop(module_name, instance), None, inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    found.append(("lockup", instance, None, inverted))
                elif cell == "assign" or PASS_THROUGH.match(cell):
                    flip = inverted != cell.startswith("sg13g2_inv")
                    for output, bits in instance.pins.items():
                        if self.direction(instance, output) == "output":
                            todo += [(net, flip) for net in bits]
        return found

    def mux_flop(self, module_name, mux):
        """The plain flop whose D pin its scan mux drives, through buffers."""
        flop_name = mux.name[:-len(SCAN_MUX)]
        todo, seen = list(mux.pins.get("X", [])), set()
        while todo:
            bit = todo.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin, _ in self.loads[module_name].get(bit, []):
                if pin == "D" and instance.name == flop_name:
                    return instance
                if PASS_THROUGH.match(instance.cell) and not instance.cell.startswith("sg13g2_inv"):
                    for output, bits in instance.pins.items():
                        if self.direction(instance, output) == "output":
                            todo += bits
        raise CheckError(f"scan mux {mux.name} does not drive the D pin of {flop_name}")

    def trace(self, module_name, start_bit, prefix, expected_end):
        """Flops from a scan input to the scan output that it reaches."""
        found = {"flops": [], "lockups": [], "blocks": [], "end": None, "fault": None}
        bit, seen = start_bit, set()
        while True:
            loads = self.scan_loads(module_name, bit, "scan_out")
            after = found["flops"][-1] if found["flops"] else prefix + start_bit
            if len(loads) != 1:
                found["fault"] = f"branches to {len(loads)} scan loads after {after}"
                break
            kind, target, inner, inverted = loads[0]
            if inverted:
                found["fault"] = f"inverts after {after}"
                break
            if kind == "port":
                found["end"] = target
                if expected_end is not None and target != expected_end:
                    found["fault"] = f"ends on {target}"
                break
            if kind == "block":
                inside = self.trace(target.cell, inner, f"{prefix}{target.name}/", None)
                found["blocks"].append(f"{prefix}{target.name}/{inner}")
                for key in ("flops", "lockups", "blocks"):
                    found[key] += inside[key]
                if inside["fault"]:
                    found["fault"] = inside["fault"]
                    break
                pin, offset = self.port_offset(target.cell, inside["end"])
                bit = target.pins[pin][offset]
                continue
            name = prefix + target.name
            if name in seen:
                found["fault"] = f"passes {name} twice"
                break
            seen.add(name)
            if kind == "lockup":
                found["lockups"].append(name)
            else:
                found["flops"].append(name)
            if not target.pins.get("Q"):
                found["fault"] = f"stops at {name}, whose Q is open"
                break
            bit = target.pins["Q"][0]
        return found

    def scan_flops(self, module_name, prefix=""):
        names = []
        instances = self.modules[module_name].instances
        muxes = {instance.name[:-len(SCAN_MUX)] for instance in instances if instance.name.endswith(SCAN_MUX)}
        for instance in instances:
            if instance.cell in self.modules:
                names += self.scan_flops(instance.cell, f"{prefix}{instance.name}/")
            elif "SCD" in instance.pins or instance.name in muxes:
                names.append(prefix + instance.name)
        return names


def stitch_lengths(path):
    """Chain lengths as the layout flow printed them when it stitched."""
    text = read_text(path, "stitch log")
    found = re.findall(r"^scan: (?:top )?chains of ([\d ]+) flops", text, re.MULTILINE)
    if not found:
        raise CheckError(f"{path} holds no 'scan: chains of' line")
    return [int(value) for value in found[-1].split()]


def escaped(path):
    return ".".join(f"\\{part} " for part in path)


# ----------------------------------------------------------------------
# Testbench files
# ----------------------------------------------------------------------
def write_bench(folder, top, chains, lengths, sources):
    module = top
    chain_count = len(chains)
    longest = max(lengths)
    setup = [
        "// scan_setup.svh  Chain table, written by scripts/scan_chains.py",
        f"localparam int CHAINS     = {chain_count};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
    ]
    (folder / "scan_setup.svh").write_text("\n".join(setup) + "\n")

    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        if port in ("core_clk", "scan_en", "scan_mode", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    dut = ["// scan_dut.svh  Netlist instance and flop peeks, written by scripts/scan_chains.py",
           f"{module.name} dut (", ",\n".join(connections), ");", ""]
    for chain, flops in enumerate(chains):
        for position, flop in enumerate(flops[:lengths[chain]]):
            dut.append(f"assign peek[{chain}][{position}] = dut.{escaped(flop.split('/'))}.Q;")
        for position in range(len(flops), longest):
            dut.append(f"assign peek[{chain}][{position}] = 1'b0;")
    (folder / "scan_dut.svh").write_text("\n".join(dut) + "\n")

    files = [f"+incdir+{folder}", *sources, "tb/scan_shift_tb.sv"]
    (folder / "files.f").write_text("\n".join(files) + "\n")


# ----------------------------------------------------------------------
# Preparation: trace, compare with the stitch, write the bench
# ----------------------------------------------------------------------
def prepare(args, report):
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("chains.json", "files.f", "sim.log", "scan_setup.svh", "scan_dut.svh"):
        (folder / stale).unlink(missing_ok=True)
    for path in args.netlist:
        read_text(path, "netlist")
    read_text(args.cells, "cell models")
    try:
        modules = read_netlists(args.netlist)
    except ValueError as error:
        raise CheckError(str(error))
    if args.top not in modules:
        raise CheckError(f"no module {args.top} in {', '.join(args.netlist)}")
    design = Design(modules, cell_directions(args.cells))
    top = modules[args.top]

    expected = stitch_lengths(args.stitch_log)
    per_block = 1
    if args.block_log:
        block_lengths = stitch_lengths(args.block_log)
        per_block = len(block_lengths)
        expected = [block_lengths[chain % per_block] for chain in range(args.block_chains)] + expected
    report.item("chain_count", len(expected), f"= {args.chains}", len(expected) == args.chains,
                "chains in the stitch logs")

    chains = []
    for chain in range(args.chains):
        start = f"scan_in[{chain}]"
        found = design.trace(args.top, start, "", f"scan_out[{chain}]")
        flops = found["flops"]
        chains.append(flops)
        planned = expected[chain] if chain < len(expected) else None
        text = f"{len(flops)} flops traced from {start} to {found['end'] or 'no port'}"
        if found["lockups"]:
            text += f", {len(found['lockups'])} lockup latch"
        if found["fault"]:
            text += f", {found['fault']}"
        report.item(f"trace/chain{chain}", len(flops), f"= {planned} stitched",
                    found["fault"] is None and planned == len(flops), text)

        # Engine E chain C must be top chain 2E+C.
        planned_blocks = []
        if chain < args.block_chains:
            planned_blocks = [f"{args.block_prefix}{chain // per_block}/scan_in[{chain % per_block}]"]
        report.item(f"order/chain{chain}", " ".join(found["blocks"]) or "none",
                    "= " + (" ".join(planned_blocks) or "none"), found["blocks"] == planned_blocks,
                    "partition chain that the top chain runs through")

    # Spare flops stand in no chain and are counted apart, against the
    # figure of the floorplan datasheet.
    every = design.scan_flops(args.top)
    placed = {flop for flops in chains for flop in flops}
    spares = [name for name in every if SPARE.match(name.rsplit("/", 1)[-1])]
    functional = [name for name in every if name not in spares]
    loose = [name for name in functional if name not in placed]
    report.item("trace/loose_flops", len(loose), "= 0", not loose,
                f"of {len(functional)} functional scan flops{': ' + ', '.join(loose[:4]) if loose else ''}")
    chained = [name for name in spares if name in placed]
    text = f"named spare_ROW_COLUMN_KIND, {len(chained)} in a chain"
    if chained:
        text += f": {', '.join(chained[:4])}"
    report.item("trace/spare_flops", len(spares), f"= {args.spare_flops}",
                len(spares) == args.spare_flops and not chained, text)

    # Each chain is simulated with its traced length; a fault above still
    # leaves the others to be shifted.
    lengths = [max(1, len(flops)) for flops in chains]
    (folder / "chains.json").write_text(json.dumps(
        {"level": args.level, "lengths": lengths, "stitched": expected, "chains": chains}, indent=1) + "\n")
    write_bench(folder, top, chains, lengths, args.models + args.netlist)
    report.note(f"netlists {', '.join(args.netlist)}")


# ----------------------------------------------------------------------
# Verdict on the simulation log
# ----------------------------------------------------------------------
def judge(args, report):
    folder = Path(args.out)
    table = json.loads(read_text(folder / "chains.json", "chain table"))
    prepared = json.loads(read_text(folder / "scan_trace.json", "trace report"))
    for item in prepared["items"]:
        report.item(item["name"], item["figure"], item["limit"], item["status"] == "pass", item["text"])
    log = read_text(args.log, "simulation log")
    if not re.search(r"^SCAN DONE", log, re.MULTILINE):
        raise CheckError(f"{args.log} has no 'SCAN DONE' line; the simulation did not finish")
    results = {int(match.group(1)): match for match in re.finditer(
        r"^CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+) first_mismatch_edge (-?\d+) "
        r"flops_wrong (\d+) first_wrong_position (-?\d+)", log, re.MULTILINE)}
    for chain, flops in enumerate(table["chains"]):
        if chain not in results:
            report.cannot_read(f"shift/chain{chain}", f"no result line for chain {chain} in {args.log}")
            continue
        match = results[chain]
        length, compared, mismatches, first, wrong, position = (int(match.group(index)) for index in range(2, 8))
        text = f"{compared} bits out after {length} flops"
        if mismatches:
            text += f", first wrong bit at edge {first}"
        if wrong:
            name = flops[position] if 0 <= position < len(flops) else f"position {position}"
            text += f", {wrong} flops hold another bit than their place in the chain, first {name}"
        report.item(f"shift/chain{chain}", mismatches + wrong, "= 0 wrong bits",
                    mismatches == 0 and wrong == 0 and compared > length, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--top")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--cells")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--chains", type=int)
    parser.add_argument("--stitch-log")
    parser.add_argument("--block-log")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--block-prefix", default="u_engine")
    parser.add_argument("--spare-flops", type=int)
    parser.add_argument("--log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        if args.spare_flops is None:
            parser.error("prepare needs --spare-flops")
        run("scan_trace", args.level, args.out, lambda report: prepare(args, report))
    else:
        run("scan_shift", args.level, Path(args.out).parent, lambda report: judge(args, report))


if __name__ == "__main__":
    main()
