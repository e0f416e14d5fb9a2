#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from cell_growth import Unreadable
from repair_classes import Layout, plain, read_lefs

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)_(\d+)")
SPARE_TIE = re.compile(r"spare_(\d+)_(\d+)_tie")
PHYSICAL = ("TAPCELL", "FILLER", "FILLCELL", "DECAP", "ENDCAP", "WELLTAP")

# ID register's revision field (rtl/top/rcp_revision.sv)
REVISION_BITS = 8
REVISION_TIE = re.compile(r"(?:.*\.)?u_revision\.g_bit\[(\d+)\]\.g_(one|zero)\.u_tie")
REVISION_ALTERNATE = re.compile(r"revision_alt_(\d+)")
REVISION_REACH_UM = 2.0
POLARITY = {"one": "TIEHI", "zero": "TIELO"}

# ID[31:8] is "RCP" in ASCII from gates, so only ID[7:0] can be read from the ties.
ID_BLOCK = 0x524350


def read_mix(text):
    words = text.split()
    if not words or len(words) % 2 or not all(count.isdigit() for count in words[1::2]):
        raise Unreadable(f"unparsed mix: '{text}'")
    return [(master, int(count)) for master, count in zip(words[::2], words[1::2])]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def manhattan(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def pins_of(layout, instance, direction):
    pins = layout.masters[layout.instances[instance][0]]["pins"]
    return [pin for pin, data in pins.items()
            if data["direction"] == direction and data["use"] not in ("POWER", "GROUND")]


# USED SPARES
def read_used(path):
    used = {}
    if path is None:
        return used
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        name, entry = words[0], {"pins": {}, "loads": []}
        if name in used:
            raise Unreadable(f"{path}:{number}: {name} is listed twice")
        for word in words[1:]:
            if "=" in word:
                pin, net = word.split("=", 1)
                if not pin or not net or pin in entry["pins"]:
                    raise Unreadable(f"{path}:{number}: unparsed connection '{word}'")
                entry["pins"][pin] = net
            elif "/" in word:
                cell, pin = word.rsplit("/", 1)
                if not cell or not pin:
                    raise Unreadable(f"{path}:{number}: unparsed load '{word}'")
                entry["loads"].append((cell, pin))
            else:
                raise Unreadable(f"{path}:{number}: '{word}' is neither PIN=NET nor CELL/PIN")
        if not entry["pins"]:
            raise Unreadable(f"{path}:{number}: {name} has no PIN=NET")
        used[name] = entry
    return used


def check_used(layout, used, faults):
    named = {plain(instance): instance for instance in layout.instances}
    for name, entry in used.items():
        if not (name.startswith("spare_") or REVISION_ALTERNATE.fullmatch(name)):
            faults.append(f"{name} in the list is neither a spare cell, a spare tie nor a revision alternate")
        instance = named.get(name)
        if instance is None:
            faults.append(f"{name} in the list is not in the layout")
            continue
        pins = layout.masters[layout.instances[instance][0]]["pins"]
        nets = set()
        for pin, net in entry["pins"].items():
            found = layout.net_of.get((instance, pin))
            if pin not in pins:
                faults.append(f"{name} has no pin {pin}")
            elif found is None or plain(found) != net:
                faults.append(f"{name}/{pin} is on {plain(found) if found else 'no net'}, not on {net} as listed")
            else:
                nets.add(found)
        # A used flop is clocked from a leaf of a clock tree, never from a tie or a data net.
        clocks = [pin for pin, data in pins.items() if data.get("use") == "CLOCK" or pin in ("CLK", "CK")]
        for pin in clocks:
            net = layout.net_of.get((instance, pin))
            driver = layout.driver.get(net) if net else None
            if pin not in entry["pins"]:
                faults.append(f"{name} is a flop, and its clock pin {pin} is not in the list")
            elif driver is None or not plain(driver[0]).startswith("clkbuf_"):
                faults.append(f"{name}/{pin} is on {plain(net) if net else 'no net'}, which no clock tree buffer drives")
        for cell, pin in entry["loads"]:
            load = named.get(cell)
            found = layout.net_of.get((load, pin)) if load else None
            if found not in nets:
                faults.append(f"{cell}/{pin} is on {plain(found) if found else 'no net'}, not on "
                              f"{' or '.join(sorted(entry['pins'].values()))} as listed for {name}")


# Every signal pin of a used cell with its net and what else that net connects.
def show_used(layout, instance, note):
    master, x, y, orientation = layout.instances[instance]
    lines = [f"  {plain(instance)} ({master}) at {x / layout.units:.3f} {y / layout.units:.3f}{note}"]
    for pin, data in layout.masters[master]["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        net = layout.net_of.get((instance, pin))
        if net is None:
            lines.append(f"    {pin:4} {data['direction'].lower():6} open")
            continue
        others = [connection for connection in [layout.driver.get(net)] + layout.sinks.get(net, [])
                  if connection and connection != (instance, pin)]
        lines.append(f"    {pin:4} {data['direction'].lower():6} {plain(net)}: "
                     + (" ".join(f"{plain(cell)}/{other}" for cell, other in others) or "nothing else"))
    return lines


# GROUPS
def read_groups(layout):
    groups = {}
    strays = []
    for instance in layout.instances:
        name = plain(instance)
        if not name.startswith("spare_"):
            continue
        found = SPARE_TIE.fullmatch(name)
        if found:
            groups.setdefault(found.groups(), {"tie": None, "cells": {}})["tie"] = instance
            continue
        found = SPARE.fullmatch(name)
        if found:
            column, row, master, index = found.groups()
            groups.setdefault((column, row), {"tie": None, "cells": {}})["cells"][(master, int(index))] = instance
            continue
        strays.append(name)
    return groups, strays


def check_group(layout, key, group, mix, tie_master, tie_pin, used, faults, listing):
    label = "spare_{}_{}".format(*key)
    tie_net = None
    tie = group["tie"]
    if tie is None:
        faults.append(f"{label}: no tie cell {label}_tie")
    elif layout.instances[tie][0] != tie_master:
        faults.append(f"{label}_tie is a {layout.instances[tie][0]}, not a {tie_master}")
    else:
        tie_net = layout.net_of.get((tie, tie_pin))
        if tie_net is None:
            faults.append(f"{label}_tie/{tie_pin} drives no net")
        elif plain(tie_net) != f"{label}_zero":
            faults.append(f"{label}_tie/{tie_pin} drives {plain(tie_net)}, not {label}_zero")

    wanted = {(master, index) for master, count in mix for index in range(count)}
    for master, index in sorted(wanted - set(group["cells"])):
        faults.append(f"{label}: no {label}_{master}_{index}")
    for master, index in sorted(set(group["cells"]) - wanted):
        faults.append(f"{label}: {label}_{master}_{index} is not in the mix")

    # A listed pin is checked against the list, and every other pin as that of an unused spare.
    in_use = []
    for (master, index), instance in sorted(group["cells"].items()):
        name = plain(instance)
        listed = used.get(name, {"pins": {}})["pins"]
        unlisted = "" if name in used else ", and the cell is not in the list of used spares"
        placed_master, x, y, orientation = layout.instances[instance]
        if placed_master != master:
            faults.append(f"{name} is a {placed_master}")
        connections = []
        for pin in pins_of(layout, instance, "INPUT"):
            net = layout.net_of.get((instance, pin))
            connections.append(f"{pin}={plain(net) if net else '(floating)'}")
            if pin in listed:
                continue
            if net is None:
                faults.append(f"{name}/{pin} is floating")
            elif tie_net is not None and net != tie_net:
                faults.append(f"{name}/{pin} is on {plain(net)}, not on {plain(tie_net)}{unlisted}")
                in_use.append(instance)
        outputs = [pin for pin in pins_of(layout, instance, "OUTPUT") if (instance, pin) in layout.net_of]
        for pin in outputs:
            if pin not in listed:
                net = layout.net_of[(instance, pin)]
                faults.append(f"{name}/{pin} drives {plain(net)} ({len(layout.sinks.get(net, []))} loads), "
                              f"which is not in the list of used spares")
        if outputs or name in used:
            in_use.append(instance)
        state = "listed" if name in used else "in use" if outputs else "open"
        listing.append(f"{name:40} {placed_master:22} {x / layout.units:9.3f} {y / layout.units:9.3f}  "
                       f"{state + (' (' + ' '.join(outputs) + ')' if outputs else ''):14} {' '.join(connections)}")

    if tie_net is not None:
        members = set(group["cells"].values())
        allowed = set(used.get(plain(tie), {"loads": []})["loads"])
        for instance, pin in layout.sinks.get(tie_net, ()):
            if instance not in members and (plain(instance), pin) not in allowed:
                faults.append(f"{plain(tie_net)} also drives {plain(instance)}/{pin}, which is not in the list "
                              f"of used spares")
        if plain(tie) in used or any(instance not in members for instance, pin in layout.sinks.get(tie_net, ())):
            in_use.append(tie)
    return list(dict.fromkeys(in_use))


# REVISION TIES
def tie_output(layout, instance):
    outputs = pins_of(layout, instance, "OUTPUT")
    return outputs[0] if len(outputs) == 1 else None


# Each tie takes its own alternate. Ties side by side may reach each other's alternates, so the
# nearest pairs are taken first and a tie left over may take an alternate from a neighbour.
def match(reach, distances):
    owner = {}
    for _, tie, alternate in sorted((distances[tie][alternate], tie, alternate)
                                           for tie in reach for alternate in reach[tie]):
        if alternate not in owner and tie not in owner.values():
            owner[alternate] = tie

    def take(tie, seen):
        for alternate in reach[tie]:
            if alternate not in seen:
                seen.add(alternate)
                if alternate not in owner or take(owner[alternate], seen):
                    owner[alternate] = tie
                    return True
        return False

    for tie in reach:
        if tie not in owner.values():
            take(tie, set())
    return {tie: alternate for alternate, tie in owner.items()}


def check_revision(layout, used, faults):
    bits = {}
    alternates = {}
    for instance in layout.instances:
        name = plain(instance)
        found = REVISION_TIE.fullmatch(name)
        if found:
            bits.setdefault(int(found.group(1)), []).append((instance, found.group(2)))
        elif REVISION_ALTERNATE.fullmatch(name):
            alternates[instance] = layout.instances[instance][0]

    # An open alternate may take its bit later, a connected one must be listed and drive a bit.
    free = {}
    driving = {}
    for instance, master in alternates.items():
        pin = tie_output(layout, instance)
        net = layout.net_of.get((instance, pin)) if pin else None
        if net is None:
            free[instance] = centre(layout.box(instance))
            continue
        driving[instance] = centre(layout.box(instance))
        if plain(instance) not in used:
            faults.append(f"{plain(instance)}/{pin} drives {plain(net)}, which is not in the list of used spares")

    found = {}
    reach = {}
    for bit in range(REVISION_BITS):
        ties = bits.pop(bit, [])
        if len(ties) != 1:
            faults.append(f"revision bit {bit}: {len(ties)} tie cells")
            continue
        instance, value = ties[0]
        name = plain(instance)
        master = layout.instances[instance][0]
        if not master.startswith(POLARITY[value]):
            faults.append(f"{name} is a {master}")
        pin = tie_output(layout, instance)
        net = layout.net_of.get((instance, pin)) if pin else None
        opposite = POLARITY["zero" if value == "one" else "one"]
        position = centre(layout.box(instance))
        pool = free if net else driving
        distances = {other: manhattan(position, place) for other, place in pool.items()
                     if alternates[other].startswith(opposite)}
        reach[bit] = sorted((other for other, distance in distances.items() if distance <= REVISION_REACH_UM),
                            key=distances.get)
        found[bit] = (instance, net, distances, opposite)
    for bit, ties in sorted(bits.items()):
        faults.append(f"revision bit {bit} is outside the field: {', '.join(plain(tie) for tie, value in ties)}")

    kept = {bit: item for bit, item in found.items() if item[1]}
    moved = {bit: item for bit, item in found.items() if not item[1]}
    pairs = match({bit: reach[bit] for bit in kept}, {bit: item[2] for bit, item in kept.items()})
    pairs.update(match({bit: reach[bit] for bit in moved}, {bit: item[2] for bit, item in moved.items()}))
    for alternate in sorted(set(driving) - set(pairs.values())):
        faults.append(f"{plain(alternate)} is connected, but no revision tie within {REVISION_REACH_UM:g} um "
                      f"of it is open")

    # Each bit is read from the tie that drives its loads, the other one being left open.
    rows = []
    revision = 0
    for bit, (tie, net, distances, opposite) in sorted(found.items()):
        alternate = pairs.get(bit)
        if net:
            driver, other = tie, alternate
            if alternate is None:
                faults.append(f"{plain(tie)}: no open {opposite} tie of its own within {REVISION_REACH_UM:g} um")
        else:
            driver, other = alternate, tie
            if alternate is None:
                faults.append(f"revision bit {bit}: {plain(tie)} is open, and no {opposite} tie within "
                              f"{REVISION_REACH_UM:g} um drives its loads")
            else:
                net = layout.net_of[(alternate, tie_output(layout, alternate))]
        master = layout.instances[driver][0] if driver else "-"
        value = None if driver is None else int(master.startswith(POLARITY["one"]))
        if value:
            revision |= 1 << bit
        loads = layout.sinks.get(net, []) if net else []
        cells = len({load for load, load_pin in loads})
        if net and cells != 1:
            # Synthesis may read a bit on two pins of one gate; a metal change then moves both.
            faults.append(f"{plain(driver)} drives {plain(net)} with loads on {cells} cells")
        rows.append((bit, "-" if value is None else value, plain(driver) if driver else "-", master,
                     plain(net) if net else "-",
                     " ".join(f"{plain(load)}/{load_pin}" for load, load_pin in loads) or "-",
                     plain(other) if other else "-",
                     f"{distances[alternate]:.3f}" if alternate else "-"))
    readable = len(rows) == REVISION_BITS and all(row[1] != "-" for row in rows)
    connected = [instance for instance in alternates if instance in driving or plain(instance) in used]
    opened = [item[0] for bit, item in sorted(moved.items())]
    return rows, len(alternates), ID_BLOCK << 8 | revision if readable else None, connected, opened


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", help="level, for the report")
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True)
    parser.add_argument("--mix", required=True, help="MASTER COUNT pairs of a group")
    parser.add_argument("--tie", required=True, help="tie master and its output pin")
    parser.add_argument("--max-distance", type=float, required=True, help="um from any cell to a group")
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--revision", action="store_true", help="check the revision ties and their alternates")
    parser.add_argument("--id", help="ID register value that the revision ties must give")
    parser.add_argument("--used", type=Path, help="spares and ties that an ECO connects")
    parser.add_argument("--out", type=Path, required=True, help="listing of the spares")
    args = parser.parse_args()
    name = args.name or args.def_path.stem

    try:
        mix = read_mix(args.mix)
        if len(args.tie.split()) != 2:
            raise Unreadable(f"unparsed tie '{args.tie}'")
        tie_master, tie_pin = args.tie.split()
        masters = read_lefs(args.lef)
        for master, count in mix + [(tie_master, 1)]:
            if master not in masters:
                raise Unreadable(f"master {master} is in no LEF")
        if tie_pin not in masters[tie_master]["pins"]:
            raise Unreadable(f"{tie_master} has no pin {tie_pin}")
        expected_id = None
        if args.revision:
            if args.id is None:
                raise Unreadable("no expected ID for the revision ties")
            expected_id = int(args.id, 0)
        used = read_used(args.used)
        layout = Layout(args.def_path, masters)
    except (Unreadable, ValueError) as error:
        print(f"SPARES FAIL: {error}")
        return 1

    faults = []
    groups, strays = read_groups(layout)
    for stray in strays:
        faults.append(f"{stray} belongs to no group")
    if len(groups) != args.groups:
        faults.append(f"{len(groups)} groups, expected {args.groups}")

    # SPARES
    listing = [f"{'spare':40} {'master':22} {'x um':>9} {'y um':>9}  {'outputs':14} inputs"]
    in_use = []
    for key, group in sorted(groups.items(), key=lambda item: (int(item[0][0]), int(item[0][1]))):
        in_use += check_group(layout, key, group, mix, tie_master, tie_pin, used, faults, listing)
    check_used(layout, used, faults)

    # AREA
    members = {instance for group in groups.values()
               for instance in list(group["cells"].values()) + [group["tie"]] if instance}
    left_out = Counter()
    standard = []
    for instance, (master, x, y, orientation) in layout.instances.items():
        if masters[master]["class"] != "CORE":
            left_out[f"{master} ({masters[master]['class'].lower()})"] += 1
        elif master.startswith(PHYSICAL):
            left_out[next(prefix for prefix in PHYSICAL if master.startswith(prefix)) + "*"] += 1
        else:
            standard.append(instance)

    def area(instance):
        width, height = masters[layout.instances[instance][0]]["size"]
        return width * height

    standard_area = sum(area(instance) for instance in standard)
    spare_area = sum(area(instance) for instance in members)
    spares = sum(len(group["cells"]) for group in groups.values())
    ties = sum(1 for group in groups.values() if group["tie"])
    share = 100.0 * spare_area / standard_area if standard_area else 0.0

    # DISTANCE
    # The centre of a group is that of the box around its cells.
    centres = {}
    for key, group in groups.items():
        boxes = [layout.box(instance) for instance in list(group["cells"].values()) + [group["tie"]] if instance]
        centres[key] = centre((min(box[0] for box in boxes), min(box[1] for box in boxes),
                               max(box[2] for box in boxes), max(box[3] for box in boxes)))
    farthest = (0.0, None, None)
    if centres:
        places = list(centres.items())
        for instance in standard:
            if instance in members:
                continue
            position = centre(layout.box(instance))
            distance, key = min((manhattan(position, place), key) for key, place in places)
            if distance > farthest[0]:
                farthest = (distance, instance, key)
    else:
        faults.append("no spare groups, so no distance")
    distance, instance, key = farthest
    if distance > args.max_distance:
        faults.append(f"{plain(instance)} is {distance:.3f} um from the nearest group, over {args.max_distance:g} um")

    # REVISION TIES
    revision = []
    opened = []
    if args.revision:
        revision, alternates, layout_id, connected, opened = check_revision(layout, used, faults)
        if layout_id is None:
            faults.append("the ID cannot be read, since a revision bit has no tie")
        elif layout_id != expected_id:
            faults.append(f"ID 0x{layout_id:08X} from the revision ties, expected 0x{expected_id:08X}")
        in_use += connected

    # REPORT
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(listing) + "\n")
    print(f"{name}: {args.def_path}")
    print(f"groups {len(groups)} (expected {args.groups}), spare cells {spares} and ties {ties}, "
          f"{len(in_use)} spares and ties in use; listing in {args.out}")
    print(f"spare area {spare_area:.2f} um2 with ties, {share:.2f}% of {standard_area:.2f} um2 of "
          f"{len(standard)} standard cells, spares and ties among them")
    print("left out of the standard cells: "
          + (", ".join(f"{label} {count}" for label, count in sorted(left_out.items())) or "nothing"))
    if instance:
        master = layout.instances[instance][0]
        print(f"farthest cell {plain(instance)} ({master}), {distance:.3f} um from spare_{key[0]}_{key[1]} "
              f"(at most {args.max_distance:g} um)")
    print(f"used spares and ties, {len(used)} listed in {args.used}:" if args.used else
          "used spares and ties, no list:")
    for instance in in_use:
        note = "" if plain(instance) in used else ", not listed"
        print("\n".join(show_used(layout, instance, note)))
    for instance in opened:
        print("\n".join(show_used(layout, instance, ", revision tie left open")))
    if not in_use:
        print("  none")
    if args.revision:
        print(f"revision ties, {alternates} alternates, each bit read from the tie that drives its loads:")
        print(f"  {'bit':>3} {'value':>5} {'tie':48} {'master':20} {'net':10} {'load':24} {'open tie':48} {'um':>6}")
        for row in revision:
            print("  {:>3} {:>5} {:48} {:20} {:10} {:24} {:48} {:>6}".format(*row))
        if layout_id is not None:
            print(f"ID = 0x{layout_id:08X} from the layout (0x{ID_BLOCK:06X} above the ties), "
                  f"expected 0x{expected_id:08X}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"SPARES FAIL {len(faults)} faults")
        return 1
    print(f"SPARES PASS {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
