#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.setrecursionlimit(100000)

COLLAR_PINS = ("raddr_in", "waddr_in", "wdata_in", "ren_in", "wen_in")
READ_PIN = "rdata_out"
TIED_PINS = ("wmask_in",)
CLOCK_PINS = ("rclk", "wclk")

# CELL CLASSES
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
CELL_CLASSES = (
    ("buffer", re.compile(r"^(BUFx|HB\dx)")),
    ("inverter", re.compile(r"^(INVx|CKINVDCx)")),
    ("register", re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN|ASYNC_DFFH)x")),
    ("clock gate", re.compile(r"^ICGx")),
    ("tie", re.compile(r"^TIE(HI|LO)x")),
    ("logic", re.compile(r"^(N?AND\d|N?OR\d|XN?OR\d|AOI?\d+|OAI?\d+|MAJI?|FA|HA|A2O1A1I?|O2A1O1I?)x")),
)
REGISTER_DATA = ("D",)


class Unparsed(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise Unparsed(f"{path} is missing")
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = masters.setdefault(words[1], {"class": None, "pins": {}, "use": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                macro["use"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhd][0-9a-fA-FxXzZ]+)|(\d+)|(\S)")


def tokens(text):
    blank = lambda match: "\n" * match.group(0).count("\n")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)
    line, position = 1, 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        escaped, name, constant, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped, line)
        elif name is not None:
            yield ("name", name, line)
        elif constant is not None:
            yield ("constant", constant, line)
        elif number is not None:
            yield ("number", number, line)
        else:
            yield ("mark", mark, line)


