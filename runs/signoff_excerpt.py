#!/usr/bin/env python3
"""Short excerpts of one sign-off run for runs/signoff.rst, from the run's report.json.

Writes reStructuredText: the verdict, one line a check with its failed items and notes, worst
setup and hold by mode and corner, and the items of the checks that the record keeps in full
(IR drop per rail, clocks, constraints, mutants, coverage, goals). A report without a verdict or
without the checks it names fails, since an excerpt of a run that did not finish is no record.
"""
import argparse
import json
import os
import re
import sys
import textwrap

KEPT = ["ir", "clocks", "constrained", "exceptions", "mutants", "coverage", "goals", "rebuilt", "frozen", "record"]

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the run")
parser.add_argument("--title", required=True, help="the section's title")
parser.add_argument("--text", default="", help="a paragraph that says which run this was")
parser.add_argument("--folder", help="the run's output folder as its items name it (default: the report's folder)")
parser.add_argument("--build", help="the folder that build/ links to, written back as build")
parser.add_argument("--out", required=True)
args = parser.parse_args()

report = json.load(open(args.report))
for key in ("verdict", "checks", "figures"):
    if key not in report:
        sys.exit(f"signoff_excerpt: {args.report} has no {key}")
checks = report["checks"]
figures = report["figures"]
lines = [args.title, "-" * len(args.title), ""]
if args.text:
    lines += textwrap.wrap(args.text, 100) + [""]
# The run's own folder is named by its absolute path in the items; the record names it OUT. Where
# build/ is a link, the items name other build folders by the link's target, absolute or relative
# to the clone; the record names them build/.
folder = os.path.abspath(args.folder) if args.folder else os.path.dirname(os.path.abspath(args.report))
build = re.compile(r"(\.\./)*/?" + re.escape(args.build.strip("/")) + r"/") if args.build else None


def short(text, width):
    text = text.replace(folder, "OUT")
    if build:
        text = build.sub("build/", text)
    return text[:width]


lines += [".. code-block:: text", ""]
order = sorted(checks, key=lambda name: (checks[name].get("seconds") or 0))
for name in order:
    check = checks[name]
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    status = check["status"].upper()
    seconds = check.get("seconds")
    when = f", {seconds:.0f} s" if isinstance(seconds, (int, float)) else ""
    notes = check.get("notes", [])
    summary = f"{passed} of {len(items)} items passed{when}" if items else (check.get("reason") or (notes[0] if notes else ""))
    if not items and notes:
        notes = notes[1:]
    lines.append(f"   {status:<5} {name:<12} {summary}")
    for item in items:
        if item["status"] != "pass":
            lines.append(f"           {item['status']} {item['name']}: {short(item['text'], 300)}")
    for note in notes[:4]:
        lines.append(f"           note: {short(note, 200)}")
not_run = report.get("not_run") or []
if not_run:
    lines.append(f"   not run: {', '.join(not_run)}")
lines.append(f"   verdict: SIGNOFF {report['verdict']} (release: {report.get('release')}, signoff {report.get('version')})")
lines.append("")

modes = sorted({key.split("_")[2] for key in figures if key.startswith("setup_slack_") and key.count("_") == 4})
corners = ["SS", "TT", "FF"]
if modes:
    lines += [".. list-table:: Worst slack by mode and corner (ps)", "   :header-rows: 1", ""]
    lines.append("   * - mode")
    for kind in ("setup", "hold"):
        for corner in corners:
            lines.append(f"     - {kind} {corner}")
    for mode in modes:
        lines.append(f"   * - {mode}")
        for kind in ("setup", "hold"):
            for corner in corners:
                value = figures.get(f"{kind}_slack_{mode}_{corner}_ns")
                lines.append(f"     - {value * 1000:+.1f}" if isinstance(value, (int, float)) else "     - not reported")
    lines.append("")

kept = [name for name in KEPT if name in checks and checks[name].get("items")]
if kept:
    lines += ["Items of the checks kept in full:", "", ".. code-block:: text", ""]
    for name in kept:
        for item in checks[name]["items"]:
            lines.append(f"   {name}: {item['status']} {item['name']}: {short(item['text'], 240)}")
    lines.append("")

main = {key: value for key, value in figures.items()
        if not any(part in key for part in ("_func_", "_shift_", "bench_min_", "bench_max_", "wire_length_M", "wire_length_Pad"))}
lines += ["Figures of the run:", "", ".. code-block:: text", ""]
for key in sorted(main):
    lines.append(f"   {key} = {main[key]}")
lines.append("")
open(args.out, "w").write("\n".join(lines))
print(f"signoff_excerpt: {len(checks)} checks, verdict {report['verdict']}, written to {args.out}")
