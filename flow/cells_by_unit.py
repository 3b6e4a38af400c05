#!/usr/bin/env python3
import argparse
import gzip
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--depth", type=int, default=1)
args = parser.parse_args()

areas = {}
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    for line in opener(path, "rt"):
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
        found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
        if found and cell:
            areas.setdefault(cell, float(found.group(1)))
            cell = None

count = defaultdict(int)
area = defaultdict(float)
flops = defaultdict(int)
pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\(")
for line in open(args.netlist):
    found = pattern.match(line)
    if not found or found.group(1) not in areas or found.group(1).startswith("fakeram"):
        continue
    parts = found.group(2).split(".")
    unit = ".".join(parts[:args.depth]) if len(parts) > args.depth else "(top)"
    count[unit] += 1
    area[unit] += areas[found.group(1)]
    if found.group(1).startswith(("DFF", "SDF")):
        flops[unit] += 1

print(f"{'unit':40} {'cells':>8} {'flops':>7} {'area um2':>10}")
for unit in sorted(count, key=lambda u: -count[u]):
    print(f"{unit:40} {count[unit]:8d} {flops[unit]:7d} {area[unit]:10.0f}")
print(f"{'total':40} {sum(count.values()):8d} {sum(flops.values()):7d} {sum(area.values()):10.0f}")
