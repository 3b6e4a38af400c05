#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor

from eco_cones import Design, load_cells, parse, register_key
from scan_shift import bit_name

# The next state of each changed register, in the patched layout and in the revision's netlist,
# is cut out at registers, ports and SRAMs and proved equal by SAT in Yosys, with the cells read
# from Liberty. Leaves pair by register name, so the proof holds for the register set that both share.


def plain(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def cone(design, cells, bits):
    instances = []
    leaves = {}
    seen = set()
    stack = list(bits)
    while stack:
        bit = stack.pop()
        if bit in seen or bit[0] == "const":
            continue
        seen.add(bit)
        leaf = design.leaf_name(bit)
        if leaf is not None:
            leaves[bit] = leaf
            continue
        source = design.netlist.driver[bit]
        if source[0] == "assign":
            stack.append(source[1])
            continue
        if source[1] not in instances:
            instances.append(source[1])
            master, pins = design.netlist.cells[source[1]]
            for name in cells[master].inputs:
                stack.extend(pins.get(name, []))
    return instances, leaves


def net_text(design, bit, leaves):
    while bit[0] != "const" and design.netlist.driver.get(bit, ("",))[0] == "assign":
        bit = design.netlist.driver[bit][1]
    if bit[0] == "const":
        return "1'b1" if bit[1] == "1" else "1'b0"
    if bit in leaves:
        return "L_" + plain(leaves[bit])
    return "n_" + plain(bit_name(bit))


def write_module(out, name, design, cells, ends, all_leaves):
    instances, leaves = cone(design, cells, ends)
    ports = [f"L_{plain(leaf)}" for leaf in all_leaves] + [f"E{index}" for index in range(len(ends))]
    out.write(f"module {name}({', '.join(ports)});\n")
    for leaf in all_leaves:
        out.write(f"  input L_{plain(leaf)};\n")
    for index in range(len(ends)):
        out.write(f"  output E{index};\n")
    wires = set()
    body = []
    for instance in instances:
        master, pins = design.netlist.cells[instance]
        connections = []
        for pin, bits in pins.items():
            text = net_text(design, bits[0], leaves)
            if text.startswith("n_"):
                wires.add(text)
            connections.append(f".{pin}({text})")
        body.append(f"  {master} c_{plain(instance)} ({', '.join(connections)});")
    for wire in sorted(wires):
        out.write(f"  wire {wire};\n")
    out.write("\n".join(body) + "\n")
    for index, bit in enumerate(ends):
        out.write(f"  assign E{index} = {net_text(design, bit, leaves)};\n")
    out.write("endmodule\n")
    return len(instances)


def main():
    parser = argparse.ArgumentParser(description="SAT proof of the changed registers' next states.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--report", required=True, help="the report of eco_cones.py or eco_patch_map.py, with the changed endpoints")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the cones, the script and the log")
    args = parser.parse_args()

    ends = []
    listing = False
    for line in open(args.report):
        if line.startswith("endpoints changed"):
            listing = True
        elif not line.startswith("  "):
            listing = False
        elif listing and line.strip().endswith("/D"):
            ends.append(line.strip()[:-2])

    cells = load_cells(args.lib)
    outputs = {re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name): set(cell.outputs) for name, cell in cells.items()}
    with ProcessPoolExecutor(max_workers=2) as pool:
        revision_net, layout_net = pool.map(parse, [(args.revision, args.top, outputs), (args.layout, args.top, outputs)])
    designs = []
    for netlist in (revision_net, layout_net):
        design = Design(netlist, cells, {"scan_en": 0})
        names = {register_key(name): name for name in netlist.cells if design.is_boundary(name)}
        designs.append((design, [netlist.cells[names[key]][1]["D"][0] for key in ends]))
    all_leaves = set()
    for design, bits in designs:
        all_leaves.update(cone(design, cells, bits)[1].values())
    all_leaves = sorted(all_leaves)

    # The Liberty files are unpacked for Yosys, which reads them plain.
    os.makedirs(args.out, exist_ok=True)
    script = []
    for path in args.lib:
        if "fakeram" in path:
            continue
        target = os.path.join(args.out, os.path.basename(path).removesuffix(".gz"))
        with (gzip.open if path.endswith(".gz") else open)(path, "rt") as source, open(target, "w") as copy:
            copy.write(source.read())
        script.append(f"read_liberty -ignore_miss_func {target}")
    cones = os.path.join(args.out, "cones.v")
    with open(cones, "w") as out:
        sizes = [write_module(out, name, design, cells, bits, all_leaves)
                 for name, (design, bits) in zip(("revision", "layout"), designs)]
    script += [f"read_verilog {cones}", "hierarchy -check", "flatten",
               "miter -equiv -make_outputs -flatten revision layout miter", "hierarchy -top miter",
               f"tee -o {os.path.join(args.out, 'sat.txt')} sat -prove trigger 0 -show-ports miter"]
    with open(os.path.join(args.out, "proof.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    unpacked = [line.split()[-1] for line in script if line.startswith("read_liberty")]
    try:
        subprocess.run(["yosys", "-q", os.path.join(args.out, "proof.ys")], check=True,
                       env=dict(os.environ, TMPDIR="/tmp"), stdout=subprocess.DEVNULL)
    finally:
        for path in unpacked:
            os.remove(path)
    result = open(os.path.join(args.out, "sat.txt")).read()
    proved = "SUCCESS" in result
    print(f"eco_cone_proof: {len(ends)} registers, {len(all_leaves)} leaves, {sizes[0]} and {sizes[1]} cells: "
          f"{'proved equal' if proved else 'they differ, see sat.txt'}")
    sys.exit(0 if proved else 1)


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    main()
