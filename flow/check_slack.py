#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--stage", default="place", help="the stage whose summary line is read")
parser.add_argument("--floor", type=float, help="only tell whether WNS is at least this many ps")
args = parser.parse_args()

summary = None
for line in open(args.report):
    found = re.match(rf"{args.stage}: .* wns (-?[\d.]+) ps tns (-?[\d.]+) ps hold (-?[\d.]+) ps", line)
    if found:
        summary = tuple(float(group) for group in found.groups())
if summary is None:
    sys.exit(f"check_slack: no summary line in {args.report}")
wns, tns, hold = summary

if args.floor is not None:
    print(f"check_slack: WNS {wns:.1f} ps after {args.stage}, floor {args.floor:.1f} ps")
    sys.exit(0 if wns >= args.floor else 1)

listed = set()
try:
    for line in open(args.pending):
        if line.split():
            listed.add(line.split()[0])
except FileNotFoundError:
    pass

print(f"check_slack: WNS {wns:.1f} ps, TNS {tns:.1f} ps, hold {hold:.1f} ps after {args.stage}")
failed = False
for key, slack in ((f"{args.stage}_slack", wns), (f"{args.stage}_hold", hold)):
    if slack < 0 and key not in listed:
        print(f"check_slack: negative slack, and {args.pending} has no {key} row")
        failed = True
    elif slack >= 0 and key in listed:
        print(f"check_slack: slack is met, so the {key} row of {args.pending} must go")
        failed = True
    else:
        print(f"check_slack: {key} " + ("listed as pending" if key in listed else "met"))
sys.exit(1 if failed else 0)
