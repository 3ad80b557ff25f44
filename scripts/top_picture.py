#!/usr/bin/env python3
# ============================================================================
# top_picture.py
# Routed top drawn lying down, with labeled tiles and memories
# ============================================================================

import argparse
import math
import re
import struct
import subprocess
import sys
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

LEVEL        = "bpe_top"
WIDTH_PX     = 1900
SIDE_PX      = 24
NOTE_PX      = 32
TIER_PX      = 36
LEGEND_PX    = 50
SMOOTH_PX    = 3
MARK_PX      = 3
LEGEND_GAP   = 28
OVERSAMPLING = 3
FONT         = 4

# memory roles by instance name
ROLES = ((r"g_saved\[(\d+)\]",   "saved {}"),
         (r"g_weight\[(\d+)\]",  "weight {}"),
         (r"u_statistics_sram",  "statistics"))

# spare cells of either level
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+)$")

# LEF classes that hold no logic
PHYSICAL_ONLY = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}

# colours
WHITE        = (255, 255, 255)
DIE          = (238, 238, 238)
ROWS         = (218, 232, 188)
CELLS        = (34, 118, 58)
TILE         = (234, 228, 244)
TILE_CELLS   = (150, 128, 196)
MEMORY       = (128, 158, 206)
SPARES       = (236, 92, 0)
WIRES        = (40, 40, 40)
DIE_LINE     = (70, 70, 70)
TILE_LINE    = (64, 38, 120)
MEMORY_LINE  = (26, 52, 100)
TEXT         = (30, 30, 30)

# density at which a ramp reaches its full colour, and the darkest shade of the wires
CELLS_FULL   = 0.75
TILE_FULL    = 0.95
WIRE_SHADE   = 0.4


def fail(message):
    print(f"FAIL top_picture: {message}")
    sys.exit(1)


# ============================================================================
# Views: settings of the kit and the level, LEF sizes and classes
# ============================================================================

def read_settings(level):
    names = ("lef_dir", "cell_lefs", "level_memories", "level_blocks")
    script = f"source flow/kit.tcl\nsource flow/{level}.tcl\n"
    script += "".join(f"puts [concat {name} ${name}]\n" for name in names)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"the settings of {level} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words:
            settings[words[0]] = words[1:]
    missing = [name for name in names if not settings.get(name)]
    if missing:
        fail(f"the settings of {level} lack {', '.join(missing)}")
    return settings


def read_lefs(paths):
    sizes, classes, sites = {}, {}, {}
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for found in re.finditer(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(3))
            if not size:
                continue
            dimensions = (float(size.group(1)), float(size.group(2)))
            if found.group(1) == "SITE":
                sites[found.group(2)] = dimensions
            else:
                kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", found.group(3))
                sizes[found.group(2)] = dimensions
                classes[found.group(2)] = kind.group(1) if kind else ""
    return sizes, classes, sites


# ============================================================================
# DEF: die, rows, placed components and routed wires
# ============================================================================

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


