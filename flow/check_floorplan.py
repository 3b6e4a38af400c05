#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys

MAX_CHAIN = 1200
ECO_CELLS = 300
ECO_CELL_AREA = 0.3                        # um2, about a scan flop
ECO_MAX_DENSITY = 0.70
CHAINS = 40
REG_CHAIN = 39
MACRO_ORIENTATIONS = {"N", "FN"}          # R0 and MY
UTILIZATION_RANGE = (0.50, 0.56)
ASPECT_RANGE = (2.97, 3.03)
POSITION_SLACK = 0.5                       # um the layout tool may move a macro to its grid
HALO = 2.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

failures = []
pending = set()


def fail(text):
    key = "floorplan_" + text.split(":")[0].replace(" ", "_")
    if key in pending:
        pending.discard(key)
        print(f"PENDING {text} ({key})")
        return
    failures.append(text)
    print(f"FAIL {text}")


def passed(text):
    key = "floorplan_" + text.split(":")[0].replace(" ", "_")
    if key in pending:
        failures.append(f"{key} is listed as pending but passes")
        print(f"FAIL {text}, but {key} is still listed as pending")
        return
    print(f"PASS {text}")


def read_def(path):
    units = 1000.0
    components = {}
    pins = {}
    straps = []
    net = None
    die = None
    section = None
    pin = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) / units for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("SPECIALNETS"):
            section = "specialnets"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                components[name] = {"master": found.group(2), "x": int(found.group(3)) / units,
                                    "y": int(found.group(4)) / units, "orient": found.group(5)}
        elif section == "specialnets":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
            found = re.search(r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
            if found and net:
                layer, width, x0, y0 = found.group(1), int(found.group(2)), int(found.group(3)), int(found.group(4))
                x1 = x0 if found.group(5) == "*" else int(found.group(5))
                y1 = y0 if found.group(6) == "*" else int(found.group(6))
                half = width / 2
                straps.append((net, layer, (min(x0, x1) - half) / units, (min(y0, y1) - half) / units,
                               (max(x0, x1) + half) / units, (max(y0, y1) + half) / units))
        elif section == "pins":
            found = re.match(r"\s*- (\S+) \+ NET", line)
            if found:
                pin = found.group(1)
                pins[pin] = {"special": "+ SPECIAL" in line}
            found = re.search(r"\+ LAYER (\S+)", line)
            if found and pin and "layer" not in pins[pin]:
                pins[pin]["layer"] = found.group(1)
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and pin:
                pins[pin]["x"] = int(found.group(1)) / units
                pins[pin]["y"] = int(found.group(2)) / units
    return die, components, pins, straps


def read_make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sizes", required=True, help="LEF of the macros and cells, for sizes")
    parser.add_argument("--bumps", required=True, help="the supply sources that sign-off is given")
    parser.add_argument("--planned-bumps", required=True)
    parser.add_argument("--eco-room", required=True, help="areas kept for the late changes")
    parser.add_argument("--pending", help="rows floorplan_CHECK of this file let that check fail")
    args = parser.parse_args()

    if args.pending:
        for line in open(args.pending):
            if line.split() and line.split()[0].startswith("floorplan_"):
                pending.add(line.split()[0])

    plan = json.load(open(args.plan))
    die, components, pins, straps = read_def(args.def_file)
    settings = read_make_settings(args.config)

    sizes = {}
    for path in args.sizes.split(","):
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))

    # OUTLINE AND UTILIZATION
    if die != plan["die"]:
        fail(f"outline: die {die} is not the plan's {plan['die']}")
    else:
        passed(f"outline: die {die[2]:.2f} x {die[3]:.2f} um")
    if not UTILIZATION_RANGE[0] <= plan["utilization"] <= UTILIZATION_RANGE[1]:
        fail(f"utilization: {100 * plan['utilization']:.1f}% at the start, outside {UTILIZATION_RANGE}")
    else:
        passed(f"utilization: {100 * plan['utilization']:.1f}% at the start")
    if not ASPECT_RANGE[0] <= plan["aspect"] <= ASPECT_RANGE[1]:
        fail(f"aspect: {plan['aspect']:.3f}, outside {ASPECT_RANGE}")
    else:
        passed(f"aspect: {plan['aspect']:.3f}")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
                      for c in components.values() if c["master"] in sizes)
    print(f"info utilization after placement: {100 * placed_area / core_area:.1f}%")

    # MACROS
    macros = {name: c for name, c in components.items() if c["master"].startswith("fakeram")}
    wanted = {m["name"]: m for m in plan["macros"]}
    if set(macros) != set(wanted):
        fail(f"macros: the layout has {len(macros)}, the plan {len(wanted)}")
    bad = []
    for name, macro in macros.items():
        if macro["orient"] not in MACRO_ORIENTATIONS:
            bad.append(f"{name} is {macro['orient']}")
        target = wanted.get(name)
        if target:
            expected = "N" if target["orient"] == "R0" else "FN"
            if macro["orient"] != expected:
                bad.append(f"{name} is {macro['orient']}, planned {target['orient']}")
            if abs(macro["x"] - target["x"]) > POSITION_SLACK or abs(macro["y"] - target["y"]) > POSITION_SLACK:
                bad.append(f"{name} at {macro['x']:.3f} {macro['y']:.3f}, planned {target['x']} {target['y']}")
    boxes = []
    for name, macro in macros.items():
        width, height = sizes[macro["master"]]
        boxes.append((name, macro["x"], macro["y"], macro["x"] + width, macro["y"] + height))
    for i, first in enumerate(boxes):
        for second in boxes[i + 1:]:
            if first[1] < second[3] and second[1] < first[3] and first[2] < second[4] and second[2] < first[4]:
                bad.append(f"{first[0]} overlaps {second[0]}")
        if first[1] < core[0] or first[2] < core[1] or first[3] > core[2] or first[4] > core[3]:
            bad.append(f"{first[0]} leaves the core")
    if bad:
        fail("macros: " + "; ".join(bad[:5]) + (f" and {len(bad) - 5} more" if len(bad) > 5 else ""))
    else:
        passed(f"macros: {len(macros)} in their columns, R0 or MY, inside the core, none overlapping")

    # KEEP-OUTS
    intruders = []
    for name, cell in components.items():
        if cell["master"].startswith("fakeram") or cell["master"] not in sizes:
            continue
        width, height = sizes[cell["master"]]
        for box in boxes:
            if (cell["x"] < box[3] + HALO and box[1] - HALO < cell["x"] + width and
                    cell["y"] < box[4] + HALO and box[2] - HALO < cell["y"] + height):
                intruders.append(f"{name} within {HALO} um of {box[0]}")
                break
    if intruders:
        fail(f"keep-outs: {len(intruders)} cells, such as {intruders[0]}")
    else:
        passed(f"keep-outs: no cell within {HALO} um of a macro")

    # PIN SIDES
    edges = {"left": lambda p: p["x"] <= die[0] + 0.5, "right": lambda p: p["x"] >= die[2] - 0.5,
             "bottom": lambda p: p["y"] <= die[1] + 0.5, "top": lambda p: p["y"] >= die[3] - 0.5}
    misplaced = []
    checked = 0
    for name, pin in pins.items():
        if pin["special"]:
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        regions = [r for r in plan["pins"] if any(fnmatch.fnmatchcase(base, p) for p in r["ports"])]
        if not regions:
            misplaced.append(f"{name} has no region")
            continue
        region = regions[0]
        along = pin["y"] if region["edge"] in ("left", "right") else pin["x"]
        if "x" not in pin or not edges[region["edge"]](pin) or not region["begin"] - 1 <= along <= region["end"] + 1:
            misplaced.append(f"{name} off {region['edge']} {region['begin']}-{region['end']}")
        if pin.get("layer") not in LAYERS:
            misplaced.append(f"{name} on {pin.get('layer')}")
        checked += 1
    if misplaced:
        fail(f"pins: {len(misplaced)} misplaced, such as {', '.join(misplaced[:3])}")
    else:
        passed(f"pins: {checked} on their planned edges, on M1 to M7")

    # ROUTING LAYERS
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if low in LAYERS and high == "M7":
        passed(f"routing layers: {low} to {high}")
    else:
        fail(f"routing layers: {low} to {high}, not within M1 to M7")

    # SCAN CHAINS
    chains = {}
    clocks = {}
    for line in open(args.chains):
        chain, clock, name = line.split()
        chains.setdefault(int(chain), []).append(name)
        clocks.setdefault(int(chain), set()).add(clock)
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    listed = {name for members in chains.values() for name in members}
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"{len(chains)} chains, not {CHAINS}")
    for chain, members in chains.items():
        if len(members) > MAX_CHAIN:
            problems.append(f"chain {chain} holds {len(members)} flops")
        if "sync_stage1" in members[-1] or "reset_stage" in members[-1]:
            problems.append(f"chain {chain} ends on {members[-1]}")
        wanted_clock = "clk_reg" if chain == REG_CHAIN else "clk_core"
        if clocks[chain] != {wanted_clock}:
            problems.append(f"chain {chain} shifts on {sorted(clocks[chain])}, not {wanted_clock}")
    if listed != scan_flops:
        problems.append(f"{len(scan_flops - listed)} scan flops on no chain, {len(listed - scan_flops)} listed flops missing")
    if problems:
        fail("scan: " + "; ".join(problems[:5]))
    else:
        lengths = [len(m) for m in chains.values()]
        passed(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {len(listed)} in all")

    # ROOM FOR LATE CHANGES
    problems = []
    notes = []
    for line in open(args.eco_room):
        name, *corners = line.split()
        x0, y0, x1, y1 = map(float, corners)
        used = 0.0
        for cell in components.values():
            if cell["master"] not in sizes:
                continue
            width, height = sizes[cell["master"]]
            overlap_x = min(x1, cell["x"] + width) - max(x0, cell["x"])
            overlap_y = min(y1, cell["y"] + height) - max(y0, cell["y"])
            if overlap_x > 0 and overlap_y > 0:
                used += overlap_x * overlap_y
        area = (x1 - x0) * (y1 - y0)
        free = area - used
        notes.append(f"{name} {100 * used / area:.0f}% full, {free:.0f} um2 free")
        if used / area > ECO_MAX_DENSITY or free < ECO_CELLS * ECO_CELL_AREA:
            problems.append(f"{name} is {100 * used / area:.0f}% full with {free:.0f} um2 free")
    if problems:
        fail("room for late changes: " + "; ".join(problems))
    else:
        passed("room for late changes: " + "; ".join(notes))

    # SUPPLY SOURCES
    problems = []
    if open(args.bumps).read() != open(args.planned_bumps).read():
        problems.append(f"{args.bumps} differs from the plan's {args.planned_bumps}")
    for net, points in plan["sources"].items():
        for layer, x, y in points:
            if not any(s[0] == net and s[1] == layer and s[2] <= x <= s[4] and s[3] <= y <= s[5] for s in straps):
                problems.append(f"{net} source {x} {y} lies on no {layer} strap of {net}")
    if not all(plan["sources"].values()):
        problems.append("a supply net has no source")
    if problems:
        fail("supply sources: " + "; ".join(problems[:4]))
    else:
        passed("supply sources: " + ", ".join(f"{len(p)} on the M9 straps of {n}" for n, p in plan["sources"].items()))

    if failures:
        print(f"check_floorplan: {len(failures)} failed")
        return 1
    print("check_floorplan: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
