#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import BUFFER, INVERTER, cell_outputs, index_drivers, plain, port_bits, read_chains, read_netlist, trace

TRACE_LINE = re.compile(r"chain (\d+): (\d+) flops traced, (\d+) listed, (\d+) inverters, through (.+)")
TRACE_END = re.compile(r"scan shift: (\d+) chains, longest \d+ flops, bench \S+")
SIMULATION_LINE = re.compile(r"chain (\d+): (\d+) flops, (inverting|not inverting), expected \d+ flops, (?:inverting|not inverting)")
SIMULATION_END = re.compile(r"SCAN PASS (\d+) chains")


def model_outputs(paths):
    # Output pins of the cell models, in both port styles.
    outputs = {}
    for path in paths:
        outputs.update(cell_outputs(path))
        cell = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                cell = found.group(1)
                outputs.setdefault(cell, set())
            found = re.match(r"\s*output\s+(?:logic\s+|wire\s+|reg\s+)?(\w+)\s*,?\s*$", line)
            if found and cell:
                outputs[cell].add(found.group(1))
    return outputs


# CLOCK TRACING
def clock_of(modules, top, path, flop):
    # Walks from the flop's clock pin up to the input port of the top that drives it.
    stack = []
    module = modules[top]
    for instance in path:
        stack.append((instance, module))
        module = modules[module.instances[instance][0]]
    net = module.instances[flop][1]["CLK"][0]
    for _ in range(1000):
        driver = module.drivers.get(net)
        if driver is None:
            port = net.split("[")[0]
            if module.direction.get(port) != "input":
                raise ValueError(f"clock net {net} of {flop} in {module.name} has no driver")
            if not stack:
                return net
            instance, parent = stack.pop()
            offset = port_bits(module, port).index(net)
            net = parent.instances[instance][1][port][offset]
            module = parent
            continue
        if driver[0] == "assign":
            net = driver[1]
            if net == "const":
                raise ValueError(f"the clock of {flop} is tied to a constant")
            continue
        _, instance, pin, _ = driver
        cell, pins = module.instances[instance]
        if pin == "GCLK":
            net = pins["CLK"][0]
        elif INVERTER.match(cell) or BUFFER.match(cell):
            net = pins["A"][0]
        else:
            raise ValueError(f"the clock of {flop} passes {instance} ({cell}) on pin {pin}")
    raise ValueError(f"the clock of {flop} does not reach a port")


# LOGS OF THE SCAN SHIFT CHECK
def read_log(path, line_pattern, end_pattern):
    # Chain lines by chain number and the count on the closing line. Any other line is a difference.
    chains = {}
    count = None
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = line_pattern.fullmatch(line)
        if found:
            chains[int(found.group(1))] = found.groups()[1:]
            continue
        found = end_pattern.fullmatch(line)
        if found:
            count = int(found.group(1))
            continue
        if line_pattern is TRACE_LINE or line.startswith(("chain ", "SCAN", "ERROR")):
            problems.append(f"{path}:{number}: {line}")
    if count is None:
        problems.append(f"{path}: no closing line")
    return chains, count, problems


