#!/usr/bin/env python3
# ======================================================================
# handoff_views.py  Copy and verdict of the hand-off views
# ======================================================================

import argparse
import hashlib
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_report import CheckError, read_text, run


def rows(manifest):
    """Rows of file, kind, source, sign-off reports and the file it must not be older than."""
    table = []
    for number, line in enumerate(read_text(manifest, "hand-off list").splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in ("copy", "sdc", "layout"):
            raise CheckError(f"{manifest}:{number} cannot be read: {line!r}")
        file, kind, source, reports, after = fields
        table.append({"file": file, "kind": kind, "source": source,
                      "reports": [] if reports == "-" else reports.split(","),
                      "after": None if after == "-" else after})
    return table


def present(path):
    path = Path(path)
    return path.is_file() and path.stat().st_size > 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------
def copy(args, report):
    folder = Path(args.manifest).parent
    table = rows(args.manifest)
    listed = {row["file"] for row in table} | {Path(args.manifest).name, "SHA256SUMS"}
    for path in folder.iterdir():
        if path.name not in listed and path.is_file():
            path.unlink()
    for row in table:
        if row["kind"] != "copy":
            continue
        target = folder / row["file"]
        if not present(row["source"]):
            target.unlink(missing_ok=True)
            report.item(f"view/{row['file']}", "none", "present", False, f"{row['source']} is missing or empty")
            continue
        source = Path(row["source"])
        if not (target.is_file() and target.stat().st_size == source.stat().st_size
                and target.stat().st_mtime == source.stat().st_mtime):
            shutil.copy2(source, target)
        report.item(f"view/{row['file']}", "copied", "present", True, str(source))


# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
def signoff_inputs(path, report, verdicts):
    """Hashes of the files that a sign-off run read; its verdict once."""
    if path not in verdicts:
        try:
            run_report = json.loads(read_text(path, "sign-off report"))
        except (CheckError, json.JSONDecodeError) as error:
            report.item(f"signoff/{path}", "none", "PASS", False, str(error))
            verdicts[path] = {}
            return verdicts[path]
        verdict = run_report.get("verdict", "none")
        report.item(f"signoff/{path}", verdict, "PASS", verdict == "PASS", f"run of {run_report.get('name')}")
        verdicts[path] = run_report.get("inputs", {})
    return verdicts[path]


def timing_means(path):
    """Mean of the delay tables of a timing view, in its time unit."""
    values = []
    text = Path(path).read_text(errors="replace")
    for group in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", text, re.S):
        for table in re.findall(r"values\s*\((.*?)\)\s*;", group.group(1), re.S):
            values += [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", table)]
    if not values:
        raise CheckError(f"{path} holds no delay table")
    return sum(values) / len(values)


def check_corners(report, folder, table, corners):
    """The delays of each level's timing views fall from the slow corner to the fast one."""
    levels = {}
    for row in table:
        match = re.match(r"^(.+)_(" + "|".join(map(re.escape, corners)) + r")\.lib$", row["file"])
        if match and present(folder / row["file"]):
            levels.setdefault(match.group(1), {})[match.group(2)] = timing_means(folder / row["file"])
    for level, means in sorted(levels.items()):
        found = [corner for corner in corners if corner in means]
        ordered = all(means[slower] > means[faster] for slower, faster in zip(found, found[1:]))
        figures = ", ".join(f"{corner} {means[corner]:.3f}" for corner in found)
        report.item(f"corners/{level}", "ordered" if ordered else "not ordered", "slow > fast",
                    ordered and len(found) == len(corners), f"mean delay {figures} ns")


def check(args, report):
    folder = Path(args.manifest).parent
    (folder / "SHA256SUMS").unlink(missing_ok=True)
    table = rows(args.manifest)
    verdicts = {}

    for row in table:
        if row["file"] != "-":
            target = folder / row["file"]
            report.item(f"view/{row['file']}", target.stat().st_size if target.is_file() else "none",
                        "not empty", present(target), "" if present(target) else "missing or empty")

    # The layout that is handed off must be the one that each named run
    # judged, so its netlist and parasitics belong to the same layout.
    for row in table:
        for path in row["reports"]:
            inputs = signoff_inputs(path, report, verdicts)
            if not present(row["source"]):
                report.item(f"judged/{row['source']}", "none", path, False, "missing or empty")
                continue
            ours, theirs = sha256(row["source"]), inputs.get(row["source"])
            text = "the file that the run read" if ours == theirs else \
                "not read by the run" if theirs is None else "changed since the run read it"
            report.item(f"judged/{row['source']}", ours[:12], (theirs or "none")[:12], ours == theirs,
                        f"{text} ({path})")

    # Views and reports record no hash of what they were made from, so
    # one older than its source belongs to an earlier layout.
    for row in table:
        if row["after"]:
            fresh = present(row["source"]) and present(row["after"]) and \
                Path(row["source"]).stat().st_mtime >= Path(row["after"]).stat().st_mtime
            report.item(f"fresh/{row['file']}", "newer" if fresh else "older", f"after {Path(row['after']).name}",
                        fresh, row["after"])

    check_corners(report, folder, table, args.corners)

    if not report.failed():
        sums = [f"{sha256(folder / row['file'])}  {row['file']}" for row in table if row["file"] != "-"]
        (folder / "SHA256SUMS").write_text("\n".join(sums) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("copy", "check"))
    parser.add_argument("--manifest", required=True, help="hand-off list, in the hand-off folder")
    parser.add_argument("--corners", nargs="+", default=[], help="corners from the slowest to the fastest")
    parser.add_argument("--folder", required=True, help="folder of the check report")
    args = parser.parse_args()
    step = copy if args.step == "copy" else check
    run(f"handoff_{args.step}", "handoff", args.folder, lambda report: step(args, report))


if __name__ == "__main__":
    main()
