import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LEVEL_CORNERS = ["SS", "TT", "FF"]
FLAT_CORNERS = ["SS", "FF"]
MODES = ["func", "bist", "shift"]
CHECKS = {"max": "setup", "min": "hold"}

PIN_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$")
END_PIN_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\(([^()]+)\)$")
ITEM_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*)$")
TOTAL_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
CHECK_ITEMS = {"library setup time", "library hold time", "library recovery time", "library removal time",
               "clock gating setup time", "clock gating hold time", "output external delay"}


class ReportError(Exception):
    pass


def parse_path(lines, source):
    """One path of report_checks -fields {input_pin}, taken apart into where its delay goes."""
    path = {"launch": 0.0, "input": 0.0, "cells": 0.0, "wires": 0.0, "capture": 0.0,
            "uncertainty": 0.0, "crpr": 0.0, "check": 0.0, "check_kind": "", "bound": None,
            "stage": (0.0, ""), "launch_edge": 0.0, "capture_edge": 0.0}
    section = "header"
    previous_instance = None
    stage = None
    rows = 0
    for line in lines:
        text = line.rstrip()
        if not text.strip() or set(text.strip()) == {"-"}:
            continue
        if section == "header":
            if text.startswith("Startpoint:"):
                path["start"] = text.split()[1]
            elif text.startswith("Endpoint:"):
                path["end"] = text.split()[1]
            elif text.startswith("Path Group:"):
                path["group"] = text.split(":", 1)[1].strip()
            elif text.startswith("Path Type:"):
                path["type"] = text.split(":", 1)[1].strip()
            elif text.split() == ["Delay", "Time", "Description"]:
                section = "arrival"
            elif not text.startswith(" "):
                raise ReportError(f"{source}: unparsed line: {text}")
            continue

        if section in ("arrival", "required"):
            total = TOTAL_ROW.match(text)
            if total:
                path[section] = float(total.group(1))
                section = "required" if section == "arrival" else "summary"
                continue
        if section == "arrival":
            pin = PIN_ROW.match(text)
            if pin:
                delay, _, _, name, cell = pin.groups()
                delay = float(delay)
                rows += 1
                instance = name.rsplit("/", 1)[0] if "/" in name else None
                if cell == "in" or (instance is not None and instance == previous_instance):
                    path["cells"] += delay
                    if stage is not None and stage[0] > path["stage"][0]:
                        path["stage"] = stage
                    stage = [delay, "input port" if cell == "in" else cell]
                else:
                    path["wires"] += delay
                    if stage is not None:
                        stage[0] += delay
                previous_instance = instance
                continue
            item = ITEM_ROW.match(text)
            if not item:
                raise ReportError(f"{source}: unparsed line: {text}")
            delay, _, what = item.groups()
            edge = CLOCK_EDGE.match(what)
            if edge:
                path["launch_edge"] = float(delay)
                path["launch_clock"] = edge.group(1)
            elif what.startswith("clock network delay") or what == "clock source latency":
                path["launch"] += float(delay)
            elif what == "input external delay":
                path["input"] += float(delay)
            else:
                raise ReportError(f"{source}: unknown item in the arrival: {text}")
            continue

        if section == "required":
            if END_PIN_ROW.match(text) or PIN_ROW.match(text):
                continue
            item = ITEM_ROW.match(text)
            if not item:
                raise ReportError(f"{source}: unparsed line: {text}")
            delay, _, what = item.groups()
            delay = float(delay)
            edge = CLOCK_EDGE.match(what)
            if edge:
                path["capture_edge"] = delay
                path["capture_clock"] = edge.group(1)
            elif what.startswith("clock network delay") or what == "clock source latency":
                path["capture"] += delay
            elif what == "clock uncertainty":
                path["uncertainty"] += delay
            elif what == "clock reconvergence pessimism":
                path["crpr"] += delay
            elif what in CHECK_ITEMS:
                path["check"] += delay
                path["check_kind"] = what
            elif what in ("max_delay", "min_delay"):
                path["bound"] = delay
            else:
                raise ReportError(f"{source}: unknown item in the required time: {text}")
            continue

        if section == "summary":
            slack = SLACK_ROW.match(text)
            if slack:
                path["slack"] = float(slack.group(1))
                section = "done"
            elif not TOTAL_ROW.match(text):
                raise ReportError(f"{source}: unparsed line: {text}")
            continue
        raise ReportError(f"{source}: line after the slack: {text}")

    if section != "done" or "start" not in path or "end" not in path:
        raise ReportError(f"{source}: a path of {rows} rows ends before its slack")
    if stage is not None and stage[0] > path["stage"][0]:
        path["stage"] = stage
    path["stage"] = tuple(path["stage"])

    # The pieces must add up to the report's own arrival, required time and slack.
    arrival = path["launch_edge"] + path["launch"] + path["input"] + path["cells"] + path["wires"]
    required = (path["bound"] if path["bound"] is not None else path["capture_edge"]) + path["capture"] \
        + path["uncertainty"] + path["crpr"] + path["check"]
    tolerance = 0.001 * (rows + 12)
    if abs(arrival - path["arrival"]) > tolerance or abs(required - path["required"]) > tolerance:
        raise ReportError(f"{source}: the pieces of {path['start']} to {path['end']} give {arrival:.3f} and "
                          f"{required:.3f}, the report {path['arrival']:.3f} and {path['required']:.3f}")
    return path