# Components whose master is in skip are left out, since the fill cells of a routed top
# number more than a million.
def read_def(path, skip, with_wires):
    layout = {"units": None, "die": None, "rows": [], "components": [], "segments": []}
    section = None
    statement = ""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    layout["die"] = (min(x for x, _ in points), min(y for _, y in points),
                                     max(x for x, _ in points), max(y for _, y in points))
                elif words[0] == "ROW" and len(words) >= 13:
                    layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                           int(words[9]), int(words[11]), int(words[12])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                elif words[0] == "NETS" and with_wires:
                    section = "NETS"
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue

            if words[0] == "END" and words[1:2] == [section]:
                if section == "COMPONENTS" and not with_wires:
                    break
                section = None
            elif section == "NETS":
                read_wire(line, layout)
            elif statement or words[0] == "-":
                statement += line
                if words[-1].endswith(";"):
                    read_component(statement, skip, layout)
                    statement = ""

    for key, name in (("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if layout[key] is None:
            fail(f"{path} has no {name}")
    return layout


def read_component(statement, skip, layout):
    words = statement.split()
    if len(words) < 3 or words[2] in skip:
        return
    placed = PLACEMENT.search(statement)
    if placed:
        layout["components"].append((words[1].replace("\\", ""), words[2], int(placed.group(1)),
                                     int(placed.group(2)), placed.group(3)))


# Each point after the layer continues the path from the previous one, and * repeats its
# coordinate. A RECT patch or a lone via adds no length.
def read_wire(line, layout):
    found = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+\S+(.*)", line)
    if not found:
        return
    previous = None
    for x, y in POINT.findall(found.group(1).split("RECT")[0]):
        if previous is None:
            point = (int(x), int(y))
        else:
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if point != previous:
                layout["segments"].append((previous[0], previous[1], point[0], point[1]))
        previous = point


# DEF orientations as turns and mirrors about the origin
ORIENTS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
           "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


def orient_trans(orient):
    if orient not in ORIENTS:
        fail(f"unknown orientation {orient}")
    return ORIENTS[orient]


def placed_box(x, y, orient, width, height):
    """Outline of a master of the given size placed at (x, y), its lower left corner."""
    turned = db.Box(0, 0, width, height).transformed(orient_trans(orient))
    return db.Box(x, y, x + turned.width(), y + turned.height())


# ============================================================================
# Maps of the die, one value per pixel
# ============================================================================

# The column is turned a quarter turn anticlockwise, so north lies at the left and the west
# edge, with the memories, at the bottom. Map coordinates are pixels from the die's lower left
# corner, y upwards.
class Frame:
    def __init__(self, die, units, width_px):
        self.units = units
        self.left, self.bottom, self.right, self.top = (value / units for value in die)
        self.scale = (width_px - 2 * SIDE_PX) / (self.top - self.bottom)
        self.columns = math.ceil((self.top - self.bottom) * self.scale)
        self.rows = math.ceil((self.right - self.left) * self.scale)

    def box(self, box):
        """A box in database units, on the map."""
        x0, y0, x1, y1 = (value / self.units for value in (box.left, box.bottom, box.right, box.top))
        return ((self.top - y1) * self.scale, (x0 - self.left) * self.scale,
                (self.top - y0) * self.scale, (x1 - self.left) * self.scale)

    def grid(self):
        return [[0.0] * self.columns for _ in range(self.rows)]


# Adds the area that a box shares with each pixel.
def deposit(grid, u0, v0, u1, v1):
    rows, columns = len(grid), len(grid[0])
    for row in range(max(0, math.floor(v0)), min(rows, math.ceil(v1))):
        height = min(v1, row + 1) - max(v0, row)
        line = grid[row]
        for column in range(max(0, math.floor(u0)), min(columns, math.ceil(u1))):
            line[column] += height * (min(u1, column + 1) - max(u0, column))


def smooth(values, size):
    padded = np.pad(values, size // 2, mode="edge")
    total = np.zeros_like(values)
    for row in range(size):
        for column in range(size):
            total += padded[row:row + values.shape[0], column:column + values.shape[1]]
    return total / (size * size)


# A spare cell is narrower than a pixel, so its box is widened about its centre to at least
# MARK_PX on each side before its pixels are set.
def mark(cover, u0, v0, u1, v1):
    widen_u = max(0.0, MARK_PX - (u1 - u0)) / 2
    widen_v = max(0.0, MARK_PX - (v1 - v0)) / 2
    rows, columns = cover.shape
    cover[max(0, round(v0 - widen_v)):min(rows, round(v1 + widen_v)),
          max(0, round(u0 - widen_u)):min(columns, round(u1 + widen_u))] = True


def mix(picture, colour, weight):
    weight = np.clip(weight, 0.0, 1.0)[..., None]
    return picture * (1.0 - weight) + np.array(colour, dtype=float) * weight


# Rows, the top's own cells, the tiles with their cells, the memories, the signal wires and
# the spare cells of both levels
def draw_die(frame, top, tile, sizes, sites, memories, blocks):
    units, tile_units = top["units"], tile["units"]
    row_area, cell_area, tile_cover, tile_cells, memory_cover, wire_length = (frame.grid() for _ in range(6))
    spare_cover = np.zeros((frame.rows, frame.columns), dtype=bool)

    for site, x, y, count, _, step, _ in top["rows"]:
        if site not in sites:
            fail(f"site {site} of the rows is in no LEF")
        width = (count - 1) * step + round(sites[site][0] * units)
        deposit(row_area, *frame.box(db.Box(x, y, x + width, y + round(sites[site][1] * units))))

    tiles, placed_memories, logic_cells, top_spares = [], [], 0, 0
    for name, master, x, y, orient in top["components"]:
        if master in blocks:
            tiles.append((name, x, y, orient))
            continue
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF")
        box = placed_box(x, y, orient, *(round(value * units) for value in sizes[master]))
        if master in memories:
            placed_memories.append((name, box))
            deposit(memory_cover, *frame.box(box))
        else:
            deposit(cell_area, *frame.box(box))
            logic_cells += 1
        if SPARE.match(name):
            mark(spare_cover, *frame.box(box))
            top_spares += 1

    # The tile's cells are scaled to the top's database units and placed in each tile.
    tile_size = [(tile["die"][2 + axis] - tile["die"][axis]) * units // tile_units for axis in (0, 1)]
    cells, tile_spares = [], []
    for name, master, x, y, orient in tile["components"]:
        if master not in sizes:
            fail(f"master {master} of the tile is in no LEF")
        box = placed_box(x, y, orient, *(round(value * tile_units) for value in sizes[master]))
        cells.append(db.Box(box.left * units // tile_units, box.bottom * units // tile_units,
                            box.right * units // tile_units, box.top * units // tile_units))
        if SPARE.match(name):
            tile_spares.append(cells[-1])
    tile_boxes = []
    for name, x, y, orient in tiles:
        box = placed_box(x, y, orient, *tile_size)
        tile_boxes.append((name, box))
        deposit(tile_cover, *frame.box(box))
        turned = db.Box(0, 0, *tile_size).transformed(orient_trans(orient))
        place = db.Trans(box.left - turned.left, box.bottom - turned.bottom) * orient_trans(orient)
        for cell in cells:
            deposit(tile_cells, *frame.box(cell.transformed(place)))
        for cell in tile_spares:
            mark(spare_cover, *frame.box(cell.transformed(place)))

    # Each wire is drawn one pixel wide.
    half = round(0.5 / frame.scale * units)
    for x0, y0, x1, y1 in top["segments"]:
        deposit(wire_length, *frame.box(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                               max(x0, x1) + half, max(y0, y1) + half)))

    if not top["rows"] or not tiles or not placed_memories or not logic_cells or not cells or not top["segments"]:
        fail(f"the top holds {len(top['rows'])} rows, {len(tiles)} tiles, {len(placed_memories)} memories, "
             f"{logic_cells} cells and {len(top['segments'])} wire segments, the tile {len(cells)} cells")

    row_area, cell_area, tile_cover, tile_cells, memory_cover, wire_length = (
        np.array(values) for values in (row_area, cell_area, tile_cover, tile_cells, memory_cover, wire_length))
    wires = smooth(wire_length, SMOOTH_PX)
    die = np.empty((frame.rows, frame.columns, 3))
    die[:] = DIE
    die = mix(die, ROWS, row_area)
    die = mix(die, CELLS, smooth(cell_area, SMOOTH_PX) / CELLS_FULL)
    die = mix(die, TILE, tile_cover)
    die = mix(die, TILE_CELLS, smooth(tile_cells, SMOOTH_PX) / TILE_FULL * tile_cover)
    die = mix(die, MEMORY, memory_cover)
    die = mix(die, WIRES, WIRE_SHADE * wires / np.percentile(wires[wires > 0], 98))
    die[spare_cover] = SPARES
    counts = {"cells": logic_cells, "segments": len(top["segments"]), "top spares": top_spares,
              "tile spares": len(tile_spares), "spares": top_spares + len(tile_spares) * len(tiles)}
    return die, tile_boxes, placed_memories, counts


# ============================================================================
# Text, drawn by KLayout's own fixed-width font and laid over the picture
# ============================================================================

class Text:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.groups = {}

    def add(self, text, x, y, colour=TEXT, align="center"):
        self.groups.setdefault(colour, []).append((text, x, y, align))

    @staticmethod
    def coverage(labels, width, height):
        """Ink of some labels, 0 to 1 per pixel, top row first."""
        layout = db.Layout()
        cell = layout.create_cell("TEXT")
        layer = layout.layer(1, 0)
        aligns = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
        for text, x, y, align in labels:
            shape = db.DText(text, db.DTrans(db.DVector(x, y)))
            shape.halign = aligns[align]
            shape.valign = db.VAlign.VAlignCenter
            cell.shapes(layer).insert(shape)
        view = lay.LayoutView()
        view.show_layout(layout, False)
        view.add_missing_layers()
        view.max_hier()
        # Lazy rendering leaves texts out of an image drawn at once, so it is switched off.
        for name, value in (("background-color", "#ffffff"), ("text-color", "#000000"),
                            ("grid-visible", "false"), ("grid-show-ruler", "false"),
                            ("text-lazy-rendering", "false"), ("default-font-size", str(FONT))):
            view.set_config(name, value)
        pixels = view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, db.DBox(0, 0, width, height))
        values = np.array([[pixels.pixel(column, row) & 0xff for column in range(width)] for row in range(height)],
                          dtype=float)
        return 1.0 - values / 255.0

    @classmethod
    def advance(cls):
        """Advance of one character, in pixels."""
        ink = []
        for count in (1, 11):
            covered = cls.coverage([("M" * count, 10, 30, "left")], 400, 60)
            columns = np.nonzero(covered.max(axis=0) > 0.5)[0]
            if columns.size == 0:
                fail("the font draws no text")
            ink.append(columns[-1] - columns[0])
        return (ink[1] - ink[0]) / 10.0

    def draw(self, picture):
        for colour, labels in self.groups.items():
            picture = mix(picture, colour, self.coverage(labels, self.width, self.height)[::-1])
        return picture


# ============================================================================
# Picture
# ============================================================================

def memory_role(name):
    for pattern, role in ROLES:
        found = re.search(pattern, name)
        if found:
            return role.format(*found.groups())
    fail(f"memory {name} has no role in the picture")


def fill(picture, u0, v0, u1, v1, colour):
    picture[int(round(v0)):int(round(v1)), int(round(u0)):int(round(u1))] = colour


def outline(picture, u0, v0, u1, v1, colour, width):
    u0, v0, u1, v1 = (int(round(value)) for value in (u0, v0, u1, v1))
    for edge in ((u0, v0, u1, v0 + width), (u0, v1 - width, u1, v1), (u0, v0, u0 + width, v1), (u1 - width, v0, u1, v1)):
        fill(picture, *edge, colour)


def ramp(picture, u0, v0, u1, v1, low, high):
    u0, u1 = int(round(u0)), int(round(u1))
    for column, weight in zip(range(u0, u1), np.linspace(0.0, 1.0, u1 - u0)):
        fill(picture, column, v0, column + 1, v1, np.array(low) * (1.0 - weight) + np.array(high) * weight)


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, picture):
    height, width = picture.shape[:2]
    pixels = np.clip(np.rint(picture[::-1]), 0, 255).astype(np.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = b"Comment\x00generated by scripts/top_picture.py from the routed top's DEF"
    data = b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header) + png_chunk(b"tEXt", note) \
           + png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b"")
    try:
        with open(path, "wb") as stream:
            stream.write(data)
    except OSError as error:
        fail(f"cannot write {path}: {error}")


# From the bottom: the legend, two rows of memory labels, the die and a row of notes.
def compose(frame, die, tile_boxes, placed_memories, width):
    bottom = LEGEND_PX + 2 * TIER_PX
    height = bottom + frame.rows + NOTE_PX
    picture = np.empty((height, width, 3))
    picture[:] = WHITE
    picture[bottom:bottom + frame.rows, SIDE_PX:SIDE_PX + frame.columns] = die
    outline(picture, SIDE_PX - 1, bottom - 1, SIDE_PX + frame.columns + 1, bottom + frame.rows + 1, DIE_LINE, 1)
    text = Text(width, height)
    advance = Text.advance()

    def on_picture(box):
        u0, v0, u1, v1 = frame.box(box)
        return u0 + SIDE_PX, v0 + bottom, u1 + SIDE_PX, v1 + bottom

    # Tiles, named on two lines
    for name, box in tile_boxes:
        u0, v0, u1, v1 = on_picture(box)
        outline(picture, u0, v0, u1, v1, TILE_LINE, 2)
        first, dot, second = name.partition(".")
        text.add(first, (u0 + u1) / 2, (v0 + v1) / 2 + 13, TILE_LINE)
        text.add(dot + second, (u0 + u1) / 2, (v0 + v1) / 2 - 13, TILE_LINE)

    # Memory labels stand below the die, each in the nearer row where it fits.
    tiers = [[], []]
    for name, box in sorted(placed_memories, key=lambda item: on_picture(item[1])[0]):
        u0, v0, u1, v1 = on_picture(box)
        outline(picture, u0, v0, u1, v1, MEMORY_LINE, 1)
        role = memory_role(name)
        centre, reach = (u0 + u1) / 2, advance * len(role) / 2 + 10
        for tier, placed in enumerate(tiers):
            if all(abs(centre - other) > reach + other_reach for other, other_reach in placed):
                placed.append((centre, reach))
                break
        else:
            fail(f"no room below the die for the label of {name}")
        label_y = bottom - TIER_PX * tier - TIER_PX / 2 - 2
        fill(picture, centre - 1, label_y + 12, centre + 1, v0, MEMORY_LINE)
        text.add(role, centre, label_y, MEMORY_LINE)

    # Notes of the turned column
    note_y = bottom + frame.rows + NOTE_PX / 2
    text.add("north", SIDE_PX, note_y, TEXT, "left")
    text.add("east edge", width / 2, note_y, TEXT)
    text.add("south", SIDE_PX + frame.columns, note_y, TEXT, "right")

    # Legend, with a bar of 100 um
    y, x = LEGEND_PX / 2, SIDE_PX
    low, high = y - 9, y + 9
    swatches = (
        ("tile and its cells", lambda u: (ramp(picture, u, low, u + 44, high, TILE, TILE_CELLS),
                                          outline(picture, u, low, u + 44, high, TILE_LINE, 2))),
        ("memory",             lambda u: (fill(picture, u, low, u + 44, high, MEMORY),
                                          outline(picture, u, low, u + 44, high, MEMORY_LINE, 1))),
        ("top-level cells",    lambda u: ramp(picture, u, low, u + 44, high, ROWS, CELLS)),
        ("top-level wires",    lambda u: ramp(picture, u, low, u + 44, high, DIE,
                                              np.array(DIE) * (1 - WIRE_SHADE) + np.array(WIRES) * WIRE_SHADE)),
        ("spare cells",        lambda u: fill(picture, u, y - 6, u + 12, y + 6, SPARES)),
        ("100 um",             lambda u: fill(picture, u, y - 3, u + 100 * frame.scale, y + 3, DIE_LINE)))
    widths = {"spare cells": 12, "100 um": 100 * frame.scale}
    for label, draw in swatches:
        draw(x)
        x += widths.get(label, 44) + 12
        text.add(label, x, y, TEXT, "left")
        x += advance * len(label) + LEGEND_GAP
    if x - LEGEND_GAP > width - SIDE_PX:
        fail(f"the legend takes {x - LEGEND_GAP:.0f} of {width} pixels")
    return text.draw(picture)


def main():
    parser = argparse.ArgumentParser(description="Draw the routed top lying down, with its tiles and memories labeled.")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--tile-def", required=True, help="the tile's routed DEF, for the cells inside each tile")
    parser.add_argument("--out", required=True, help="the PNG to write")
    parser.add_argument("--width", type=int, default=WIDTH_PX, help="picture width in pixels")
    args = parser.parse_args()

    settings = read_settings(LEVEL)
    memory_lefs = [f"{settings['lef_dir'][0]}/{master}.lef" for master in settings["level_memories"]]
    sizes, classes, sites = read_lefs(settings["cell_lefs"] + memory_lefs)
    skip = {master for master, kind in classes.items() if kind in PHYSICAL_ONLY}

    top = read_def(args.def_path, skip, with_wires=True)
    tile = read_def(args.tile_def, skip, with_wires=False)
    frame = Frame(top["die"], top["units"], args.width)
    die, tile_boxes, placed_memories, counts = draw_die(frame, top, tile, sizes, sites,
                                                        set(settings["level_memories"]), set(settings["level_blocks"]))
    picture = compose(frame, die, tile_boxes, placed_memories, args.width)
    write_png(args.out, picture)
    print(f"top_picture {args.out} {picture.shape[1]}x{picture.shape[0]} px at {frame.scale:.3f} px/um: "
          f"{len(tile_boxes)} tiles, {len(placed_memories)} memories, {counts['cells']} top-level cells, "
          f"{counts['segments']} wire segments, {counts['spares']} spare cells ({counts['top spares']} top-level, "
          f"{counts['tile spares']} in each tile)")


if __name__ == "__main__":
    main()
