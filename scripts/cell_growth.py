#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# CAUSES
# The flow names every cell it adds after its step, so the name gives the cause. Cells whose names
# synthesis gave are the synthesized logic that the layout kept.
CAUSES = (
    ("fill", "fill and decap", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("physical", "endcaps and taps", lambda name, master: master.startswith("TAPCELL")),
    ("spare", "spare cells and their ties",
     lambda name, master: name.startswith(("spare_", "revision_alt_"))),
    ("tie", "tie cells", lambda name, master: master.startswith(("TIEHI", "TIELO"))),
    ("clock", "clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "clone_clk"))),
    ("ports", "port buffers", lambda name, master: re.match(r"(input|output)\d+$", name) is not None),
    ("hold", "hold repair", lambda name, master: name.startswith("hold")),
    ("repair", "setup and design-rule repair",
     lambda name, master: re.match(r"(rebuffer|split|wire|load_slew|max_cap|max_length|place|gain|clone|remap)\d",
                                   name) is not None),
)

# The flow's stage logs: what each step inserted or removed.
LOG_LINES = (
    ("tie cells", re.compile(r"RSZ-0042\] Inserted (\d+) tie")),
    ("port buffers", re.compile(r"RSZ-002[78]\] Inserted (\d+) \S+ (?:input|output) buffers")),
    ("clock buffers", re.compile(r"CTS-0018\]\s+Created (\d+) clock buffers")),
    ("design-rule buffers", re.compile(r"RSZ-0038\] Inserted (\d+) buffers")),
    ("setup buffers", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("buffers removed", re.compile(r"RSZ-0059\] Removed (\d+) buffers")),
    ("hold buffers", re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")),
)


class Unreadable(Exception):
    pass


def components(def_path):
    if not def_path.is_file():
        raise Unreadable(f"{def_path} is missing")
    found = []
    inside = False
    for line in def_path.read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            continue
        if inside and line.lstrip().startswith("- "):
            fields = line.split()
            if len(fields) < 3:
                raise Unreadable(f"{def_path}: unparsed component: {line}")
            found.append((fields[1].replace("\\", ""), fields[2]))
    if not found:
        raise Unreadable(f"{def_path} has no components")
    return found


def synthesized(netlist):
    if not netlist.is_file():
        raise Unreadable(f"{netlist} is missing")
    count = 0
    for line in netlist.read_text().splitlines():
        if re.match(r"\s*[A-Za-z][A-Za-z0-9_]*\s+\S+\s*\(", line) and not line.lstrip().startswith(("module", "input", "output", "wire", "assign")):
            count += 1
    if count == 0:
        raise Unreadable(f"{netlist} has no cells")
    return count


def stage_figures(log_dir):
    figures = {}
    logs = sorted(log_dir.glob("[2-6]_*.log"))
    if not logs:
        raise Unreadable(f"no stage logs in {log_dir}")
    for log in logs:
        if "_timing_" in log.name:
            continue
        stage = log.name.split(".")[0]
        for line in log.read_text(errors="replace").splitlines():
            for label, pattern in LOG_LINES:
                match = pattern.search(line)
                if match:
                    figures.setdefault(stage, Counter())[label] += int(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--macros", type=int, required=True)
    args = parser.parse_args()

    try:
        synth = synthesized(args.netlist)
        cells = components(args.def_path)
        stages = stage_figures(args.logs)
    except Unreadable as error:
        print(f"GROWTH FAIL: {error}")
        return 1

    counts = Counter()
    for name, master in cells:
        cause = next((key for key, label, test in CAUSES if test(name, master)), "kept")
        counts[cause] += 1

    # Sign-off counts neither macros and blocks nor endcaps, taps and fill among placed cells.
    logic = synth - args.macros
    kept = counts["kept"] - args.macros
    added = [(label, counts[key]) for key, label, test in CAUSES[2:]]
    placed = kept + sum(count for label, count in added)

    print(f"{args.name}: {logic} cells after synthesis, {placed} placed, {args.macros} macros and blocks besides")
    print()
    print(f"{'':34} {'cells':>7} {'of placed':>10}")
    print(f"{'synthesized cells kept':34} {kept:7d} {100.0 * kept / placed:9.1f}%")
    for label, count in added:
        print(f"{label:34} {count:7d} {100.0 * count / placed:9.1f}%")
    print(f"{'placed':34} {placed:7d}")
    print(f"{'synthesized cells removed by repair':34} {logic - kept:7d}")
    print(f"{'endcaps and taps, not counted':34} {counts['physical']:7d}")
    print(f"{'fill and decap, not counted':34} {counts['fill']:7d}")
    print(f"{'growth from synthesis':34} {placed - logic:+7d} {100.0 * (placed - logic) / logic:+9.1f}% of synthesis")
    print()
    print("stage logs")
    for stage, figures in sorted(stages.items()):
        print(f"  {stage}: " + ", ".join(f"{label} {count}" for label, count in figures.items()))

    if kept < 0 or kept + sum(counts.values()) - counts["kept"] + args.macros != len(cells):
        print("GROWTH FAIL: causes do not add up to the components")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
