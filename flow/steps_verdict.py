#!/usr/bin/env python3
"""Verdict of a `make signoff` run from its steps file.

Usage: steps_verdict.py STEPS_TXT NAME...

Each line of STEPS_TXT is "PASS NAME 123s" or "FAIL NAME 123s", appended by
tests/ci_step.sh. A step may run more than once (a run resumed by hand);
its last line counts. The run passes when every NAME given has a last line
and that line says PASS. A line in any other form, a step that is not
named, and a named step without a line all fail the run.
"""
import re
import sys


def verdict(lines, names):
    last = {}
    problems = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = re.fullmatch(r"(PASS|FAIL) (\S+) (\d+)s", line.strip())
        if not match:
            problems.append(f"line {number} not understood: {line.rstrip()}")
            continue
        status, name, seconds = match.groups()
        last[name] = (status, int(seconds))
    for name in last:
        if name not in names:
            problems.append(f"step {name} is not one of the run's steps")
    passed = 0
    for name in names:
        if name not in last:
            problems.append(f"step {name} did not run")
        elif last[name][0] != "PASS":
            problems.append(f"step {name} failed")
        else:
            passed += 1
    return passed, problems


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    try:
        with open(sys.argv[1]) as stream:
            lines = stream.readlines()
    except OSError as error:
        print(f"signoff: {error}")
        return 1
    names = sys.argv[2:]
    passed, problems = verdict(lines, names)
    for problem in problems:
        print(f"signoff: {problem}")
    print(f"signoff: {passed} of {len(names)} steps passed")
    return 0 if not problems and passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
