#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

# Sign-off's drc check splits the die's bounding box into equal columns and rows of at most 10 um
# and runs the deck on a sample of them, one GDS each. A window's file holds, whole, every shape
# that touches the window grown by 0.6 um, and the tap nearest to it. Vias are small, so the only
# window whose grown outline touches every via of a file is the file's own. A window off the die
# (in the top's notch) holds no via, or only the vias along the die's edge, which the grown
# outlines of two windows touch. A wire that touches the window is written whole with the via at
# its far end, so the outline is grown by a little more.
WINDOW_UM = 10.0
MARGIN_UM = 0.6
SLACK_UM = 0.5
VIA_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


class Unreadable(Exception):
    pass


def window_of(path, pitch_x, pitch_y, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    lefts, rights, bottoms, tops = [], [], [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in VIA_LAYERS:
            continue
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            continue
        # The extreme vias of each layer bound the window from both sides.
        region = db.Region(top.begin_shapes_rec(index))
        lefts.append(max(polygon.bbox().left for polygon in region.each()) * layout.dbu)
        rights.append(min(polygon.bbox().right for polygon in region.each()) * layout.dbu)
        bottoms.append(max(polygon.bbox().bottom for polygon in region.each()) * layout.dbu)
        tops.append(min(polygon.bbox().top for polygon in region.each()) * layout.dbu)
    if not lefts:
        return None
    grown = MARGIN_UM + SLACK_UM
    candidates = [(i, j) for i in range(columns) for j in range(rows)
                  if i * pitch_x - grown <= min(rights) and (i + 1) * pitch_x + grown >= max(lefts)
                  and j * pitch_y - grown <= min(tops) and (j + 1) * pitch_y + grown >= max(bottoms)]
    if not candidates:
        raise Unreadable(f"{path}: no window's grown outline touches all its vias")
    return candidates[0] if len(candidates) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--notch", help="X,Y: lower left corner of a notch at the northeast, in um")
    parser.add_argument("--changed", help="file of boxes in um that an ECO changed, each of whose windows must be checked")
    parser.add_argument("runs", nargs="+", help="NAME=DRC_FOLDER of each sign-off run")
    args = parser.parse_args()

    columns = math.ceil(args.width / WINDOW_UM)
    rows = math.ceil(args.height / WINDOW_UM)
    total = columns * rows
    pitch_x = args.width / columns
    pitch_y = args.height / rows
    on_die = total
    if args.notch:
        notch_x, notch_y = (float(value) for value in args.notch.split(","))
        on_die -= sum(1 for i in range(columns) for j in range(rows)
                      if i * pitch_x >= notch_x and j * pitch_y >= notch_y)
    covered = set()
    try:
        for run in args.runs:
            name, _, folder = run.partition("=")
            files = sorted(Path(folder).glob("window*.gds"))
            if not files:
                raise Unreadable(f"no window GDS in {folder}")
            found = [window_of(path, pitch_x, pitch_y, columns, rows) for path in files]
            windows = sorted({square for square in found if square is not None})
            off_die = found.count(None)
            if len(windows) != len(files) - off_die:
                raise Unreadable(f"{folder}: {len(files) - off_die} windows on the die name only {len(windows)} squares")
            new = set(windows) - covered
            covered |= set(windows)
            print(f"{name}: {len(files)} windows, {off_die} of them off the die; {len(new)} on the die not checked "
                  f"before, {len(covered)} checked so far")
            print("  " + " ".join(f"{x},{y}" for x, y in windows))
    except Unreadable as error:
        print(f"DRC WINDOWS FAIL: {error}")
        return 1
    print(f"DRC WINDOWS: {len(covered)} of the {on_die} windows on the die checked ({100.0 * len(covered) / on_die:.1f}%), "
          f"of {total} in {columns} columns of {pitch_x:.2f} um and {rows} rows of {pitch_y:.2f} um")
    if not args.changed:
        return 0

    # WINDOWS OF AN ECO
    changed = set()
    for line in open(args.changed):
        words = line.split()
        if not words:
            continue
        try:
            left, bottom, right, top = (float(value) for value in words[:4])
        except ValueError:
            print(f"DRC WINDOWS FAIL: unreadable line in {args.changed}: {line.strip()}")
            return 1
        for i in range(int(left // pitch_x), int(right // pitch_x) + 1):
            for j in range(int(bottom // pitch_y), int(top // pitch_y) + 1):
                if 0 <= i < columns and 0 <= j < rows:
                    changed.add((i, j))
    if not changed:
        print(f"DRC WINDOWS FAIL: no changed box in {args.changed}")
        return 1
    missing = sorted(changed - covered)
    print(f"changed: {len(changed)} windows hold a new cell or a rerouted wire: "
          + " ".join(f"{x},{y}" for x, y in sorted(changed)))
    if missing:
        print(f"DRC WINDOWS FAIL: {len(missing)} changed windows not checked: " + " ".join(f"{x},{y}" for x, y in missing))
        return 1
    print(f"DRC WINDOWS: every one of the {len(changed)} changed windows checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
