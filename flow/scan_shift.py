#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")


class Netlist:
    def __init__(self):
        self.ports = {}  # name: (direction, msb, lsb)
        self.port_order = []
        self.buses = {}  # name: (msb, lsb)
        self.cells = {}  # instance: (master, {pin: [bits]})
        self.driver = {}  # bit: ('port', bit) | ('cell', instance, pin) | ('assign', bit)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, comment, punct = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif constant:
            yield ("const", constant)
        elif name:
            yield ("id", name)
        elif number:
            yield ("num", number)
        else:
            yield ("punct", punct)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("punct", ";"):
            yield statement
            statement = []
        elif token == ("id", "endmodule"):
            yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_bits(expr, netlist):
    """Bits of a connection, most significant first; a constant bit is ('const', '0')."""
    bits = []
    index = 0
    while index < len(expr):
        kind, value = expr[index]
        if kind == "id":
            if index + 1 < len(expr) and expr[index + 1] == ("punct", "["):
                msb = int(expr[index + 2][1])
                if expr[index + 3] == ("punct", ":"):
                    lsb = int(expr[index + 4][1])
                    index += 6
                else:
                    lsb = msb
                    index += 4
                step = -1 if msb >= lsb else 1
                bits.extend((value, bit) for bit in range(msb, lsb + step, step))
                continue
            if value in netlist.buses:
                msb, lsb = netlist.buses[value]
                step = -1 if msb >= lsb else 1
                bits.extend((value, bit) for bit in range(msb, lsb + step, step))
            else:
                bits.append((value, None))
        elif kind == "const":
            width, digits = value.split("'")
            binary = bin(int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]))[2:]
            bits.extend(("const", digit) for digit in binary.zfill(int(width))[-int(width):])
        index += 1
    return bits


def read_directions(model_files):
    outputs = defaultdict(set)
    masters = set()
    for path in model_files:
        text = open(path).read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            masters.add(module.group(1))
            for declaration in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                names = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                outputs[module.group(1)].update(re.findall(r"[A-Za-z_]\w*", names))
    return masters, outputs


