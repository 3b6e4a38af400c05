#!/usr/bin/env python3
import argparse
import re
import sys

# A window whose registers are mostly unannotated would be priced by propagated guesses.
MIN_REGISTERS = 0.95

parser = argparse.ArgumentParser()
parser.add_argument("--idle", required=True, help="report of the idle window")
parser.add_argument("--burst", required=True, help="report of the busy window")
parser.add_argument("--max", type=float, default=0.15, help="highest ratio of idle to busy standard-cell power")
args = parser.parse_args()


def stop(text):
    print(f"check_idle_power: {text}")
    print("check_idle_power: FAIL")
    sys.exit(1)


def read(path, window):
    try:
        text = open(path).read()
    except OSError as error:
        stop(f"cannot read {path} ({error.strerror})")
    counts = re.search(rf"^window_power: {window} registers (\d+) of (\d+) gates (\d+) of (\d+)", text, re.M)
    power = re.search(rf"^window_power: {window} cells ([\d.eE+-]+) mW macros ([\d.eE+-]+) mW", text, re.M)
    if not counts or not power:
        stop(f"no {window} window figures in {path}")
    registers, all_registers, gates, all_gates = (int(number) for number in counts.groups())
    if all_registers == 0 or registers < MIN_REGISTERS * all_registers or gates < all_gates:
        stop(f"{window}: {registers} of {all_registers} registers and {gates} of {all_gates} clock gates annotated")
    print(f"check_idle_power: {window:5s} {float(power.group(1)):9.3f} mW standard cells, "
          f"{float(power.group(2)):7.3f} mW macros (not counted), {registers} of {all_registers} registers annotated")
    return float(power.group(1))


idle = read(args.idle, "idle")
burst = read(args.burst, "burst")
if burst <= 0.0:
    stop("no power in the busy window")
ratio = idle / burst
verdict = "PASS" if ratio <= args.max else "FAIL"
print(f"check_idle_power: idle / burst {ratio:.3f}, at most {args.max:g}: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
