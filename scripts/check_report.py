# ======================================================================
# check_report.py  Items, verdict and report file of a project check
# ======================================================================

import json
import sys
from pathlib import Path


class CheckError(Exception):
    """An input that cannot be read, which fails the check."""


class Report:
    def __init__(self, check, level, folder):
        self.check = check
        self.level = level
        self.folder = Path(folder)
        self.items = []
        self.notes = []

    def item(self, name, figure, limit, passed, text=""):
        self.items.append({"name": name, "figure": figure, "limit": limit,
                           "status": "pass" if passed else "fail", "text": text})
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {str(figure):>12}  limit {limit:<14} {text}")

    def at_most(self, name, figure, limit, unit, text=""):
        self.item(name, f"{figure:.3f} {unit}", f"<= {limit:g} {unit}", figure <= limit + 1e-9, text)

    def at_least(self, name, figure, limit, unit, text=""):
        self.item(name, f"{figure:.3f} {unit}", f">= {limit:g} {unit}", figure >= limit - 1e-9, text)

    def cannot_read(self, name, text):
        self.item(name, "none", "readable", False, text)

    def note(self, text):
        self.notes.append(text)
        print(f"NOTE  {text}")

    def failed(self):
        return not self.items or any(item["status"] != "pass" for item in self.items)

    def finish(self):
        self.folder.mkdir(parents=True, exist_ok=True)
        verdict = "FAIL" if self.failed() else "PASS"
        if not self.items:
            self.notes.append("no item was judged")
        summary = {"check": self.check, "level": self.level, "verdict": verdict,
                   "items": self.items, "notes": self.notes}
        (self.folder / f"{self.check}.json").write_text(json.dumps(summary, indent=2) + "\n")
        lines = [f"{self.check} {self.level} {verdict}"]
        lines += [f"{item['status'].upper():<5} {item['name']:<34} {item['figure']:>14}  limit {item['limit']:<14} "
                  f"{item['text']}".rstrip() for item in self.items]
        lines += [f"NOTE  {note}" for note in self.notes]
        (self.folder / f"{self.check}.rpt").write_text("\n".join(lines) + "\n")
        print(f"{self.check} {self.level}: {verdict} ({sum(item['status'] == 'pass' for item in self.items)} "
              f"of {len(self.items)} items passed), report {self.folder / (self.check + '.rpt')}")
        return 1 if verdict == "FAIL" else 0


def run(check, level, folder, body):
    """Runs body(report); any exception fails the check instead of passing it."""
    report = Report(check, level, folder)
    try:
        body(report)
    except CheckError as error:
        report.cannot_read("input", str(error))
    except Exception as error:
        report.cannot_read("script", f"{type(error).__name__}: {error}")
    sys.exit(report.finish())


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} does not exist")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise CheckError(f"{what} {path} is empty")
    return text
