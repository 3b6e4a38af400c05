#!/usr/bin/env python3
"""The endpoints that an equivalence run found wrong, one 'register/pin' a line.

Reads the report of eqcheck run register by register with 'search: points'. Exit 0 with an empty
list means every compare point was proved; a point that is not decided, a report without the
expected sections or any other verdict fails.
"""
import argparse
import json
import re
import sys

KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"eco_points: no verdict in {args.report}: {error}")
    points = []
    if args.status == 0 and verdict == "EQUIVALENT":
        pass
    elif args.status in (1, 2):
        reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
        if not reasons:
            sys.exit(f"eco_points: verdict {verdict} (exit {args.status}) without a list of points: {report.get('why', '')}")
        for reason in reasons:
            if not re.search(r" 0 are not decided", reason.get("detail", "")):
                sys.exit(f"eco_points: {reason.get('detail')}")
            objects = reason.get("objects", [])
            if len(objects) != reason.get("objects_count", -1):
                sys.exit(f"eco_points: {reason.get('objects_count')} points, {len(objects)} listed")
            for item in objects:
                kind, _, point = item.partition(" ")
                if kind != "differs" or ":" not in point:
                    sys.exit(f"eco_points: a point that can't be read: {item}")
                name, _, pin = point.rpartition(":")
                points.append(f"{KIND_SUFFIX.sub('', name)}/{'D' if pin == 'data' else pin}")
        if not points:
            sys.exit(f"eco_points: verdict {verdict} (exit {args.status}) with no point listed")
    else:
        sys.exit(f"eco_points: verdict {verdict} (exit {args.status}): {report.get('why', '')}")
    with open(args.out, "w") as out:
        out.write("".join(point + "\n" for point in sorted(set(points))))
    print(f"eco_points: {len(set(points))} endpoints differ")


if __name__ == "__main__":
    main()
