#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# floorplan_picture.py : floorplan picture of the routed tile
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

LANES = 4
SRAMS = 26

UNITS = ["u_router", "u_merge", "u_join", "u_credit", "u_egress", "u_regfile", "u_counters"]
PHYSICAL = ("DECAP", "FILLER", "TAPCELL")

# Colours
WHITE = (255, 255, 255)
COLOURS = {
    "u_router":   (0x44, 0x77, 0xaa),
    "u_merge":    (0x22, 0x88, 0x33),
    "u_join":     (0xaa, 0x33, 0x77),
    "u_credit":   (0x33, 0xbb, 0xee),
    "u_egress":   (0xcc, 0xbb, 0x44),
    "u_regfile":  (0xee, 0x77, 0x33),
    "u_counters": (0x00, 0x99, 0x88),
    "buffers":    (0x88, 0x88, 0x88),
    "lane":       (0xbb, 0xaa, 0x99),
}
SRAM_FILL = (0xc0, 0x10, 0x20)
SRAM_EDGE = (0x60, 0x00, 0x08)
LANE_EDGE = (0x20, 0x20, 0x20)
STRAP = (0x90, 0xa0, 0xb0)
TEXT = (0x20, 0x20, 0x20)

LEGEND = [
    [("SRAM", SRAM_FILL), ("lane outline", LANE_EDGE), ("lane cells", COLOURS["lane"]),
     ("top buffers and clock tree", COLOURS["buffers"]), ("supply straps M5 to M9", STRAP)],
    [("u_router", COLOURS["u_router"]), ("u_merge", COLOURS["u_merge"]), ("u_join", COLOURS["u_join"]),
     ("u_credit", COLOURS["u_credit"]), ("u_egress", COLOURS["u_egress"]), ("u_regfile", COLOURS["u_regfile"]),
     ("u_counters", COLOURS["u_counters"])],
]

# DEF orientation as a KLayout rotation and mirror code
ORIENTATIONS = {
    "N": db.Trans.R0, "S": db.Trans.R180, "W": db.Trans.R90, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135,
}
ORIENTATION_NAMES = {
    "N": "R0", "S": "R180", "W": "R90", "E": "R270",
    "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90",
}


def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    sizes, classes = {}, {}
    files = []
    for path in map(pathlib.Path, paths):
        files += sorted(path.glob("*.lef")) if path.is_dir() else [path]
    for path in files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes, classes


COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
STRIPE = re.compile(r"\s*(?:\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def read_def(path, straps=()):
    design, units, die = None, 1000, None
    components, stripes = [], []
    section = None
    with open(path) as handle:
        for line in handle:
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x), int(y), orientation))
                elif line.startswith("END COMPONENTS"):
                    section = None
                    if not straps:
                        break
            elif section == "SPECIALNETS":
                match = STRIPE.match(line)
                if match and match.group(1) in straps and int(match.group(2)) > 0:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.append((int(width), int(x1), int(y1), int(x2), int(y2)))
                elif line.startswith("END SPECIALNETS"):
                    break
            elif line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = db.Box(*numbers[:4])
            elif line.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif line.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
    return design, units, die, components, stripes


def placed_box(master_size, units, x, y, orientation):
    width, height = (round(size * units) for size in master_size)
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def placement(master_size, units, x, y, orientation):
    rotation = ORIENTATIONS[orientation]
    outline = rotation * db.Box(0, 0, round(master_size[0] * units), round(master_size[1] * units))
    return db.Trans(db.Vector(x - outline.left, y - outline.bottom)) * rotation