def flop_name(path, flop):
    return "/".join(path + (plain(flop),))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--chains", action="append", required=True, help="chain list of the level itself")
    parser.add_argument("--block", action="append", default=[], help="MODULE=CHAIN_LIST of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="CHAIN=CLOCK for a chain not on clk")
    parser.add_argument("--trace", required=True, help="chains.log of the scan shift check of this level")
    parser.add_argument("--block-trace", action="append", default=[], help="MODULE=chains.log of a block's check")
    parser.add_argument("--simulation", required=True, help="simulation.log of the scan shift check of this level")
    parser.add_argument("--source", action="append", required=True, help="layout named in the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlist:
        read_netlist(netlist, modules)
    if args.top not in modules:
        sys.exit(f"scan chain list: no module {args.top} in {' '.join(args.netlist)}")
    index_drivers(modules, model_outputs(args.cells))
    top = modules[args.top]
    count = len(port_bits(top, "scan_out"))

    problems = []
    listed = {}
    for chain_list in args.chains:
        for chain, names in read_chains(chain_list).items():
            if chain in listed or not 0 <= chain < count:
                problems.append(f"chain {chain} of {chain_list} is listed twice or has no port")
            listed[chain] = [plain(name) for name in names]
    blocks = {}
    for item in args.block:
        block, chain_list = item.split("=", 1)
        blocks[block] = {chain: [plain(name) for name in names] for chain, names in read_chains(chain_list).items()}
    clocks = {chain: "clk" for chain in range(count)}
    for item in args.clock:
        chain, clock = item.split("=", 1)
        clocks[int(chain)] = clock

    rows = []

    # TRACE IN THE ROUTED NETLISTS
    for chain in range(count):
        try:
            flops, inversions, entered = trace(modules, args.top, chain)
        except ValueError as error:
            problems.append(f"chain {chain}: trace failed: {error}")
            continue
        if not flops:
            problems.append(f"chain {chain}: no flops")
            continue

        own = [plain(name) for path, name in flops if not path]
        if own != listed.get(chain, []):
            problems.append(f"chain {chain}: {len(own)} own flops traced, {len(listed.get(chain, []))} listed, or in another order")
        crossed = {}
        for path, name in flops:
            if len(path) == 1 and top.instances[path[0]][0] in blocks:
                crossed.setdefault(path[0], []).append(plain(name))
            elif path:
                problems.append(f"chain {chain}: {flop_name(path, name)} is in a block without a chain list")
        for instance, inside in crossed.items():
            names = blocks[top.instances[instance][0]].get(entered.get(instance), [])
            if inside != names:
                problems.append(f"chain {chain}: {len(inside)} flops traced in {instance}, {len(names)} listed "
                                f"for its chain {entered.get(instance)}, or in another order")
        if len(crossed) > 1:
            problems.append(f"chain {chain}: passes {len(crossed)} blocks")

        seen = set()
        for path, name in flops:
            try:
                seen.add(clock_of(modules, args.top, path, name))
            except ValueError as error:
                problems.append(f"chain {chain}: {error}")
        if seen != {clocks[chain]}:
            problems.append(f"chain {chain}: flops on {', '.join(sorted(seen)) or 'no clock'}, expected {clocks[chain]}")

        block = next(iter(crossed), "-")
        rows.append({
            "chain": chain,
            "clock": clocks[chain],
            "length": len(flops),
            "inverting": inversions % 2 == 1,
            "block": block,
            "block_chain": entered.get(block, "-"),
            "first": flop_name(*flops[0]),
            "last": flop_name(*flops[-1]),
        })

    # AGREEMENT WITH THE CHECK
    # Inverter counts are left out, because the check may have read the placed layout.
    traced, traced_count, log_problems = read_log(args.trace, TRACE_LINE, TRACE_END)
    problems += log_problems
    if traced_count is not None and traced_count != count:
        problems.append(f"{args.trace}: {traced_count} chains, the netlist has {count}")
    for row in rows:
        found = traced.get(row["chain"])
        through = "no block" if row["block"] == "-" else row["block"]
        if found is None:
            problems.append(f"chain {row['chain']}: not in {args.trace}")
        elif (int(found[0]), int(found[1]), found[3]) != (row["length"], row["length"], through):
            problems.append(f"chain {row['chain']}: {row['length']} flops through {through}, the check traced "
                            f"{found[0]} ({found[1]} listed) through {found[3]}")

    simulated, simulated_count, log_problems = read_log(args.simulation, SIMULATION_LINE, SIMULATION_END)
    problems += log_problems
    if simulated_count is not None and simulated_count != count:
        problems.append(f"{args.simulation}: {simulated_count} chains passed, the netlist has {count}")
    for row in rows:
        found = simulated.get(row["chain"])
        polarity = "inverting" if row["inverting"] else "not inverting"
        if found is None:
            problems.append(f"chain {row['chain']}: not in {args.simulation}")
        elif (int(found[0]), found[1]) != (row["length"], polarity):
            problems.append(f"chain {row['chain']}: {row['length']} flops, {polarity}, the simulation shifted "
                            f"through {found[0]}, {found[1]}")

    for item in args.block_trace:
        block, log = item.split("=", 1)
        inside, _, log_problems = read_log(log, TRACE_LINE, TRACE_END)
        problems += log_problems
        for row in rows:
            if row["block"] == "-" or top.instances[row["block"]][0] != block:
                continue
            found = inside.get(row["block_chain"])
            length = len(blocks[block].get(row["block_chain"], []))
            if found is None:
                problems.append(f"chain {row['chain']}: {block} chain {row['block_chain']} not in {log}")
            elif int(found[0]) != length:
                problems.append(f"chain {row['chain']}: {length} flops in {row['block']}, the check of {block} "
                                f"traced {found[0]} in its chain {row['block_chain']}")

    if problems or len(rows) != count:
        for problem in problems[:50]:
            print(f"scan chain list: {problem}")
        print(f"scan chain list: {len(problems)} differences, no list written")
        return 1

    # LIST
    lines = [
        f"# Scan chains of {args.top}, generated by scripts/scan_chain_list.py; do not edit.",
        f"# Traced in netlists written from {' and '.join(args.source)}.",
        "# Lengths and polarity agree with the last scan shift check. Names in a block follow a slash.",
        "# chain clock scan_in scan_out length polarity block block_chain first_flop last_flop",
    ]
    for row in rows:
        lines.append(" ".join(str(field) for field in (
            row["chain"], row["clock"], f"scan_in[{row['chain']}]", f"scan_out[{row['chain']}]", row["length"],
            "inverting" if row["inverting"] else "direct", row["block"], row["block_chain"], row["first"], row["last"])))
    Path(args.out).write_text("\n".join(lines) + "\n")

    lengths = [row["length"] for row in rows]
    print(f"scan chain list: {count} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain, "
          f"all as traced by the check, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
