#!/usr/bin/env python3
import argparse
import re
import sys

KEY = "place_slack"

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--pending", required=True)
args = parser.parse_args()

summary = None
for line in open(args.report):
    found = re.match(r"place: .* wns (-?[\d.]+) ps tns (-?[\d.]+) ps", line)
    if found:
        summary = (float(found.group(1)), float(found.group(2)))
if summary is None:
    sys.exit(f"check_slack: no summary line in {args.report}")
wns, tns = summary

listed = False
try:
    for line in open(args.pending):
        if line.split() and line.split()[0] == KEY:
            listed = True
except FileNotFoundError:
    pass

print(f"check_slack: WNS {wns:.1f} ps, TNS {tns:.1f} ps at placement, slow corner")
if wns < 0 and not listed:
    sys.exit(f"check_slack: negative slack, and {args.pending} has no {KEY} row")
if wns >= 0 and listed:
    sys.exit(f"check_slack: slack is met, so the {KEY} row of {args.pending} must go")
print("check_slack: " + ("listed as pending" if listed else "met"))
