#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# manifest.py : table of a hand-off folder's files
# ---------------------------------------------------------------------------
"""Write MANIFEST.txt into a hand-off folder: each file, its contents, its source and the build that made it."""

import argparse
import datetime
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from stamp import GROUPS, digest  # noqa: E402

# Contents by file name, with {level} for the level's name
CONTENTS = [
    (r"{level}\.gds", "layout (GDS) with every cell and macro merged"),
    (r"{level}\.lef", "abstract (LEF) with the occupied layers bloated"),
    (r"{level}_(slow|typical|fast)\.lib", "Liberty timing model, {0} corner, routed database with its SPEF"),
    (r"{level}\.v", "final netlist (Verilog) with scan chains"),
    (r"{level}\.spef", "parasitics extracted by OpenRCX, for every corner"),
    (r"{level}_func\.sdc", "constraints of the functional mode"),
    (r"{level}_shift\.sdc", "constraints of the scan shift mode"),
    (r"{level}_views\.sdc", "functional constraints without set_driving_cell, as the Liberty views read them"),
]


def fail(text):
    sys.exit(f"manifest: {text}")


def git(*args):
    result = subprocess.run(["git", "-C", ROOT, *args], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def contents(name, level):
    for pattern, text in CONTENTS:
        match = re.fullmatch(pattern.format(level=re.escape(level)), name)
        if match:
            return text.format(*match.groups())
    fail(f"no description for {name}")


def made_by(source, commit):
    """The build folder and date of a build product, or the commit of a checked-in file."""
    path = os.path.join(ROOT, source)
    if not os.path.isfile(path):
        fail(f"source {source} is missing")
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(ROOT))
    if relative.startswith("..") or not git("ls-files", relative):
        stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path))
        return f"{os.path.dirname(os.path.relpath(path, ROOT))}, {stamp:%Y-%m-%d %H:%M}"
    changed = git("status", "--porcelain", relative)
    return f"commit {commit}" + (" with local changes" if changed else "")


def layout_stamp(work, level, revision):
    """Whether the level's layout was built from the sources of this checkout."""
    stamp = os.path.join(work, "stamps", f"{level}.{revision}.layout")
    if not os.path.isfile(stamp):
        return "its layout stamp was never recorded, so its sources are unknown"
    patterns = dict((name, files) for name, files, _ in GROUPS)["layout"]
    with open(stamp) as handle:
        recorded = handle.read().strip()
    if recorded == digest(level, patterns):
        return "its layout stamp matches the sources of this checkout"
    return "its layout stamp differs from the sources of this checkout"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--work", required=True, help="ORFS WORK_HOME of the level's build")
    parser.add_argument("--from", dest="sources", nargs="+", required=True, metavar="FILE=SOURCE",
                        help="source of each file, several joined by +")
    args = parser.parse_args()

    sources = {}
    for entry in args.sources:
        name, paths = entry.split("=", 1)
        sources[name] = "+".join(os.path.relpath(path, ROOT) if os.path.isabs(path) else path
                                 for path in paths.split("+"))
    files = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST.txt")
    for name in sorted(set(sources) - set(files)):
        fail(f"{name} is not in {args.folder}")
    for name in sorted(set(files) - set(sources)):
        fail(f"{name} has no source")

    commit = git("rev-parse", "--short", "HEAD")
    rows = [("File", "Contents", "Made from", "Build")]
    for name in files:
        for number, source in enumerate(sources[name].split("+")):
            if number == 0:
                rows.append((name, contents(name, args.level), source, made_by(source, commit)))
            else:
                rows.append(("", "", source, made_by(source, commit)))

    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    lines = [f"{args.level}, {args.revision} revision: hand-off views",
             "",
             f"Written {datetime.datetime.now():%Y-%m-%d %H:%M} from checkout {commit}"
             f"{' with local changes' if git('status', '--porcelain') else ''}; "
             f"{layout_stamp(args.work, args.level, args.revision)}.",
             ""]
    if len([name for name in files if name.endswith(".spef")]) == 1:
        lines += ["Only one SPEF is extracted. The kit has a single OpenRCX deck, so the slow, typical",
                  "and fast corners all read the same parasitics.", ""]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        if row is rows[0]:
            lines.append("  ".join("-" * width for width in widths))
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines) + "\n")
    print(f"manifest: {len(files)} files in {os.path.join(args.folder, 'MANIFEST.txt')}")


if __name__ == "__main__":
    main()
