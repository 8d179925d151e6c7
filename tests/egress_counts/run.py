#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : the tile bench's long egress runs, in both revisions
# ---------------------------------------------------------------------------
"""Build the tile's bench with Verilator and run egress_credits and egress_skips.

The two runs send more than 2^20 records each (interface, Section 3.2): one
receiver grants 1,100,000 credits at the start and nothing after, one skips
1,049,576 records before its first request. At about a million cycles each
they are too long for the sign-off bench, which repeats its runs for every
mutant and gate-level start, so they run here. A run passes when the bench
exits 0 and its last line, Verilator's report aside, is BENCH PASS with
no BENCH FAIL before it; a failed build, a missing binary, a time-out or any other last line fails.

--replace FILE=PATH builds with PATH in place of the RTL file FILE, so that
the runs can be seen failing on an older module.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DESIGNS = {"base": "design.json", "final": "designs/sjt_tile_final.json"}
TESTS = ["egress_credits", "egress_skips"]
MODELS = ["tests/xcheck/asap7_icg_sim_model.sv", "rtl/models/fakeram_256x64.sv",
          "rtl/models/fakeregfile_128x64.sv"]
PERIOD_NS = 0.909
WATCHDOG_NS = 1500000
BUILD_SECONDS = 1200
RUN_SECONDS = 900


def build(revision, out, replace):
    with open(os.path.join(ROOT, DESIGNS[revision])) as stream:
        design = json.load(stream)
    files = [replace.get(name, os.path.join(ROOT, name)) for name in design["files"]]
    for path in files + [os.path.join(ROOT, name) for name in MODELS]:
        if not os.path.isfile(path):
            sys.exit(f"egress_counts: {path} missing")
    defines = [f"-D{name}" for name in design.get("defines", []) + design["bench"].get("defines", [])]
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = (["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "--Mdir", obj,
                "--top-module", design["bench"]["top"], "-o", "bench", f"-I{ROOT}/rtl", f"-I{ROOT}/tb"]
               + defines + [os.path.join(ROOT, name) for name in MODELS] + files
               + [os.path.join(ROOT, name) for name in design["bench"]["files"]])
    log = os.path.join(out, "build.log")
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=BUILD_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return None, f"build timed out after {BUILD_SECONDS} s"
    binary = os.path.join(obj, "bench")
    if code != 0 or not os.path.isfile(binary):
        return None, f"build failed (status {code}), see {log}"
    return binary, "built"


def run(binary, out, test):
    log = os.path.join(out, f"{test}.log")
    command = [binary, "+verilator+seed+1", f"+test={test}", f"+watchdog_ns={WATCHDOG_NS}",
               f"+period_ns={PERIOD_NS}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return False, f"timed out after {RUN_SECONDS} s"
    with open(log) as stream:
        # Verilator's own report follows the bench's last line, each of its lines led by '- '
        lines = [line.rstrip() for line in stream if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    seconds = time.time() - start
    if code != 0 or not lines or failures or lines[-1] != "BENCH PASS":
        if not lines:
            return False, f"status {code}, no output"
        shown = failures[0] if failures else lines[-1]
        return False, f"status {code}, {shown}"
    summary = [line for line in lines if line.startswith(test)]
    return True, f"{summary[-1] if summary else 'BENCH PASS'} ({seconds:.0f} s)"


def revision_runs(revision, out_root, replace):
    out = os.path.join(out_root, revision)
    os.makedirs(out, exist_ok=True)
    binary, text = build(revision, out, replace)
    if binary is None:
        return [(revision, "build", False, text)]
    with ThreadPoolExecutor(len(TESTS)) as pool:
        results = list(pool.map(lambda test: run(binary, out, test), TESTS))
    return [(revision, test, ok, text) for test, (ok, text) in zip(TESTS, results)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--revision", choices=["base", "final", "both"], default="both")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "egress_counts"))
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=PATH")
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        sys.exit("egress_counts: verilator not found")
    replace = {}
    for item in args.replace:
        name, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            sys.exit(f"egress_counts: bad --replace {item}")
        replace[name] = os.path.abspath(path)
    revisions = ["base", "final"] if args.revision == "both" else [args.revision]
    with ThreadPoolExecutor(len(revisions)) as pool:
        results = [item for group in pool.map(lambda rev: revision_runs(rev, args.out, replace), revisions)
                   for item in group]
    for revision, test, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {revision} {test}: {text}")
    failed = [item for item in results if not item[2]]
    expected = len(revisions) * len(TESTS)
    passed = sum(1 for item in results if item[2])
    print(f"egress_counts: {passed} of {expected} runs passed")
    return 0 if not failed and passed == expected else 1


if __name__ == "__main__":
    sys.exit(main())
