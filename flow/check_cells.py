#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# Taps, fillers and decaps hold no logic and their number depends on the stage (fillers come
# with routing), so they are counted apart and left out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram_")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--max", type=float, default=25.0, help="highest SLVT share in percent")
args = parser.parse_args()


def stop(text):
    print(f"check_cells: {text}")
    print("check_cells: FAIL")
    sys.exit(1)


# COMPONENTS
try:
    text = open(args.def_file).read()
except OSError as error:
    stop(f"cannot read {args.def_file} ({error.strerror})")
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    stop(f"no COMPONENTS section in {args.def_file}")
declared = int(section.group(1))
entries = [entry.split() for entry in section.group(2).split(";") if entry.strip()]
if len(entries) != declared or any(len(entry) < 3 or entry[0] != "-" for entry in entries):
    stop(f"{args.def_file} declares {declared} components but {len(entries)} entries were read")

# FLAVOURS
flavours = Counter()
physical = Counter()
macros = 0
unknown = Counter()
for entry in entries:
    master = entry[2]
    if MACRO.match(master):
        macros += 1
    elif PHYSICAL.match(master):
        physical[master] += 1
    elif match := FLAVOUR.search(master):
        flavours[match.group(1)] += 1
    else:
        unknown[master] += 1

# REPORT
cells = sum(flavours.values())
print(f"check_cells: {args.def_file}")
print(f"check_cells: {declared} components, {macros} macros, {sum(physical.values())} taps, fillers and decaps (not counted)")
if unknown:
    for master, count in unknown.most_common(5):
        print(f"check_cells: {count} instances of {master}, of no known threshold flavour")
    stop(f"{sum(unknown.values())} cells of {len(unknown)} unknown masters")
if cells == 0:
    stop("no standard cells")
for name, flavour in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL")):
    print(f"check_cells: {name:4s} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.2f}%")
share = 100.0 * flavours["SL"] / cells
verdict = "PASS" if share <= args.max else "FAIL"
print(f"check_cells: SLVT share {share:.2f}% of {cells} standard cells, at most {args.max:g}%: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
