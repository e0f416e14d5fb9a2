#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from cell_growth import CAUSES, Unreadable, components

# THRESHOLDS
# Neither the kit's libraries nor the constraints set a fanout limit. The repair trees of the
# top thin out between 16 and 32 sinks, and the flow's own slew and wire-length buffers serve
# trees of 100 um or more. The report prints the counts behind both.
FANOUT_SINKS = 16
LONG_WIRE_UM = 100.0

SECTIONS = ("COMPONENTS", "PINS", "NETS")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
HOLD_RESULT = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
HOLD_MET = re.compile(r"No hold violations found")
HOLD_FOUND = re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")
SIGNAL_USES = ("SIGNAL", "CLOCK", "SCAN", "RESET", "TIEOFF", "ANALOG")


def cause_of(name, master):
    return next((key for key, label, test in CAUSES if test(name, master)), "kept")


def flavour(master):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    return match.group(1) if match else "other"


def drive(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def plain(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        macro = macro_name = pin = pin_name = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "MACRO":
                    macro_name = words[1]
                    macro = masters[macro_name] = {"size": None, "class": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin_name = words[1]
                    pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "center": None}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT" and pin["center"] is None:
                    left, bottom, right, top = (float(value) for value in words[1:5])
                    pin["center"] = ((left + right) / 2, (bottom + top) / 2)
                elif words[0] == "END" and len(words) == 2:
                    if pin is not None and words[1] == pin_name:
                        pin = None
                    elif words[1] == macro_name:
                        macro = None
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
    for name, macro in masters.items():
        if macro["size"] is None:
            raise Unreadable(f"LEF macro {name} has no size")
    return masters


# DEF
def statements(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    section = None
    declared = {}
    counted = Counter()
    tokens = []
    start = 0
    units = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words and words[0] in SECTIONS:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise Unreadable(f"{path}:{start}: statement not closed before END {section}")
                section = None
                continue
            if not words:
                continue
            if not tokens:
                start = number
                if words[0] != "-":
                    raise Unreadable(f"{path}:{number}: unparsed line: {line.strip()}")
            tokens.extend(words)
            if tokens[-1] == ";":
                counted[section] += 1
                yield section, start, tokens, units
                tokens = []
    if section is not None:
        raise Unreadable(f"{path} ends inside its {section} section")
    if units is None:
        raise Unreadable(f"{path} gives no distance units")
    for name in SECTIONS:
        if name not in declared:
            raise Unreadable(f"{path} has no {name} section")
        if counted[name] != declared[name]:
            raise Unreadable(f"{path} declares {declared[name]} {name.lower()} and holds {counted[name]}")


def location(tokens, path, number):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER"):
            try:
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTATIONS:
                    break
                return int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            except (IndexError, ValueError):
                break
    raise Unreadable(f"{path}:{number}: no placement in: {' '.join(tokens[:12])}")


def wire_length(tokens, path, number):
    length = 0
    previous = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "NEW" or token in WIRING:
            previous = None
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise Unreadable(f"{path}:{number}: unparsed RECT in net")
            index += 6
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or not all(re.fullmatch(r"-?\d+|\*", value) for value in values):
                raise Unreadable(f"{path}:{number}: unparsed point ( {' '.join(values)} ) in net")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close
        index += 1
    return length


class Layout:
    def __init__(self, def_path, masters):
        self.masters = masters
        self.instances = {}
        self.ports = {}
        self.port_nets = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        self.net_of = {}
        self.length = {}
        self.path = def_path
        self.units = 1000
        for section, number, tokens, units in statements(def_path):
            self.units = units
            if section == "COMPONENTS":
                self.component(tokens, number)
            elif section == "PINS":
                self.port(tokens, number)
            else:
                self.net(tokens, number)
        for port, net in self.port_nets.items():
            if self.net_of.get(("PIN", port)) != net:
                raise Unreadable(f"{def_path}: port {port} names net {net}, which does not connect it")

    def component(self, tokens, number):
        if len(tokens) < 4:
            raise Unreadable(f"{self.path}:{number}: unparsed component: {' '.join(tokens)}")
        name, master = tokens[1], tokens[2]
        if master not in self.masters:
            raise Unreadable(f"{self.path}:{number}: master {master} of {plain(name)} is in no LEF")
        self.instances[name] = (master,) + location(tokens, self.path, number)

    def port(self, tokens, number):
        fields = {}
        for index, token in enumerate(tokens[:-1]):
            if token == "+" and tokens[index + 1] in ("NET", "DIRECTION", "USE"):
                fields[tokens[index + 1]] = tokens[index + 2]
        if fields.get("USE", "SIGNAL") not in SIGNAL_USES:
            return
        if "NET" not in fields or "DIRECTION" not in fields:
            raise Unreadable(f"{self.path}:{number}: port without net or direction: {' '.join(tokens[:10])}")
        name = tokens[1]
        x, y, orientation = location(tokens, self.path, number)
        self.ports[name] = (fields["DIRECTION"], x, y)
        self.port_nets[name] = fields["NET"]

    def net(self, tokens, number):
        name = tokens[1]
        index = 2
        connections = []
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise Unreadable(f"{self.path}:{number}: unparsed connection in net {plain(name)}")
            connections.append((tokens[index + 1], tokens[index + 2]))
            index += 4
        if tokens[index] not in ("+", ";"):
            raise Unreadable(f"{self.path}:{number}: unparsed net {plain(name)}")
        rest = tokens[index:]
        use = rest[rest.index("USE") + 1] if "USE" in rest else "SIGNAL"
        if use not in SIGNAL_USES:
            return
        wiring = [position for position, token in enumerate(rest) if token in WIRING]
        self.length[name] = wire_length(rest[wiring[0]:], self.path, number) / self.units if wiring else 0.0
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in self.ports:
                    raise Unreadable(f"{self.path}:{number}: net {plain(name)} connects unknown port {pin}")
                direction = "OUTPUT" if self.ports[pin][0] == "INPUT" else "INPUT"
            else:
                if instance not in self.instances:
                    raise Unreadable(f"{self.path}:{number}: net {plain(name)} connects unknown instance "
                                     f"{plain(instance)}")
                pins = self.masters[self.instances[instance][0]]["pins"]
                if pin not in pins:
                    raise Unreadable(f"{self.path}:{number}: net {plain(name)} connects unknown pin "
                                     f"{plain(instance)}/{pin}")
                direction = pins[pin]["direction"]
            self.net_of[(instance, pin)] = name
            if direction == "OUTPUT":
                if name in self.driver:
                    raise Unreadable(f"{self.path}:{number}: net {plain(name)} has two drivers")
                self.driver[name] = (instance, pin)
            else:
                self.sinks[name].append((instance, pin))

    def point(self, connection):
        instance, pin = connection
        if instance == "PIN":
            direction, x, y = self.ports[pin]
            return x / self.units, y / self.units
        master, x, y, orientation = self.instances[instance]
        width, height = self.masters[master]["size"]
        center = self.masters[master]["pins"][pin]["center"] or (width / 2, height / 2)
        px, py = center
        x, y = x / self.units, y / self.units
        return {
            "N": (x + px, y + py), "S": (x + width - px, y + height - py),
            "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
            "W": (x + height - py, y + px), "E": (x + py, y + width - px),
            "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
        }[orientation]

    def box(self, instance):
        master, x, y, orientation = self.instances[instance]
        width, height = self.masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units, y / self.units, x / self.units + width, y / self.units + height


# REPEATER TREES
# Buffers and inverters that the flow added are followed through, so a path runs from the
# driver that synthesis gave to the pins that it finally drives.
class Trees:
    def __init__(self, layout, causes):
        self.layout = layout
        self.inputs = {}
        self.outputs = {}
        for instance, placement in layout.instances.items():
            if causes[instance] not in ("hold", "repair", "ports"):
                continue
            pins = layout.masters[placement[0]]["pins"]
            inputs = [pin for pin, data in pins.items() if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
            outputs = [pin for pin, data in pins.items() if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL"]
            if len(inputs) == 1 and len(outputs) == 1:
                input_net = layout.net_of.get((instance, inputs[0]))
                output_net = layout.net_of.get((instance, outputs[0]))
                if input_net and output_net:
                    self.inputs[instance] = input_net
                    self.outputs[instance] = output_net
        self.leaf_memo = {}

    # Original driver, its net and the repeaters passed
    def back(self, net):
        passed = []
        for _ in range(len(self.inputs) + 1):
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] not in self.inputs:
                return driver, net, passed
            passed.append(driver[0])
            net = self.inputs[driver[0]]
        raise Unreadable(f"repeaters in a loop through net {plain(net)}")

    def leaves(self, net):
        if net in self.leaf_memo:
            return self.leaf_memo[net]
        found = []
        for sink in self.layout.sinks.get(net, ()):
            if sink[0] in self.outputs:
                found.extend(self.leaves(self.outputs[sink[0]]))
            else:
                found.append(sink)
        self.leaf_memo[net] = found
        return found

    def tree_nets(self, net):
        nets = [net]
        for current in nets:
            for sink in self.layout.sinks.get(current, ()):
                if sink[0] in self.outputs:
                    nets.append(self.outputs[sink[0]])
        return nets


# TOP FLOORPLAN
# The channels are the gaps in the south row of blocks, and the band lies between that row and
# the lowest block above it.
class Floorplan:
    def __init__(self, layout, block):
        boxes = sorted(layout.box(name) for name, data in layout.instances.items() if data[0] == block)
        bottom = min((box[1] for box in boxes), default=None)
        south = [box for box in boxes if box[1] == bottom]
        north = [box for box in boxes if box[1] != bottom]
        self.channels = [(west[2], east[0]) for west, east in zip(south, south[1:]) if east[0] > west[2]]
        if not self.channels or not north:
            raise Unreadable(f"{layout.path}: no south row of {block} blocks with channels and a block above it")
        self.band = (max(box[3] for box in south), min(box[1] for box in north))

    def in_channel(self, box):
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        return y < self.band[0] and any(west < x < east for west, east in self.channels)

    def in_band(self, box):
        return self.band[0] <= (box[1] + box[3]) / 2 <= self.band[1]

    def across_band(self, start, end):
        low, high = sorted((start[1], end[1]))
        return low < self.band[0] and high > self.band[1]

    def across_channel(self, start, end):
        west, east = sorted((start[0], end[0]))
        south_of_bend = min(start[1], end[1]) < self.band[1]
        return south_of_bend and any(west < low and east > high for low, high in self.channels)


# STAGE LOGS
# Every hold repair must end in its count of inserted buffers, or in the note that hold was met.
# The slice's repair after detailed routing runs in a hook, which is read from its source line
# to the database that the stage writes next. A round that the hook takes back still shows its
# buffers there, so the logs then exceed the layout's count and the check fails.
def hold_sections(lines, path, skip):
    sections = []
    opened = None
    setup_only = False
    for number, line in enumerate(lines, 1):
        if number in skip:
            continue
        words = line.split()
        if words[:1] == ["repair_timing"]:
            if opened is not None and not setup_only and not sections[-1][3]:
                raise Unreadable(f"{path}:{opened}: hold repair without a result")
            opened = number
            setup_only = "-setup" in words and "-hold" not in words
            sections.append([number, 0, 0, False])
            continue
        failing = HOLD_FOUND.search(line)
        if failing and opened is not None:
            sections[-1][1] += int(failing.group(1))
        inserted = HOLD_RESULT.search(line)
        if inserted or HOLD_MET.search(line):
            if opened is None:
                raise Unreadable(f"{path}:{number}: hold result outside a hold repair: {line.strip()}")
            sections[-1][2] += int(inserted.group(1)) if inserted else 0
            sections[-1][3] = True
    if opened is not None and not setup_only and not sections[-1][3]:
        raise Unreadable(f"{path}:{opened}: hold repair without a result")
    return [(opened, found, inserted) for opened, found, inserted, seen in sections if seen]


def hook_section(lines, path, hook):
    start = next((number for number, line in enumerate(lines, 1)
                  if line.startswith("source ") and line.rstrip().endswith("/" + hook)), None)
    if start is None:
        raise Unreadable(f"{path} has no section of the hook {hook}")
    end = next((number for number, line in enumerate(lines, 1)
                if number > start and line.startswith("write_db ")), None)
    if end is None:
        raise Unreadable(f"{path}: the section of the hook {hook} does not end")
    found = 0
    inserted = 0
    for line in lines[start:end - 1]:
        failing = HOLD_FOUND.search(line)
        if failing:
            found += int(failing.group(1))
        match = HOLD_RESULT.search(line)
        if match:
            inserted += int(match.group(1))
    return (start, found, inserted), set(range(start, end + 1))


def stage_holds(log_dir, required, hook):
    if not log_dir.is_dir():
        raise Unreadable(f"log folder {log_dir} is missing")
    logs = sorted(log for log in log_dir.glob("[2-6]_*.log") if "_timing_" not in log.name)
    stages = {log.name[:-4]: log for log in logs}
    for stage in required + ([hook[0]] if hook else []):
        if stage not in stages:
            raise Unreadable(f"stage log {log_dir / (stage + '.log')} is missing")
    rows = []
    for stage, log in stages.items():
        lines = log.read_text(errors="replace").splitlines()
        skip = set()
        if hook and stage == hook[0]:
            section, skip = hook_section(lines, log, hook[1])
            rows.append((stage, section[0], f"hook {hook[1]}") + section[1:])
        sections = hold_sections(lines, log, skip)
        if stage in required and not sections:
            raise Unreadable(f"{log} has no hold repair")
        rows.extend((stage, number, "repair_timing", found, inserted) for number, found, inserted in sections)
    return sorted(rows)


# SCAN CHAIN LISTS
def read_chains(paths):
    stages = {}
    for path in paths:
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed line: {line}")
            stages[fields[2]] = (int(fields[0]), int(fields[1]))
    if not stages:
        raise Unreadable("the scan chain lists are empty")
    return stages


# HOLD CLASSES
# A path is classed by where it starts and ends, in the order of this table. A hold cell that
# drives several endpoints takes the first class among them.
HOLD_RULES = (
    ("scan shift, flop to flop", "both", "ends on a flop's SI pin, from another flop"),
    ("scan shift, scan_in port to first flop", "both", "starts at a scan_in port, ends on a flop's SI pin"),
    ("scan shift, last flop to scan_out port", "both", "starts at a flop, ends at a scan_out port"),
    ("scan shift, scan_in port to a slice", "top", "starts at a scan_in port, ends on a slice's scan_in pin"),
    ("scan shift, slice to scan_out port", "top", "starts at a slice's scan_out pin, ends at a scan_out port"),
    ("ingress skid inputs", "top", "starts at an ingress port, ends on a register of a skid buffer"),
    ("slice inputs", "top", "ends on a slice's pin"),
    ("slice outputs", "top", "starts at a slice's pin"),
    ("input ports", "slice", "starts at an input port"),
    ("output ports", "slice", "ends at an output port"),
    ("macro inputs", "both", "ends on a macro's pin"),
    ("other functional", "both", "every other path"),
)

SCAN_CLASSES = {
    ("port", "register"): "scan shift, scan_in port to first flop",
    ("register", "port"): "scan shift, last flop to scan_out port",
    ("port", "block"): "scan shift, scan_in port to a slice",
    ("block", "port"): "scan shift, slice to scan_out port",
}


class Classifier:
    def __init__(self, layout, block, ingress, skid):
        self.layout = layout
        self.block = block
        self.ingress = ingress
        self.skid = skid
        self.pins = defaultdict(dict)
        for (instance, pin), net in layout.net_of.items():
            if instance != "PIN":
                self.pins[instance][pin] = net

    def kind(self, connection):
        if connection is None:
            return "none"
        if connection[0] == "PIN":
            return "port"
        master = self.layout.instances[connection[0]][0]
        if master == self.block:
            return "block"
        if self.layout.masters[master]["class"] == "BLOCK":
            return "macro"
        if "CLK" in self.layout.masters[master]["pins"]:
            return "register"
        return "logic"

    def directed(self, instance, direction):
        pins = self.layout.masters[self.layout.instances[instance][0]]["pins"]
        return [net for pin, net in self.pins[instance].items()
                if pins[pin]["direction"] == direction and pins[pin]["use"] == "SIGNAL"]

    # Logic between a hold chain and its registers is walked to the registers, ports and macro
    # or slice pins that bound it.
    def ends(self, leaf):
        if self.kind(leaf) != "logic":
            return [leaf]
        found = []
        queue = [leaf[0]]
        seen = set(queue)
        for instance in queue:
            for net in self.directed(instance, "OUTPUT"):
                for sink in self.layout.sinks.get(net, ()):
                    if self.kind(sink) != "logic":
                        found.append(sink)
                    elif sink[0] not in seen:
                        seen.add(sink[0])
                        queue.append(sink[0])
        return found

    def starts(self, root):
        if self.kind(root) != "logic":
            return [root]
        found = []
        queue = [root[0]]
        seen = set(queue)
        for instance in queue:
            for net in self.directed(instance, "INPUT"):
                driver = self.layout.driver.get(net)
                if driver is None:
                    continue
                if self.kind(driver) != "logic":
                    found.append(driver)
                elif driver[0] not in seen:
                    seen.add(driver[0])
                    queue.append(driver[0])
        return found

    def named(self, connection, prefix):
        return plain(connection[1]).startswith(prefix)

    def hold_path(self, root, leaf):
        start, end = self.kind(root), self.kind(leaf)
        scan = ((end == "register" and leaf[1] == "SI")
                or (end == "port" and self.named(leaf, "scan_out"))
                or (end == "block" and self.named(leaf, "scan_in"))
                or (start == "port" and self.named(root, "scan_in"))
                or (start == "block" and self.named(root, "scan_out")))
        if scan:
            return SCAN_CLASSES.get((start, end), "scan shift, flop to flop")
        starts = [(self.kind(point), point) for point in self.starts(root)] if root else []
        ends = [(self.kind(point), point) for point in self.ends(leaf)]
        from_ingress = any(kind == "port" and fnmatch.fnmatchcase(plain(point[1]), self.ingress)
                           for kind, point in starts)
        into_skid = any(kind == "register" and fnmatch.fnmatchcase(plain(point[0]), self.skid or "")
                        for kind, point in ends)
        if self.skid and from_ingress and into_skid:
            return "ingress skid inputs"
        if self.block:
            if any(kind == "block" for kind, point in ends):
                return "slice inputs"
            if any(kind == "block" for kind, point in starts):
                return "slice outputs"
        else:
            if any(kind == "port" for kind, point in starts):
                return "input ports"
            if any(kind == "port" for kind, point in ends):
                return "output ports"
        if any(kind == "macro" for kind, point in ends):
            return "macro inputs"
        return "other functional"


# SETUP AND DESIGN-RULE CLASSES
# A repair cell serves the signal from the driver that synthesis gave to the pins that the cell
# drives, and its net is the whole repeater tree of that driver.
REPAIR_RULES = (
    ("lane, placed in a south channel", "top", "the cell stands in a south channel"),
    ("lane, across the band", "top", "the driver and a pin that the cell drives lie south and north of the band"),
    ("lane, across a channel", "top",
     "the driver and a driven pin lie west and east of a channel, one below the band's top"),
    ("load slew (long wire)", "both", f"the tree ends on {FANOUT_SINKS} pins or fewer and holds {LONG_WIRE_UM:.0f} um "
                                      "or more of routed wire"),
    ("fanout", "both", f"the tree ends on more than {FANOUT_SINKS} pins"),
    ("other", "both", "every other cell"),
)


def rules(table, top):
    return [(label, text) for label, level, text in table if level == "both" or level == ("top" if top else "slice")]


def output_net(layout, instance):
    master = layout.instances[instance][0]
    for pin, data in layout.masters[master]["pins"].items():
        if data["direction"] == "OUTPUT" and data["use"] == "SIGNAL" and (instance, pin) in layout.net_of:
            return (instance, pin), layout.net_of[(instance, pin)]
    return None, None


def mix(masters):
    counts = Counter(drive(master) for master in masters)
    shown = ", ".join(f"{name} {count}" for name, count in counts.most_common(6))
    rest = sum(counts.values()) - sum(count for name, count in counts.most_common(6))
    return shown + (f", others {rest}" if rest else "")


def slvt(masters):
    return 100.0 * sum(flavour(master) == "SL" for master in masters) / len(masters) if masters else 0.0


def classify_holds(layout, trees, classifier, causes, chains, order, failures):
    cells = defaultdict(list)
    endpoints = {}
    off_lists = 0
    for instance in sorted(name for name, cause in causes.items() if cause == "hold"):
        if instance not in trees.inputs:
            failures.append(f"hold cell {plain(instance)} is not connected as a buffer")
            continue
        root = trees.back(trees.inputs[instance])[0]
        labels = []
        for leaf in trees.leaves(trees.outputs[instance]):
            if leaf not in endpoints:
                passed = trees.back(layout.net_of[leaf])[2]
                endpoints[leaf] = (classifier.hold_path(root, leaf), sum(causes[name] == "hold" for name in passed))
                if leaf[1] == "SI" and leaf[0] not in chains:
                    off_lists += 1
            labels.append(endpoints[leaf][0])
        if not labels:
            failures.append(f"hold cell {plain(instance)} drives no pin")
            continue
        cells[min(labels, key=order.index)].append(layout.instances[instance][0])
    return cells, endpoints, off_lists


def classify_repairs(layout, trees, floorplan, causes, failures):
    cells = defaultdict(list)
    figures = Counter()
    roots = defaultdict(Counter)
    tree_figures = {}
    for instance in sorted(name for name, cause in causes.items() if cause == "repair"):
        if instance in trees.inputs:
            root, root_net = trees.back(trees.inputs[instance])[:2]
            leaves = trees.leaves(trees.outputs[instance])
        else:
            root, root_net = output_net(layout, instance)
            if root_net is None:
                failures.append(f"repair cell {plain(instance)} drives no net")
                continue
            leaves = trees.leaves(root_net)
        if root_net not in tree_figures:
            wire = sum(layout.length.get(net, 0.0) for net in trees.tree_nets(root_net))
            tree_figures[root_net] = (wire, len(trees.leaves(root_net)))
        wire, sinks = tree_figures[root_net]

        label = None
        if floorplan:
            start = layout.point(root) if root else None
            ends = [layout.point(leaf) for leaf in leaves]
            figures["in band"] += floorplan.in_band(layout.box(instance))
            if floorplan.in_channel(layout.box(instance)):
                label = "lane, placed in a south channel"
            elif start and any(floorplan.across_band(start, end) for end in ends):
                label = "lane, across the band"
            elif start and any(floorplan.across_channel(start, end) for end in ends):
                label = "lane, across a channel"
            if label and sinks > FANOUT_SINKS:
                figures["wide lanes"] += 1
        if label is None:
            if sinks > FANOUT_SINKS:
                label = "fanout"
            elif wire >= LONG_WIRE_UM:
                label = "load slew (long wire)"
            else:
                label = "other"
        cells[label].append(layout.instances[instance][0])
        roots[label][(root, sinks)] += 1

        figures["narrow" if sinks <= FANOUT_SINKS else "middle" if sinks <= 2 * FANOUT_SINKS else "wide"] += 1
        if re.match(r"(load_slew|max_length)\d", plain(instance)) and sinks <= FANOUT_SINKS:
            figures["slew and length"] += 1
            figures["slew and length, long"] += wire >= LONG_WIRE_UM
    return cells, figures, roots


def root_name(root):
    if root is None:
        return "no driver"
    return plain(root[1]) if root[0] == "PIN" else f"{plain(root[0])}/{root[1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--chains", type=Path, action="append", required=True)
    parser.add_argument("--block", help="master of the slices, at the top")
    parser.add_argument("--ingress", default="ing_*", help="ports of the ingress skid buffers")
    parser.add_argument("--skid", help="registers of the ingress skid buffers, at the top")
    parser.add_argument("--hold-stages", nargs="+", default=["4_1_cts", "5_1_grt"])
    parser.add_argument("--hook", help="STAGE=FILE of a hook that repairs hold")
    args = parser.parse_args()
    hook = tuple(args.hook.split("=", 1)) if args.hook else None

    # INPUTS AND CLASSES
    failures = []
    try:
        masters = read_lefs(args.lef)
        layout = Layout(args.def_path, masters)
        chains = read_chains(args.chains)
        stages = stage_holds(args.logs, args.hold_stages, hook)
        growth = Counter(cause_of(name, master) for name, master in components(args.def_path))
        floorplan = Floorplan(layout, args.block) if args.block else None
        top = floorplan is not None
        causes = {name: cause_of(plain(name), data[0]) for name, data in layout.instances.items()}
        trees = Trees(layout, causes)
        classifier = Classifier(layout, args.block, args.ingress, args.skid if top else None)
        hold_order = [label for label, text in rules(HOLD_RULES, top)]
        hold_cells, endpoints, off_lists = classify_holds(layout, trees, classifier, causes, chains, hold_order,
                                                          failures)
        repair_cells, figures, roots = classify_repairs(layout, trees, floorplan, causes, failures)
    except Unreadable as error:
        print(f"CLASSES FAIL: {error}")
        return 1

    # REPORT
    print(f"{args.name}: hold and setup repair cells by path class, from {args.def_path}")
    if top:
        channels = " and ".join(f"x {west:.3f} to {east:.3f}" for west, east in floorplan.channels)
        print(f"Floorplan from the placed {args.block} blocks: south channels at {channels} um, "
              f"band at y {floorplan.band[0]:.3f} to {floorplan.band[1]:.3f} um.")
    print()
    print("Paths run through the buffers and inverters that the flow added (hold, repair and port buffers),")
    print("from the driver that synthesis gave to the pins that they finally drive. Where a hold path starts")
    print("or ends at a logic gate, the logic is walked to the registers, ports and macro or slice pins")
    print("that bound it. Each cell takes the first class in table order whose rule it meets.")
    print()
    print("hold class: the path ...")
    for label, text in rules(HOLD_RULES, top):
        print(f"  {label:40} {text}")
    if top:
        print(f"  (ingress ports {args.ingress}, skid buffer registers {args.skid})")
    print("setup and design-rule class")
    for label, text in rules(REPAIR_RULES, top):
        print(f"  {label:40} {text}")
    print()

    hold_total = sum(len(cells) for cells in hold_cells.values())
    print(f"{'hold repair cells':40} {'cells':>6} {'endpoints':>9} {'per endpoint':>13} {'SLVT':>6}  masters")
    print(f"{'':40} {'':>6} {'':>9} {'mean':>6} {'max':>6}")
    for label in hold_order:
        cells = hold_cells.get(label, [])
        counts = [count for path, count in endpoints.values() if path == label]
        mean = sum(counts) / len(counts) if counts else 0.0
        print(f"{label:40} {len(cells):6d} {len(counts):9d} {mean:6.2f} {max(counts, default=0):6d} "
              f"{slvt(cells):5.1f}%  {mix(cells)}")
    print(f"{'total':40} {hold_total:6d} {len(endpoints):9d}")
    print(f"Endpoints are the pins that hold chains end on. SI endpoints on no chain list: {off_lists}.")
    print()

    print(f"{'stage':12} {'hold repair':36} {'endpoints failing':>17} {'buffers inserted':>17}")
    for stage, number, where, found, inserted in stages:
        print(f"{stage:12} {where + ', line ' + str(number):36} {found:17d} {inserted:17d}")
    logged = sum(row[4] for row in stages)
    print(f"{'total':12} {'':36} {'':17} {logged:17d}")
    print()

    repair_total = sum(len(cells) for cells in repair_cells.values())
    print(f"{'setup and design-rule repair cells':40} {'cells':>6} {'SLVT':>6}  masters")
    for label, text in rules(REPAIR_RULES, top):
        cells = repair_cells.get(label, [])
        print(f"{label:40} {len(cells):6d} {slvt(cells):5.1f}%  {mix(cells)}")
    every_master = [master for cells in repair_cells.values() for master in cells]
    print(f"{'total':40} {repair_total:6d} {slvt(every_master):5.1f}%")
    if top:
        print(f"Repair cells standing in the band: {figures['in band']}. The band holds the crossbar, the lane queues")
        print("and the control, so standing there does not make a cell a lane.")
        print(f"Lane cells on trees of more than {FANOUT_SINKS} pins: {figures['wide lanes']}.")
    print(f"Repair cells by the pins of their tree: {figures['narrow']} up to {FANOUT_SINKS}, {figures['middle']} "
          f"from {FANOUT_SINKS + 1} to {2 * FANOUT_SINKS}, {figures['wide']} over {2 * FANOUT_SINKS}.")
    print(f"Cells named load_slew or max_length on trees of up to {FANOUT_SINKS} pins: {figures['slew and length']}, "
          f"of which {figures['slew and length, long']} on {LONG_WIRE_UM:.0f} um or more.")
    widest = ", ".join(f"{root_name(root)} ({sinks} pins, {count} cells)"
                       for (root, sinks), count in roots["fanout"].most_common(3))
    print(f"Fanout trees with the most repair cells: {widest or 'none'}.")
    print()

    # TOTALS
    if hold_total != growth["hold"]:
        failures.append(f"the hold classes hold {hold_total} cells, cell growth counts {growth['hold']}")
    if repair_total != growth["repair"]:
        failures.append(f"the repair classes hold {repair_total} cells, cell growth counts {growth['repair']}")
    # Later repairs may remove a few hold buffers again, but never add any without a log line.
    if logged < growth["hold"]:
        failures.append(f"the stage logs insert {logged} hold buffers, the layout holds {growth['hold']}")
    elif logged > growth["hold"]:
        print(f"{logged - growth['hold']} of the {logged} hold buffers that the logs insert were removed by later repair")
    for failure in failures:
        print(f"CLASSES FAIL: {failure}")
    if failures:
        return 1
    print(f"CLASSES PASS: {hold_total} hold and {repair_total} setup and design-rule repair cells, "
          "as cell growth counts them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