# ===========================================================================
# Raster
# ===========================================================================
class Canvas:
    def __init__(self, die, step, margin, legend_height):
        self.die, self.step, self.margin = die, step, margin
        self.width = die.width() // step + 2 * margin.x
        self.map_height = die.height() // step + 2 * margin.y
        self.height = self.map_height + legend_height
        self.origin = db.Point(die.left - margin.x * step, die.bottom - margin.y * step)
        self.image = numpy.full((self.height, self.width, 3), 255.0)

    def pixel(self, point):
        return (round((point.x - self.die.left) / self.step + self.margin.x),
                round((self.die.top - point.y) / self.step + self.margin.y))

    def coverage(self, region):
        areas = region.rasterize(self.origin, db.Vector(self.step, self.step), self.width, self.map_height)
        return numpy.array(areas)[::-1] / self.step ** 2

    def paint(self, alpha, colour, top=0):
        alpha = alpha[:, :, None]
        rows = slice(top, top + alpha.shape[0])
        self.image[rows] = self.image[rows] * (1 - alpha) + numpy.array(colour) * alpha

    def frame(self, boxes, pixels, colour):
        inner = db.Region([box.enlarged(-pixels * self.step, -pixels * self.step) for box in boxes])
        self.paint(self.coverage(db.Region(boxes) - inner), colour)

    def write(self, path):
        pixels = numpy.clip(numpy.round(self.image), 0, 255).astype(numpy.uint8)

        # Each row is stored as its difference from the row above (filter 2)
        above = numpy.vstack([numpy.zeros_like(pixels[:1]), pixels[:-1]])
        rows = b"".join(b"\x02" + row.tobytes() for row in pixels - above)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def smooth(array, radius):
    for axis in (0, 1):
        padded = numpy.concatenate([numpy.zeros_like(numpy.take(array, [0], axis)), array], axis)
        total = numpy.cumsum(padded, axis)
        size = array.shape[axis]
        upper = numpy.take(total, numpy.minimum(numpy.arange(size) + radius + 1, size), axis)
        lower = numpy.take(total, numpy.maximum(numpy.arange(size) - radius, 0), axis)
        array = (upper - lower) / (2 * radius + 1)
    return array


def text(canvas, string, left, baseline, size, colour, halo=0):
    # KLayout's built-in font has capitals only, so every label comes out in
    # capitals. Glyphs are drawn at 100 database units a pixel.
    region = db.TextGenerator.default_generator().text(string, 0.01, size / 0.8)
    region.move(left * 100, 0)
    top = baseline - size - 2
    rows = size + 2 * halo + 4
    origin = db.Point(-halo * 100, -(halo + 2) * 100)
    if halo:
        shadow = numpy.array(region.sized(halo * 100).rasterize(
            origin, db.Vector(100, 100), canvas.width + halo, rows))[::-1] / 1e4
        canvas.paint(numpy.clip(shadow[:, halo:] * 0.85, 0, 1), WHITE, top - halo)
    glyphs = numpy.array(region.rasterize(origin, db.Vector(100, 100), canvas.width + halo, rows))[::-1] / 1e4
    canvas.paint(numpy.clip(glyphs[:, halo:], 0, 1), colour, top - halo)


