#!/usr/bin/env python3
import argparse
import re
import sys

# The area that an ECO changed, for the DRC windows that must cover it: the cells that it added and
# each wire and via of a net that the start did not have. Filler and decap cells only fill the gaps,
# so their boxes are not listed; the new cells cover the same sites. A net that keeps a single pin,
# such as a tie whose loads moved to its alternate, may lose its wire.
FILLER = re.compile(r"^(FILLER|DECAP)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")
RECT = re.compile(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def read_def(path):
    cells, nets = {}, {}
    units = None
    section = None
    ended = set()
    name, text = None, []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
            elif words[0] == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended.add("DESIGN")
            elif section == "COMPONENTS" and words[0] == "-":
                placed = PLACED.search(line)
                if not placed:
                    raise ValueError(f"{path}: unplaced component {words[1]}")
                cells[words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    name, text = words[1], []
                if name is None:
                    raise ValueError(f"{path}: net text outside a net: {line.strip()}")
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    body = " ".join(text)
                    head, _, wiring = body.partition("+ ROUTED")
                    pins = sorted(PIN.findall(head.split("+")[0]))
                    nets[name] = (pins, wiring)
                    name = None
    if units is None or ended != {"COMPONENTS", "NETS", "DESIGN"}:
        raise ValueError(f"{path}: no UNITS, or COMPONENTS, NETS or the design do not end")
    return units, cells, nets


def statements(wiring):
    return [statement.strip() for statement in re.split(r"\bNEW\b|\+ ROUTED", wiring) if statement.strip()]


def wire_boxes(wiring, before=""):
    boxes = []
    old = set(statements(before))
    for statement in statements(wiring):
        if statement in old:
            continue
        points, last = [], None
        for x, y, _ in POINT.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        if not points:
            continue
        rect = RECT.search(statement)
        if rect:
            x, y = points[0]
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            boxes.append((x + x0, y + y0, x + x1, y + y1))
        else:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the cells")
    parser.add_argument("--boxes", required=True, help="file for the changed boxes, in um")
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    try:
        units, start_cells, start_nets = read_def(args.start)
        final_units, final_cells, final_nets = read_def(args.final)
        if final_units != units:
            raise ValueError("the two DEFs have other units")
        added = sorted(name for name in final_cells if name not in start_cells)
        removed = sorted(name for name in start_cells if name not in final_cells)
        moved = sorted(name for name in start_cells if name in final_cells
                       and start_cells[name][1:] != final_cells[name][1:])
        resized = sorted(name for name in start_cells if name in final_cells
                         and start_cells[name][0] != final_cells[name][0])
        rewired = sorted(name for name in final_nets
                         if name not in start_nets or start_nets[name][0] != final_nets[name][0])
        rerouted = sorted(name for name in final_nets
                          if name not in start_nets or start_nets[name] != final_nets[name])
        logic = [name for name in added if not FILLER.match(final_cells[name][0])]
        fill = [name for name in added + removed if name not in logic]

        lines = []
        for name in logic:
            master, x, y, _ = final_cells[name]
            if master not in sizes:
                raise ValueError(f"no LEF size of {master}")
            width, height = sizes[master]
            lines.append(f"{x / units:.3f} {y / units:.3f} {x / units + width:.3f} {y / units + height:.3f} cell {name}")
        for name in rerouted:
            boxes = wire_boxes(final_nets[name][1], start_nets[name][1] if name in start_nets else "")
            if not statements(final_nets[name][1]) and len(final_nets[name][0]) > 1:
                raise ValueError(f"net {name} has no wire after the ECO")
            for box in boxes:
                lines.append(" ".join(f"{value / units:.3f}" for value in box) + f" net {name}")
    except (OSError, ValueError) as error:
        print(f"ECO CHANGES FAIL: {error}")
        return 1

    with open(args.boxes, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"cells added: {len(logic)} ({' '.join(f'{name} {final_cells[name][0]}' for name in logic)})")
    print(f"filler and decap cells added or removed: {len(fill)}")
    print(f"cells removed: {len(removed) - len([name for name in removed if name in fill])}, "
          f"moved: {len(moved)}, resized: {len(resized)}")
    print(f"nets with other pins: {len(rewired)} ({' '.join(rewired)})")
    print(f"nets with other wires: {len(rerouted)} ({' '.join(rerouted)})")
    print(f"ECO CHANGES: {len(lines)} boxes in {args.boxes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
