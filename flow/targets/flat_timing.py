#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# flat_timing.py : flat tile timing, one sta session a corner and mode
# ---------------------------------------------------------------------------
"""Time the tile flat, one sta session for each corner and mode."""

import argparse
import concurrent.futures
import os
import re
import subprocess

import target

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CORNER_CODES = {"slow": "SS", "fast": "FF"}
FLAVORS = ("LVT", "RVT", "SLVT")

# Families and dates as the platform lists them
FAMILIES = (("AO", "211120", ".lib.gz"), ("INVBUF", "220122", ".lib.gz"), ("OA", "211120", ".lib.gz"),
            ("SIMPLE", "211120", ".lib.gz"), ("SEQ", "220123", ".lib"))
SRAMS = ("fakeram_256x64.lib", "fakeregfile_128x64.lib")

SLACK_KEYS = ("setup_slack_ps", "setup_tns_ps", "setup_violations",
              "hold_slack_ps", "hold_tns_ps", "hold_violations")
LOG_FAULTS = re.compile(r"not found|not connected|black box|\.spef line|^Error|cannot open|could not", re.I)
STA_THREADS = 1


def liberty(corner):
    directory = os.path.join(target.PLATFORM, "lib", "NLDM")
    files = [os.path.join(directory, f"asap7sc7p5t_{family}_{flavor}_{CORNER_CODES[corner]}_nldm_{date}{suffix}")
             for flavor in FLAVORS for family, date, suffix in FAMILIES]
    files += [os.path.join(directory, name) for name in SRAMS]
    for path in files:
        target.need(path, "Liberty file")
    return files


def inputs_record(paths):
    """Name, size and time of every input, for clock_insertion.py to check."""
    lines = []
    for path in paths:
        info = os.stat(path)
        lines.append(f"{os.path.abspath(path)} {info.st_size} {info.st_mtime_ns}\n")
    return "".join(lines)


def session(args, mode, corner):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    files = {name: os.path.join(folder, name)
             for name in ("figures.txt", "paths.rpt", "arrivals.txt", "annotation.rpt", "session.log")}
    for path in files.values():
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ,
               TARGETS_MODE=mode,
               TARGETS_LIBERTY=" ".join(liberty(corner)),
               TARGETS_TILE_NETLIST=os.path.abspath(args.tile_netlist),
               TARGETS_LANE_NETLIST=os.path.abspath(args.lane_netlist),
               TARGETS_TILE_SPEF="" if args.no_spef else os.path.abspath(args.tile_spef),
               TARGETS_LANE_SPEF="" if args.no_spef else os.path.abspath(args.lane_spef),
               TARGETS_LANES=" ".join(target.LANES),
               TARGETS_SDC=" ".join(os.path.abspath(sdc) for sdc in args.sdc[mode]),
               TARGETS_FIGURES=files["figures.txt"],
               TARGETS_REPORT=files["paths.rpt"],
               TARGETS_ARRIVALS=files["arrivals.txt"],
               TARGETS_ANNOTATION=files["annotation.rpt"])
    with open(files["session.log"], "w") as log:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(STA_THREADS), "-exit",
                                 os.path.join(target.HERE, "flat_timing.tcl")],
                                stdout=log, stderr=subprocess.STDOUT, env=env, cwd=folder)
    return mode, corner, result.returncode, files


def read_figures(path):
    figures = {}
    if not os.path.exists(path):
        return figures
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) != 2:
                raise target.Unreadable(f"unparsed line in {path}: {line.strip()}")
            figures[words[0]] = words[1]
    return figures


def main(verdict):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True, help="tile's 6_final.v")
    parser.add_argument("--lane-netlist", required=True, help="lane's 6_final.v")
    parser.add_argument("--tile-spef", help="tile's 6_final.spef")
    parser.add_argument("--lane-spef", help="lane's 6_final.spef, read once for each copy")
    parser.add_argument("--no-spef", action="store_true",
                        help="time without parasitics while the routed views do not exist")
    # The modes read the same constraints as sign-off's modes of the tile
    parser.add_argument("--func-sdc", nargs="+",
                        default=[os.path.join(target.ROOT, "flow", "sjt_tile", "func.sdc"),
                                 os.path.join(target.ROOT, "flow", "sjt_tile", "func_mode.sdc")])
    parser.add_argument("--shift-sdc", nargs="+",
                        default=[os.path.join(target.ROOT, "flow", "sjt_tile", "shift.sdc")])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, four at most")
    parser.add_argument("--out", required=True, help="folder for the reports")
    args = parser.parse_args()
    args.sdc = {"func": args.func_sdc, "shift": args.shift_sdc}
    args.jobs = max(1, min(args.jobs, 4))
    args.out = os.path.abspath(args.out)

    inputs = [target.need(args.tile_netlist, "tile netlist"), target.need(args.lane_netlist, "lane netlist")]
    inputs += [target.need(sdc, f"{mode} SDC") for mode in args.modes for sdc in args.sdc[mode]]
    if args.no_spef:
        verdict.note("timed with no parasitics (--no-spef): these figures are no sign-off figures")
    else:
        inputs += [target.need(args.tile_spef, "tile SPEF"), target.need(args.lane_spef, "lane SPEF")]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "inputs.txt"), "w") as record:
        record.write(inputs_record(inputs))
    verdict.figure("parasitics", "none" if args.no_spef else "spef")

    # ===== Sessions =====
    runs = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: session(args, *run), runs))

    # ===== Figures =====
    for mode, corner, code, files in results:
        label = f"{mode}_{corner}"
        figures = read_figures(files["figures.txt"])
        with open(files["session.log"]) as log:
            faults = [line.strip() for line in log if LOG_FAULTS.search(line)]
        missing = [key for key in SLACK_KEYS if key not in figures]
        if code != 0 or missing:
            verdict.check(f"session_{label}", "failed", False, f"see {files['session.log']}")
            continue
        verdict.check(f"log_faults_{label}", len(faults), not faults, 0)
        for fault in faults[:5]:
            verdict.note(f"{label}: {fault}")
        if not args.no_spef:
            if "unannotated_loaded_drivers" not in figures:
                raise target.Unreadable(f"the {label} session gave no annotation figures")
            verdict.figure(f"unannotated_drivers_{label}", int(figures["unannotated_drivers"]))
            count = int(figures["unannotated_loaded_drivers"])
            verdict.check(f"unannotated_loaded_drivers_{label}", count, count == 0, 0)
        for key in SLACK_KEYS:
            name = key.replace("_ps", f"_{label}_ps") if key.endswith("_ps") else f"{key}_{label}"
            value = float(figures[key])
            if key in ("setup_slack_ps", "hold_slack_ps"):
                verdict.check(name, value, value >= 0.0, ">= 0")
            else:
                verdict.figure(name, value if key.endswith("_ps") else int(value))
        verdict.figure(f"paths_{label}", files["paths.rpt"])


if __name__ == "__main__":
    target.run("FLAT_TIMING", main)