def read_netlist(path, top, outputs):
    netlist = Netlist()
    current = None
    for statement in statements(open(path).read()):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            current = statement[1][1]
            continue
        if head == "endmodule":
            current = None
            continue
        if current != top:
            continue

        # DECLARATIONS
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            msb = lsb = None
            if rest and rest[0] == ("punct", "["):
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                rest = rest[5:]
            for kind, name in rest:
                if kind != "id":
                    continue
                if msb is not None:
                    netlist.buses[name] = (msb, lsb)
                if head != "wire":
                    netlist.ports[name] = (head, msb, lsb)
                    netlist.port_order.append(name)
                    if head == "input":
                        for bit in parse_bits([("id", name)], netlist):
                            netlist.driver[bit] = ("port", bit)
            continue

        # ASSIGNMENTS
        if head == "assign":
            equal = statement.index(("punct", "="))
            left = parse_bits(statement[1:equal], netlist)
            right = parse_bits(statement[equal + 1:], netlist)
            for target, source in zip(left, right):
                netlist.driver[target] = ("assign", source)
            continue

        # INSTANCES
        master, instance = head, statement[1][1]
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ("punct", "."):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while True:
                    token = statement[end]
                    if token == ("punct", "("):
                        depth += 1
                    elif token == ("punct", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = parse_bits(statement[start:end], netlist)
                index = end + 1
            else:
                index += 1
        netlist.cells[instance] = (master, pins)
        model = VT_SUFFIX.sub(r"\1R", master)
        for pin, bits in pins.items():
            if pin in outputs.get(model, ()):
                for bit in bits:
                    if bit[0] != "const":
                        netlist.driver[bit] = ("cell", instance, pin)
    return netlist


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def pin_bit(netlist, instance, pin):
    bits = netlist.cells[instance][1].get(pin)
    return bits[0] if bits and len(bits) == 1 else None


def trace_back(netlist, bit, through_gates=False):
    """Follow a bit back through buffers and inverters to its root: (kind, where, inversion, cells)."""
    inversion = 0
    cells = 0
    seen = set()
    while True:
        if bit is None:
            return ("open", "unconnected pin", inversion, cells)
        if bit[0] == "const":
            return ("const", f"constant {bit[1]}", inversion, cells)
        if bit in seen:
            return ("loop", bit_name(bit), inversion, cells)
        seen.add(bit)
        source = netlist.driver.get(bit)
        if source is None:
            return ("open", f"undriven net {bit_name(bit)}", inversion, cells)
        if source[0] == "port":
            return ("port", bit_name(bit), inversion, cells)
        if source[0] == "assign":
            bit = source[1]
            continue
        instance, pin = source[1], source[2]
        master = netlist.cells[instance][0]
        cells += 1
        if PASS_THROUGH.match(master):
            bit = pin_bit(netlist, instance, "A")
        elif INVERTING.match(master):
            inversion ^= 1
            bit = pin_bit(netlist, instance, "A")
        elif through_gates and CLOCK_GATE.match(master):
            bit = pin_bit(netlist, instance, "CLK")
        else:
            return ("cell", f"{master} {instance} pin {pin}", inversion, cells - 1)


def trace_chain(netlist, chain):
    """Flops of a chain from scan_in to scan_out, its inversion, the buffers and inverters on it
    (port buffers included) and any fault."""
    flops = []
    inversion = 0
    between = 0
    bit = ("scan_out", chain)
    if netlist.driver.get(bit) is None:
        return flops, inversion, between, f"scan_out[{chain}] has no driver"
    seen = set()
    while True:
        kind, where, inverted, cells = trace_back(netlist, bit)
        inversion ^= inverted
        between += cells
        if kind == "port":
            if where != f"scan_in[{chain}]":
                return flops, inversion, between, f"reaches {where} instead of scan_in[{chain}]"
            break
        if kind != "cell":
            return flops, inversion, between, f"stops at {where}"
        instance = where.split()[1]
        master = netlist.cells[instance][0]
        if not SCAN_FLOP.match(master) or not where.endswith("pin QN"):
            return flops, inversion, between, f"stops at {where}"
        if instance in seen:
            return flops, inversion, between, f"loops at {instance}"
        seen.add(instance)
        flops.append(instance)
        inversion ^= 1  # SDFH stores its scan input and gives out only QN
        bit = pin_bit(netlist, instance, "SI")
    flops.reverse()
    return flops, inversion, between, None


def read_listing(path):
    chains = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if len(fields) == 3:
            chains[int(fields[0])].append((fields[2], fields[1]))
    return chains


def write_vt_models(path, model_files, masters, netlist):
    """The kit models only the regular threshold; the other thresholds are the same logic."""
    wanted = sorted({master for master, _ in netlist.cells.values() if VT_SUFFIX.match(master)} - masters)
    texts = {}
    for model_path in model_files:
        for module in re.finditer(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", open(model_path).read(), re.S | re.M):
            texts[module.group(1)] = module.group(0)
    missing = []
    with open(path, "w") as out:
        out.write("// Generated by flow/scan_shift.py: threshold variants of the kit's cell models.\n")
        out.write("`timescale 1ns/10ps\n")
        for master in wanted:
            model = VT_SUFFIX.sub(r"\1R", master)
            if model not in texts:
                missing.append(master)
                continue
            out.write(re.sub(rf"\b{model}\b", master, texts[model], count=1) + "\n\n")
    return missing


def write_testbench(path, netlist, top, chains, netlist_path, margin):
    lengths = [len(chains[chain]["flops"]) for chain in range(len(chains))]
    cycles = max(lengths) + margin
    count = len(chains)

    connections = []
    for name in netlist.port_order:
        direction, msb, lsb = netlist.ports[name]
        if name in ("clk_core", "clk_reg", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")

    length_list = ", ".join(str(length) for length in lengths)
    inversion_list = ", ".join(str(chains[chain]["inversion"]) for chain in range(count))
    clock_list = ", ".join(f'"{chains[chain]["clock"]}"' for chain in range(count))
    port_list = ",\n    ".join(connections)

    text = f"""// Generated by flow/scan_shift.py from {netlist_path}; do not edit.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam real HALF_PERIOD = 2.5;  // 200 MHz shift clock on both domains
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERSION [CHAINS] = '{{{inversion_list}}};
  localparam string CLOCK [CHAINS] = '{{{clock_list}}};

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int early [CHAINS];
  int first_bad [CHAINS];

  {top} dut (
    {port_list}
  );

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      early[chain] = 0;
      first_bad[chain] = -1;
    end

    // SHIFT
    // A chain's output stays unknown until its first bit has passed every flop, so a known value
    // before that edge is counted as a chain that is too short.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = $urandom_range(1);
      sent[cycle] = scan_in;
      #(HALF_PERIOD);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(HALF_PERIOD);
      clk_core = 1'b0;
      clk_reg = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int edges;
        edges = cycle + 1;
        if (edges < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = edges;
          end
        end else if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = edges;
        end else if (scan_out[chain] !== (sent[edges - LENGTH[chain]][chain] ^ INVERSION[chain])) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = edges;
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && unknowns[chain] == 0 && early[chain] == 0)
        $display("PASS chain %0d %s length %0d inversion %0d: %0d bits back",
                 chain, CLOCK[chain], LENGTH[chain], INVERSION[chain], CYCLES - LENGTH[chain] + 1);
      else begin
        failed++;
        $display("FAIL chain %0d %s length %0d inversion %0d: %0d wrong, %0d unknown, %0d early, first at edge %0d",
                 chain, CLOCK[chain], LENGTH[chain], INVERSION[chain], mismatches[chain], unknowns[chain],
                 early[chain], first_bad[chain]);
      end
    end
    if (failed == 0) begin
      $display("scan shift: PASS, %0d chains over %0d cycles", CHAINS, CYCLES);
      $finish;
    end
    $fatal(1, "scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chain listing of the stitching")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--vt-models", required=True, help="output: models of the other thresholds")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--margin", type=int, default=64)
    args = parser.parse_args()

    masters, outputs = read_directions(args.models)
    netlist = read_netlist(args.netlist, args.top, outputs)
    if "scan_out" not in netlist.ports or "scan_in" not in netlist.ports:
        sys.exit(f"{args.netlist}: {args.top} has no scan_in or scan_out")
    _, msb, lsb = netlist.ports["scan_out"]
    count = abs(msb - lsb) + 1
    listing = read_listing(args.chains)
    faults = []

    # TRACE
    chains = {}
    owner = {}
    for chain in range(count):
        flops, inversion, between, fault = trace_chain(netlist, chain)
        if fault:
            faults.append(f"chain {chain}: {fault} after {len(flops)} flops")
        clocks = set()
        for flop in flops:
            if flop in owner:
                faults.append(f"chain {chain}: {flop} is also on chain {owner[flop]}")
            owner[flop] = chain
            kind, where, inverted, _ = trace_back(netlist, pin_bit(netlist, flop, "CLK"), through_gates=True)
            clocks.add(where if kind == "port" else f"{kind} {where}")
            kind, where, inverted, _ = trace_back(netlist, pin_bit(netlist, flop, "SE"))
            if kind != "port" or where != "scan_en" or inverted:
                faults.append(f"chain {chain}: scan enable of {flop} comes from {'not ' if inverted else ''}{where}")
        if len(clocks) > 1:
            faults.append(f"chain {chain}: clocks {', '.join(sorted(clocks))}")
        clock = clocks.pop() if len(clocks) == 1 else "none"
        chains[chain] = {"flops": flops, "inversion": inversion, "clock": clock}
        print(f"chain {chain}: {len(flops)} flops, {clock}, inversion {inversion}, "
              f"{between} buffers and inverters")

    # AGAINST THE LISTING
    for chain in range(count):
        listed = listing.get(chain, [])
        traced = chains[chain]["flops"]
        if [name for name, _ in listed] != traced:
            position = next((i for i, (a, b) in enumerate(zip([name for name, _ in listed], traced)) if a != b),
                            min(len(listed), len(traced)))
            faults.append(f"chain {chain}: listing has {len(listed)} flops, netlist {len(traced)}, "
                          f"first difference at position {position}")
        clocks = {clock for _, clock in listed}
        if listed and clocks != {chains[chain]["clock"]}:
            faults.append(f"chain {chain}: listing gives clock {', '.join(sorted(clocks))}, "
                          f"netlist {chains[chain]['clock']}")
    for chain in sorted(set(listing) - set(range(count))):
        faults.append(f"chain {chain}: in the listing but the netlist has no scan_out[{chain}]")
    unchained = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) and name not in owner]
    if unchained:
        faults.append(f"{len(unchained)} scan flops on no chain, for example {unchained[0]}")

    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"scan chains: FAIL, {len(faults)} faults")
        return 1

    missing = write_vt_models(args.vt_models, args.models, masters, netlist)
    unmodelled = sorted({master for master, _ in netlist.cells.values()
                         if master not in masters and VT_SUFFIX.sub(r"\1R", master) not in masters} | set(missing))
    if unmodelled:
        print(f"FAIL no model for {', '.join(unmodelled)}")
        return 1
    write_testbench(args.testbench, netlist, args.top, chains, args.netlist, args.margin)
    print(f"scan chains: {count} chains, {len(owner)} flops, testbench {args.testbench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
