#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

# OUTLINE RULES
UTILIZATION = 0.55
ASPECT = 3.0                     # width over height
STACK_MARGIN = 5.0               # free rows above and below a two-high column
STACK_GAP = 2.16                 # between the two macros of a column, so that their corner pins route
CHANNEL = 12.0                   # pin-facing channel between macro pairs
DIE_MARGIN = 2.16                # core inset from the die edge
# The outline was sized by the rules above at the first RTL freeze (commit 39ee54d) and is held by
# the locked die area since then, so later netlists are placed in it and are not sized again.
FROZEN_CORE = (609.12, 203.04)   # width, height
X_GRID = 0.432                   # common multiple of the site width and the M5 pitch
Y_GRID = 2.16                    # common multiple of the row height and the M4 pitch
MACRO_Y_GRID = 0.048             # M4 pitch, so the macro pins sit on tracks

# MACRO ROLES
# Each role is a pattern on the macro's instance name. Its numbers give the bank, the first
# counting in fours (set and bank of the SAO-output store).
ROLES = {
    "luma": r"\bg_luma\[(\d+)\]\.",
    "carry": r"\bg_carry\[(\d+)\]\.",
    "chroma": r"\bg_chroma\[(\d+)\]\.",
    "sao_param": r"\bu_sao_store\.",
    "alf_param": r"\bu_alf_store\.",
    "sao_out": r"\bg_set\[(\d+)\]\.g_bank\[(\d+)\]\.",
    "coef": r"\bg_copy\[(\d+)\]\.u_copy\.",
}

# Columns from west to east, each filled from the south. A bank list names role and index.
# The farthest luma and chroma banks (9) stand furthest from SAO.
PRE_SAO_WALL = [
    ("R0", [("chroma", 9), ("chroma", 8), ("chroma", 7), ("chroma", 6)]),
    ("MY", [("chroma", 5), ("chroma", 4), ("chroma", 3), ("chroma", 2)]),
    "channel",
    ("R0", [("chroma", 1), ("chroma", 0), ("sao_param", 0)]),
    ("MY", [("alf_param", 0)]),
    "channel",
    ("R0", [("luma", 9), ("luma", 8)]),
    ("MY", [("luma", 7), ("luma", 6)]),
    "channel",
    ("R0", [("luma", 5), ("luma", 4)]),
    ("MY", [("luma", 3), ("luma", 2)]),
    "channel",
    ("R0", [("luma", 1), ("luma", 0)]),
    ("MY", [("carry", 0), ("carry", 1)]),
]
SAO_OUTPUT_WALL = [
    ("R0", [("sao_out", 0), ("sao_out", 4)]),
    ("MY", [("sao_out", 1), ("sao_out", 5)]),
    "channel",
    ("R0", [("sao_out", 2), ("sao_out", 6)]),
    ("MY", [("sao_out", 3), ("sao_out", 7)]),
]
# The ALF parameter store is written by the link receivers and read with the segment descriptor, so
# it stands in the pre-SAO wall beside the SAO parameter store, not among the lanes.
COEFFICIENT_COLUMN = [
    ("R0", [("coef", 0), ("coef", 1)]),
]

# Logic between the walls, west to east, with the share of the free width that each gets. The shares
# follow the units' cell areas at the first synthesis: SAO with the chroma lanes about 6,600 um2, the
# luma lanes with the classifier and the output stage about 14,500 um2, the egress about 1,100 um2.
# The link receivers fill the wall's channels and the rows above and below it.
LOGIC_SHARES = {"west": 30, "sao": 55, "lanes_west": 60, "lanes_east": 60, "egress": 25}
LAYOUT = [
    ("logic", "west"), ("macros", PRE_SAO_WALL), ("logic", "sao"), ("macros", SAO_OUTPUT_WALL),
    ("logic", "lanes_west"), ("macros", COEFFICIENT_COLUMN), ("logic", "lanes_east"), ("logic", "egress"),
]

# BUMPS AND THE M9 MESH
# The chip's bump array has a 40 um pitch, VDD and VSS alternating like a chequerboard, with the
# block's first bump at (20, 20). Each bump feeds the M9 straps of its net under its 16 um pad.
BUMP_PITCH = 40.0
BUMP_FIRST = 20.0
BUMP_PAD = 16.0
MESH_PITCH = 10.8                 # as the M8 and M9 straps of pdn.tcl
MESH_FIRST = {"VSS": 2.0, "VDD": 5.2}   # strap centres from the core's lower left corner