def parse_report(file):
    """{check: [paths]} from one session's report, with every path group's paths."""
    text = file.read_text()
    if not text.rstrip().endswith("WORST END"):
        raise ReportError(f"{file}: the report does not end")
    found = {}
    for block in re.split(r"^WORST ", text, flags=re.M)[1:]:
        lines = block.splitlines()
        words = lines[0].split()
        if words == ["END"]:
            continue
        if len(words) != 4 or words[3] not in CHECKS:
            raise ReportError(f"{file}: unparsed line: WORST {lines[0]}")
        paths = []
        current = None
        for line in lines[1:]:
            if line.startswith("Startpoint:"):
                if current:
                    paths.append(parse_path(current, file))
                current = [line]
            elif current is not None:
                current.append(line)
            elif line.strip() and not line.startswith("No paths found"):
                raise ReportError(f"{file}: unparsed line: {line}")
        if current:
            paths.append(parse_path(current, file))
        found[words[3]] = paths
    if set(found) != set(CHECKS):
        raise ReportError(f"{file}: no report of {' and '.join(sorted(set(CHECKS) - set(found)))}")
    return found


def worst(paths, count=5):
    chosen = {}
    for path in sorted(paths, key=lambda path: path["slack"]):
        if path["end"] not in chosen:
            chosen[path["end"]] = path
    return list(chosen.values())[:count]


def number(value):
    return f"{abs(value):.1f}" if abs(value) >= 0.05 else "0.0"


def row(mode, corner, path):
    launch = number(path["launch"])
    if path["input"]:
        launch += f" + {number(path['input'])} in"
    if path["check_kind"] == "output external delay":
        check = f"{number(path['check'])} out"
    else:
        check = number(path["check"])
    if path["bound"] is not None:
        check += f", bound {number(path['bound'])}"
    delay, cell = path["stage"]
    return [mode, corner, f"{path['slack']:+.1f}", f"``{path['start']}``", f"``{path['end']}``", launch,
            number(path["cells"]), number(path["wires"]), f"{number(delay)} {cell}", number(path["capture"]),
            check, number(path["uncertainty"]), number(path["crpr"])]


HEADINGS = ["mode", "corner", "slack", "start", "end", "launch", "cells", "wires", "largest stage",
            "capture", "setup or hold", "uncertainty", "CRPR"]


def table(title, rows):
    def line(cells):
        return ", ".join('"' + cell.replace('"', '""') + '"' for cell in cells)
    return [f".. csv-table:: {title}", f"   :header: {line(HEADINGS)}", ""] + [f"   {line(cells)}" for cells in rows]


def source_line(level, folder, layout):
    report = json.loads((folder / "report.json").read_text())
    # The GDS carries its write date, so the DEF stands for the layout. An ECO's run reads its start
    # DEF too, so the level's own DEF is named and must be one that the run read.
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    if digest not in report.get("inputs", {}).values():
        raise ValueError(f"{layout} is not a DEF that the sign-off run in {folder} read")
    netlist = hashlib.sha256((folder / "layout" / "final.v").read_bytes()).hexdigest()
    return (f"- ``{level}``: sign-off verdict {report['verdict']}, routed netlist sha256 {netlist[:12]}, "
            f"DEF sha256 {digest[:12]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=Path)
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER")
    parser.add_argument("--layout", action="append", default=[], help="LEVEL=DEF")
    parser.add_argument("--runs", default="")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    views = [("rcp_slice", LEVEL_CORNERS, "Slice"), ("rcp_top", LEVEL_CORNERS, "Top"),
             ("flat", FLAT_CORNERS, "Flat view")]
    try:
        folders = dict(entry.split("=", 1) for entry in args.signoff)
        layouts = dict(entry.split("=", 1) for entry in args.layout)
        sources = [source_line(level, Path(folders[level]), layouts[level]) for level in ("rcp_slice", "rcp_top")]
        sections = []
        for view, corners, heading in views:
            sections += ["", heading, "-" * len(heading)]
            for check, kind in CHECKS.items():
                rows = []
                for mode in MODES:
                    for corner in corners:
                        report = parse_report(args.reports / f"{view}_{mode}_{corner}.txt")
                        rows += [row(mode, corner, path) for path in worst(report[check])]
                sections += [""] + table(f"{view}, {kind}", rows)
    except (ReportError, OSError, KeyError, ValueError) as error:
        print(f"WORST PATHS FAIL: {error}")
        return 1

    runs = f" of runs {args.runs}" if args.runs else ""
    lines = [
        "Worst paths",
        "===========",
        "",
        "This file is generated by ``scripts/worst_paths.py`` (``make worst-paths``, with",
        "``WORST_RECORD=runs/worst_paths.rst``) and is not edited by hand. It was generated from the",
        f"sign-off folders{runs}:",
        "",
        *sources,
        "",
        "Each table gives the five worst setup or hold paths, to distinct endpoints, for every mode and",
        "corner. Each level is timed at SS, TT and FF as sign-off times it, from its routed database and",
        "SPEF with its mode SDC. The flat view reads both levels' routed netlists and SPEF with the top's",
        "resolved SDC, at SS and FF. Times are in ps.",
        "",
        "- launch: clock latency at the launching register, and the input delay at a port (in)",
        "- cells, wires: cell and wire delay of the data path",
        "- largest stage: the largest cell arc with the wire it drives, and its cell",
        "- capture: clock latency at the capturing register",
        "- setup or hold: the library's setup or hold time, or the output delay at a port (out)",
        "- uncertainty, CRPR: clock uncertainty, and the clock reconvergence pessimism given back",
    ] + sections
    args.out.write_text("\n".join(lines) + "\n")
    print(f"WORST PATHS: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
