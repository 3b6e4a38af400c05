#!/usr/bin/env python3
"""A stage's worst setup and hold slack against the stage floors of the flow's plan.

The stage report's summary line gives WNS, TNS and hold in ps. A negative figure passes only where
the floors file has a row STAGE_slack or STAGE_hold and the figure is at least that floor; a stage
without a row must meet timing.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--floors", required=True, help="rows KEY FLOOR REASON, KEY as STAGE_slack or STAGE_hold")
parser.add_argument("--stage", default="place", help="the stage whose summary line is read")
args = parser.parse_args()


def read_floors(path):
    floors = {}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        fields = text.split()
        if not fields:
            continue
        if len(fields) < 3:
            sys.exit(f"check_slack: {path}:{number}: a row needs a key, a floor and its reason")
        try:
            floors[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"check_slack: {path}:{number}: floor '{fields[1]}' is not a number")
    return floors


summary = None
for line in open(args.report):
    found = re.match(rf"{args.stage}: .* wns (-?[\d.]+) ps tns (-?[\d.]+) ps hold (-?[\d.]+) ps", line)
    if found:
        summary = tuple(float(group) for group in found.groups())
if summary is None:
    sys.exit(f"check_slack: no summary line in {args.report}")
wns, tns, hold = summary
floors = read_floors(args.floors)

print(f"check_slack: WNS {wns:.1f} ps, TNS {tns:.1f} ps, hold {hold:.1f} ps after {args.stage}")
failed = False
for key, slack in ((f"{args.stage}_slack", wns), (f"{args.stage}_hold", hold)):
    floor = floors.get(key, 0.0)
    verdict = "met" if slack >= 0 else ("within its floor" if slack >= floor else "BELOW its floor")
    print(f"check_slack: {key} {slack:.1f} ps, floor {floor:.1f} ps: {verdict}")
    failed |= slack < floor
sys.exit(1 if failed else 0)
