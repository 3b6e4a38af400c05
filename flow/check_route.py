#!/usr/bin/env python3
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--grt-log", help="the global router's log; its last congestion table is read")
parser.add_argument("--drc", help="the detailed router's violation report")
parser.add_argument("--pending", help="rows grt_overflow and route_drc of this file let a count stand")
args = parser.parse_args()

if args.grt_log:
    key = "grt_overflow"
    totals = [line.split() for line in open(args.grt_log) if line.startswith("Total ")]
    if not totals:
        sys.exit(f"check_route: no congestion table in {args.grt_log}")
    count = int(totals[-1][-1])
    print(f"check_route: {count} overflowing tracks after global routing")
elif args.drc:
    key = "route_drc"
    try:
        text = open(args.drc).read()
    except FileNotFoundError:
        sys.exit(f"check_route: {args.drc} is missing, so the routing is unchecked")
    kinds = collections.Counter(re.findall(r"violation type: (.+)", text))
    count = sum(kinds.values())
    print(f"check_route: {count} router violations")
    for kind, number in kinds.most_common(10):
        print(f"check_route:   {number} {kind}")
else:
    sys.exit("check_route: give --grt-log or --drc")

listed = False
if args.pending:
    try:
        listed = any(line.split() and line.split()[0] == key for line in open(args.pending))
    except FileNotFoundError:
        pass
if count > 0 and not listed:
    sys.exit(f"check_route: not clean" + (f", and {args.pending} has no {key} row" if args.pending else ""))
if count == 0 and listed:
    sys.exit(f"check_route: clean, so the {key} row of {args.pending} must go")
print("check_route: " + ("listed as pending" if listed else "clean"))
