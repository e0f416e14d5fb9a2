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


def check_group(layout, key, group, mix, tie_master, tie_pin, faults, listing):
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

    used = 0
    for (master, index), instance in sorted(group["cells"].items()):
        name = plain(instance)
        placed_master, x, y, orientation = layout.instances[instance]
        if placed_master != master:
            faults.append(f"{name} is a {placed_master}")
        connections = []
        for pin in pins_of(layout, instance, "INPUT"):
            net = layout.net_of.get((instance, pin))
            connections.append(f"{pin}={plain(net) if net else '(floating)'}")
            if net is None:
                faults.append(f"{name}/{pin} is floating")
            elif tie_net is not None and net != tie_net:
                faults.append(f"{name}/{pin} is on {plain(net)}, not on {plain(tie_net)}")
        outputs = [pin for pin in pins_of(layout, instance, "OUTPUT") if (instance, pin) in layout.net_of]
        used += bool(outputs)
        listing.append(f"{name:40} {placed_master:22} {x / layout.units:9.3f} {y / layout.units:9.3f}  "
                       f"{'in use (' + ' '.join(outputs) + ')' if outputs else 'open':14} {' '.join(connections)}")

    if tie_net is not None:
        members = set(group["cells"].values())
        for instance, pin in layout.sinks.get(tie_net, ()):
            if instance not in members:
                faults.append(f"{plain(tie_net)} also drives {plain(instance)}/{pin}")
    return used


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


def check_revision(layout, faults):
    bits = {}
    alternates = {}
    for instance in layout.instances:
        name = plain(instance)
        found = REVISION_TIE.fullmatch(name)
        if found:
            bits.setdefault(int(found.group(1)), []).append((instance, found.group(2)))
        elif REVISION_ALTERNATE.fullmatch(name):
            alternates[instance] = layout.instances[instance][0]

    free = {}
    for instance, master in alternates.items():
        pin = tie_output(layout, instance)
        if pin and (instance, pin) in layout.net_of:
            faults.append(f"{plain(instance)}/{pin} is connected ({plain(layout.net_of[(instance, pin)])})")
        else:
            free[instance] = centre(layout.box(instance))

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
        loads = layout.sinks.get(net, []) if net else []
        if net is None:
            faults.append(f"{name} drives no net")
        elif len({load for load, load_pin in loads}) != 1:
            # Synthesis may read a bit on two pins of one gate; a metal change then moves both.
            faults.append(f"{name} drives {plain(net)} with loads on {len({load for load, load_pin in loads})} cells")
        opposite = POLARITY["zero" if value == "one" else "one"]
        position = centre(layout.box(instance))
        distances = {other: manhattan(position, place) for other, place in free.items()
                     if alternates[other].startswith(opposite)}
        reach[bit] = sorted((other for other, distance in distances.items() if distance <= REVISION_REACH_UM),
                            key=distances.get)
        found[bit] = (name, master, net, loads, opposite, distances)
    for bit, ties in sorted(bits.items()):
        faults.append(f"revision bit {bit} is outside the field: {', '.join(plain(tie) for tie, value in ties)}")

    pairs = match(reach, {bit: item[5] for bit, item in found.items()})
    rows = []
    for bit, (name, master, net, loads, opposite, distances) in found.items():
        alternate = pairs.get(bit)
        if alternate is None:
            faults.append(f"{name}: no open {opposite} tie of its own within {REVISION_REACH_UM:g} um")
        rows.append((bit, name, master, plain(net) if net else "-",
                     " ".join(f"{plain(load)}/{load_pin}" for load, load_pin in loads) or "-",
                     plain(alternate) if alternate else "-",
                     f"{distances[alternate]:.3f}" if alternate else "-"))
    return rows, len(alternates)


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
    used = 0
    for key, group in sorted(groups.items(), key=lambda item: (int(item[0][0]), int(item[0][1]))):
        used += check_group(layout, key, group, mix, tie_master, tie_pin, faults, listing)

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
    if args.revision:
        revision, alternates = check_revision(layout, faults)

    # REPORT
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(listing) + "\n")
    print(f"{name}: {args.def_path}")
    print(f"groups {len(groups)} (expected {args.groups}), spare cells {spares} and ties {ties}, "
          f"{used} spares in use; listing in {args.out}")
    print(f"spare area {spare_area:.2f} um2 with ties, {share:.2f}% of {standard_area:.2f} um2 of "
          f"{len(standard)} standard cells, spares and ties among them")
    print("left out of the standard cells: "
          + (", ".join(f"{label} {count}" for label, count in sorted(left_out.items())) or "nothing"))
    if instance:
        master = layout.instances[instance][0]
        print(f"farthest cell {plain(instance)} ({master}), {distance:.3f} um from spare_{key[0]}_{key[1]} "
              f"(at most {args.max_distance:g} um)")
    if args.revision:
        print(f"revision ties, {alternates} alternates:")
        print(f"  {'bit':>3} {'tie':48} {'master':20} {'net':28} {'load':36} {'alternate':16} {'um':>6}")
        for row in revision:
            print("  {:>3} {:48} {:20} {:28} {:36} {:16} {:>6}".format(*row))
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print(f"SPARES FAIL {len(faults)} faults")
        return 1
    print(f"SPARES PASS {len(groups)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
