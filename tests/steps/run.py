#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : the release run's verdict and the tile sign-off step's swap round
# ---------------------------------------------------------------------------
"""Feed steps_verdict.py and tile_signoff.py good and bad inputs.

steps_verdict.py must pass a steps file whose every named step last
passed, and fail one with a failed step, a missing step, an unknown step or
a line it cannot read. tile_signoff.py must stop without a swap round when
a check other than slack fails, when a slack item names no report, and when
the named report is missing; with a stand-in sign-off command that fails on
slack once, it must run the swap round with that report and pass on the
second run. Each case prints one line; any case that goes otherwise fails.
"""
import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
VERDICT = os.path.join(ROOT, "flow", "steps_verdict.py")
TILE = os.path.join(ROOT, "flow", "tile_signoff.py")
NAMES = ["build", "signoff", "check"]


def verdict_case(name, text, expect):
    with tempfile.NamedTemporaryFile("w", suffix=".txt", delete=False) as stream:
        stream.write(text)
    result = subprocess.run([sys.executable, VERDICT, stream.name] + NAMES, capture_output=True, text=True)
    os.unlink(stream.name)
    ok = (result.returncode == 0) == expect
    print(f"{'ok  ' if ok else 'MISS'} verdict {name}: status {result.returncode}, {result.stdout.strip().splitlines()[-1]}")
    return ok


# A stand-in for the sign-off command: it writes report.json from the case's
# checks into --out, and exits 1 unless the case says that this call passes
STAND_IN = r'''#!/usr/bin/env python3
import json, os, sys
case = json.load(open(os.environ["CASE"]))
out = sys.argv[sys.argv.index("--out") + 1]
os.makedirs(out, exist_ok=True)
calls = os.path.join(os.environ["CASE"] + ".calls")
count = int(open(calls).read()) if os.path.exists(calls) else 0
open(calls, "w").write(str(count + 1))
if count < len(case["runs"]) - 1 or not case["runs"][-1]["pass"]:
    run = case["runs"][min(count, len(case["runs"]) - 1)]
else:
    run = case["runs"][-1]
json.dump({"checks": run["checks"]}, open(os.path.join(out, "report.json"), "w"))
for report in run.get("reports", []):
    path = os.path.join(out, report)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    open(path, "w").write("report\n")
sys.exit(0 if run["pass"] else 1)
'''

SWAPS = r'''#!/usr/bin/env python3
import os, sys
open(os.environ["CASE"] + ".swaps", "w").write(" ".join(sys.argv[1:]))
'''


def slack(items):
    return {"status": "fail", "items": [{"name": item, "status": "fail", "text": "-1 ps"} for item in items]}


def tile_case(name, runs, expect, swapped):
    with tempfile.TemporaryDirectory() as work:
        case = os.path.join(work, "case.json")
        json.dump({"runs": runs}, open(case, "w"))
        stand_in = os.path.join(work, "signoff")
        swaps = os.path.join(work, "make")
        for path, text in ((stand_in, STAND_IN), (swaps, SWAPS)):
            open(path, "w").write(text)
            os.chmod(path, 0o755)
        env = dict(os.environ, CASE=case)
        result = subprocess.run([sys.executable, TILE, "--config", "x.toml", "--out", os.path.join(work, "out"),
                                 "--swaps", "tile-hold-swaps", "--signoff", stand_in, "--make", swaps],
                                capture_output=True, text=True, env=env)
        did_swap = os.path.exists(case + ".swaps")
        ok = (result.returncode == 0) == expect and did_swap == swapped
        if did_swap and swapped:
            ok = ok and "timing/func/SS/setup.rpt" in open(case + ".swaps").read()
        last = (result.stdout.strip().splitlines() or [""])[-1]
        print(f"{'ok  ' if ok else 'MISS'} tile_signoff {name}: status {result.returncode},"
              f" swap round {'run' if did_swap else 'not run'}; {last}")
        return ok


def main():
    results = [
        verdict_case("all passed", "PASS build 10s\nFAIL signoff 5s\nPASS signoff 6s\nPASS check 1s\n", True),
        verdict_case("last run failed", "PASS build 10s\nPASS signoff 5s\nFAIL signoff 6s\nPASS check 1s\n", False),
        verdict_case("step missing", "PASS build 10s\nPASS signoff 5s\n", False),
        verdict_case("unknown step", "PASS build 10s\nPASS signoff 5s\nPASS check 1s\nPASS other 1s\n", False),
        verdict_case("unread line", "PASS build 10s\nPASS signoff 5s\nPASS check\n", False),
    ]
    passing = {"lock": {"status": "pass"}, "slack": {"status": "pass", "items": []}}
    setup_miss = {"lock": {"status": "pass"}, "slack": slack(["setup/func/SS"])}
    results += [
        tile_case("passes at once", [{"pass": True, "checks": passing}], True, False),
        tile_case("slack, then passes",
                  [{"pass": False, "checks": setup_miss, "reports": ["timing/func/SS/setup.rpt"]},
                   {"pass": True, "checks": passing}], True, True),
        tile_case("slack twice", [{"pass": False, "checks": setup_miss, "reports": ["timing/func/SS/setup.rpt"]}],
                  False, True),
        tile_case("drc fails too",
                  [{"pass": False, "checks": dict(setup_miss, drc={"status": "fail"}),
                    "reports": ["timing/func/SS/setup.rpt"]}], False, False),
        tile_case("item names no report",
                  [{"pass": False, "checks": {"slack": slack(["clock skew"])}}], False, False),
        tile_case("report missing", [{"pass": False, "checks": setup_miss}], False, False),
        tile_case("no report.json", [{"pass": False, "checks": None}], False, False),
    ]
    print(f"steps: {sum(results)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