class Netlist:
    def __init__(self, path, masters, macro_master):
        self.path = path
        self.masters = masters
        self.macro_master = macro_master
        self.ports = {}          # bit name -> direction
        self.widths = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin bit: net})
        self.drivers = {}        # net -> (instance or None, pin or port)
        self.loads = {}          # net -> [(instance or None, pin or port)]
        self.aliases = {}        # assigned net -> source net
        self.read(path)

    def read(self, path):
        if not Path(path).is_file():
            raise Unparsed(f"{path} is missing")
        stream = list(tokens(Path(path).read_text()))
        position = 0

        def peek():
            return stream[position][:2] if position < len(stream) else ("end", "")

        def take(kind=None, value=None):
            nonlocal position
            token = peek()
            if (kind and token[0] != kind) or (value and token[1] != value):
                line = stream[min(position, len(stream) - 1)][2]
                raise Unparsed(f"{path}:{line}: unparsed line, expected {value or kind}, found '{token[1]}'")
            position += 1
            return token

        def range_or_none():
            if peek() != ("mark", "["):
                return None
            take("mark", "[")
            msb = int(take("number")[1])
            take("mark", ":")
            lsb = int(take("number")[1])
            take("mark", "]")
            return (msb, lsb)

        def bits(name, span):
            if span is None:
                return [name]
            msb, lsb = span
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

        # Net expression, most significant bit first
        def expression():
            token = peek()
            if token == ("mark", "{"):
                take("mark", "{")
                result = []
                while True:
                    result += expression()
                    if peek() == ("mark", ","):
                        take("mark", ",")
                        continue
                    take("mark", "}")
                    return result
            if token[0] == "constant":
                take()
                width, value = token[1].split("'")
                if value[0] != "b" or len(value) - 1 != int(width):
                    raise Unparsed(f"{path}: constant {token[1]} is not a plain binary value")
                return [f"'{bit}" for bit in value[1:]]
            name = take("name")[1]
            if peek() == ("mark", "["):
                take("mark", "[")
                first = int(take("number")[1])
                if peek() == ("mark", ":"):
                    take("mark", ":")
                    last = int(take("number")[1])
                    take("mark", "]")
                    return bits(name, (first, last))
                take("mark", "]")
                return [f"{name}[{first}]"]
            if name in self.widths:
                return bits(name, self.widths[name])
            return [name]

        take("name", "module")
        take("name")
        take("mark", "(")
        while peek() != ("mark", ")"):
            take()
        take("mark", ")")
        take("mark", ";")

        while True:
            keyword = take("name")[1]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                span = range_or_none()
                while True:
                    name = take("name")[1]
                    if span:
                        self.widths[name] = span
                    if keyword != "wire":
                        for bit in bits(name, span):
                            self.ports[bit] = keyword
                    if peek() == ("mark", ","):
                        take("mark", ",")
                        continue
                    take("mark", ";")
                    break
                continue
            if keyword == "assign":
                left = expression()
                take("mark", "=")
                right = expression()
                take("mark", ";")
                if len(left) != len(right):
                    raise Unparsed(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    if target in self.aliases:
                        raise Unparsed(f"{path}: {target} is assigned twice")
                    self.aliases[target] = source
                continue

            master = keyword
            instance = take("name")[1]
            if master not in self.masters:
                raise Unparsed(f"{path}: instance {instance} of unknown master {master}")
            lef = self.masters[master]
            connections = {}
            take("mark", "(")
            while peek() != ("mark", ")"):
                take("mark", ".")
                pin = take("name")[1]
                take("mark", "(")
                nets = [] if peek() == ("mark", ")") else expression()
                take("mark", ")")
                if peek() == ("mark", ","):
                    take("mark", ",")
                if pin in lef["pins"]:
                    pin_bits = [pin]
                else:
                    indices = sorted((int(name[len(pin) + 1:-1]) for name in lef["pins"]
                                      if name.startswith(pin + "[")), reverse=True)
                    if not indices:
                        raise Unparsed(f"{path}: {instance} connects pin {pin}, which {master} does not have")
                    pin_bits = [f"{pin}[{index}]" for index in indices]
                if nets and len(nets) != len(pin_bits):
                    raise Unparsed(f"{path}: {instance} pin {pin} takes {len(pin_bits)} bits, given {len(nets)}")
                for pin_bit, net in zip(pin_bits, nets):
                    connections[pin_bit] = net
            take("mark", ")")
            take("mark", ";")
            self.instances[instance] = (master, connections)

        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.aliases:
                    raise Unparsed(f"{path}: input port {port} is assigned")
                self.drive(port, None, port)
            elif direction == "output":
                self.loads.setdefault(self.net(port), []).append((None, port))
            else:
                raise Unparsed(f"{path}: inout port {port}")
        for instance, (master, connections) in self.instances.items():
            lef = self.masters[master]
            for pin, net in connections.items():
                if lef["use"].get(pin) in ("POWER", "GROUND"):
                    continue
                net = connections[pin] = self.net(net)
                direction = lef["pins"].get(pin)
                if direction == "OUTPUT":
                    self.drive(net, instance, pin)
                elif direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))
                else:
                    raise Unparsed(f"{path}: {instance} pin {pin} has direction {direction}")

    def net(self, name):
        seen = set()
        while name in self.aliases:
            if name in seen:
                raise Unparsed(f"{self.path}: assign loop through {name}")
            seen.add(name)
            name = self.aliases[name]
        return name

    def drive(self, net, instance, pin):
        if net.startswith("'"):
            raise Unparsed(f"{self.path}: {instance} pin {pin} drives a constant")
        if net in self.drivers:
            raise Unparsed(f"{self.path}: net {net} has two drivers")
        self.drivers[net] = (instance, pin)

    def kind(self, instance):
        master = self.instances[instance][0]
        if master == self.macro_master:
            return "macro"
        if self.masters[master]["class"] == "BLOCK":
            return "block"
        base = SUFFIX.sub("", master)
        for name, pattern in CELL_CLASSES:
            if pattern.match(base):
                return name
        return "unknown"

    def inputs(self, instance):
        master, connections = self.instances[instance]
        pins = self.masters[master]["pins"]
        return [(pin, net) for pin, net in connections.items() if pins.get(pin) == "INPUT"]

    def outputs(self, instance):
        master, connections = self.instances[instance]
        pins = self.masters[master]["pins"]
        return [net for pin, net in connections.items() if pins.get(pin) == "OUTPUT"]

    def output(self, instance):
        found = self.outputs(instance)
        if len(found) != 1:
            raise Unparsed(f"{self.path}: {instance} has {len(found)} connected outputs")
        return found[0]


