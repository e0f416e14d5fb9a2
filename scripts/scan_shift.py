#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|CKBUF|HB)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.drivers = {}


# NETLIST READING
def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def bits(module, words):
    # A connection as single-bit net names, most significant first.
    if not words:
        return []
    if words[0] == "{":
        result = []
        depth = 0
        item = []
        for word in words[1:-1]:
            if word == "," and depth == 0:
                result += bits(module, item)
                item = []
                continue
            depth += (word == "{") - (word == "}")
            item.append(word)
        return result + bits(module, item)
    if "'" in words[0]:
        width, value = words[0].split("'")
        return ["const"] * int(width)
    name = words[0]
    if len(words) == 4:
        return [f"{name}[{words[2]}]"]
    if len(words) == 6:
        msb, lsb = int(words[2]), int(words[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    if name in module.range:
        msb, lsb = module.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path, modules):
    words = tokens(Path(path).read_text())
    position = 0
    module = None
    while position < len(words):
        word = words[position]
        if word == "module":
            module = Module(words[position + 1])
            modules[module.name] = module
            position = words.index(";", position) + 1
        elif word == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif word in ("input", "output", "inout", "wire"):
            end = words.index(";", position)
            declaration = words[position + 1:end]
            span = None
            if declaration and declaration[0] == "[":
                span = (int(declaration[1]), int(declaration[3]))
                declaration = declaration[5:]
            for name in declaration:
                if name == ",":
                    continue
                if span:
                    module.range[name] = span
                if word != "wire":
                    module.direction[name] = word
                    module.ports.append(name)
            position = end + 1
        elif word == "assign":
            end = words.index(";", position)
            equals = words.index("=", position)
            for target, source in zip(bits(module, words[position + 1:equals]), bits(module, words[equals + 1:end])):
                module.drivers[target] = ("assign", source)
            position = end + 1
        else:
            end = words.index(";", position)
            cell, name = word, words[position + 1].lstrip("\\")
            pins = {}
            index = position + 3
            while index < end - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth = 0
                    close = index + 2
                    while True:
                        depth += (words[close] == "(") - (words[close] == ")")
                        if depth == 0:
                            break
                        close += 1
                    pins[pin] = words[index + 3:close]
                    index = close + 1
                else:
                    index += 1
            module.instances[name] = (cell, {pin: bits(module, conn) for pin, conn in pins.items()})
            position = end + 1


def cell_outputs(path):
    outputs = {}
    cell = None
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            cell = found.group(1)
            outputs[cell] = set()
        found = re.match(r"\s*output\s+(?:logic\s+)?([\w\s,]+);", line)
        if found and cell:
            outputs[cell].update(name.strip() for name in found.group(1).split(","))
    return outputs


def port_bits(module, port):
    if port in module.range:
        return bits(module, [port])
    return [port]


def index_drivers(modules, outputs):
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            if cell in modules:
                driven = [pin for pin in pins if modules[cell].direction.get(pin) == "output"]
            else:
                driven = [pin for pin in pins if pin in outputs.get(cell, ())]
            for pin in driven:
                for position, net in enumerate(pins[pin]):
                    module.drivers[net] = ("cell", name, pin, position)


# CHAIN TRACING
def trace(modules, top, chain):
    # Walks from scan_out back to scan_in. Returns the flops in shift order, the inverting stages
    # (flops included) and the block chain entered at each block instance.
    module = modules[top]
    net = f"scan_out[{chain}]"
    path = []
    flops = []
    inversions = 0
    entered = {}
    while len(flops) < 100000:
        driver = module.drivers.get(net)
        if driver is None:
            port = net.split("[")[0]
            if module.direction.get(port) != "input":
                raise ValueError(f"{net} in {module.name} has no driver")
            if not path:
                if net != f"scan_in[{chain}]":
                    raise ValueError(f"starts at port {net}, not scan_in[{chain}]")
                return list(reversed(flops)), inversions, entered
            instance, parent = path.pop()
            offset = port_bits(module, port).index(net)
            net = parent.instances[instance][1][port][offset]
            module = parent
            continue
        if driver[0] == "assign":
            net = driver[1]
            if net == "const":
                raise ValueError("the chain is tied to a constant")
            continue
        _, instance, pin, position = driver
        cell, pins = module.instances[instance]
        if cell in modules:
            path.append((instance, module))
            module = modules[cell]
            net = port_bits(module, pin)[position]
            if len(path) == 1 and net.startswith("scan_out["):
                entered[instance] = int(net[len("scan_out["):-1])
        elif SCAN_FLOP.match(cell):
            flops.append((tuple(step[0] for step in path), instance))
            inversions += 1
            net = pins["SI"][0]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"][0]
        elif BUFFER.match(cell):
            net = pins["A"][0]
        else:
            raise ValueError(f"passes {instance} ({cell}) on pin {pin}")
    raise ValueError("does not end")


def read_chains(path):
    chains = {}
    starts = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name = line.split(maxsplit=2)
        chain = int(chain)
        if name.startswith("scan_in["):
            if chain in starts:
                sys.exit(f"scan shift: chain {chain} starts twice in {path}, at lines {starts[chain]} and {number}")
            starts[chain] = number
        elif not name.startswith("scan_out["):
            chains.setdefault(chain, []).append((int(position), name))
    return {chain: [name for _, name in sorted(stages)] for chain, stages in chains.items()}


def plain(name):
    return name.replace("\\", "")


# BENCH
BENCH = """\
// Scan shift through every chain of {top}, written by scripts/scan_shift.py; do not edit.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int MARGIN = {margin};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam int DOMAIN [CHAINS] = '{{{domains}}};
  localparam int DOMAINS = {domain_count};

  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
{clock_declarations}
  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];
  int failures;

  {top} dut (
{connections}
  );

  // PATTERN
  // A 32-bit LFSR of its own for each chain, so a crossed or shortened chain shows.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [31:0] state;
      state = 32'h1d872b41 ^ (32'h9e3779b9 * (c + 1));
      for (int k = 0; k < CYCLES; k++) begin
        sent[c][k] = state[0];
        state = state[0] ? (state >> 1) ^ 32'hedb88320 : state >> 1;
      end
    end
  end

  // SHIFT
  // One clock at a time while the others rest, so a flop on another clock does not shift.
  task automatic shift(input int domain);
    for (int k = 0; k < CYCLES; k++) begin
      for (int c = 0; c < CHAINS; c++)
        if (DOMAIN[c] == domain)
          scan_in[c] = sent[c][k];
      #1;
      for (int c = 0; c < CHAINS; c++)
        if (DOMAIN[c] == domain)
          seen[c][k] = scan_out[c];
      #4;
{clock_rise}
      #5;
{clock_fall}
    end
  endtask

  // MEASURE
  // The smallest delay at which every later output is the pattern, or its complement.
  task automatic measure(input int c, output int delay, output bit inverted);
    delay = -1;
    inverted = 1'b0;
    for (int d = 0; d + MARGIN <= CYCLES && delay < 0; d++) begin
      bit match;
      if ($isunknown(seen[c][d]))
        continue;
      match = 1'b1;
      for (int k = d; k < CYCLES && match; k++)
        match = (seen[c][k] === (sent[c][k - d] ^ seen[c][d] ^ sent[c][0]));
      if (match) begin
        delay = d;
        inverted = seen[c][d] ^ sent[c][0];
      end
    end
  endtask

  initial begin
    scan_in = '0;
    failures = 0;
    #5;
    for (int domain = 0; domain < DOMAINS; domain++)
      shift(domain);

    for (int c = 0; c < CHAINS; c++) begin
      int delay;
      bit inverted;
      measure(c, delay, inverted);
      if (delay < 0) begin
        $display("chain %0d: no shifted copy of the pattern on scan_out[%0d], expected %0d flops", c, c, LENGTH[c]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %s, expected %0d flops, %s", c, delay,
                 inverted ? "inverting" : "not inverting", LENGTH[c], INVERTS[c] ? "inverting" : "not inverting");
        if (delay != LENGTH[c] || inverted != INVERTS[c])
          failures++;
      end
    end

    if (failures == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
"""


def write_bench(path, module, lengths, inverts, domains, margin):
    others = sorted(set(domains.values()) - {"clk"})
    names = {"clk": 0} | {clock: index + 1 for index, clock in enumerate(others)}
    order = sorted(names, key=names.get)
    connections = []
    for port in module.ports:
        if port in names:
            value = port
        elif port in ("scan_in", "scan_out"):
            value = port
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif module.direction[port] == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    rise = "\n".join(f"      if (domain == {names[clock]})\n        {clock} = 1'b1;" for clock in order)
    fall = "\n".join(f"      {clock} = 1'b0;" for clock in order)
    text = BENCH.format(
        top=module.name,
        chains=len(lengths),
        cycles=max(lengths) + margin,
        margin=margin,
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join(f"1'b{int(bit)}" for bit in inverts),
        domains=", ".join(str(names[domains[c]]) for c in range(len(lengths))),
        domain_count=len(order),
        clock_declarations="".join(f"  logic {clock} = 1'b0;\n" for clock in order),
        connections=",\n".join(connections),
        clock_rise=rise,
        clock_fall=fall,
    )
    Path(path).write_text(text)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True, help="cell models, for pin directions")
    parser.add_argument("--chains", action="append", required=True, help="chain list of the level itself")
    parser.add_argument("--block", action="append", default=[], help="MODULE=CHAIN_LIST of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=CLOCK for a chain not on clk")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlist:
        read_netlist(netlist, modules)
    if args.top not in modules:
        sys.exit(f"scan shift: no module {args.top} in {' '.join(args.netlist)}")
    index_drivers(modules, cell_outputs(args.cells))
    top = modules[args.top]
    count = len(port_bits(top, "scan_out"))

    listed = {}
    for chain_list in args.chains:
        for chain, names in read_chains(chain_list).items():
            if chain in listed:
                sys.exit(f"scan shift: chain {chain} is in more than one list")
            listed[chain] = [plain(name) for name in names]
    blocks = {}
    for item in args.block:
        block, chain_list = item.split("=", 1)
        blocks[block] = {chain: [plain(name) for name in names] for chain, names in read_chains(chain_list).items()}

    # EXPECTED CHAINS
    # A chain's length comes from the lists: its own flops, then those of each block it passes.
    # The trace supplies the order, the blocks passed and the inverters between flops.
    problems = 0
    lengths = []
    inverts = []
    for chain in range(count):
        try:
            flops, inversions, entered = trace(modules, args.top, chain)
        except ValueError as error:
            print(f"chain {chain}: trace failed: {error}")
            problems += 1
            lengths.append(len(listed.get(chain, [])))
            inverts.append(len(listed.get(chain, [])) % 2 == 1)
            continue
        own = [plain(name) for path, name in flops if not path]
        crossed = {}
        for path, name in flops:
            if len(path) == 1 and top.instances[path[0]][0] in blocks:
                crossed.setdefault(path[0], []).append(plain(name))
            elif path:
                print(f"chain {chain}: {'.'.join(path)}.{name} is in a block without a chain list")
                problems += 1
        expected = len(listed.get(chain, []))
        if own != listed.get(chain, []):
            print(f"chain {chain}: {len(own)} own flops traced, {len(listed.get(chain, []))} listed, or in another order")
            problems += 1
        for instance, inside in crossed.items():
            block_chain = entered.get(instance)
            names = blocks[top.instances[instance][0]].get(block_chain, [])
            if inside != names:
                print(f"chain {chain}: {len(inside)} flops traced in {instance}, {len(names)} listed for its chain {block_chain}, or in another order")
                problems += 1
            expected += len(names)
        inverters = inversions - len(flops)
        lengths.append(expected)
        inverts.append((expected + inverters) % 2 == 1)
        print(f"chain {chain}: {len(flops)} flops traced, {expected} listed, "
              f"{inverters} inverters, through {', '.join(crossed) or 'no block'}")

    domains = {chain: "clk" for chain in range(count)}
    for item in args.clock:
        chain, clock = item.split("=", 1)
        domains[int(chain)] = clock
    write_bench(args.bench, top, lengths, inverts, domains, args.margin)
    print(f"scan shift: {count} chains, longest {max(lengths)} flops, bench {args.bench}")
    if problems:
        print(f"scan shift: chains that differ from the lists: {problems}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