# UNITS WITH ROOM FOR LATE CHANGES
ECO_ROOM = {
    "scheduler": {"cells": "u_scheduler.*", "max_density": 40},
    "lane_gate": {"cells": "u_back.u_lane_gate.*", "max_density": 40, "reach": 15.0},
}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
                name = None
    return sizes


def netlist_instances(path):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    for line in open(path):
        found = pattern.match(line)
        if found and found.group(1) not in keywords:
            yield found.group(1), found.group(2).lstrip("\\")


def classify(name):
    hits = []
    for role, pattern in ROLES.items():
        found = re.search(pattern, name)
        if found:
            index = 0
            for number in found.groups():
                index = 4 * index + int(number)
            hits.append((role, index))
    if len(hits) != 1:
        return None, None
    return hits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.lib)
    sizes = macro_sizes(args.macro_lef)

    # AREA FROM THE NETLIST
    cell_area = 0.0
    cell_count = 0
    macros = {}
    unknown = set()
    for master, name in netlist_instances(args.netlist):
        if master in sizes:
            role, index = classify(name)
            if role is None:
                sys.exit(f"floorplan: macro {name} ({master}) matches no role, or several")
            macros[(role, index)] = {"name": name, "master": master}
        elif master in areas:
            cell_area += areas[master]
            cell_count += 1
        else:
            unknown.add(master)
    if unknown:
        sys.exit(f"floorplan: no area for {sorted(unknown)}")
    macro_area = sum(sizes[m["master"]][0] * sizes[m["master"]][1] for m in macros.values())

    # OUTLINE
    column_height = 2 * max(h for w, h in sizes.values()) + STACK_GAP
    if FROZEN_CORE:
        width, height = FROZEN_CORE
    else:
        core_area = (cell_area + macro_area) / UTILIZATION
        height = max(math.sqrt(core_area / ASPECT), column_height + 2 * STACK_MARGIN)
        height = snap_up(height, Y_GRID)
        width = snap_up(ASPECT * height, X_GRID)

    # COLUMNS
    macro_width = max(w for w, h in sizes.values())
    fixed = 0.0
    for kind, item in LAYOUT:
        if kind == "macros":
            # A column may move up to one grid step east when it is snapped.
            fixed += sum(macro_width + X_GRID if entry != "channel" else CHANNEL for entry in item)
    free = width - fixed
    if free < 100:
        sys.exit(f"floorplan: the columns leave {free:.1f} um of a {width:.1f} um core for logic")
    total_share = sum(LOGIC_SHARES.values())

    core_x0 = DIE_MARGIN
    core_y0 = DIE_MARGIN
    column_y0 = snap(core_y0 + (height - column_height) / 2, MACRO_Y_GRID)
    x = core_x0
    columns = []
    regions = {}
    placed = set()
    for kind, item in LAYOUT:
        if kind == "logic":
            span = free * LOGIC_SHARES[item] / total_share
            regions[item] = [round(x, 3), round(x + span, 3)]
            x += span
            continue
        start = x
        for entry in item:
            if entry == "channel":
                x += CHANNEL
                continue
            orient, banks = entry
            left = snap_up(x, X_GRID)
            stack_height = sum(sizes[macros[bank]["master"]][1] for bank in banks if bank in macros)
            stack_height += STACK_GAP * (len(banks) - 1)
            y = column_y0 + (column_height - stack_height) / 2
            for bank in banks:
                if bank not in macros:
                    sys.exit(f"floorplan: the netlist has no macro for {bank[0]} {bank[1]}")
                macro = macros[bank]
                w, h = sizes[macro["master"]]
                columns.append({"name": macro["name"], "role": bank[0], "index": bank[1],
                                "x": round(left, 3), "y": round(snap(y, MACRO_Y_GRID), 3),
                                "orient": orient, "width": w, "height": h})
                placed.add(bank)
                y += h + STACK_GAP
            x = left + macro_width
        regions.setdefault("walls", []).append([round(start, 3), round(x, 3)])
    missing = set(macros) - placed
    if missing:
        sys.exit(f"floorplan: no column for {sorted(missing)}")

    die = [0.0, 0.0, round(width + 2 * DIE_MARGIN, 3), round(height + 2 * DIE_MARGIN, 3)]
    core = [core_x0, core_y0, round(core_x0 + width, 3), round(core_y0 + height, 3)]

    # PIN REGIONS
    # Links 0 to 3 on the north edge and 4 to 7 on the south edge, each over its share of the pre-SAO wall.
    wall_west, wall_east = regions["walls"][0]
    link_span = (wall_east - wall_west) / 4
    pins = []
    for link in range(8):
        edge = "top" if link < 4 else "bottom"
        slot = link % 4
        begin = wall_west + slot * link_span
        pins.append({"edge": edge, "begin": round(begin + 1, 3), "end": round(begin + link_span - 1, 3),
                     "ports": [f"ing{link}_*"]})
    middle = die[3] / 2
    pins += [
        {"edge": "right", "begin": round(middle - 80, 3), "end": round(middle + 80, 3), "ports": ["axi_*"]},
        {"edge": "left", "begin": round(middle - 6, 3), "end": round(middle + 6, 3),
         "ports": ["clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "rst_fabric_n"]},
        {"edge": "left", "begin": round(middle + 8, 3), "end": round(die[3] - 4, 3), "ports": ["reg_*"]},
        {"edge": "left", "begin": 4.0, "end": round(middle - 8, 3), "ports": ["scan_*"]},
    ]

    # SUPPLY SOURCES
    sources = {"VDD": [], "VSS": []}
    row = 0
    y = BUMP_FIRST
    while y <= die[3] - BUMP_FIRST / 2:
        column = 0
        x = BUMP_FIRST
        while x <= die[2] - BUMP_FIRST / 2:
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            strap = core_x0 + MESH_FIRST[net]
            while strap <= core[2]:
                if abs(strap - x) <= BUMP_PAD / 2:
                    sources[net].append(["M9", round(strap, 3), round(y, 3)])
                strap += MESH_PITCH
            x += BUMP_PITCH
            column += 1
        y += BUMP_PITCH
        row += 1

    utilization = (cell_area + macro_area) / (width * height)
    plan = {
        "die": die, "core": core, "cell_area": round(cell_area, 1), "cell_count": cell_count,
        "macro_area": round(macro_area, 1), "utilization": round(utilization, 4),
        "aspect": round(width / height, 4), "channel": CHANNEL, "column_height": column_height,
        "macros": columns, "regions": regions, "pins": pins, "roles": ROLES, "eco_room": ECO_ROOM,
        "routing_layers": ["M1", "M7"], "sources": sources,
    }

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    # Make variables for the layout flow
    (out / "floorplan.mk").write_text(
        "export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n"
        "export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")

    # Supply sources for the sign-off's drop analysis
    with open(out / "bumps.toml", "w") as toml:
        toml.write("[power.sources]\n")
        for net, points in sources.items():
            toml.write(f"{net} = [\n")
            for layer, x, y in points:
                toml.write(f'  ["{layer}", {x}, {y}],\n')
            toml.write("]\n")

    # Tcl data for the layout scripts
    lines = []
    lines.append("set plan_die {" + " ".join(f"{v:.3f}" for v in die) + "}")
    lines.append("set plan_core {" + " ".join(f"{v:.3f}" for v in core) + "}")
    lines.append("set plan_macros {")
    for column in columns:
        lines.append(f"  {{{{{column['name']}}} {column['x']:.3f} {column['y']:.3f} {column['orient']}}}")
    lines.append("}")
    lines.append("set plan_pins {")
    for region in pins:
        lines.append(f"  {{{region['edge']} {region['begin']:.3f} {region['end']:.3f} {{{' '.join(region['ports'])}}}}}")
    lines.append("}")
    lines.append("set plan_eco_room {")
    for name, room in ECO_ROOM.items():
        lines.append(f"  {name} {{cells {{{room['cells']}}} max_density {room['max_density']} reach {room.get('reach', 0)}}}")
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")

    print(f"floorplan: {cell_count} cells of {cell_area:.0f} um2, {len(macros)} macros of {macro_area:.0f} um2")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%, "
          f"aspect {width / height:.2f}")


if __name__ == "__main__":
    main()
