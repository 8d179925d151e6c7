#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py : DEF comparison against mutated copies of a DEF
# ---------------------------------------------------------------------------
"""Compare each DEF with itself, then with copies that move one thing; only the first may pass."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(ROOT, "flow", "def_compare.py")
sys.path.insert(0, os.path.join(ROOT, "flow"))
from def_compare import STANDARD_CELLS, DefError, read_def  # noqa: E402

DEFAULT_DEFS = [
    "build/flow/lane/results/asap7/sjt_lane/base/6_final.def",
    "build/tile/results/asap7/sjt_tile/base/6_final.def",
]


# ===========================================================================
# Mutations
# ===========================================================================
# Each takes the DEF's text and its parsed design and returns the changed
# text and the words that the comparison must print.
def shift_point(match, dx, dy):
    return f"{match.group(1)}{int(match.group(2)) + dx} {int(match.group(3)) + dy}{match.group(4)}"


def first_macro(design):
    return sorted(design["macros"])[0]


def first_signal_pin(design):
    for name in sorted(design["pins"]):
        ports = design["pins"][name]["ports"]
        if len(ports) == 1 and ports[0]["place"] and len(ports[0]["shapes"]) == 1:
            return name
    raise DefError("no pin with one shape and a placement")


def replace_once(text, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        raise DefError(f"{what} not found in the text")
    return changed


def macro_line(name):
    return rf"^(\s*- {re.escape(name)} \S+ .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)"


def pin_block(name):
    # Everything from the pin's first line up to its placement
    return rf"^(\s*- {re.escape(name)} \+ NET [^;]*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) )"


def moved_macro(text, design, units):
    name = first_macro(design)
    return replace_once(text, macro_line(name), lambda m: shift_point(m, units, 0) + m.group(5),
                        f"macro {name}"), f"macro {name} at"


def turned_macro(text, design, units):
    name = first_macro(design)
    flips = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "W": "FW", "FW": "W", "E": "FE", "FE": "E"}
    return replace_once(text, macro_line(name), lambda m: m.group(0)[:m.start(5) - m.start(0)]
                        + flips[m.group(5)], f"macro {name}"), f"macro {name} at"


def moved_pin(text, design, units):
    name = first_signal_pin(design)
    return replace_once(text, pin_block(name), lambda m: shift_point(m, 0, units),
                        f"pin {name}"), f"pin {name} placed at"


def pin_on_other_layer(text, design, units):
    name = first_signal_pin(design)
    layer = design["pins"][name]["ports"][0]["shapes"][0][1]
    other = "M5" if layer != "M5" else "M4"
    pattern = rf"^(\s*- {re.escape(name)} \+ NET [^;]*?\+ LAYER ){re.escape(layer)} "
    return replace_once(text, pattern, lambda m: f"{m.group(1)}{other} ",
                        f"pin {name}"), f"pin {name} shapes"


def grown_die(text, design, units):
    pattern = r"^(DIEAREA .*\( )(-?\d+) (-?\d+)( \) ;)"
    return replace_once(text, pattern, lambda m: shift_point(m, units, 0), "DIEAREA"), "die area"


def no_pins(text, design, units):
    pattern = r"^PINS \d+ ;\n[\s\S]*?^END PINS\n"
    return replace_once(text, pattern, "PINS 0 ;\nEND PINS\n", "PINS"), "no pins"


def cut_short(text, design, units):
    return text[:text.index("\nEND PINS")], "no END PINS"


# Name, mutation, expected exit status of the comparison
CASES = [
    ("moved macro", moved_macro, 1),
    ("turned macro", turned_macro, 1),
    ("moved pin", moved_pin, 1),
    ("pin on another layer", pin_on_other_layer, 1),
    ("grown die", grown_die, 1),
    ("empty pin list", no_pins, 2),
    ("file cut short", cut_short, 2),
]


# ===========================================================================
# Runs
# ===========================================================================
def compare(first, second, *options):
    result = subprocess.run([sys.executable, COMPARE, first, second, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def check(label, expected, status, output, words):
    lines = [line for line in output.splitlines() if words in line or "PASS" in line or "FAIL" in line]
    good = status == expected and words in output
    print(f"{'ok  ' if good else 'BAD '} {label}: exit {status}, expected {expected}")
    for line in lines[:4]:
        print(f"       {line}")
    return good


def run_level(path, work):
    print(f"def_compare test: {path}")
    try:
        design = read_def(path, re.compile(STANDARD_CELLS))
    except DefError as error:
        print(f"BAD  {path} cannot be read: {error}")
        return False
    units = design["units"]
    level = design["name"]
    results = []

    status, output = compare(path, path, "--level", level)
    results.append(check(f"{level} against itself", 0, status, output, "PASS"))

    with open(path) as handle:
        text = handle.read()
    for name, mutation, expected in CASES:
        try:
            changed, words = mutation(text, design, units)
        except DefError as error:
            print(f"BAD  {level} {name}: mutation failed: {error}")
            results.append(False)
            continue
        copy = os.path.join(work, f"{level}_{name.replace(' ', '_')}.def")
        with open(copy, "w") as handle:
            handle.write(changed)
        status, output = compare(path, copy, "--level", level)
        results.append(check(f"{level} {name}", expected, status, output, words))
        os.remove(copy)

    status, output = compare(path, os.path.join(work, "missing.def"), "--level", level)
    results.append(check(f"{level} missing file", 2, status, output, "No such file"))
    status, output = compare(path, path, "--level", level, "--cells", ".")
    results.append(check(f"{level} no macros", 2, status, output, "no macros"))
    return all(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="*", default=[os.path.join(ROOT, path) for path in DEFAULT_DEFS])
    args = parser.parse_args()
    with tempfile.TemporaryDirectory(prefix="def_compare_") as work:
        passed = [run_level(path, work) for path in args.defs]
    if all(passed):
        print(f"def_compare test: PASS, {len(passed)} DEF files")
        return 0
    print(f"def_compare test: FAIL on {passed.count(False)} of {len(passed)} DEF files")
    return 1


if __name__ == "__main__":
    sys.exit(main())
