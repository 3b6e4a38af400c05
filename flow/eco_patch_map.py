#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from eco_cones import load_cells, register_key
from scan_shift import read_netlist, bit_name

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
PORT_BIT = re.compile(r"^([\w$.]+)(?:\[(\d+|\*)\])?$")
KINDS = ("d", "q", "qn", "clock", "cut_q", "cut_qn")


def read_map(path):
    """The scope and the bindings of a revision's patch map: (port, kind, register) per line."""
    scope = None
    bindings = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "scope" and len(words) == 2:
                scope = words[1]
                continue
            if len(words) != 3 or words[1] not in KINDS:
                sys.exit(f"eco_patch_map: {path}:{number}: expected 'PORT KIND REGISTER' with KIND one of {', '.join(KINDS)}")
            bindings.append((words[0], words[1], words[2], number))
    if scope is None:
        sys.exit(f"eco_patch_map: {path} names no scope")
    return scope, bindings


def port_bits(netlist, name):
    direction, msb, lsb = netlist.ports[name]
    if msb is None:
        return [None]
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def clock_root(netlist, bit):
    """The clock gate, port or cell at the root of a clock net, through buffers and inverters."""
    while True:
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port":
            return "port " + bit_name(bit)
        if source[0] == "assign":
            bit = source[1]
            continue
        master, pins = netlist.cells[source[1]]
        if master.startswith("ICG"):
            return "gate " + source[1]
        if re.match(r"^(BUF|INV|CKINV|HB)", master):
            bit = pins["A"][0]
            continue
        return "cell " + source[1]


