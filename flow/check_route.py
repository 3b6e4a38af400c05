#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--grt-log", help="the global router's log, with the reroute after the repairs")
parser.add_argument("--drc", help="the detailed router's violation report")
parser.add_argument("--pending", help="rows grt_overflow and route_drc of this file let a count stand")
parser.add_argument("--gate", action="store_true", help="pass when clean or listed, and ignore a row that is no longer needed")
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

listed = False
if args.pending:
    try:
        listed = any(line.split() and line.split()[0] == key for line in open(args.pending))
    except FileNotFoundError:
        pass
if count > 0 and not listed:
    sys.exit(f"check_route: not clean" + (f", and {args.pending} has no {key} row" if args.pending else ""))
if count == 0 and listed and not args.gate:
    sys.exit(f"check_route: clean, so the {key} row of {args.pending} must go")
print("check_route: " + ("clean" if count == 0 else "listed as pending"))