# NET SUPPORT
# Every net carries the kinds of source in its combinational fan-in: the collar select
# register, BIST registers and ports, and functional sources. Constants carry none.
SELECT, BIST, FUNCTION = 1, 2, 4


def bist_only(flags):
    return bool(flags & BIST) and not flags & FUNCTION


class Support:
    def __init__(self, netlist, select, bist):
        self.netlist = netlist
        self.select = select
        self.bist = bist
        self.memo = {}
        self.open = set()

    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        if net.startswith("'"):
            return 0
        if net in self.open:
            raise Unparsed(f"combinational loop through net {net}")
        if net not in self.netlist.drivers:
            raise Unparsed(f"net {net} has no driver")
        self.open.add(net)
        instance, pin = self.netlist.drivers[net]
        if instance is None:
            flags = BIST if self.bist.match(pin) else FUNCTION
        else:
            kind = self.netlist.kind(instance)
            if kind in ("buffer", "inverter", "logic"):
                flags = 0
                for _, source in self.netlist.inputs(instance):
                    flags |= self(source)
            elif kind == "register":
                if instance == self.select:
                    flags = SELECT | BIST
                elif self.bist.match(instance):
                    flags = BIST
                else:
                    flags = FUNCTION
            elif kind in ("macro", "block", "clock gate"):
                flags = FUNCTION
            elif kind == "tie":
                flags = 0
            else:
                raise Unparsed(f"net {net} is driven by {instance} of unknown kind")
        self.open.discard(net)
        self.memo[net] = flags
        return flags


# Back through buffers and inverters to the first other driver
def trace_back(netlist, net):
    buffers = []
    while True:
        if net.startswith("'"):
            return net, None, buffers
        if net not in netlist.drivers:
            raise Unparsed(f"net {net} has no driver")
        instance, _ = netlist.drivers[net]
        if instance is None or netlist.kind(instance) not in ("buffer", "inverter"):
            return net, instance, buffers
        buffers.append(instance)
        inputs = netlist.inputs(instance)
        if len(inputs) != 1:
            raise Unparsed(f"{instance} has {len(inputs)} connected inputs")
        net = inputs[0][1]


# Forward through buffers and inverters to the first other loads
def trace_forward(netlist, net, buffers):
    leaves = []
    for instance, pin in netlist.loads.get(net, []):
        if instance is not None and netlist.kind(instance) in ("buffer", "inverter"):
            buffers.append(instance)
            leaves += trace_forward(netlist, netlist.output(instance), buffers)
        else:
            leaves.append((instance, pin))
    return leaves


def cell(netlist, instance):
    return f"{instance} ({SUFFIX.sub('', netlist.instances[instance][0])})"


# WRITE SIDE
# The collar gate is the first logic gate behind the pin. It must take the select, either
# through buffers and inverters or through gates of the BIST side alone, and at least one
# functional input. Any further gate behind a functional input that takes a BIST-only net
# is also on the functional side, so it counts against the limit of one gate.
def check_input(netlist, support, macro, pin):
    connections = netlist.instances[macro][1]
    result = {"pin": pin, "gates": [], "buffers": [], "errors": []}
    net = connections.get(pin)
    if net is None:
        result["errors"].append("not connected")
        return result
    origin, collar, buffers = trace_back(netlist, net)
    result["buffers"] = buffers
    if collar is None:
        result["errors"].append(f"driven by {origin}, no collar gate")
        return result
    if netlist.kind(collar) != "logic":
        result["errors"].append(f"driven by {netlist.kind(collar)} {collar}, no collar gate")
        return result
    result["gates"].append(collar)

    selected = False
    functional = []
    for gate_pin, source in netlist.inputs(collar):
        flags = support(source)
        if bist_only(flags):
            selected = selected or bool(flags & SELECT)
        elif flags & FUNCTION:
            functional.append(source)
        elif flags:
            result["errors"].append(f"{collar} pin {gate_pin} is not classified")
    if not selected:
        result["errors"].append(f"first gate {cell(netlist, collar)} does not take the select")
    if not functional:
        result["errors"].append(f"first gate {cell(netlist, collar)} has no functional input")

    seen = {collar}
    pending = [source for source in functional if support(source) & BIST]
    while pending:
        source = pending.pop()
        _, instance, _ = trace_back(netlist, source)
        if instance is None or instance in seen or netlist.kind(instance) != "logic":
            continue
        seen.add(instance)
        inputs = [support(net) for _, net in netlist.inputs(instance)]
        if any(bist_only(flags) for flags in inputs):
            result["gates"].append(instance)
        pending += [net for _, net in netlist.inputs(instance)
                    if support(net) & BIST and support(net) & FUNCTION]
    if len(result["gates"]) > 1:
        result["errors"].append("functional side: " + ", ".join(cell(netlist, gate) for gate in result["gates"]))
    return result


