#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--grt-log", help="the global router's log, with the reroute after the repairs")
parser.add_argument("--drc", help="the detailed router's violation report")
parser.add_argument("--floors", help="the flow's stage floors; a row grt_overflow or route_drc lets a count up to it stand")
args = parser.parse_args()

if args.grt_log:
    # The figure is that of the stage's last global route. A whole route prints a congestion table;
    # an incremental one writes its congestion report only where some overflow is left.
    key = "grt_overflow"
    lines = open(args.grt_log).read().splitlines()
    commands = [number for number, line in enumerate(lines) if line.startswith("global_route ")]
    routed = [number for number in commands if "-start_incremental" not in lines[number]]
    if not routed:
        sys.exit(f"check_route: no global route in {args.grt_log}")
    last = routed[-1]
    if "-end_incremental" in lines[last]:
        report = re.search(r"-congestion_report_file (\S+)", lines[last])
        if not report:
            sys.exit(f"check_route: the last reroute of {args.grt_log} writes no congestion report")
        count = 0
        if os.path.exists(report.group(1)):
            text = open(report.group(1)).read()
            values = [int(value) for value in re.findall(r"congestion:(\d+)", text)]
            if text.strip() and not values:
                sys.exit(f"check_route: no congestion figure in {report.group(1)}")
            count = sum(values)
        print(f"check_route: {count} overflowing tracks after the last reroute")
    else:
        totals = [line.split() for line in lines[last:] if line.startswith("Total ")]
        if not totals:
            sys.exit(f"check_route: the last global route of {args.grt_log} printed no congestion table")
        count = int(totals[0][-1])
        print(f"check_route: {count} overflowing tracks after the last global route")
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

floor = 0
if args.floors:
    for number, line in enumerate(open(args.floors), 1):
        fields = line.split()
        if fields and not fields[0].startswith("#") and fields[0] == key:
            try:
                floor = int(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"check_route: {args.floors}:{number}: the {key} row has no whole-number floor")
if count > floor:
    sys.exit(f"check_route: {count} is over the floor of {floor}" + (f" ({key} in {args.floors})" if args.floors else ""))
print(f"check_route: {count}, floor {floor}: " + ("clean" if count == 0 else "within its floor"))