def text_width(string, size):
    return db.TextGenerator.default_generator().text(string, 0.01, size / 0.8).bbox().width() / 100


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of the routed tile")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders of them")
    parser.add_argument("--title", default="")
    parser.add_argument("--straps", default="M5,M6,M7,M8,M9")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Inputs
    for path in [arguments.tile_def, arguments.lane_def] + arguments.lef:
        if not pathlib.Path(path).exists():
            fail(f"missing input {path}")
    sizes, classes = read_lefs(arguments.lef)
    straps = set(arguments.straps.split(","))
    tile_design, units, die, tile_components, stripes = read_def(arguments.tile_def, straps)
    lane_design, lane_units, lane_die, lane_components, _ = read_def(arguments.lane_def)
    if die is None or lane_die is None:
        fail("no DIEAREA in a DEF")
    if lane_units != units:
        fail(f"DEF units differ: tile {units}, lane {lane_units}")
    if lane_design not in sizes:
        fail(f"no LEF abstract of {lane_design}")
    missing = {master for _, master, *_ in tile_components + lane_components if master not in sizes}
    if missing:
        fail(f"no LEF size of {len(missing)} masters, e.g. {sorted(missing)[0]}")

    # Tile instances by kind
    lanes, srams, strap_boxes = [], [], []
    cells = {kind: db.Region() for kind in COLOURS}
    for name, master, x, y, orientation in tile_components:
        if master == lane_design:
            lanes.append((name, placement(sizes[master], units, x, y, orientation), orientation))
        elif classes.get(master) == "BLOCK":
            srams.append(placed_box(sizes[master], units, x, y, orientation))
        elif not master.startswith(PHYSICAL):
            unit = name.split("/")[0]
            kind = unit if unit in UNITS else "buffers"
            cells[kind].insert(placed_box(sizes[master], units, x, y, orientation))
    for width, x1, y1, x2, y2 in stripes:
        box = db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        strap_boxes.append(box.enlarged(width // 2, width // 2))

    # Lane contents, moved to each lane instance
    lane_cells = db.Region()
    lane_srams = []
    for name, master, x, y, orientation in lane_components:
        if classes.get(master) == "BLOCK":
            lane_srams.append(placed_box(sizes[master], units, x, y, orientation))
        elif not master.startswith(PHYSICAL):
            lane_cells.insert(placed_box(sizes[master], units, x, y, orientation))
    lane_outline = db.Box(0, 0, round(sizes[lane_design][0] * units), round(sizes[lane_design][1] * units))
    outlines = []
    for name, transform, orientation in lanes:
        outlines.append(transform * lane_outline)
        cells["lane"] += lane_cells.transformed(transform)
        srams += [transform * box for box in lane_srams]

    # Counts
    total = len(srams)
    print(f"floorplan_picture: {len(lanes)} lane instances of {lane_design}, "
          f"{total} SRAMs ({total - len(lanes) * len(lane_srams)} top, {len(lane_srams)} a lane)")
    if len(lanes) != LANES:
        fail(f"{len(lanes)} instances of {lane_design} in {arguments.tile_def}, expected {LANES}")
    if total != SRAMS:
        fail(f"{total} SRAMs, expected {SRAMS}")

    # Cells, mixed by area over each pixel
    step = max(1, round(die.width() / (arguments.width - 20)))
    canvas = Canvas(die, step, db.Vector(10, 24), 78)
    colour_sum = numpy.zeros((canvas.map_height, canvas.width, 3))
    density = numpy.zeros((canvas.map_height, canvas.width))
    for kind, region in cells.items():
        share = canvas.coverage(region)
        density += share
        colour_sum += share[:, :, None] * numpy.array(COLOURS[kind])
    # Rows of cells are a few pixels high, so the shares are averaged over
    # a 5 x 5 pixel window to keep the picture from speckling
    density = smooth(density, 2)
    colour_sum = smooth(colour_sum, 2)
    mixed = colour_sum / numpy.maximum(density, 1e-9)[:, :, None]
    # Shades are rounded to a few levels, which halves the size of the PNG
    alpha = numpy.round(numpy.clip(density / 0.6, 0, 1) * 8) / 8 * 0.9
    mixed = numpy.round(mixed / 8) * 8
    canvas.image[:canvas.map_height] = canvas.image[:canvas.map_height] * (1 - alpha[:, :, None]) \
        + mixed * alpha[:, :, None]

    # Straps, macros and outlines
    canvas.paint(canvas.coverage(db.Region(strap_boxes)) * 0.2, STRAP)
    canvas.paint(canvas.coverage(db.Region(srams)), SRAM_FILL)
    canvas.frame(srams, 1, SRAM_EDGE)
    canvas.frame(outlines, 2, LANE_EDGE)
    canvas.frame([die], 1, TEXT)

    # Lane names outside the die, spine and channel widths inside them
    for (name, _, orientation), outline in zip(lanes, outlines):
        label = f"{name} ({ORIENTATION_NAMES[orientation]})"
        north = outline.center().y > die.center().y
        x, y = canvas.pixel(db.Point(outline.center().x, die.top if north else die.bottom))
        text(canvas, label, round(x - text_width(label, 14) / 2), y - 6 if north else y + 20, 14, TEXT)
    west = [box for box in outlines if box.center().x < die.center().x]
    east = [box for box in outlines if box.center().x > die.center().x]
    if west and east:
        spine = db.Box(max(box.right for box in west), die.bottom, min(box.left for box in east), die.top)
        label = f"spine {spine.width() / units:.2f} um"
        x, y = canvas.pixel(db.Point(spine.center().x, die.top))
        text(canvas, label, round(x - text_width(label, 14) / 2), y - 6, 14, TEXT)
    for column in (west, east):
        column.sort(key=lambda box: box.bottom)
        for lower, upper in zip(column, column[1:]):
            label = f"channel {(upper.bottom - lower.top) / units:.3f} um"
            x, y = canvas.pixel(db.Point(lower.center().x, (lower.top + upper.bottom) // 2))
            text(canvas, label, round(x - text_width(label, 12) / 2), y + 6, 12, TEXT, halo=3)

    # Legend
    row = canvas.map_height + 10
    for entries in LEGEND:
        left = 10
        for label, colour in entries:
            canvas.image[row:row + 12, left:left + 12] = colour
            text(canvas, label, left + 18, row + 12, 12, TEXT)
            left += round(18 + text_width(label, 12) + 20)
        row += 22
    if arguments.title:
        text(canvas, arguments.title, 10, row + 12, 12, TEXT)

    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    canvas.write(arguments.out)
    print(f"floorplan_picture: wrote {arguments.out} ({canvas.width} x {canvas.height})")


if __name__ == "__main__":
    main()
