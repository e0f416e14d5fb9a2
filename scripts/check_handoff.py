#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CORNERS = {"SS": "slow", "TT": "typ", "FF": "fast"}
MODES = ["func", "bist", "shift"]

# Warnings that a timing session without LEF always gives: the design is linked from Liberty, and
# the slices' scan_en pins are tied in the top's netlist.
EXPECTED_WARNINGS = {"LPN-0068", "STA-3793"}

# Ports whose constraint is a set_max_delay -ignore_clock_latency. The model's arcs hold the clock's
# insertion delay, which that bound leaves out, so these are reported and not compared.
BOUND_PORTS = {"rst_n", "presetn"}

ROUTER_LINE = re.compile(r"^(\[INFO [A-Z]+-\d+\]|read \S+ generated-by:|generated-by:)")
SESSION_LINE = re.compile(r"^(LEF|LIB|TIMING|MASTERS|CHAINS|PORTS) ")


def level_files(level):
    files = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    files += [f"{level}_{view}.lib" for view in CORNERS.values()]
    files += [f"{level}_{corner}.spef" for corner in CORNERS]
    files += [f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    files += [f"{level}_spares.txt"]
    if level == "rcp_top":
        files += ["rcp_top_overlap.lef", "rcp_top_core_chains.txt", "rcp_top_apb_chain.txt"]
    else:
        files += ["rcp_slice_chains.txt"]
    return files


class Check:
    def __init__(self):
        self.failed = False

    def item(self, passed, level, name, detail):
        self.failed |= not passed
        print(f"{'PASS' if passed else 'FAIL'} {level} {name}: {detail}", flush=True)


def run_session(args, level, name, settings):
    folder = os.path.join(args.handoff, level)
    env = dict(os.environ)
    env.update({
        "HANDOFF_LEVEL": level,
        "HANDOFF_FOLDER": folder,
        "HANDOFF_KIT": args.kit,
        "HANDOFF_WORK": args.work,
        "HANDOFF_MACRO_LEFS": os.path.join(args.handoff, "rcp_slice", "rcp_slice.lef") if level == "rcp_top" else "",
        "HANDOFF_MACRO_LIBS": os.path.join(args.handoff, "rcp_slice", "rcp_slice_@CORNER@.lib") if level == "rcp_top" else "",
    })
    env.update(settings)
    log = os.path.join(args.work, f"{level}_{name}.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run([args.router, "-exit", "-no_init", "-threads", "1", args.script], env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return None, [f"time-out after {args.timeout} s"], log
        except OSError as error:
            return None, [f"router not started: {error}"], log
    results = []
    faults = []
    done = False
    with open(log) as text:
        for line in text:
            line = line.rstrip("\n")
            if SESSION_LINE.match(line):
                results.append(line)
            elif line == "HANDOFF SESSION DONE":
                done = True
            elif line.startswith("[WARNING"):
                code = re.match(r"\[WARNING ([A-Z]+-\d+)\]", line)
                if not code or code.group(1) not in EXPECTED_WARNINGS or name == "views":
                    faults.append(line)
            elif ROUTER_LINE.match(line) or not line.strip():
                continue
            else:
                faults.append(f"unparsed line: {line}")
    if status != 0:
        faults.append(f"router exited with {status}")
    if not done:
        faults.append("session did not end")
    return results, faults, log


def fields(line):
    words = line.split()
    return dict(zip(words[1::2], words[2::2])) if len(words) % 2 == 1 else None


def check_views(check, args, level, pins_of):
    results, faults, log = run_session(args, level, "views", {"HANDOFF_SESSION": "views"})
    if faults:
        check.item(False, level, "lef and liberty", f"{faults[0]} ({log})")
        return
    lef = [line for line in results if line.startswith("LEF ")]
    if len(lef) != 1:
        check.item(False, level, "lef", f"no LEF line in {log}")
        return
    match = re.match(r"LEF (\S+) ([\d.]+) ([\d.]+) pins (\d+) supply (\d+) overlap ([\d.]+)$", lef[0])
    if not match:
        check.item(False, level, "lef", f"unparsed line: {lef[0]}")
        return
    width, height, pins, supply, overlap = (float(match.group(i)) for i in range(2, 7))
    outline = "rectangle"
    passed = pins > 0 and supply == 2
    if level == "rcp_top":
        outline = f"L of {overlap:.0f} um2 on OVERLAP"
        passed &= 0 < overlap < width * height
    check.item(passed, level, "lef", f"{width:g} x {height:g} um, {pins:.0f} signal pins, {supply:.0f} supply pins, {outline}")
    pins_of[level] = int(pins)

    libs = {line.split()[1]: line for line in results if line.startswith("LIB ")}
    for view in CORNERS.values():
        line = libs.get(view)
        match = line and re.match(r"LIB \S+ ports (\d+) not_in_lef (\d+) not_in_lib (\d+)(.*)$", line)
        if not match:
            check.item(False, level, f"liberty {view}", f"no parsed LIB line in {log}")
            continue
        ports, extra, absent = (int(match.group(i)) for i in range(1, 4))
        passed = ports == pins and extra == 0 and absent == 0
        check.item(passed, level, f"liberty {view}",
                   f"{ports} pins, {extra} not in the LEF, {absent} of the LEF missing, wrapper linked{match.group(4).rstrip()}")


def check_timing(check, args, level, chains):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for mode in MODES:
            for corner in CORNERS:
                settings = {"HANDOFF_SESSION": "timing", "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner}
                if (mode, corner) == (MODES[0], "SS"):
                    settings["HANDOFF_CHAINS"] = " ".join(chains)
                jobs[(mode, corner)] = pool.submit(run_session, args, level, f"timing_{mode}_{corner}", settings)
    masters = None
    for (mode, corner), job in jobs.items():
        results, faults, log = job.result()
        name = f"timing {mode} {corner}"
        if faults:
            check.item(False, level, name, f"{faults[0]} ({log})")
            continue
        line = next((line for line in results if line.startswith("TIMING ")), "")
        match = re.match(r"TIMING \S+ \S+ setup (-?[\d.]+) hold (-?[\d.]+) unannotated (\d+) dangling (\d+)(.*)$", line)
        if not match:
            check.item(False, level, name, f"no parsed TIMING line in {log}")
            continue
        unannotated = int(match.group(3))
        check.item(unannotated == 0, level, name,
                   f"WNS setup {match.group(1)} ps, hold {match.group(2)} ps, {unannotated} loaded nets unannotated, "
                   f"{match.group(4)} drivers without load{match.group(5).rstrip()}")
        if (mode, corner) == (MODES[0], "SS"):
            masters = next((line.split()[1:] for line in results if line.startswith("MASTERS ")), None)
            for chain_list in chains:
                line = next((line for line in results if line.startswith(f"CHAINS {chain_list} ")), "")
                match = re.match(r"CHAINS \S+ stages (\d+) unknown (\d+)(.*)$", line)
                if not match:
                    check.item(False, level, f"chains {chain_list}", f"no parsed CHAINS line in {log}")
                    continue
                stages, unknown = int(match.group(1)), int(match.group(2))
                check.item(stages > 0 and unknown == 0, level, f"chains {chain_list}",
                           f"{stages} stages, {unknown} not in the netlist{match.group(3).rstrip()}")
    return masters


def check_gds(check, args, level, masters):
    path = os.path.join(args.handoff, level, f"{level}.gds")
    if masters is None:
        check.item(False, level, "gds", "no masters from the netlist's session")
        return
    try:
        import klayout.db
    except ImportError as error:
        check.item(False, level, "gds", f"KLayout's Python module is missing: {error}")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        check.item(False, level, "gds", f"not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    cells = {cell.name for cell in layout.each_cell()}
    absent = sorted(set(masters) - cells)
    passed = tops == [level] and not absent
    check.item(passed, level, "gds", f"top cell {' '.join(tops) or 'none'}, {len(cells)} cells, "
               f"{len(masters) - len(absent)} of {len(masters)} netlist masters found {' '.join(absent[:3])}".rstrip())


def check_model(check, args, level):
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in args.model_corners:
            for source in ("model", "routed"):
                settings = {"HANDOFF_SESSION": "ports", "HANDOFF_CORNER": corner, "HANDOFF_SOURCE": source,
                            "HANDOFF_SDC": args.signoff_sdc}
                jobs[(corner, source)] = pool.submit(run_session, args, level, f"ports_{source}_{corner}", settings)
    table = open(os.path.join(args.work, f"{level}_ports.txt"), "w")
    print("corner check group direction model routed difference", file=table)
    for corner in args.model_corners:
        slacks = {}
        broken = None
        for source in ("model", "routed"):
            results, faults, log = jobs[(corner, source)].result()
            if faults:
                broken = f"{source}: {faults[0]} ({log})"
                break
            for line in results:
                match = re.match(r"PORTS (\S+) (input|output) (max|min) (-?[\d.]+|none)$", line)
                if not match:
                    broken = f"unparsed line: {line}"
                    break
                slacks.setdefault((match.group(3), match.group(1), match.group(2)), {})[source] = match.group(4)
        for check_type, label in (("max", "setup"), ("min", "hold")):
            name = f"model {corner} {label}"
            if broken:
                check.item(False, level, name, broken)
                continue
            groups = {key: value for key, value in slacks.items() if key[0] == check_type}
            compared = 0
            worst = (0.0, "")
            misses = []
            for (_, group, direction), value in sorted(groups.items()):
                model, routed = value.get("model"), value.get("routed")
                if model is None or routed is None:
                    misses.append(f"{group} missing in one session")
                    continue
                difference = "-"
                if group in BOUND_PORTS:
                    pass
                elif (model == "none") != (routed == "none"):
                    misses.append(f"{group} timed in one session only")
                elif model != "none":
                    difference = float(model) - float(routed)
                    compared += 1
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, group)
                    if abs(difference) > args.tolerance:
                        misses.append(f"{group} {difference:+.1f} ps")
                    difference = f"{difference:+.1f}"
                print(corner, label, group, direction, model, routed, difference, file=table)
            if not groups:
                misses.append("no port groups")
            check.item(not misses, level, name,
                       f"{compared} port groups, largest difference {worst[0]:+.1f} ps ({worst[1] or 'none'}), "
                       f"tolerance {args.tolerance:g} ps{', ' + ', '.join(misses[:3]) if misses else ''}")
    table.close()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--signoff-sdc", required=True)
    parser.add_argument("--tolerance", type=float, default=30.0)
    parser.add_argument("--model-corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.handoff = os.path.abspath(args.handoff)
    args.work = os.path.abspath(args.work)
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff.tcl")
    os.makedirs(args.work, exist_ok=True)

    check = Check()
    if not args.router or not os.access(args.router, os.X_OK):
        check.item(False, "-", "router", f"not found: '{args.router}'")
        print("HANDOFF FAIL")
        return 1

    # FILES
    complete = {}
    for level in ("rcp_slice", "rcp_top"):
        absent = [name for name in level_files(level)
                  if not os.path.isfile(os.path.join(args.handoff, level, name))
                  or os.path.getsize(os.path.join(args.handoff, level, name)) == 0]
        complete[level] = not absent
        check.item(not absent, level, "files", f"{len(level_files(level)) - len(absent)} of {len(level_files(level))} present"
                   f"{', missing ' + ' '.join(absent) if absent else ''}")

    # READ-BACK
    pins_of = {}
    for level in ("rcp_slice", "rcp_top"):
        if not complete[level] or (level == "rcp_top" and not complete["rcp_slice"]):
            check.item(False, level, "read-back", "not run, files missing")
            continue
        chains = [name for name in level_files(level) if name.endswith("_chains.txt") or name.endswith("_chain.txt")]
        check_views(check, args, level, pins_of)
        masters = check_timing(check, args, level, chains)
        check_gds(check, args, level, masters)

    # TOP MODEL AGAINST THE ROUTED TOP
    if complete["rcp_top"] and complete["rcp_slice"] and "rcp_top" in pins_of:
        check_model(check, args, "rcp_top")
    else:
        check.item(False, "rcp_top", "model", "not run, files missing or wrapper not written")

    print("HANDOFF FAIL" if check.failed else "HANDOFF PASS")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