# READ SIDE
# Each load of read data, behind buffers and inverters, is the comparator (its fan-out ends
# at compare registers only) or functional. On the functional side, no gate up to the first
# register may take a BIST-only net, apart from the collar gates of the write side, which
# are checked there.
class Reach:
    def __init__(self, netlist, support, compare, collars):
        self.netlist = netlist
        self.support = support
        self.compare = compare
        self.collars = collars
        self.memo = {}

    # (ends at compare registers, ends at functional endpoints, depth to the first functional one)
    def __call__(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = None
        comparator = functional = False
        depth = None
        for instance, pin in self.netlist.loads.get(net, []):
            if instance is None:
                functional, depth = True, 0
                continue
            kind = self.netlist.kind(instance)
            if kind in ("buffer", "inverter", "logic"):
                if instance in self.collars:
                    functional, depth = True, 0
                    continue
                for output in self.netlist.outputs(instance):
                    below = self(output)
                    if below is None:
                        raise Unparsed(f"combinational loop through {instance}")
                    comparator = comparator or below[0]
                    if below[1]:
                        functional = True
                        step = below[2] + (kind == "logic")
                        depth = step if depth is None else min(depth, step)
            elif kind == "register" and pin in REGISTER_DATA:
                if self.compare.match(instance):
                    comparator = True
                elif self.support.bist.match(instance):
                    raise Unparsed(f"read data reaches BIST register {instance} outside the comparator")
                else:
                    functional, depth = True, 0
            elif kind in ("macro", "block", "clock gate"):
                functional, depth = True, 0
            else:
                raise Unparsed(f"read data reaches {kind} {instance} pin {pin}")
        self.memo[net] = (comparator, functional, depth)
        return self.memo[net]


def functional_cone_gates(netlist, reach, leaves):
    gates = set()
    pending = [instance for instance, _ in leaves if instance is not None]
    while pending:
        instance = pending.pop()
        if instance in gates or instance in reach.collars:
            continue
        if netlist.kind(instance) not in ("buffer", "inverter", "logic"):
            continue
        outputs = [output for output in netlist.outputs(instance) if reach(output)[1]]
        if not outputs:
            continue
        gates.add(instance)
        pending += [load for output in outputs for load, _ in netlist.loads.get(output, []) if load is not None]
    return gates


def check_read(netlist, reach, macro, pin):
    connections = netlist.instances[macro][1]
    result = {"pin": pin, "gates": [], "buffers": [], "errors": [], "comparator": False, "depth": None,
              "loads": []}
    net = connections.get(pin)
    if net is None:
        result["errors"].append("not connected")
        return result
    leaves = trace_forward(netlist, net, result["buffers"])
    for instance, load_pin in leaves:
        if instance is None:
            result["depth"] = 0
            result["loads"].append(f"port {load_pin}")
            continue
        kind = netlist.kind(instance)
        if kind == "logic":
            comparator, functional, depth = reach(netlist.output(instance))
            if comparator and functional:
                result["errors"].append(f"load {cell(netlist, instance)} feeds the comparator and functional logic")
            elif comparator:
                result["comparator"] = True
                result["loads"].append(f"comparator {cell(netlist, instance)}")
            elif functional:
                depth += 1
                result["depth"] = depth if result["depth"] is None else min(result["depth"], depth)
                result["loads"].append(f"{cell(netlist, instance)}")
            else:
                result["errors"].append(f"load {cell(netlist, instance)} reaches no register")
        elif kind == "register" and load_pin in REGISTER_DATA and not reach.support.bist.match(instance):
            result["depth"] = 0
            result["loads"].append(f"register {cell(netlist, instance)}")
        elif kind in ("macro", "block", "clock gate"):
            result["depth"] = 0
            result["loads"].append(f"{kind} {instance}")
        else:
            result["errors"].append(f"load {instance} pin {load_pin} is not classified")
    for gate in sorted(functional_cone_gates(netlist, reach, leaves)):
        if any(bist_only(reach.support(source)) for _, source in netlist.inputs(gate)):
            result["gates"].append(gate)
    if result["gates"]:
        result["errors"].append("BIST gate on the read path: "
                                + ", ".join(cell(netlist, gate) for gate in result["gates"]))
    if not result["comparator"]:
        result["errors"].append("no comparator load")
    if result["depth"] is None:
        result["errors"].append("no functional load")
    return result


# LEVELS
# The collar select register and the BIST registers of each level, by instance name
LEVELS = {
    "rcp_slice": {
        "select": "bist_sel_q",
        "bist": r"^(bist_|u_bank\d+\.bist_fail\[)",
        "compare": r"^u_bank\d+\.bist_fail\[",
    },
    "rcp_top": {
        "select": "u_packer.u_flit_bist.sel_q",
        "bist": r"^(u_ctrl\.u_bist\.|u_packer\.u_flit_bist\.)",
        "compare": r"^u_packer\.u_flit_bist\.fail_q\[",
    },
}


def module_name(path):
    if not Path(path).is_file():
        raise Unparsed(f"{path} is missing")
    with open(path) as text:
        for line in text:
            words = line.replace("(", " ").split()
            if words and words[0] == "module":
                return words[1]
    raise Unparsed(f"{path} has no module")


def bus_bits(pins, name):
    return sorted((pin for pin in pins if pin == name or pin.startswith(name + "[")),
                  key=lambda pin: int(pin[len(name) + 1:-1]) if "[" in pin else 0)


def check_level(path, masters, macro_master, expected):
    design = module_name(path)
    if design not in LEVELS:
        raise Unparsed(f"{path}: no collar settings for module {design}")
    settings = LEVELS[design]
    netlist = Netlist(path, masters, macro_master)
    unknown = sorted({netlist.instances[instance][0] for instance in netlist.instances
                      if netlist.kind(instance) == "unknown"})
    if unknown:
        raise Unparsed(f"{path}: cells of unknown function: {', '.join(unknown)}")
    select = [instance for instance in netlist.instances
              if instance == settings["select"] or instance.startswith(settings["select"] + "$")]
    if len(select) != 1 or netlist.kind(select[0]) != "register":
        raise Unparsed(f"{path}: select register {settings['select']} found {len(select)} times")
    support = Support(netlist, select[0], re.compile(settings["bist"]))
    macros = sorted(instance for instance in netlist.instances if netlist.kind(instance) == "macro")
    if len(macros) != expected:
        raise Unparsed(f"{path}: {len(macros)} macros of {macro_master}, expected {expected}")

    rows = []
    collars = set()
    pins = masters[macro_master]["pins"]
    known = COLLAR_PINS + (READ_PIN,) + TIED_PINS + CLOCK_PINS
    for pin in pins:
        if pin.split("[")[0] not in known and masters[macro_master]["use"].get(pin) not in ("POWER", "GROUND"):
            raise Unparsed(f"{macro_master} pin {pin} has no rule")
    for macro in macros:
        connections = netlist.instances[macro][1]
        for group in COLLAR_PINS:
            results = [check_input(netlist, support, macro, pin) for pin in bus_bits(pins, group)]
            collars |= {result["gates"][0] for result in results if result["gates"]}
            rows.append((design, macro, group, results))
        for group in TIED_PINS:
            for pin in bus_bits(pins, group):
                origin, driver, _ = trace_back(netlist, connections.get(pin, "'x"))
                tied = origin in ("'0", "'1") if driver is None else netlist.kind(driver) == "tie"
                if not tied:
                    raise Unparsed(f"{path}: {macro} pin {pin} is not tied")
    reach = Reach(netlist, support, re.compile(settings["compare"]), collars)
    for macro in macros:
        results = [check_read(netlist, reach, macro, pin) for pin in bus_bits(pins, READ_PIN)]
        rows.append((design, macro, READ_PIN, results))
    return netlist, rows


def span(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-"
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low}-{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="NETLIST=MACROS")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--pins", required=True, help="file for the cells of every pin")
    arguments = parser.parse_args()

    failed = False
    findings = []
    notes = []
    details = []
    levels = {}
    print(f"{'level':10} {'macro':34} {'pins':10} {'bits':>4} {'gates':>5} {'buf/inv':>7}  {'loads':38} verdict")
    try:
        masters = read_lefs(arguments.lef)
        if arguments.macro not in masters:
            raise Unparsed(f"no LEF holds {arguments.macro}")
        for entry in arguments.netlist:
            path, _, count = entry.rpartition("=")
            if not path or not count.isdigit():
                raise Unparsed(f"--netlist {entry} is not NETLIST=MACROS")
            netlist, rows = check_level(path, masters, arguments.macro, int(count))
            levels[rows[0][0]] = (netlist, int(count))
            for design, macro, group, results in rows:
                for result in results:
                    details.append(f"{design} {macro.removesuffix('.u_macro')} {result['pin']}")
                    if group == READ_PIN:
                        details.append("  loads: " + (", ".join(dict.fromkeys(result["loads"])) or "none"))
                        details.append(f"  gates to the first functional register: {span([result['depth']])}")
                    else:
                        details.append("  gates: "
                                       + (", ".join(cell(netlist, gate) for gate in result["gates"]) or "none"))
                    details.append("  buffers and inverters: "
                                   + (", ".join(cell(netlist, item) for item in result["buffers"]) or "none"))
                    details += [f"  error: {error}" for error in result["errors"]]
                errors = [(result["pin"], error) for result in results for error in result["errors"]]
                buffers = sum(len(result["buffers"]) for result in results)
                gates = span(len(result["gates"]) for result in results)
                loads = ""
                if group == READ_PIN:
                    loads = (f"comparator {sum(result['comparator'] for result in results)}/{len(results)}, "
                             f"register after {span(result['depth'] for result in results)}")
                verdict = "FAIL" if errors else "pass"
                failed = failed or bool(errors)
                name = macro.removesuffix(".u_macro")
                print(f"{design:10} {name:34} {group:10} {len(results):>4} {gates:>5} {buffers:>7}  {loads:38} {verdict}")
                findings += [f"{design} {name} {pin}: {error}" for pin, error in errors]
        # Blocks of a level are checked once, as their own level
        total = 0
        for design, (netlist, count) in levels.items():
            total += count
            blocks = {}
            for instance in netlist.instances:
                if netlist.kind(instance) == "block":
                    blocks.setdefault(netlist.instances[instance][0], []).append(instance)
            for master, instances in sorted(blocks.items()):
                if master not in levels:
                    raise Unparsed(f"{design} holds {len(instances)} blocks of {master}, which is not checked")
                total += (len(instances) - 1) * levels[master][1]
                notes.append(f"{design} holds {len(instances)} instances of {master}, whose one netlist is checked above")
        Path(arguments.pins).write_text("\n".join(details) + "\n")
    except Unparsed as error:
        print(f"COLLAR FAIL: {error}")
        return 1
    for note in notes:
        print(note)
    print(f"macros covered: {total}")
    for finding in findings:
        print(finding)
    if failed:
        print(f"COLLAR FAIL {len(findings)} findings")
        return 1
    print("COLLAR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
