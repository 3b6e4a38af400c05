#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder with one subfolder of window reports per CTRL.ALF_GATE value")
parser.add_argument("--bits", nargs="+", required=True, help="values of CTRL.ALF_GATE, as subfolder names")
parser.add_argument("--windows", nargs="+", required=True)
parser.add_argument("--database", required=True, help="routed database that the reports were taken on")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(bit, window):
    path = f"{args.dir}/{bit}/{window}.rpt"
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"power_table: cannot read {path} ({error.strerror})")
    found = re.search(rf"^window_power: {window} cells ([\d.eE+-]+) mW macros ([\d.eE+-]+) mW", text, re.M)
    if not found:
        sys.exit(f"power_table: no figures in {path}")
    return float(found.group(1)), float(found.group(2))


power = {(bit, window): read(bit, window) for bit in args.bits for window in args.windows}
lines = [f"database {args.database}",
         "standard cells at TT in mW, macros in parentheses and not counted",
         f"{'window':12s}" + "".join(f"{'ALF_GATE ' + bit:>22s}" for bit in args.bits)]
for window in args.windows:
    lines.append(f"{window:12s}" + "".join(f"{power[bit, window][0]:13.3f} ({power[bit, window][1]:6.3f})"
                                           for bit in args.bits))
if "idle" in args.windows and "burst" in args.windows:
    lines.append(f"{'idle / burst':12s}" + "".join(f"{power[bit, 'idle'][0] / power[bit, 'burst'][0]:13.3f}{'':9s}"
                                                  for bit in args.bits))
text = "\n".join(lines) + "\n"
open(args.out, "w").write(text)
print(text, end="")