def main():
    parser = argparse.ArgumentParser(description="The patch data of a revision given as a patch netlist and a map onto the start's layout.")
    parser.add_argument("--netlist", required=True, help="the synthesized patch")
    parser.add_argument("--netlist-top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--revision", help="the revision's synthesized netlist, whose register names the new flops take")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells")
    parser.add_argument("--patch", required=True, help="Tcl data for the patch script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", help="the changed endpoints, one layout pin a line, for the sizing")
    args = parser.parse_args()

    cells = load_cells(args.lib)
    outputs = {}
    for name, cell in cells.items():
        outputs[re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)] = set(cell.outputs)
    patch = read_netlist(args.netlist, args.netlist_top, outputs)
    layout = read_netlist(args.layout, args.top, outputs)
    scope, bindings = read_map(args.map)
    # Synthesis appends the kind of flop to a register's name, and the patch alone may infer
    # another kind than the whole revision, so a new flop takes the revision's full name.
    revision_names = {}
    if args.revision:
        revision = read_netlist(args.revision, args.top, outputs)
        for instance, (master, pins) in revision.cells.items():
            if master in cells and cells[master].sequential and instance.startswith(scope + "."):
                revision_names[register_key(instance)] = instance

    registers = {}
    loads = defaultdict(list)
    for instance, (master, pins) in layout.cells.items():
        if master in cells and cells[master].sequential and "CLK" in pins:
            registers[register_key(instance)] = instance
        for pin, bits in pins.items():
            if master in cells and pin in cells[master].inputs:
                for bit in bits:
                    loads[bit].append((instance, pin))

    # A buffer or inverter that leads to scan inputs alone (a hold buffer on the chain) stays on the
    # register's output with the scan inputs, or the chain would pass through the patch.
    def scan_only(instance):
        master, pins = layout.cells[instance]
        if not PASS_THROUGH.match(master):
            return False
        for pin in cells[master].outputs:
            for bit in pins.get(pin, []):
                for other, other_pin in loads[bit]:
                    if other_pin != "SI" and not scan_only(other):
                        return False
        return True

    def layout_register(name, number):
        if name not in registers:
            sys.exit(f"eco_patch_map: line {number}: no register {name} in the layout")
        return registers[name]

    # BINDINGS
    # Each port bit takes the net of a register pin. A cut moves the loads of a register's output,
    # scan inputs excepted, onto the patch output that stands for it.
    inputs = {}  # patch bit: net reference
    cuts = {}  # patch bit: [(layout instance, pin)]
    clock_flop = None
    clock_bits = set()
    bound = []
    for port, kind, register, number in bindings:
        match = PORT_BIT.match(port)
        if not match or match.group(1) not in patch.ports:
            sys.exit(f"eco_patch_map: line {number}: the patch has no port {port}")
        name, index = match.group(1), match.group(2)
        if index == "*":
            indices = port_bits(patch, name)
        else:
            indices = [None if index is None else int(index)]
        for bit_index in indices:
            target = register.replace("[*]", f"[{bit_index}]") if bit_index is not None else register
            instance = layout_register(target, number)
            master, pins = layout.cells[instance]
            bit = (name, bit_index)
            if kind == "clock":
                clock_flop = instance
                clock_bits.add(bit)
                bound.append((bit_name(bit), kind, instance))
                continue
            pin = {"d": "D", "q": "Q", "qn": "QN", "cut_q": "Q", "cut_qn": "QN"}[kind]
            if pin not in pins:
                hint = " (the scan flops have QN only: bind the complement)" if pin == "Q" else ""
                sys.exit(f"eco_patch_map: line {number}: {instance} ({master}) has no pin {pin}{hint}")
            if kind.startswith("cut"):
                cuts[bit] = [(other, other_pin) for other, other_pin in loads[pins[pin][0]]
                             if other_pin != "SI" and not scan_only(other)]
            else:
                inputs[bit] = ("pin", instance, pin)
            bound.append((bit_name(bit), kind, f"{instance}/{pin}"))

    for name, (direction, msb, lsb) in patch.ports.items():
        for bit_index in port_bits(patch, name):
            bit = (name, bit_index)
            if direction == "input" and bit not in inputs and bit not in clock_bits:
                sys.exit(f"eco_patch_map: the patch input {bit_name(bit)} is not bound")
            if direction == "output" and bit not in cuts:
                sys.exit(f"eco_patch_map: the patch output {bit_name(bit)} is not bound to a cut")

    # CELLS
    new_cells = []  # name, master
    new_flops = []  # name, master
    connections = []  # instance, pin, net reference
    names = {}
    count = 0
    for instance, (master, pins) in patch.cells.items():
        cell = cells[master]
        if cell.sequential:
            found = SCAN_TWIN.match(master)
            if not found:
                sys.exit(f"eco_patch_map: {instance} is a {master}, and only DFFHQN flops have a scan twin")
            name = f"{scope}.{register_key(instance)}"
            names[instance] = revision_names.get(name, f"{scope}.{instance}")
            new_flops.append((names[instance], f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"))
        else:
            count += 1
            names[instance] = f"{args.prefix}{count}"
            new_cells.append((names[instance], master))

    ties = {}

    def reference(bit):
        while True:
            if bit[0] == "const":
                if bit[1] not in ties:
                    ties[bit[1]] = f"{args.prefix}tie_{bit[1]}"
                    new_cells.append((ties[bit[1]], "TIEHIx1_ASAP7_75t_R" if bit[1] == "1" else "TIELOx1_ASAP7_75t_R"))
                return ("pin", ties[bit[1]], "H" if bit[1] == "1" else "L")
            source = patch.driver.get(bit)
            if source is None:
                sys.exit(f"eco_patch_map: nothing drives {bit_name(bit)} in the patch")
            if source[0] == "assign":
                bit = source[1]
                continue
            if source[0] == "port":
                if bit not in inputs:
                    sys.exit(f"eco_patch_map: the patch reads {bit_name(bit)}, which is not bound to a pin")
                return inputs[bit]
            return ("pin", names[source[1]], source[2])

    for instance, (master, pins) in patch.cells.items():
        cell = cells[master]
        for pin in cell.inputs:
            if cell.sequential and pin == "CLK":
                continue
            if pin not in pins:
                sys.exit(f"eco_patch_map: {instance} has no connection on {pin}")
            connections.append((names[instance], pin, reference(pins[pin][0])))

    endpoints = []
    for bit, loads_cut in cuts.items():
        driver = reference(bit)
        for instance, pin in loads_cut:
            endpoints.append((instance, pin, driver))

    # CHANGED ENDPOINTS
    # The new flops and every register that the cut loads reach, for the proof of the cones.
    def driver_in_cone(bit, cone):
        source = layout.driver.get(bit)
        return source is not None and source[0] == "cell" and source[1] in cone

    changed = {f"{name}/D" for name, _ in new_flops}
    seen = set()
    stack = [instance for loads_cut in cuts.values() for instance, _ in loads_cut]
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        master, pins = layout.cells[instance]
        if cells[master].sequential:
            changed.update(f"{instance}/{pin}" for pin, bits in pins.items()
                           if pin in cells[master].inputs and pin not in ("CLK", "SI", "SE")
                           and any(driver_in_cone(bit, seen) for bit in bits))
            continue
        for pin in cells[master].outputs:
            for bit in pins.get(pin, []):
                stack.extend(other for other, _ in loads[bit])

    # CLOCK AND CHAIN
    # New flops take the clock leaf and the chain of their nearest scheduler flop, so the domain
    # is the scope's flops under the root of the flop that the map names.
    if new_flops and clock_flop is None:
        sys.exit("eco_patch_map: the patch has flops and the map names no clock")
    domain = []
    if clock_flop is not None:
        root = clock_root(layout, layout.cells[clock_flop][1]["CLK"][0])
        for instance, (master, pins) in layout.cells.items():
            if instance.startswith(scope + ".") and master.startswith("SDFH") and "CLK" in pins \
                    and clock_root(layout, pins["CLK"][0]) == root:
                domain.append(instance)
        if not domain:
            sys.exit(f"eco_patch_map: no scan flop of {scope} is clocked from {root}")

    # PATCH
    def reference_text(entry):
        return "{" + " ".join("{" + field + "}" for field in entry) + "}"

    with open(args.patch, "w") as out:
        out.write("set eco_flops {\n")
        for name, master in new_flops:
            out.write(f"  {{{{{name}}} {master} {{{root}}} {{{' '.join('{' + other + '}' for other in domain)}}}}}\n")
        out.write("}\nset eco_removed {\n}\nset eco_cells {\n")
        for name, master in new_cells:
            out.write(f"  {{{name} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for instance, pin, entry in connections:
            out.write(f"  {{{{{instance}}} {pin} {reference_text(entry)}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for instance, pin, entry in endpoints:
            out.write(f"  {{{{{instance}}} {pin} {reference_text(entry)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"endpoints changed: {len(changed)}\n")
        for end in sorted(changed):
            instance, pin = end.rsplit("/", 1)
            out.write(f"  {register_key(instance)}/{pin}\n")
        out.write(f"ports bound: {len(bound)}\n")
        for port, kind, where in bound:
            out.write(f"  {port} {kind} {where}\n")
        out.write(f"new flops: {len(new_flops)}\n")
        for name, master in new_flops:
            out.write(f"  {name} {master}\n")
        out.write(f"cells added: {len(new_cells)}\n")
        for name, master in new_cells:
            out.write(f"  {name} {master}\n")
        out.write(f"pins cut: {len(endpoints)}\n")
        for instance, pin, entry in endpoints:
            out.write(f"  {instance}/{pin} <- {' '.join(entry[1:])}\n")
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            out.write("".join(f"{end}\n" for end in sorted(changed)))
    print(f"eco_patch_map: {len(bound)} port bits bound, {len(new_flops)} new flops, {len(new_cells)} cells, "
          f"{len(endpoints)} pins cut")


if __name__ == "__main__":
    main()
