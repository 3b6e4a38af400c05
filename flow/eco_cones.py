#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import sys
import threading
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor

from scan_shift import read_netlist, bit_name

# Patterns per net: half unbiased, a quarter with every leaf mostly high and a quarter mostly low,
# so that wide AND and OR terms are exercised too.
WIDTH = int(os.environ.get("ECO_PATTERNS", 4096))
SALT = os.environ.get("ECO_SEED", "")
MASK = (1 << WIDTH) - 1
RARE = 24  # a signature with fewer ones or zeros than this is not trusted on its own
SYNC_FIRST = re.compile(r"sync_stage1")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
# Synthesis names a register after its RTL signal and the kind of flop it inferred
# ($_SDFFE_PP0P_ and the like), which may change with an unrelated edit, so registers pair by
# the RTL part alone.
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FUNCTION_NAME = re.compile(r"x(\d+)?(p\d+)?[a-z]*_ASAP7_75t_(R|L|SL)$")


def register_key(name):
    return KIND_SUFFIX.sub("", name)


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin: compiled function or None
        self.sequential = False


def compile_function(text, inputs):
    """A Liberty function as a Python expression over W-bit integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"({primary()} ^ M)"
        elif token == "(":
            value = expression()
            take()
        elif token == "1":
            value = "M"
        elif token == "0":
            value = "0"
        else:
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"({value} ^ M)"
        return value

    def term():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor_term():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor_term()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_term()})"
        return value

    return eval(f"lambda v, M: {expression()}")


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cells = {}
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        cell = Cell(head.group(1))
        cell.sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell|\bmemory\s*\(", body))
        pins = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", body, re.M))
        functions = {}
        for pin_index, pin in enumerate(pins):
            pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
            pin_body = body[pin.end():pin_end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            name = pin.group(2)
            if direction.group(1) == "output":
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                functions[name] = function.group(1) if function else None
            elif direction.group(1) == "input" and name not in cell.inputs:
                cell.inputs.append(name)
        for name, function in functions.items():
            if function is None or cell.sequential:
                cell.sequential = True
                cell.outputs[name] = None
            else:
                cell.outputs[name] = function
        cells[cell.name] = cell
    return cells


def load_cells(paths):
    cells = {}
    with ProcessPoolExecutor(max_workers=8) as pool:
        for found in pool.map(read_liberty, paths):
            cells.update(found)
    for cell in cells.values():
        if not cell.sequential:
            cell.outputs = {pin: compile_function(text, cell.inputs) for pin, text in cell.outputs.items()}
    return cells


# NETLISTS
def parse(args):
    path, top, outputs = args
    return read_netlist(path, top, outputs)


def leaf_pattern(name):
    """Patterns of a leaf, the same for the same name in every netlist."""
    seed = int.from_bytes(hashlib.sha256((SALT + name).encode()).digest()[:8], "little")
    generator = random.Random(seed)
    quarter = WIDTH // 4
    value = generator.getrandbits(2 * quarter)
    high = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    low = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    return value | (high << (2 * quarter)) | (low << (3 * quarter))


def split_buses(netlist):
    """Multi-bit pins (the SRAMs') become one pin a bit, named as the database names them."""
    for instance, (master, pins) in netlist.cells.items():
        if all(len(bits) <= 1 for bits in pins.values()):
            continue
        single = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                single[pin] = bits
                continue
            for position, bit in enumerate(bits):
                name = f"{pin}[{len(bits) - 1 - position}]"
                single[name] = [bit]
                if netlist.driver.get(bit) == ("cell", instance, pin):
                    netlist.driver[bit] = ("cell", instance, name)
        netlist.cells[instance] = (master, single)


def pin_base(pin):
    return pin.split("[")[0]


class Design:
    def __init__(self, netlist, cells, constants):
        split_buses(netlist)
        self.netlist = netlist
        self.cells = cells
        self.constants = constants  # port name: 0 or 1
        self.value = {}
        self.shapes = {}
        self.inverses = {}
        self.overrides = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in netlist.cells.items():
            cell = cells[master]
            for pin, bits in pins.items():
                if pin_base(pin) in cell.inputs:
                    for bit in bits:
                        self.loads[bit].append((instance, pin))

    def is_boundary(self, instance):
        return self.cells[self.netlist.cells[instance][0]].sequential

    def leaf_name(self, bit):
        """Name of the leaf that drives a bit, or None for a combinational driver."""
        while True:
            if bit[0] == "const":
                return "const " + bit[1]
            source = self.netlist.driver.get(bit)
            if source is None:
                return "open " + bit_name(bit)
            if source[0] == "port":
                return "port " + bit_name(bit)
            if source[0] == "assign":
                bit = source[1]
                continue
            instance, pin = source[1], source[2]
            if self.is_boundary(instance):
                return f"cell {register_key(instance)}/{pin}"
            return None

    def evaluate(self, start):
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.value:
                stack.pop()
                continue
            if bit[0] == "const":
                self.value[bit] = MASK if bit[1] == "1" else 0
                stack.pop()
                continue
            source = self.netlist.driver.get(bit)
            if source is None:
                self.value[bit] = 0
                stack.pop()
                continue
            if source[0] == "port":
                port = bit_name(bit)
                if bit[0] in self.constants:
                    self.value[bit] = MASK if self.constants[bit[0]] else 0
                else:
                    self.value[bit] = leaf_pattern("port " + port)
                stack.pop()
                continue
            if source[0] == "assign":
                if source[1] in self.value:
                    self.value[bit] = self.value[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            instance, pin = source[1], source[2]
            master, pins = self.netlist.cells[instance]
            cell = self.cells[master]
            if cell.sequential:
                self.value[bit] = leaf_pattern(f"cell {register_key(instance)}/{pin}")
                stack.pop()
                continue
            inputs = [pins.get(name, [("const", "0")])[0] for name in cell.inputs]
            missing = [each for name, each in zip(cell.inputs, inputs)
                       if each not in self.value and (instance, name) not in self.overrides]
            if missing:
                stack.extend(missing)
                continue
            values = [self.overrides[(instance, name)] if (instance, name) in self.overrides else self.value[each]
                      for name, each in zip(cell.inputs, inputs)]
            for output, function in cell.outputs.items():
                for out_bit in pins.get(output, []):
                    self.value[out_bit] = function(values, MASK)
            stack.pop()
        return self.value[start]

    def shape(self, start):
        """A number for the structure behind a bit: cell functions and leaves, with buffers and
        inverter pairs left out, so that sizes and repair buffers do not count."""
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in self.shapes:
                stack.pop()
                continue
            if bit[0] == "const":
                self.shapes[bit] = hash(("const", bit[1]))
                stack.pop()
                continue
            source = self.netlist.driver.get(bit)
            if source is None or source[0] == "port":
                self.shapes[bit] = hash(("leaf", self.leaf_name(bit)))
                stack.pop()
                continue
            if source[0] == "assign":
                if source[1] in self.shapes:
                    self.shapes[bit] = self.shapes[source[1]]
                    stack.pop()
                else:
                    stack.append(source[1])
                continue
            instance, pin = source[1], source[2]
            master, pins = self.netlist.cells[instance]
            cell = self.cells[master]
            if cell.sequential:
                self.shapes[bit] = hash(("leaf", self.leaf_name(bit)))
                stack.pop()
                continue
            inputs = [pins.get(name, [("const", "0")])[0] for name in cell.inputs]
            missing = [each for each in inputs if each not in self.shapes]
            if missing:
                stack.extend(missing)
                continue
            kind = FUNCTION_NAME.sub("", master)
            if PASS_THROUGH.match(master) and len(inputs) == 1:
                value = self.shapes[inputs[0]]
            elif kind in ("INV", "CKINV") and len(inputs) == 1:
                inner = self.shapes[inputs[0]]
                if inner in self.inverses:
                    value = self.inverses[inner]
                else:
                    value = hash(("INV", inner))
                    self.inverses[value] = inner
            else:
                value = hash((kind, pin) + tuple((name, self.shapes[each]) for name, each in zip(cell.inputs, inputs)))
            self.shapes[bit] = value
            stack.pop()
        return self.shapes[start]

    def support(self, start):
        """Leaves of the cone behind a bit."""
        leaves = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            name = self.leaf_name(bit)
            if name is not None:
                leaves.add(name)
                continue
            source = self.netlist.driver[bit]
            if source[0] == "assign":
                stack.append(source[1])
                continue
            master, pins = self.netlist.cells[source[1]]
            for name in self.cells[master].inputs:
                stack.extend(pins.get(name, []))
        return leaves

    def endpoints(self):
        """Every input of a register, clock gate or macro, and every output port bit."""
        ends = {}
        for instance, (master, pins) in self.netlist.cells.items():
            cell = self.cells[master]
            if not cell.sequential:
                continue
            for pin, bits in pins.items():
                if pin_base(pin) in cell.inputs and len(bits) == 1:
                    ends[f"{register_key(instance)}/{pin}"] = bits[0]
        for name, (direction, msb, lsb) in self.netlist.ports.items():
            if direction != "output":
                continue
            if msb is None:
                ends[f"port {name}"] = (name, None)
            else:
                step = -1 if msb >= lsb else 1
                for index in range(msb, lsb + step, step):
                    ends[f"port {name}[{index}]"] = (name, index)
        return ends


def trusted(value):
    ones = bin(value).count("1")
    return RARE <= ones <= WIDTH - RARE


def main():
    parser = argparse.ArgumentParser(description="Registers whose next state changed, and the patch that copies their cones.")
    parser.add_argument("--base", required=True, help="synthesized netlist of the start")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--layout", required=True, help="netlist written from the start database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--patch", required=True, help="Tcl data for the patch script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--cut-points", action="store_true",
                        help="rewire the old logic where it parts from the revision instead of copying whole cones")
    parser.add_argument("--endpoints", help="the changed endpoints, one layout pin a line, for the sizing")
    parser.add_argument("--leaf-cuts", help="file of register pins of the layout whose loads in the changed cones take "
                        "a revision net, its complement (~) or a constant (0, 1) instead")
    parser.add_argument("--whole", help="file of endpoints (register/pin), one a line, that take the revision's whole "
                        "cone whatever the patterns show; the proof of a patch lists those that it left wrong")
    args = parser.parse_args()

    cells = load_cells(args.lib)
    outputs = {}
    for name, cell in cells.items():
        outputs[re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", name)] = set(cell.outputs)
    with ProcessPoolExecutor(max_workers=3) as pool:
        base_net, revision_net, layout_net = pool.map(
            parse, [(args.base, args.top, outputs), (args.revision, args.top, outputs), (args.layout, args.top, outputs)])
    for netlist in (base_net, revision_net, layout_net):
        unknown = {master for master, _ in netlist.cells.values()} - set(cells)
        if unknown:
            sys.exit(f"eco_cones: no Liberty view of {sorted(unknown)[:5]}")

    # Scan is compared in function, with the enable low, as the equivalence proof holds it.
    base = Design(base_net, cells, {"scan_en": 0})
    revision = Design(revision_net, cells, {"scan_en": 0})
    layout = Design(layout_net, cells, {"scan_en": 0})

    # CHANGED ENDPOINTS
    base_ends = base.endpoints()
    revision_ends = revision.endpoints()
    base_registers = {register_key(name) for name in base_net.cells if base.is_boundary(name)}
    revision_registers = {register_key(name) for name in revision_net.cells if revision.is_boundary(name)}
    revision_names = {register_key(name): name for name in revision_net.cells if revision.is_boundary(name)}
    layout_names = {register_key(name): name for name in layout_net.cells if layout.is_boundary(name)}
    # The layout may have dropped registers that nothing read, so new registers are those that
    # the layout lacks, not only those that the start's netlist lacks.
    added = sorted(key for key in revision_registers if key not in layout_names)
    removed = sorted(key for key in base_registers - revision_registers if key in layout_names)
    changed = []
    by_support = []
    for end, bit in revision_ends.items():
        if end.rsplit("/", 1)[0] in added:
            changed.append(end)
            continue
        if end not in base_ends:
            sys.exit(f"eco_cones: {end} is new but its cell is not")
        old = base.evaluate(base_ends[end])
        new = revision.evaluate(bit)
        if old != new:
            changed.append(end)
        elif base.support(base_ends[end]) != revision.support(bit):
            # Equal patterns over other leaves: a wide OR or AND can hide a new term on every
            # pattern (a STATUS term beside 32 others did), so a changed support counts as a change.
            changed.append(end)
            by_support.append(end)
    # Endpoints that a proof of an earlier patch found wrong are changed whatever the patterns show.
    whole = []
    if args.whole:
        for number, line in enumerate(open(args.whole), 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if fields[0] not in revision_ends:
                sys.exit(f"eco_cones: {args.whole} line {number}: no endpoint {fields[0]} in the revision")
            whole.append(fields[0])
            if fields[0] not in changed:
                changed.append(fields[0])
    changed.sort()
    print(f"eco_cones: {len(changed)} endpoints changed, {len(by_support)} of them by their support alone, "
          f"{len(whole)} listed for whole cones")

    # NETS OF THE LAYOUT
    # A revision net is taken from the layout, rather than copied, where the layout has a net of
    # the same structure, with sizes, buffers and inverter pairs left out. Equal patterns alone are
    # not enough: a net that differs on a few rare inputs would pass them, and the sign-off's proof
    # would not.
    by_shape = {}
    for bit, source in layout_net.driver.items():
        if source[0] == "cell":
            reference = ("pin", source[1], source[2])
        elif source[0] == "port":
            reference = ("port", bit_name(bit))
        else:
            continue
        shape = layout.shape(bit)
        current = by_shape.get(shape)
        if current is None or (current[0] == "pin" and PASS_THROUGH.match(layout_net.cells[current[1]][0])):
            by_shape[shape] = reference

    def reference_bit(reference):
        if reference[0] == "port":
            name = reference[1]
            return (name.split("[")[0], int(name.split("[")[1][:-1])) if "[" in name else (name, None)
        return layout_net.cells[reference[1]][1][reference[2]][0]

    # COPY
    new_cells = []  # name, master
    connections = []  # instance, pin, net reference
    made = {}
    count = [0]

    def new_name():
        count[0] += 1
        return f"{args.prefix}{count[0]}"

    def realize(bit):
        """A net reference in the layout that carries the revision's bit."""
        if bit in made:
            return made[bit]
        leaf = revision.leaf_name(bit)
        if leaf is not None and leaf.startswith("cell "):
            key, pin = leaf[5:].rsplit("/", 1)
            reference = ("pin", layout_names.get(key, revision_names.get(key)), pin)
        elif leaf is not None and leaf.startswith("port "):
            reference = ("port", leaf[5:])
        elif leaf is not None and leaf.startswith("const "):
            name = new_name()
            tie = "TIEHIx1_ASAP7_75t_R" if leaf.endswith("1") else "TIELOx1_ASAP7_75t_R"
            new_cells.append((name, tie))
            reference = ("pin", name, "H" if leaf.endswith("1") else "L")
        elif leaf is not None:
            sys.exit(f"eco_cones: {leaf} in a changed cone")
        else:
            value = revision.evaluate(bit)
            source = revision_net.driver[bit]
            if source[0] == "assign":
                reference = realize(source[1])
            elif revision.shape(bit) in by_shape and layout.evaluate(reference_bit(by_shape[revision.shape(bit)])) == value:
                reference = by_shape[revision.shape(bit)]
            else:
                instance, pin = source[1], source[2]
                master, pins = revision_net.cells[instance]
                name = new_name()
                new_cells.append((name, master))
                made[bit] = ("pin", name, pin)
                for input_pin in cells[master].inputs:
                    connections.append((name, input_pin, realize(pins[input_pin][0])))
                for output_pin in cells[master].outputs:
                    for out_bit in pins.get(output_pin, []):
                        made[out_bit] = ("pin", name, output_pin)
                reference = ("pin", name, pin)
        made[bit] = reference
        return reference

    # PATCH POINTS
    # The old logic after a change is kept where it can be, and only some of its pins take new
    # nets. A layout gate is open to that only if everything it drives leads to changed endpoints.
    changed_pins = set()
    for end in changed:
        key, pin = end.rsplit("/", 1)
        if key in layout_names:
            changed_pins.add((layout_names[key], pin))
    exclusive_memo = {}

    def exclusive(bit):
        if bit in exclusive_memo:
            return exclusive_memo[bit] is not False
        exclusive_memo[bit] = None  # a loop back to a net being judged counts for it
        result = bit not in layout_port_bits
        for instance, pin in layout.loads.get(bit, []) if result else []:
            if (instance, pin) in changed_pins:
                continue
            master, pins = layout_net.cells[instance]
            if cells[master].sequential or not all(
                    exclusive(out_bit) for output in cells[master].outputs for out_bit in pins.get(output, [])):
                result = False
                break
        exclusive_memo[bit] = result
        return result

    layout_port_bits = set()
    for name, (direction, msb, lsb) in layout_net.ports.items():
        if direction == "output":
            if msb is None:
                layout_port_bits.add((name, None))
            else:
                step = -1 if msb >= lsb else 1
                layout_port_bits.update((name, index) for index in range(msb, lsb + step, step))

    def driver_cell(netlist, bit):
        while True:
            source = netlist.driver.get(bit)
            if source is None or source[0] == "port":
                return None
            if source[0] == "assign":
                bit = source[1]
                continue
            return source[1], source[2], bit

    substitutions = []  # layout instance, pin, revision bit

    ports_changed = [end for end in changed if end.startswith("port ")]
    if ports_changed:
        sys.exit(f"eco_cones: output ports changed, which the patch does not handle: {ports_changed[:5]}")
    targets = {}  # layout endpoint pin: revision bit
    for end in changed:
        key, pin = end.rsplit("/", 1)
        if key in added:
            if pin != "CLK":
                substitutions.append((revision_names[key], pin, revision_ends[end], False))
            continue
        targets[(layout_names[key], pin)] = revision_ends[end]

    # REGION
    # Gates of the layout that lead to changed endpoints alone, in the order they are evaluated.
    region = []
    in_region = set()
    seen = set()

    def visit(bit):
        stack = [(bit, False)]
        while stack:
            current, done = stack.pop()
            found = driver_cell(layout_net, current)
            if found is None:
                continue
            instance = found[0]
            master, pins = layout_net.cells[instance]
            if cells[master].sequential:
                continue
            if done:
                if instance not in in_region:
                    in_region.add(instance)
                    region.append(instance)
                continue
            if instance in seen:
                continue
            if not all(exclusive(out_bit) for output in cells[master].outputs for out_bit in pins.get(output, [])):
                continue
            seen.add(instance)
            stack.append((current, True))
            for name in cells[master].inputs:
                stack.append((pins[name][0], False))

    for (instance, pin) in targets:
        visit(layout_net.cells[instance][1][pin][0])

    def region_loads(bit):
        return [(instance, pin) for instance, pin in layout.loads.get(bit, [])
                if instance in in_region or (instance, pin) in targets]

    def mismatch(net_values):
        value = {}

        def read(bit):
            if bit in net_values:
                return net_values[bit]
            if bit in value:
                return value[bit]
            return layout.evaluate(bit)

        for instance in region:
            master, pins = layout_net.cells[instance]
            cell = cells[master]
            inputs = [read(pins[name][0]) for name in cell.inputs]
            for output, function in cell.outputs.items():
                for out_bit in pins.get(output, []):
                    if out_bit not in net_values:
                        value[out_bit] = function(inputs, MASK)
        total = 0
        for (instance, pin), target in targets.items():
            total += (read(layout_net.cells[instance][1][pin][0]) ^ revision.evaluate(target)).bit_count()
        return total

    # CUT POINTS
    # With --cut-points, each net of the region is paired with the revision net closest to it, or
    # to its complement, and the pairs are taken while they bring the endpoints nearer to the
    # revision. The endpoints that are still wrong then take their whole cone.
    revision_cone = {}
    for target in list(targets.values()) + [bit for _, _, bit, _ in substitutions]:
        stack = [target]
        while stack:
            bit = stack.pop()
            if bit in revision_cone:
                continue
            revision_cone[bit] = revision.evaluate(bit)
            if revision.leaf_name(bit) is not None:
                continue
            source = revision_net.driver[bit]
            if source[0] == "assign":
                stack.append(source[1])
                continue
            master, pins = revision_net.cells[source[1]]
            stack.extend(pins[name][0] for name in cells[master].inputs if name in pins)
    candidates = set()
    for instance in region:
        master, pins = layout_net.cells[instance]
        for name in cells[master].inputs:
            candidates.add(pins[name][0])
        for output in cells[master].outputs:
            candidates.update(pins.get(output, []))

    def copy_cost(wanted):
        """Cells that copying these revision nets would add."""
        copied = set()
        stack = list(wanted)
        seen_bits = set()
        while stack:
            bit = stack.pop()
            if bit in seen_bits or revision.leaf_name(bit) is not None:
                continue
            seen_bits.add(bit)
            if revision.shape(bit) in by_shape:
                continue
            source = revision_net.driver[bit]
            if source[0] == "assign":
                stack.append(source[1])
                continue
            copied.add(source[1])
            master, pins = revision_net.cells[source[1]]
            stack.extend(pins[name][0] for name in cells[master].inputs if name in pins)
        return len(copied)

    level = {}
    for instance in region:
        master, pins = layout_net.cells[instance]
        depth = 1 + max([level.get(pins[name][0], 0) for name in cells[master].inputs] or [0])
        for output in cells[master].outputs:
            for out_bit in pins.get(output, []):
                level[out_bit] = depth
    pairs = []
    for bit in candidates:
        value = layout.evaluate(bit)
        if not trusted(value) or not region_loads(bit):
            continue
        best = None
        for other, other_value in revision_cone.items():
            for inverted in (False, True):
                distance = (value ^ other_value ^ (MASK if inverted else 0)).bit_count()
                if distance and (best is None or distance < best[0]):
                    best = (distance, other, inverted)
        if best is not None and best[0] < WIDTH // 4:
            pairs.append((best[0], bit, best[1], best[2]))

    # LEAF CUTS
    # A register output that feeds a changed decode can be cut at its loads inside the changed cones
    # alone, and take a revision net there, so that the old logic behind the decode stays in place.
    leaf_chosen = {}
    leaf_picked = []
    if args.leaf_cuts:
        revision_bits = {bit_name(bit): bit for bit in revision_net.driver}
        for number, line in enumerate(open(args.leaf_cuts), 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"eco_cones: {args.leaf_cuts} line {number}: a register pin and a source are needed")
            key, pin = fields[0].rsplit("/", 1)
            if key not in layout_names:
                sys.exit(f"eco_cones: {args.leaf_cuts} line {number}: no register {key} in the layout")
            layout_bits = layout_net.cells[layout_names[key]][1].get(pin)
            if not layout_bits:
                sys.exit(f"eco_cones: {args.leaf_cuts} line {number}: {layout_names[key]} has no pin {pin}")
            inverted = fields[1].startswith("~")
            source = fields[1].lstrip("~")
            if source in ("0", "1"):
                other = ("const", source)
            elif source in revision_bits:
                other = revision_bits[source]
            else:
                sys.exit(f"eco_cones: {args.leaf_cuts} line {number}: no net {source} in the revision")
            # The register's net and the nets behind its buffers and inverters, with their polarity.
            nets = []
            stack = [(layout_bits[0], False)]
            while stack:
                net, flipped = stack.pop()
                if any(net == seen_net for seen_net, _ in nets):
                    continue
                nets.append((net, flipped))
                for instance, load_pin in layout.loads.get(net, []):
                    master, pins = layout_net.cells[instance]
                    if load_pin == "A" and re.match(r"^(BUF|HB|INV)", master) and "Y" in pins:
                        stack.append((pins["Y"][0], flipped != master.startswith("INV")))
            cut = [(net, flipped) for net, flipped in nets if region_loads(net)]
            if not cut:
                print(f"eco_cones: {fields[0]} has no load in the changed cones")
            for net, flipped in cut:
                leaf_chosen[net] = revision.evaluate(other) ^ (MASK if inverted != flipped else 0)
                leaf_picked.append((net, other, inverted != flipped))
        print(f"eco_cones: {len(leaf_picked)} leaf cuts")

    # Two orders are tried, nearest pairs first and nets nearest the leaves first, and the one
    # that copies fewer cells is kept.
    start_score = mismatch(leaf_chosen)
    plans = []
    for order in [] if not args.cut_points else (lambda entry: entry[0], lambda entry: (level.get(entry[1], 0), entry[0])):
        chosen = dict(leaf_chosen)
        picked = list(leaf_picked)
        score = start_score
        for distance, bit, other, inverted in sorted(pairs, key=order):
            if score == 0:
                break
            trial = dict(chosen)
            trial[bit] = revision_cone[other] ^ (MASK if inverted else 0)
            trial_score = mismatch(trial)
            if trial_score < score:
                chosen = trial
                score = trial_score
                picked.append((bit, other, inverted))
        cost = copy_cost([other for _, other, _ in picked]) + sum(1 for _, _, inverted in picked if inverted)
        plans.append((score > 0, cost, chosen, picked, score))
        print(f"eco_cones: a plan of {len(picked)} cut points leaves {score} pattern bits wrong and copies about {cost} cells")
    _, _, chosen, picked, score = min(plans, key=lambda plan: plan[:2]) if plans else (0, 0, leaf_chosen, leaf_picked, start_score)
    for bit, other, inverted in picked:
        for instance, pin in region_loads(bit):
            substitutions.append((instance, pin, other, inverted))

    # Endpoints that the cut points leave wrong take the revision's whole cone.
    remaining = []
    if score:
        value = {}
        for instance in region:
            master, pins = layout_net.cells[instance]
            cell = cells[master]
            inputs = [chosen.get(pins[name][0], value.get(pins[name][0], layout.evaluate(pins[name][0]))) for name in cell.inputs]
            for output, function in cell.outputs.items():
                for out_bit in pins.get(output, []):
                    if out_bit not in chosen:
                        value[out_bit] = function(inputs, MASK)
        for (instance, pin), target in targets.items():
            bit = layout_net.cells[instance][1][pin][0]
            now = chosen.get(bit, value.get(bit, layout.evaluate(bit)))
            if now != revision.evaluate(target):
                remaining.append((instance, pin))
    # An endpoint that a proof found wrong takes its whole cone. One changed by its support alone
    # may look right on every pattern whether or not it was patched (STATUS busy's new term beside
    # 30 others did), so the proof of each round, not the patterns, settles it.
    for end in whole:
        key, pin = end.rsplit("/", 1)
        if key in added or (layout_names[key], pin) in remaining:
            continue
        remaining.append((layout_names[key], pin))
    for instance, pin in remaining:
        substitutions.append((instance, pin, targets[(instance, pin)], False))
    print(f"eco_cones: {len(chosen)} cut points, {len(remaining)} endpoints take their whole cone")

    # A later entry for the same pin wins: whole cones come after cut points.
    unique = {}
    for instance, pin, target, inverted in substitutions:
        unique[(instance, pin)] = (target, inverted)
    substitutions = [(instance, pin, target, inverted) for (instance, pin), (target, inverted) in unique.items()]

    # CHECK
    # The layout is simulated again with the substituted pins, and every endpoint that both have
    # must now take what it takes in the revision.
    overrides = {(instance, pin): revision.evaluate(target) ^ (MASK if inverted else 0)
                 for instance, pin, target, inverted in substitutions}
    patched = Design(layout_net, cells, {"scan_en": 0})
    patched.overrides = overrides
    mismatched = []
    for end, bit in revision_ends.items():
        key, _, pin = end.rpartition("/")
        if end.startswith("port "):
            if end.startswith("port scan_out"):
                continue
            name = end[5:]
            layout_bit = (name.split("[")[0], int(name.split("[")[1][:-1])) if "[" in name else (name, None)
            if patched.evaluate(layout_bit) != revision.evaluate(bit):
                mismatched.append(end)
            continue
        if key in added or key not in layout_names:
            continue
        instance = layout_names[key]
        if (instance, pin) in overrides:
            continue
        layout_bits = layout_net.cells[instance][1].get(pin)
        if layout_bits and patched.evaluate(layout_bits[0]) != revision.evaluate(bit):
            mismatched.append(end)
    if mismatched:
        sys.exit(f"eco_cones: {len(mismatched)} endpoints differ after the patch, such as {mismatched[:5]}")

    inverters = {}

    def realize_inverted(target):
        if target not in inverters:
            name = new_name()
            new_cells.append((name, "INVx1_ASAP7_75t_R"))
            connections.append((name, "A", realize(target)))
            inverters[target] = ("pin", name, "Y")
        return inverters[target]

    reconnect = [(instance, pin, realize_inverted(target) if inverted else realize(target))
                 for instance, pin, target, inverted in substitutions]

    # CLOCK DOMAINS OF NEW REGISTERS
    def clock_root(design, bit):
        while True:
            source = design.netlist.driver.get(bit)
            if source is None or source[0] == "port":
                return "port " + bit_name(bit)
            if source[0] == "assign":
                bit = source[1]
                continue
            master, pins = design.netlist.cells[source[1]]
            if master.startswith("ICG"):
                return "gate " + source[1]
            if re.match(r"^(BUF|INV|CKINV|HB)", master):
                bit = pins["A"][0]
                continue
            return "cell " + source[1]

    layout_roots = defaultdict(list)
    for instance, (master, pins) in layout_net.cells.items():
        if re.match(r"^(DFF|SDF)", master) and "CLK" in pins:
            layout_roots[clock_root(layout, pins["CLK"][0])].append(instance)
    new_flops = []
    for key in added:
        instance = revision_names[key]
        master, pins = revision_net.cells[instance]
        root = clock_root(revision, pins["CLK"][0])
        if not layout_roots.get(root):
            sys.exit(f"eco_cones: no flop of the layout is clocked from {root}, as {instance} is")
        scan = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master) and not SYNC_FIRST.search(instance)
        flop_master = re.sub(r"^DFFHQN", "SDFH", master) if scan else master
        new_flops.append((instance, flop_master, root, layout_roots[root]))

    # PATCH
    def reference_text(reference):
        return "{" + " ".join("{" + field + "}" for field in reference) + "}"

    with open(args.patch, "w") as out:
        out.write("set eco_flops {\n")
        for instance, master, root, domain in new_flops:
            out.write(f"  {{{{{instance}}} {master} {{{root}}} {{{' '.join('{' + name + '}' for name in domain)}}}}}\n")
        out.write("}\nset eco_removed {\n")
        for key in removed:
            out.write(f"  {{{layout_names[key]}}}\n")
        out.write("}\nset eco_cells {\n")
        for name, master in new_cells:
            out.write(f"  {{{name} {master}}}\n")
        out.write("}\nset eco_connections {\n")
        for instance, pin, reference in connections:
            out.write(f"  {{{{{instance}}} {pin} {reference_text(reference)}}}\n")
        out.write("}\nset eco_endpoints {\n")
        for instance, pin, reference in reconnect:
            out.write(f"  {{{{{instance}}} {pin} {reference_text(reference)}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"registers added: {len(added)}\n")
        for name in added:
            out.write(f"  {name}\n")
        out.write(f"registers removed: {len(removed)}\n")
        for name in removed:
            out.write(f"  {name}\n")
        out.write(f"endpoints changed: {len(changed)}\n")
        for end in changed:
            out.write(f"  {end}\n")
        out.write(f"pins patched: {len(reconnect)}\n")
        for instance, pin, reference in reconnect:
            out.write(f"  {instance}/{pin} <- {' '.join(reference[1:])}\n")
        out.write(f"cells copied: {len(new_cells)}\n")
        for name, master in new_cells:
            out.write(f"  {name} {master}\n")
    if args.endpoints:
        with open(args.endpoints, "w") as out:
            for end in changed:
                key, pin = end.rsplit("/", 1)
                out.write(f"{layout_names.get(key, revision_names.get(key, key))}/{pin}\n")
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} endpoints changed, "
          f"{len(new_cells)} cells copied, {len(new_flops)} new flops")


if __name__ == "__main__":
    # The walks recurse along logic depth, which exceeds the default stack on adders.
    sys.setrecursionlimit(200000)
    threading.stack_size(1 << 29)
    status = []

    def run():
        try:
            main()
        except SystemExit as stop:
            status.append(stop.code)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 0)
