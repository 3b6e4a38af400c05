#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--vcd", required=True)
parser.add_argument("--scope", required=True, help="dotted path of the design in the dump")
parser.add_argument("--cycles", type=int, required=True, help="length of the window in cycles of --period-ns")
parser.add_argument("--period-ns", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

SCALE = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def stop(text):
    sys.exit(f"vcd_activity: {text}")


if args.cycles <= 0 or args.period_ns <= 0.0:
    stop(f"a window of {args.cycles} cycles of {args.period_ns} ns")

# HEADER
# Each code of the dump maps to the bit names of one signal under the scope, least significant first.
try:
    vcd = open(args.vcd)
except OSError as error:
    stop(f"cannot read {args.vcd} ({error.strerror})")
scope = []
wanted = args.scope.split(".")
signals = {}
step_ps = None
for line in vcd:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        text = " ".join(words[1:]) if len(words) > 1 else next(vcd).strip()
        match = re.match(r"(\d+)\s*([munpf]?s)", text)
        if not match:
            stop(f"timescale {text} not understood")
        step_ps = int(match.group(1)) * SCALE[match.group(2)]
    elif words[0] == "$scope":
        scope.append(words[2])
    elif words[0] == "$upscope":
        scope.pop()
    elif words[0] == "$var" and scope[:len(wanted)] == wanted:
        width = int(words[2])
        code = words[3]
        name = ".".join(scope[len(wanted):] + [words[4]])
        if width == 1:
            bits = [name]
        else:
            low = 0
            if len(words) > 6 and (match := re.match(r"\[(-?\d+):(-?\d+)\]", words[5])):
                low = min(int(match.group(1)), int(match.group(2)))
            bits = [f"{name}[{low + index}]" for index in range(width)]
        if words[1] != "real":
            signals.setdefault(code, []).append(bits)
    elif words[0] == "$enddefinitions":
        break
if step_ps is None or not signals:
    stop(f"no timescale or no signal under {args.scope} in {args.vcd}")

# CHANGES
# Values other than 0 and 1 count as 0.
values = {code: 0 for code in signals}
toggles = {code: [0] * len(signals[code][0]) for code in signals}
high = {code: [0] * len(signals[code][0]) for code in signals}
since = {code: None for code in signals}
start = None
end = None
time = 0


def change(code, value):
    old = values[code]
    if since[code] is not None:
        span = time - since[code]
        bits = old
        index = 0
        while bits:
            if bits & 1:
                high[code][index] += span
            bits >>= 1
            index += 1
        flipped = old ^ value
        counts = toggles[code]
        index = 0
        while flipped:
            if flipped & 1:
                counts[index] += 1
            flipped >>= 1
            index += 1
    values[code] = value
    since[code] = time


for line in vcd:
    head = line[0]
    if head == "#":
        time = int(line[1:])
        if start is None:
            start = time
            end = start + round(args.cycles * args.period_ns * 1000.0 / step_ps)
        if time > end:
            break
    elif head in "01xXzZ":
        code = line[1:].strip()
        if code in values:
            change(code, 1 if head == "1" else 0)
    elif head in "bB":
        text, code = line[1:].split()
        if code in values:
            change(code, int(re.sub(r"[^1]", "0", text), 2))
if start is None:
    stop(f"no value changes in {args.vcd}")

# The clock moves every half period, so a dump that stops earlier than that before the end was cut short.
if time < end - args.period_ns * 500.0 / step_ps:
    stop(f"{args.vcd} ends at {time * step_ps / 1000.0:.1f} ns, before the end of the window at {end * step_ps / 1000.0:.1f} ns")
time = end
for code in signals:
    span = end - since[code]
    bits = values[code]
    index = 0
    while bits:
        if bits & 1:
            high[code][index] += span
        bits >>= 1
        index += 1

# ACTIVITIES
# Transitions per cycle and share of time high, one line a bit.
length = end - start
count = 0
with open(args.out, "w") as out:
    for code, names in signals.items():
        for bits in names:
            for index, name in enumerate(bits):
                out.write(f"{name} {toggles[code][index] / args.cycles:.6g} {high[code][index] / length:.6g}\n")
                count += 1
print(f"vcd_activity: {count} bits under {args.scope}, {args.cycles} cycles from {start * step_ps / 1000.0:.1f} ns")
