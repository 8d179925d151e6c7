#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# def_compare.py : outline, pins and macros of two revisions' DEF
# ---------------------------------------------------------------------------
"""Hold the final revision's DEF to the base revision's outline.

The die area, every pin (direction, layer, size and position) and every
macro (location and orientation) must be identical. Each difference is
printed and the exit status is 1. A file that is missing or that cannot
be read, a section that is absent or incomplete, and a design without pins
or macros give status 2, never a pass.
"""

import argparse
import gzip
import re
import sys
from collections import Counter
from fractions import Fraction

# Components whose master is not a standard cell of the kit are macros
STANDARD_CELLS = r"_ASAP7_75t_(R|L|SL)$"


class DefError(Exception):
    pass


# ===========================================================================
# Reading
# ===========================================================================
def statements(lines, section):
    """Statements of a section as token lists, up to its END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise DefError(f"{section}: statement without ';' before END {section}")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise DefError(f"{section}: no END {section}")


def point(tokens, index, where, units):
    """A point in microns, exactly."""
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"{where}: point expected at '{' '.join(tokens[index:index + 4])}'")
    return Fraction(int(tokens[index + 1]), units), Fraction(int(tokens[index + 2]), units)


def points(tokens, index, where, units):
    found = []
    while index < len(tokens) and tokens[index] == "(":
        found.append(point(tokens, index, where, units))
        index += 4
    return found, index


def parse_pin(tokens, units):
    name = tokens[1]
    where = f"pin {name}"
    pin = {"direction": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{where}: unexpected '{tokens[index]}'")
        key = tokens[index + 1]
        index += 2

        # A pin without PORT keys has one port
        geometry = key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")
        if key == "PORT" or (geometry and port is None):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        if key == "PORT":
            continue

        if key == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif key in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(tokens, index, where, units)
            if len(corners) < 2 or (key == "LAYER" and len(corners) != 2):
                raise DefError(f"{where}: {key} {layer} has {len(corners)} points")
            port["shapes"].append((key, layer, tuple(corners)))
        elif key == "VIA":
            via = tokens[index]
            index += 1
            if tokens[index] == "MASK":
                index += 2
            port["shapes"].append(("VIA", via, (point(tokens, index, where, units),)))
            index += 4
        elif key in ("PLACED", "FIXED", "COVER"):
            port["place"] = (point(tokens, index, where, units), tokens[index + 4])
            index += 5
        else:
            # NET, SPECIAL, USE and the antenna and sensitivity keys hold no geometry
            while index < len(tokens) and tokens[index] != "+":
                index += 1
    for port in pin["ports"]:
        port["shapes"].sort()
    return name, pin


def parse_component(tokens, cells, units):
    name, master = tokens[1], tokens[2]
    if cells.search(master):
        return None
    place = None
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            place = (point(tokens, index + 1, f"macro {name}", units), tokens[index + 5])
    return name, {"master": master, "place": place}


def read_def(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    design = {"name": None, "units": None, "die": None, "pins": None, "macros": None}
    try:
        with opener(path, "rt") as handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    if design["units"] is None:
                        raise DefError("DIEAREA ahead of UNITS")
                    corners, _ = points(words, 1, "DIEAREA", design["units"])
                    if len(corners) < 2:
                        raise DefError("DIEAREA has fewer than two points")
                    design["die"] = corners
                elif words[0] in ("PINS", "COMPONENTS") and len(words) == 3:
                    if design["units"] is None:
                        raise DefError(f"{words[0]} ahead of UNITS")
                    section = words[0]
                    declared = int(words[1])
                    found = {}
                    count = 0
                    for tokens in statements(lines, section):
                        if tokens[0] != "-":
                            raise DefError(f"{section}: statement starts with '{tokens[0]}'")
                        count += 1
                        if section == "PINS":
                            entry = parse_pin(tokens, design["units"])
                        else:
                            entry = parse_component(tokens, cells, design["units"])
                        if entry and entry[0] in found:
                            raise DefError(f"{section}: {entry[0]} appears twice")
                        if entry:
                            found[entry[0]] = entry[1]
                    if count != declared:
                        raise DefError(f"{section}: {count} statements, {declared} declared")
                    design["pins" if section == "PINS" else "macros"] = found
                elif words[:2] == ["END", "DESIGN"]:
                    break
            else:
                raise DefError("no END DESIGN: the file is incomplete")
    except (OSError, EOFError) as error:
        raise DefError(str(error))
    except (IndexError, ValueError) as error:
        raise DefError(f"unreadable statement ({error})")
    for key, what in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"),
                      ("pins", "PINS section"), ("macros", "COMPONENTS section")):
        if design[key] is None:
            raise DefError(f"no {what}")
    if not design["pins"]:
        raise DefError("no pins")
    if not design["macros"]:
        raise DefError("no macros among the components")
    return design


# ===========================================================================
# Comparison
# ===========================================================================
def show_point(xy):
    return f"({float(xy[0]):.3f} {float(xy[1]):.3f})"


def show_place(place):
    if place is None:
        return "unplaced"
    return f"{show_point(place[0])} {place[1]}"


def show_shape(shape):
    kind, layer, corners = shape
    if kind == "LAYER":
        (x1, y1), (x2, y2) = corners
        return (f"{layer} {float(abs(x2 - x1)):.3f} x {float(abs(y2 - y1)):.3f}"
                f" offset {show_point(corners[0])}")
    return f"{kind} {layer} " + " ".join(show_point(xy) for xy in corners)


def show_shapes(shapes, limit=4):
    if not shapes:
        return "none"
    shown = ", ".join(show_shape(shape) for shape in shapes[:limit])
    return shown + (f" and {len(shapes) - limit} more" if len(shapes) > limit else "")


def compare(old, new, labels):
    first, second = labels
    differences = []

    def differ(what, old_text, new_text):
        differences.append(f"{what}: {old_text} in {first}, {new_text} in {second}")

    if old["name"] != new["name"]:
        differ("design", old["name"], new["name"])
    if old["die"] != new["die"]:
        differ("die area", " ".join(map(show_point, old["die"])), " ".join(map(show_point, new["die"])))

    # Pins
    for name in sorted(old["pins"].keys() - new["pins"].keys()):
        differences.append(f"pin {name}: only in {first}")
    for name in sorted(new["pins"].keys() - old["pins"].keys()):
        differences.append(f"pin {name}: only in {second}")
    for name in sorted(old["pins"].keys() & new["pins"].keys()):
        old_pin, new_pin = old["pins"][name], new["pins"][name]
        if old_pin["direction"] != new_pin["direction"]:
            differ(f"pin {name} direction", old_pin["direction"], new_pin["direction"])
        if len(old_pin["ports"]) != len(new_pin["ports"]):
            differ(f"pin {name} ports", len(old_pin["ports"]), len(new_pin["ports"]))
            continue
        several = len(old_pin["ports"]) > 1
        for number, (old_port, new_port) in enumerate(zip(old_pin["ports"], new_pin["ports"])):
            label = f"pin {name}" + (f" port {number}" if several else "")
            if old_port["place"] != new_port["place"]:
                differ(f"{label} placed at", show_place(old_port["place"]), show_place(new_port["place"]))
            if old_port["shapes"] != new_port["shapes"]:
                old_only = list((Counter(old_port["shapes"]) - Counter(new_port["shapes"])).elements())
                new_only = list((Counter(new_port["shapes"]) - Counter(old_port["shapes"])).elements())
                differences.append(f"{label} shapes: {show_shapes(sorted(old_only))} only in {first}, "
                                   f"{show_shapes(sorted(new_only))} only in {second}")

    # Macros
    for name in sorted(old["macros"].keys() - new["macros"].keys()):
        differences.append(f"macro {name}: only in {first}")
    for name in sorted(new["macros"].keys() - old["macros"].keys()):
        differences.append(f"macro {name}: only in {second}")
    for name in sorted(old["macros"].keys() & new["macros"].keys()):
        old_macro, new_macro = old["macros"][name], new["macros"][name]
        if old_macro["master"] != new_macro["master"]:
            differ(f"macro {name} master", old_macro["master"], new_macro["master"])
        if old_macro["place"] != new_macro["place"]:
            differ(f"macro {name} at", show_place(old_macro["place"]), show_place(new_macro["place"]))
    return differences


# ===========================================================================
# Command line
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first", help="DEF of the base revision")
    parser.add_argument("second", help="DEF of the final revision")
    parser.add_argument("--labels", nargs=2, default=["base", "final"], metavar=("FIRST", "SECOND"))
    parser.add_argument("--level", default="", help="name printed with the verdict")
    parser.add_argument("--cells", default=STANDARD_CELLS,
                        help="pattern of standard-cell masters; every other component is a macro")
    args = parser.parse_args()
    prefix = f"def_compare{' ' + args.level if args.level else ''}"

    designs = []
    for label, path in zip(args.labels, (args.first, args.second)):
        try:
            design = read_def(path, re.compile(args.cells))
        except DefError as error:
            print(f"{prefix}: ERROR {label} {path}: {error}")
            return 2
        masters = Counter(macro["master"] for macro in design["macros"].values())
        print(f"{prefix}: {label} {path}: {len(design['pins'])} pins, {len(design['macros'])} macros ("
              + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())) + ")")
        designs.append(design)

    differences = compare(designs[0], designs[1], args.labels)
    for text in differences:
        print(f"{prefix}: {text}")
    if differences:
        print(f"{prefix}: FAIL, {len(differences)} difference{'' if len(differences) == 1 else 's'}")
        return 1
    print(f"{prefix}: PASS, die area, {len(designs[0]['pins'])} pins and "
          f"{len(designs[0]['macros'])} macros identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
