#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")

# Every line of the log is a field, a rule of hashes (some with a section title), a note of the
# solver or the closing line. Any other line fails the check.
NOTE = re.compile(r"^\[(INFO|WARNING) [A-Z]+-\d+\] ")
RULE = re.compile(r"^#+(?: ([A-Za-z ]+) #+)?$")
FIELD = re.compile(r"^([A-Za-z ]+?)\s*: (\S+)(?: (V|W|A|%))?$")


class Unreadable(Exception):
    pass


def read_report(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    sections = {}
    fields = None
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        if not line or NOTE.match(line):
            continue
        rule = RULE.match(line)
        if rule:
            if rule.group(1):
                fields = sections.setdefault(rule.group(1), {})
            continue
        if line == "SCRIPT FINISHED":
            finished = True
            continue
        match = FIELD.match(line)
        if not match or fields is None:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        label, value, unit = match.groups()
        if label in fields:
            raise Unreadable(f"{path}:{number}: second '{label}' line")
        fields[label] = (value, unit)
    if not finished:
        raise Unreadable(f"{path} does not end its run")
    if "IR report" not in sections:
        raise Unreadable(f"{path} has no IR report")
    return sections["IR report"]


def number(fields, label, unit, path):
    if label not in fields:
        raise Unreadable(f"{path} has no '{label}' line")
    value, found = fields[label]
    if found != unit:
        raise Unreadable(f"{path}: '{label}' is in {found}, not {unit}")
    try:
        return float(value)
    except ValueError:
        raise Unreadable(f"{path}: '{label}' value {value} is not a number")


# Worst drop of each rail in volts, and the supply
def level_drops(folder):
    if not folder.is_dir():
        raise Unreadable(f"sign-off folder {folder} is missing")
    drops = {}
    supply = None
    for rail in RAILS:
        path = folder / "ir" / f"{rail}.log"
        fields = read_report(path)
        net = fields.get("Net", (None, None))[0]
        if net != rail:
            raise Unreadable(f"{path} reports net {net}, not {rail}")
        drops[rail] = number(fields, "Worstcase IR drop", "V", path)
        if drops[rail] < 0:
            raise Unreadable(f"{path}: negative drop {drops[rail]}")
        volts = number(fields, "Supply voltage", "V", path)
        if volts > 0:
            supply = volts
    if supply is None:
        raise Unreadable(f"no rail in {folder / 'ir'} gives the supply voltage")
    return drops, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    options = parser.parse_args()

    try:
        slice_drops, slice_supply = level_drops(options.slice)
        top_drops, top_supply = level_drops(options.top)
    except Unreadable as problem:
        print(f"IR SPLIT FAIL: {problem}")
        return 1
    if abs(slice_supply - top_supply) > 1e-6:
        print(f"IR SPLIT FAIL: the slice is analysed at {slice_supply} V and the top at {top_supply} V")
        return 1

    supply = top_supply
    missed = []
    for rail in RAILS:
        slice_pct = 100 * slice_drops[rail] / supply
        top_pct = 100 * top_drops[rail] / supply
        total_pct = slice_pct + top_pct
        print(f"{rail}: slice {1000 * slice_drops[rail]:.2f} mV ({slice_pct:.3f} %), "
              f"top {1000 * top_drops[rail]:.2f} mV ({top_pct:.3f} %), "
              f"sum {total_pct:.3f} % of {supply:.2f} V (at most {options.limit} %)")
        if total_pct > options.limit:
            missed.append(rail)

    if missed:
        print(f"IR SPLIT FAIL: {' '.join(missed)} over {options.limit} %")
        return 1
    print("IR SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
