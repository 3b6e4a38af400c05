#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("paths", help="report_checks -format summary of the failing endpoints")
parser.add_argument("--top", type=int, default=25)
args = parser.parse_args()


def group(pin):
    name = pin.rsplit("/", 1)[0]
    name = re.sub(r"\$\w+$", "", name)              # register tag
    name = re.sub(r"\[\d+\]$", "", name)            # bit
    return re.sub(r"\[\d+\]", "[*]", name)          # generate indexes


worst = {}
count = defaultdict(int)
total = defaultdict(float)
for line in open(args.paths):
    found = re.match(r"(\S+)\s+\(\S+\)\s+(\S+)\s+\(\S+\)\s+(-[\d.]+)$", line.strip())
    if not found:
        continue
    key = (group(found.group(1)), group(found.group(2)))
    slack = float(found.group(3))
    count[key] += 1
    total[key] += slack
    worst[key] = min(worst.get(key, 0.0), slack)

print(f"{'worst ps':>9} {'ends':>6} {'tns ps':>10}  start group -> end group")
for key in sorted(worst, key=lambda k: worst[k])[:args.top]:
    print(f"{worst[key]:9.1f} {count[key]:6d} {total[key]:10.0f}  {key[0]} -> {key[1]}")
print(f"{sum(count.values())} failing endpoints in {len(count)} groups, tns {sum(total.values()):.0f} ps")
