#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="folder with one log per run, named after the run")
parser.add_argument("--clear", nargs="*", default=[], help="runs with CTRL.ALF_GATE clear, in which the lanes' gate never closes alone")
parser.add_argument("--closing", nargs="*", default=[], help="runs in which the lanes' gate must close while ALF-off segments are alone")
parser.add_argument("--table", help="file for the table of counts")
args = parser.parse_args()

PATTERNS = {
    "pass": r"^PROBE pass gate open (\d+) cycles, lanes' gate closed with the pass gate open (\d+) cycles",
    "off": r"^PROBE ALF-off segments alone in the back end (\d+) cycles, lanes' gate closed in (\d+) of them",
    "on": r"^PROBE ALF-on segment or filtered block in the back end (\d+) cycles, lanes' gate closed in (\d+) of them",
}

failures = []
rows = []
for run in args.clear + args.closing:
    path = f"{args.logs}/{run}.log"
    try:
        text = open(path).read()
    except OSError as error:
        failures.append(f"{run}: cannot read {path} ({error.strerror})")
        continue
    verdict = re.search(r"^BENCH FAIL.*", text, re.M)
    if verdict or "BENCH PASS" not in text or re.search(r"%Error|%Fatal", text):
        failures.append(f"{run}: {verdict.group(0) if verdict else 'the bench did not pass'} ({path})")
    first_closed = re.search(r"^PROBE first closed cycle with ALF-on work.*", text, re.M)
    if first_closed:
        failures.append(f"{run}: {first_closed.group(0)[6:]}")
    counts = {}
    for key, pattern in PATTERNS.items():
        found = re.search(pattern, text, re.M)
        if found:
            counts[key] = tuple(int(number) for number in found.groups())
    if len(counts) < len(PATTERNS):
        failures.append(f"{run}: no probe counts in {path}")
        continue
    pass_open, lanes_closed = counts["pass"]
    off_alone, off_closed = counts["off"]
    on_live, on_closed = counts["on"]
    rows.append((run, off_alone, off_closed, on_live, on_closed, pass_open, lanes_closed))

    if on_closed:
        failures.append(f"{run}: lanes' gate closed in {on_closed} cycles with an ALF-on segment or a filtered block in the back end")
    if off_alone == 0 or on_live == 0:
        failures.append(f"{run}: the run had no cycle with {'ALF-off segments alone' if off_alone == 0 else 'ALF-on work'} in the back end")
    if run in args.clear and lanes_closed:
        failures.append(f"{run}: lanes' gate closed in {lanes_closed} cycles with CTRL.ALF_GATE clear")
    if run in args.closing and off_closed == 0:
        failures.append(f"{run}: lanes' gate never closed while ALF-off segments were alone in the back end")

header = ("run", "ALF-off alone", "gate closed", "ALF-on live", "gate closed", "pass gate open", "lanes' closed")
lines = ["".join(f"{field:>16s}" for field in header)]
lines += ["".join(f"{field:>16}" for field in row) for row in rows]
text = "\n".join(lines) + "\n"
if args.table:
    open(args.table, "w").write(text)
print(text, end="")
for failure in failures:
    print(f"check_gate_probe: {failure}")
print(f"check_gate_probe: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
