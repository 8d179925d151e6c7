#!/usr/bin/env python3
"""Sign-off run of a tile with one round of threshold-voltage swaps.

Usage: tile_signoff.py --config TOML --out DIR --swaps TARGET [--jobs N]

Runs `signoff run TOML --release --out DIR`. Where that run fails on the
slack check alone, each of its failing setup and hold items names the
report of one mode and corner (setup/func/SS is DIR/timing/func/SS/setup.rpt).
`make TARGET` then swaps threshold voltages on the routed database from
those reports (flow/scripts/hold_swaps.tcl, which keeps every wire), and a
second sign-off run judges the result from the start. The exit status is
that of the last sign-off run; a failure of any other check, an item of the
slack check that names no report, or a missing report stops at once with
status 1.
"""
import argparse
import json
import os
import re
import subprocess
import sys


def run(command):
    print("tile_signoff: " + " ".join(command), flush=True)
    return subprocess.call(command)


def failing(report):
    """Names of the checks that did not pass, and the slack check's items."""
    with open(report) as stream:
        data = json.load(stream)
    checks = data.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise SystemExit(f"tile_signoff: no checks in {report}")
    failed = sorted(name for name, check in checks.items()
                    if check.get("status") not in ("pass", "n/a"))
    items = []
    if "slack" in checks:
        items = [item["name"] for item in checks["slack"].get("items", [])
                 if item.get("status") != "pass"]
    return failed, items


def reports(out, items):
    """Sign-off's report of each failing slack item, as {'setup': [...], 'hold': [...]}."""
    found = {"setup": [], "hold": []}
    for item in items:
        match = re.fullmatch(r"(setup|hold)/([A-Za-z0-9_]+)/([A-Za-z0-9_]+)", item)
        if not match:
            raise SystemExit(f"tile_signoff: slack item '{item}' names no report")
        kind, mode, corner = match.groups()
        path = os.path.join(out, "timing", mode, corner, f"{kind}.rpt")
        if not os.path.isfile(path):
            raise SystemExit(f"tile_signoff: slack item '{item}' has no report {path}")
        found[kind].append(os.path.abspath(path))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swaps", required=True, help="make target of the swap round")
    parser.add_argument("--jobs", type=int, default=7)
    parser.add_argument("--signoff", default="signoff", help="the sign-off command")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    args = parser.parse_args()

    signoff = [args.signoff, "run", args.config, "--release", "--out", args.out, "-j", str(args.jobs)]
    status = run(signoff)
    if status == 0:
        return 0

    report = os.path.join(args.out, "report.json")
    if not os.path.isfile(report):
        print(f"tile_signoff: the run failed (status {status}) and wrote no {report}")
        return 1
    failed, items = failing(report)
    if failed != ["slack"]:
        print(f"tile_signoff: checks {', '.join(failed) or 'none'} failed; the swap round mends slack alone")
        return 1
    if not items:
        print("tile_signoff: the slack check failed with no failing item")
        return 1
    found = reports(args.out, items)
    print(f"tile_signoff: slack fails on {', '.join(items)}; one swap round")
    swaps = [args.make, args.swaps,
             "TILE_SETUP_REPORTS=" + " ".join(found["setup"]),
             "TILE_HOLD_REPORTS=" + " ".join(found["hold"])]
    if run(swaps) != 0:
        print("tile_signoff: the swap round failed")
        return 1
    return 1 if run(signoff) else 0


if __name__ == "__main__":
    sys.exit(main())
