#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

# Mirror about the y axis, then about the x axis
FLIPS = {"N": (0, 0), "FN": (1, 0), "FS": (0, 1), "S": (1, 1)}
ORIENTATIONS = {flips: name for name, flips in FLIPS.items()}


class Layout:
    def __init__(self, path, wanted):
        self.path = path
        self.units = None
        self.die = None
        self.places = {}
        inside = False
        statement = ""
        with open(path) as stream:
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = (max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    statement += line
                    if ";" not in line:
                        continue
                    found = COMPONENT.match(statement.strip())
                    statement = ""
                    if found and found.group(1).replace("\\", "") in wanted:
                        name, master, x, y, orientation = found.groups()
                        self.places[name.replace("\\", "")] = (master, int(x), int(y), orientation)
        if self.units is None or self.die is None:
            sys.exit(f"BIST macros: {path} has no UNITS or DIEAREA line")
        missing = sorted(set(wanted) - set(self.places))
        if missing:
            sys.exit(f"BIST macros: {path} does not place {', '.join(missing)}")
        for name, (_, _, _, orientation) in self.places.items():
            if orientation not in FLIPS:
                sys.exit(f"BIST macros: {name} in {path} has orientation {orientation}, which this script does not map")

    def microns(self, value):
        return value / self.units


def lef_size(path, macro):
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.S)
    if not found:
        sys.exit(f"BIST macros: no SIZE of {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def place_in_parent(inner, outer, outer_size, inner_size):
    # Lower-left corner and orientation of an inner box once its block is placed in the parent.
    x, y, orientation = inner
    block_x, block_y, block_orientation = outer
    width, height = inner_size
    block_width, block_height = outer_size
    flip_x, flip_y = FLIPS[block_orientation]
    left = block_width - x - width if flip_x else x
    bottom = block_height - y - height if flip_y else y
    inner_flips = FLIPS[orientation]
    return block_x + left, block_y + bottom, ORIENTATIONS[(inner_flips[0] ^ flip_x, inner_flips[1] ^ flip_y)]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    args = parser.parse_args()

    slice_macros = [f"u_bank{bank}.u_ram_{half}.u_macro" for bank in range(2) for half in ("lo", "hi")]
    top_macros = [f"u_packer.u_flit_buffer.u_ram{slot}.u_macro" for slot in range(4)]
    slices = [f"u_slice{index}" for index in range(4)]
    slice_layout = Layout(args.slice_def, slice_macros)
    top_layout = Layout(args.top_def, top_macros + slices)
    macro_size = lef_size(args.macro_lef, args.macro)
    slice_size = tuple(slice_layout.microns(value) for value in slice_layout.die)

    for layout, names in ((slice_layout, slice_macros), (top_layout, top_macros)):
        for name in names:
            if layout.places[name][0] != args.macro:
                sys.exit(f"BIST macros: {name} in {layout.path} is a {layout.places[name][0]}, not a {args.macro}")

    # ROWS
    rows = []
    for index in range(4):
        slice_name = f"u_slice{index}"
        _, block_x, block_y, block_orientation = top_layout.places[slice_name]
        block = (top_layout.microns(block_x), top_layout.microns(block_y), block_orientation)
        for position, name in enumerate(slice_macros):
            _, x, y, orientation = slice_layout.places[name]
            inner = (slice_layout.microns(x), slice_layout.microns(y), orientation)
            top_x, top_y, top_orientation = place_in_parent(inner, block, slice_size, macro_size)
            rows.append((4 * index + position, f"{slice_name}.{name}", "rcp_slice", name,
                         inner, (top_x, top_y, top_orientation)))
    for slot, name in enumerate(top_macros):
        _, x, y, orientation = top_layout.places[name]
        place = (top_layout.microns(x), top_layout.microns(y), orientation)
        rows.append((16 + slot, name, "rcp_top", name, place, place))

    # TABLE
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("bit", "macro", "level", "location in the level", "location in ``rcp_top``")
    body = [(str(bit), f"``{full}``", f"``{level}``", f"({number(place[0])}, {number(place[1])}) {place[2]}",
             f"({number(top[0])}, {number(top[1])}) {top[2]}") for bit, full, level, _, place, top in rows]
    for cells in [header] + body:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - slice instance")
    print("     - location in ``rcp_top``")
    for slice_name in slices:
        _, x, y, orientation = top_layout.places[slice_name]
        print(f"   * - ``{slice_name}``")
        print(f"     - ({number(top_layout.microns(x))}, {number(top_layout.microns(y))}) {orientation}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
