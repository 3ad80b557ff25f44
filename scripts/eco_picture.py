#!/usr/bin/env python3
# ============================================================================
# eco_picture.py
# The ECO's changed nets and used spares, zoomed
# ============================================================================

import argparse
import csv
import math
import re
import struct
import sys
import zlib

import numpy as np

import top_picture
from top_picture import Text, memory_role, placed_box, png_chunk

LEVEL              = "bpe_top"
WIDTH_PX           = 1200
SIDE_PX            = 24
NOTE_PX            = 28
STRIP_GAP_PX       = 44
ZOOM_MAX_PX        = 720
ROW_PX             = 22
MARGIN_UM          = 10.0
FONT               = 1
TEXT_HEIGHT_PX     = 14

# spare cells and the tie nets of their clusters
SPARE              = re.compile(r"^spare_(\d+)_([a-z0-9_]+)$")
TIE_NET            = re.compile(r"^spare_\d+_(low|high)$")

# colours
WHITE              = (255, 255, 255)
DIE                = (238, 238, 238)
ROWS               = (246, 248, 241)
CELL               = (226, 231, 220)
CELL_LINE          = (184, 192, 176)
TAPPED             = (196, 196, 196)
TAPPED_LINE        = (96, 96, 96)
TILE               = (234, 228, 244)
TILE_LINE          = (64, 38, 120)
MEMORY             = (214, 224, 240)
MEMORY_LINE        = (26, 52, 100)
SPARE_FILL         = (253, 216, 178)
SPARE_LINE         = (236, 92, 0)
USED               = (236, 92, 0)
USED_LINE          = (0, 0, 0)
TIE                = (150, 150, 150)
ZOOM_LINE          = (200, 0, 0)
TEXT               = (30, 30, 30)
NET_COLOURS        = ((31, 100, 200), (214, 39, 40), (30, 150, 40), (140, 80, 200), (130, 80, 40), (220, 60, 170),
                      (0, 150, 150), (150, 150, 0), (0, 0, 130), (120, 0, 40), (90, 90, 90), (0, 90, 60))

# wire and via widths in pixels, wider above M3 and in the enlarged clusters
LOWER_LAYERS       = ("M1", "M2", "M3")
WIRE_PX            = 2
UPPER_WIRE_PX      = 3
VIA_PX             = 4
WIDE_WIRE_PX       = 3
WIDE_UPPER_WIRE_PX = 5
WIDE_VIA_PX        = 7

# label placement: rings in pixels around a cell or a wire, and the shortest wire numbered
LABEL_RINGS        = (34, 56, 80, 104, 130, 160, 200, 240)
TAG_RINGS          = (0, 12, 20, 30, 42, 56)
TAG_MIN_PX         = 24

# enlarged clusters of the used spares
CLUSTER_MARGIN_UM  = 0.4
CLUSTER_GAP_PX     = 24
CLUSTER_MAX_PX     = 250
CLUSTERS_PER_ROW   = 4


def fail(message):
    print(f"FAIL eco_picture: {message}")
    sys.exit(1)


# The readers shared with the whole top's picture report through this script's own name, and
# its text is set smaller because this picture is narrower.
top_picture.fail = fail
top_picture.FONT = FONT


# ============================================================================
# Inputs: changed nets, used spares, routed wiring of the changed nets
# ============================================================================

def read_names(path):
    try:
        with open(path) as stream:
            names = [line.strip() for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not names:
        fail(f"{path} lists no net")
    return names


def read_spares(path):
    columns = ("instance", "cell", "cluster", "role", "net")
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
            header = rows and list(rows[0].keys())
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} lists no spare cell")
    if any(column not in header for column in columns):
        fail(f"{path} lacks one of the columns {', '.join(columns)}")
    for row in rows:
        if any(not row[column] for column in columns):
            fail(f"{path} has an incomplete line for {row['instance']}")
        spare = SPARE.match(row["instance"])
        if not spare or spare.group(1) != row["cluster"]:
            fail(f"{path} puts {row['instance']} in cluster {row['cluster']}, which its name does not")
    return rows


def closing(name, tokens, index):
    if ")" not in tokens[index:]:
        fail(f"net {name} has an unclosed parenthesis")
    return tokens.index(")", index)


# A routing statement is a layer followed by points, each of which continues the path from
# the one before, where * repeats the previous coordinate. A via stands at the last point, and
# a RECT patch is given relative to it.
def read_routing(name, tokens, start, net):
    index = start
    layer = None
    previous = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            return index
        if token == "NEW" or layer is None:
            index += token == "NEW"
            layer = tokens[index]
            previous = None
            index += 1
        elif token == "(":
            close = closing(name, tokens, index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3) or not all(re.match(r"^(-?\d+|\*)$", value) for value in values[:2]):
                fail(f"net {name} has the point ( {' '.join(values)} ) on {layer}")
            if previous is None and "*" in values[:2]:
                fail(f"net {name} starts a path on {layer} with a repeated coordinate")
            point = tuple(previous[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1))
            if previous is not None and point != previous:
                net["segments"].append((layer, previous[0], previous[1], point[0], point[1]))
            previous = point
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if previous is None or len(values) < 6 or values[0] != "(" or values[5] != ")":
                fail(f"net {name} has a RECT patch on {layer} without a point before it")
            dx0, dy0, dx1, dy1 = (int(value) for value in values[1:5])
            net["patches"].append((layer, previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
            index += 7
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            index += 2
        elif token in ("TAPER", "VIRTUAL"):
            fail(f"net {name} has {token} wiring, which the picture does not draw")
        elif previous is not None and re.match(r"^[A-Za-z_][\w.\[\]]*$", token):
            net["vias"].append((layer, token, previous[0], previous[1]))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            fail(f"net {name} has the unparsed word {token} on {layer}")
    fail(f"net {name} has no end")


def read_net(statement):
    tokens = statement.split()
    name = tokens[1]
    net = {"pins": [], "segments": [], "vias": [], "patches": []}
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = closing(name, tokens, index)
        net["pins"].append(tuple(tokens[index + 1:index + 3]))
        index = close + 1
    while index < len(tokens) and tokens[index] != ";":
        if tokens[index] != "+" or index + 1 == len(tokens):
            fail(f"net {name} has the unparsed word {tokens[index]}")
        if tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index = read_routing(name, tokens, index + 2, net)
        else:
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";"):
                index += 1
    return name, net


# Only the wanted nets' statements are kept, since the NETS section of the top is some 700,000
# lines long.
def read_nets(path, wanted):
    nets = {}
    lines = None
    keep = False
    found = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if not found:
                found = line.startswith("NETS ")
                continue
            if lines is None:
                words = line.split(None, 2)
                if words[:1] == ["END"]:
                    break
                if words[:1] != ["-"] or len(words) < 2:
                    continue
                lines, keep = [], words[1] in wanted
            if keep:
                lines.append(line)
            if line.rstrip().endswith(";"):
                if keep:
                    name, net = read_net("".join(lines))
                    nets[name] = net
                lines = None
    if not found:
        fail(f"{path} has no NETS section")
    return nets


# ============================================================================
# Views of the die, turned a quarter turn as in the whole top's picture
# ============================================================================

# North lies at the left and the west edge at the bottom. Picture coordinates are pixels from
# the picture's lower left corner, y upwards.
class View:
    def __init__(self, box, units, scale, left, bottom):
        self.x0, self.y0, self.x1, self.y1 = box
        self.units, self.scale = units, scale
        self.left, self.bottom = left, bottom
        self.columns = (self.y1 - self.y0) / units * scale
        self.rows = (self.x1 - self.x0) / units * scale

    def point(self, x, y):
        return (self.left + (self.y1 - y) / self.units * self.scale,
                self.bottom + (x - self.x0) / self.units * self.scale)

    def box(self, x0, y0, x1, y1):
        u0, v0 = self.point(min(x0, x1), max(y0, y1))
        u1, v1 = self.point(max(x0, x1), min(y0, y1))
        return u0, v0, u1, v1

    def clip(self):
        return self.left, self.bottom, self.left + self.columns, self.bottom + self.rows


def paint(picture, u0, v0, u1, v1, colour, clip=None, alpha=1.0):
    if clip:
        u0, v0, u1, v1 = max(u0, clip[0]), max(v0, clip[1]), min(u1, clip[2]), min(v1, clip[3])
    rows, columns = picture.shape[:2]
    r0, r1 = max(0, int(round(v0))), min(rows, int(round(v1)))
    c0, c1 = max(0, int(round(u0))), min(columns, int(round(u1)))
    if r1 <= r0 or c1 <= c0:
        return
    if alpha >= 1.0:
        picture[r0:r1, c0:c1] = colour
    else:
        picture[r0:r1, c0:c1] = picture[r0:r1, c0:c1] * (1.0 - alpha) + np.array(colour, dtype=float) * alpha


def frame(picture, u0, v0, u1, v1, colour, width, clip=None, dash=0):
    edges = ((u0, v0, u1, v0 + width), (u0, v1 - width, u1, v1), (u0, v0, u0 + width, v1), (u1 - width, v0, u1, v1))
    for edge in edges:
        if not dash:
            paint(picture, *edge, colour, clip)
            continue
        horizontal = edge[2] - edge[0] > edge[3] - edge[1]
        start, end = (edge[0], edge[2]) if horizontal else (edge[1], edge[3])
        for position in np.arange(start, end, 2 * dash):
            stop = min(position + dash, end)
            if horizontal:
                paint(picture, position, edge[1], stop, edge[3], colour, clip)
            else:
                paint(picture, edge[0], position, edge[2], stop, colour, clip)


def line(picture, u0, v0, u1, v1, colour, width=1.0, clip=None):
    steps = max(1, int(math.hypot(u1 - u0, v1 - v0) * 2))
    for step in range(steps + 1):
        u = u0 + (u1 - u0) * step / steps
        v = v0 + (v1 - v0) * step / steps
        paint(picture, u - width / 2, v - width / 2, u + width / 2, v + width / 2, colour, clip)


def overlaps(box, other, pad=0.0):
    apart_u = box[2] + pad <= other[0] or other[2] + pad <= box[0]
    apart_v = box[3] + pad <= other[1] or other[3] + pad <= box[1]
    return not (apart_u or apart_v)


# ============================================================================
# Picture
# ============================================================================

def net_length(net, units):
    return sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in net["segments"]) / units


def layers_of(net):
    names = {layer for layer, *_ in net["segments"]} | {layer for layer, *_ in net["vias"]}
    return sorted(names, key=lambda name: int(re.sub(r"\D", "", name) or 0))


class Scene:
    def __init__(self, layout, sizes, sites, memories, blocks, nets, names, spares):
        self.units, self.die = layout["units"], layout["die"]
        self.nets, self.names = nets, names
        self.advance = Text.advance()
        self.used = {spare["instance"]: spare for spare in spares}

        # cells, memories and tiles, each with its kind
        self.items = []
        masters = {}
        tapped = {instance.replace("\\", "") for net in nets.values() for instance, _ in net["pins"]}
        self.clusters = {}
        for name, master, x, y, orient in layout["components"]:
            if master not in sizes:
                fail(f"master {master} of {name} is in no LEF")
            masters[name] = master
            box = placed_box(x, y, orient, *(round(value * self.units) for value in sizes[master]))
            spare = SPARE.match(name)
            if master in memories:
                kind = "memory"
            elif master in blocks:
                kind = "tile"
            elif name in self.used:
                kind = "used"
            elif spare:
                kind = "spare"
            elif name in tapped:
                kind = "tapped"
            else:
                kind = "cell"
            if spare:
                cluster = self.clusters.setdefault(spare.group(1), [box.left, box.bottom, box.right, box.top])
                cluster[:] = [min(cluster[0], box.left), min(cluster[1], box.bottom),
                              max(cluster[2], box.right), max(cluster[3], box.top)]
            self.items.append((name, kind, (box.left, box.bottom, box.right, box.top)))
        self.boxes = {name: box for name, _, box in self.items}

        # every used spare is in the DEF as listed and on its net
        for spare in spares:
            instance = spare["instance"]
            if instance not in masters:
                fail(f"spare cell {instance} is not in the DEF")
            if masters[instance] != spare["cell"]:
                fail(f"spare cell {instance} is a {masters[instance]} in the DEF, not a {spare['cell']}")
            if spare["net"] not in nets:
                fail(f"the net {spare['net']} of spare cell {instance} is not a changed net")
            if instance not in {pin_instance.replace("\\", "") for pin_instance, _ in nets[spare["net"]]["pins"]}:
                fail(f"the net {spare['net']} does not reach spare cell {instance}")

        self.rows = []
        for site, x, y, count, _, step, _ in layout["rows"]:
            if site not in sites:
                fail(f"site {site} of the rows is in no LEF")
            site_width, site_height = (round(value * self.units) for value in sites[site])
            self.rows.append((x, y, x + (count - 1) * step + site_width, y + site_height))

        self.drawn = [name for name in names if not TIE_NET.match(name)]
        self.colours = {name: NET_COLOURS[index % len(NET_COLOURS)] for index, name in enumerate(self.drawn)}

    def extent(self, names, instances):
        xs, ys = [], []
        for name in names:
            net = self.nets[name]
            for _, x0, y0, x1, y1 in net["segments"] + net["patches"]:
                xs += [x0, x1]
                ys += [y0, y1]
            for _, _, x, y in net["vias"]:
                xs.append(x)
                ys.append(y)
        for name in instances:
            x0, y0, x1, y1 = self.boxes[name]
            xs += [x0, x1]
            ys += [y0, y1]
        return min(xs), min(ys), max(xs), max(ys)

    def widen(self, box, margin_um):
        margin = round(margin_um * self.units)
        return (max(self.die[0], box[0] - margin), max(self.die[1], box[1] - margin),
                min(self.die[2], box[2] + margin), min(self.die[3], box[3] + margin))


# fill and outline of each kind of placed object
FILLS = {"memory": (MEMORY, MEMORY_LINE), "tile": (TILE, TILE_LINE), "used": (USED, USED_LINE),
         "spare": (SPARE_FILL, SPARE_LINE), "tapped": (TAPPED, TAPPED_LINE), "cell": (CELL, CELL_LINE)}


# A view of the given size in database units about the centre of a box, so that a cluster's
# view fills its slot and leaves room for labels
def centred(box, x_size, y_size):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    return (round(x - x_size / 2), round(y - y_size / 2), round(x + x_size / 2), round(y + y_size / 2))


# Rows, blocks and cells, then the tie nets faint and the other changed nets with the longest
# below, then frames on the used spares. Returns what is to be labeled and the places taken.
def render(picture, text, view, scene, enlarged):
    clip = view.clip()
    paint(picture, *clip, DIE)
    x0, y0, x1, y1 = view.x0, view.y0, view.x1, view.y1

    def visible(box):
        return box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1

    for row in scene.rows:
        if visible(row):
            paint(picture, *view.box(*row), ROWS, clip)

    taken, anchors = [], []
    for name, kind, box in scene.items:
        if not visible(box):
            continue
        fill_colour, line_colour = FILLS[kind]
        u0, v0, u1, v1 = view.box(*box)
        paint(picture, u0, v0, u1, v1, fill_colour, clip)
        if kind in ("memory", "tile"):
            shown = (max(u0, clip[0]), max(v0, clip[1]), min(u1, clip[2]), min(v1, clip[3]))
            frame(picture, *shown, line_colour, 2)
            label = memory_role(name) if kind == "memory" else name.replace("\\", "")
            reach = scene.advance * len(label) / 2
            u, v = (shown[0] + shown[2]) / 2, (shown[1] + shown[3]) / 2
            if shown[3] - shown[1] > TEXT_HEIGHT_PX + 4 and shown[2] - shown[0] > 2 * reach + 8:
                text.add(label, u, v, line_colour)
                taken.append((u - reach, v - TEXT_HEIGHT_PX / 2, u + reach, v + TEXT_HEIGHT_PX / 2))
        else:
            frame(picture, u0, v0, u1, v1, line_colour, 1, clip)

    for cluster, box in sorted(scene.clusters.items()):
        pad = round(0.3 * scene.units)
        padded = (box[0] - pad, box[1] - pad, box[2] + pad, box[3] + pad)
        if visible(padded) and not enlarged:
            u0, v0, u1, v1 = view.box(*padded)
            frame(picture, u0, v0, u1, v1, SPARE_LINE, 1, clip, dash=3)
            anchors.append(((u0 + u1) / 2, (v0 + v1) / 2, f"cluster {cluster}", SPARE_LINE, LABEL_RINGS, True))

    thin, thick = (WIRE_PX, UPPER_WIRE_PX) if not enlarged else (WIDE_WIRE_PX, WIDE_UPPER_WIRE_PX)
    order = sorted(scene.names, key=lambda name: (not TIE_NET.match(name), -net_length(scene.nets[name], scene.units)))
    tags = []
    for name in order:
        net = scene.nets[name]
        faint = bool(TIE_NET.match(name))
        colour = TIE if faint else scene.colours[name]
        via_colour = TIE if faint else tuple(int(value * 0.55) for value in colour)
        longest = (0, None)
        for layer, xa, ya, xb, yb in net["segments"]:
            half = (thin / 2 if faint else (thin if layer in LOWER_LAYERS else thick)) / 2
            if xa == xb or ya == yb:
                u0, v0, u1, v1 = view.box(xa, ya, xb, yb)
                paint(picture, u0 - half, v0 - half, u1 + half, v1 + half, colour, clip)
                u0, v0, u1, v1 = max(u0, clip[0]), max(v0, clip[1]), min(u1, clip[2]), min(v1, clip[3])
                if u1 >= u0 and v1 >= v0 and max(u1 - u0, v1 - v0) > longest[0]:
                    longest = (max(u1 - u0, v1 - v0), ((u0 + u1) / 2, (v0 + v1) / 2))
            else:
                line(picture, *view.point(xa, ya), *view.point(xb, yb), colour, 2 * half, clip)
        for layer, xa, ya, xb, yb in net["patches"]:
            paint(picture, *view.box(xa, ya, xb, yb), colour, clip)
        for layer, _, x, y in net["vias"]:
            u, v = view.point(x, y)
            size = (VIA_PX if not enlarged else WIDE_VIA_PX) / 2
            paint(picture, u - size, v - size, u + size, v + size, via_colour, clip)
        if not faint and longest[0] >= TAG_MIN_PX:
            tags.append((*longest[1], str(scene.drawn.index(name) + 1), colour, TAG_RINGS, False))

    for name, spare in scene.used.items():
        box = scene.boxes[name]
        if not visible(box):
            continue
        u0, v0, u1, v1 = view.box(*box)
        frame(picture, u0 - 1, v0 - 1, u1 + 1, v1 + 1, USED_LINE, 2, clip)
        if enlarged:
            anchors.insert(0, ((u0 + u1) / 2, (v0 + v1) / 2, spare["role"], USED_LINE, LABEL_RINGS, True))
        taken.append((u0 - 1, v0 - 1, u1 + 1, v1 + 1))
    frame(picture, clip[0] - 1, clip[1] - 1, clip[2] + 1, clip[3] + 1, TEXT, 1)
    return anchors + tags, taken


# Labels stand off their cells along leaders, each at the nearest free place on rings around
# the cell, facing away from the view's middle, so that the packed cells of one cluster keep
# their labels apart. A net's number stands on its longest wire in the view or close beside it,
# where there is room after the labels.
def label(picture, text, view, scene, anchors, taken):
    bounds = view.clip()
    middle = ((bounds[0] + bounds[2]) / 2, (bounds[1] + bounds[3]) / 2)
    for u, v, words, colour, rings, needed in anchors:
        width, height = scene.advance * len(words) + 8, TEXT_HEIGHT_PX + 4
        outward = math.degrees(math.atan2(v - middle[1], u - middle[0]))
        angles = sorted(range(0, 360, 30), key=lambda angle: abs((angle - outward + 180) % 360 - 180))
        box = None
        for distance in rings:
            for angle in angles:
                cu = u + distance * math.cos(math.radians(angle))
                cv = v + distance * math.sin(math.radians(angle))
                trial = (cu - width / 2, cv - height / 2, cu + width / 2, cv + height / 2)
                inside = (trial[0] >= bounds[0] and trial[1] >= bounds[1]
                          and trial[2] <= bounds[2] and trial[3] <= bounds[3])
                if inside and not any(overlaps(trial, other, 2) for other in taken):
                    box = trial
                    break
            if box:
                break
        if box is None and not needed:
            continue
        if box is None:
            fail(f"no room for the label {words} in a view of {bounds[2] - bounds[0]:.0f}x{bounds[3] - bounds[1]:.0f} px")
        taken.append(box)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not (box[0] <= u <= box[2] and box[1] <= v <= box[3]):
            reach = max(abs(centre[0] - u) / (width / 2), abs(centre[1] - v) / (height / 2))
            line(picture, u, v, centre[0] + (u - centre[0]) / reach, centre[1] + (v - centre[1]) / reach, colour, 1)
        paint(picture, *box, WHITE, alpha=0.85)
        frame(picture, *box, colour, 1)
        text.add(words, centre[0], centre[1], colour)


def sample(picture, kind, u, v):
    if kind in FILLS:
        fill_colour, line_colour = FILLS[kind]
        paint(picture, u + 8, v - 6, u + 20, v + 6, fill_colour)
        frame(picture, u + 8 - (kind == "used"), v - 6 - (kind == "used"), u + 20 + (kind == "used"),
              v + 6 + (kind == "used"), line_colour, 1 + (kind == "used"))
    elif kind == "tie":
        paint(picture, u, v - 0.5, u + 28, v + 0.5, TIE)
    elif kind == "via":
        paint(picture, u + 11, v - 2.5, u + 16, v + 2.5, TEXT)
    elif kind == "cluster":
        frame(picture, u, v - 6, u + 28, v + 6, SPARE_LINE, 1, dash=3)
    elif kind == "zoom":
        frame(picture, u, v - 6, u + 28, v + 6, ZOOM_LINE, 2)


# From the bottom: the legend, the used spares' clusters enlarged, the changed region and the
# whole die.
def draw(scene, width):
    units, die = scene.units, scene.die
    inner = width - 2 * SIDE_PX

    # changed region
    zoom_box = scene.widen(scene.extent(scene.names, scene.used), MARGIN_UM)
    scale = min(inner / ((zoom_box[3] - zoom_box[1]) / units), ZOOM_MAX_PX / ((zoom_box[2] - zoom_box[0]) / units))

    # clusters of the used spares, in rows, all at one scale
    used_clusters = sorted({spare["cluster"] for spare in scene.used.values()}, key=int)
    for cluster in used_clusters:
        if cluster not in scene.clusters:
            fail(f"cluster {cluster} of the used spares has no spare cell in the DEF")
    cluster_boxes = [scene.widen(scene.clusters[cluster], CLUSTER_MARGIN_UM) for cluster in used_clusters]
    per_row = min(CLUSTERS_PER_ROW, len(cluster_boxes))
    slot = (inner - CLUSTER_GAP_PX * (per_row - 1)) / per_row
    cluster_scale = min(min(slot / ((box[3] - box[1]) / units), CLUSTER_MAX_PX / ((box[2] - box[0]) / units))
                        for box in cluster_boxes)
    cluster_px = max((box[2] - box[0]) / units * cluster_scale for box in cluster_boxes)
    cluster_rows = math.ceil(len(cluster_boxes) / per_row)

    # legend, numbered nets in columns
    entries = []
    for number, name in enumerate(scene.drawn, 1):
        net = scene.nets[name]
        layers = layers_of(net)
        entries.append((name, f"{number:>2}", f"{name}  {net_length(net, units):.1f} um  {layers[0]}-{layers[-1]}"))
    entry_px = 36 + scene.advance * (3 + max(len(words) for _, _, words in entries)) + 24
    legend_columns = max(1, int(inner // entry_px))
    net_rows = math.ceil(len(entries) / legend_columns)
    legend_px = (net_rows + 2) * ROW_PX + ROW_PX // 2 + 8

    # heights from the bottom
    cluster_bottom = legend_px + NOTE_PX
    zoom_bottom = cluster_bottom + cluster_rows * (cluster_px + NOTE_PX)
    zoom = View(zoom_box, units, scale, SIDE_PX + (inner - (zoom_box[3] - zoom_box[1]) / units * scale) / 2, zoom_bottom)
    strip_scale = inner / ((die[3] - die[1]) / units)
    strip = View(die, units, strip_scale, SIDE_PX, zoom.bottom + zoom.rows + NOTE_PX + STRIP_GAP_PX)
    height = int(math.ceil(strip.bottom + strip.rows + NOTE_PX))
    picture = np.empty((height, width, 3))
    picture[:] = WHITE
    text = Text(width, height)

    # whole die
    paint(picture, *strip.clip(), DIE)
    for name, kind, box in scene.items:
        if kind in ("memory", "tile"):
            fill_colour, line_colour = FILLS[kind]
            paint(picture, *strip.box(*box), fill_colour)
            frame(picture, *strip.box(*box), line_colour, 1)
    for box in scene.clusters.values():
        u, v = strip.point((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        paint(picture, u - 1.5, v - 1.5, u + 1.5, v + 1.5, SPARE_LINE)
    frame(picture, strip.left - 1, strip.bottom - 1, strip.left + strip.columns + 1, strip.bottom + strip.rows + 1,
          TEXT, 1)
    note = strip.bottom + strip.rows + NOTE_PX / 2
    text.add("north", strip.left, note, TEXT, "left")
    text.add(f"whole die, {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, east edge up",
             width / 2, note, TEXT)
    text.add("south", strip.left + strip.columns, note, TEXT, "right")

    # changed region, tied to its place on the die
    anchors, taken = render(picture, text, zoom, scene, False)
    label(picture, text, zoom, scene, anchors, taken)
    clip = zoom.clip()
    u0, v0, u1, v1 = strip.box(*zoom_box)
    frame(picture, u0 - 1, v0 - 1, u1 + 1, v1 + 1, ZOOM_LINE, 2)
    line(picture, u0 - 1, v0 - 1, clip[0], clip[3] + 1, ZOOM_LINE, 1)
    line(picture, u1 + 1, v0 - 1, clip[2], clip[3] + 1, ZOOM_LINE, 1)
    note = zoom.bottom + zoom.rows + NOTE_PX / 2
    text.add("north", clip[0], note, TEXT, "left")
    text.add(f"changed region, x {zoom_box[0] / units:.1f} to {zoom_box[2] / units:.1f} um, "
             f"y {zoom_box[1] / units:.1f} to {zoom_box[3] / units:.1f} um", width / 2, note, TEXT)
    text.add("south", clip[2], note, TEXT, "right")

    # clusters of the used spares, enlarged, with the spares' roles
    for index, (cluster, box) in enumerate(zip(used_clusters, cluster_boxes)):
        left = SIDE_PX + (index % per_row) * (slot + CLUSTER_GAP_PX)
        bottom = cluster_bottom + (cluster_rows - 1 - index // per_row) * (cluster_px + NOTE_PX)
        box = scene.widen(centred(box, cluster_px / cluster_scale * units, slot / cluster_scale * units), 0)
        columns = (box[3] - box[1]) / units * cluster_scale
        rows = (box[2] - box[0]) / units * cluster_scale
        view = View(box, units, cluster_scale, left + (slot - columns) / 2, bottom + (cluster_px - rows) / 2)
        anchors, taken = render(picture, text, view, scene, True)
        label(picture, text, view, scene, anchors, taken)
        text.add(f"cluster {cluster}", left + slot / 2, bottom + cluster_px + NOTE_PX / 2, SPARE_LINE)

    # legend
    top = legend_px - 8 - ROW_PX / 2
    column_px = inner / legend_columns
    for index, (name, number, words) in enumerate(entries):
        u = SIDE_PX + column_px * (index // net_rows)
        v = top - ROW_PX * (index % net_rows)
        paint(picture, u, v - 2, u + 28, v + 2, scene.colours[name])
        text.add(number, u + 36, v, scene.colours[name], "left")
        text.add(words, u + 36 + 3 * scene.advance, v, TEXT, "left")
    rows = ((("tie", "tie nets"), ("via", "via"), ("used", "used spare"), ("spare", "other spare"),
             ("cluster", "spare cluster"), ("tapped", "cell on a changed net")),
            (("cell", "other cell"), ("memory", "memory"), ("tile", "tile"), ("zoom", "changed region")))
    for row, swatches in enumerate(rows):
        v = top - ROW_PX * (net_rows + row) - ROW_PX / 2
        u = SIDE_PX
        for kind, words in swatches:
            sample(picture, kind, u, v)
            text.add(words, u + 36, v, TEXT, "left")
            u += 36 + scene.advance * len(words) + 24
    for length, bar_scale, words in ((10, scale, "changed region"), (1, cluster_scale, "clusters")):
        paint(picture, u, v - 3, u + length * bar_scale, v + 3, TEXT)
        u += length * bar_scale + 8
        text.add(f"{length} um {words}", u, v, TEXT, "left")
        u += scene.advance * len(f"{length} um {words}") + 24
    if u - 24 > width - SIDE_PX:
        fail(f"the legend takes {u - 24:.0f} of {width} pixels")

    counts = {"segments": sum(len(scene.nets[name]["segments"]) for name in scene.names),
              "vias": sum(len(scene.nets[name]["vias"]) for name in scene.names)}
    return text.draw(picture), zoom_box, counts, used_clusters


def write_png(path, picture, source):
    height, width = picture.shape[:2]
    pixels = np.clip(np.rint(picture[::-1]), 0, 255).astype(np.uint8)
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = f"Comment\x00generated by scripts/eco_picture.py from {source}".encode()
    data = b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header) + png_chunk(b"tEXt", note) \
           + png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b"")
    try:
        with open(path, "wb") as stream:
            stream.write(data)
    except OSError as error:
        fail(f"cannot write {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Draw the region of the ECO's top that the change touches.")
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's top DEF")
    parser.add_argument("--nets", required=True, help="the changed nets, one a line")
    parser.add_argument("--spares", required=True, help="the used spare cells (TSV)")
    parser.add_argument("--tile-lef", required=True, help="the tile's LEF, for its outline")
    parser.add_argument("--out", required=True, help="the PNG to write")
    parser.add_argument("--width", type=int, default=WIDTH_PX, help="picture width in pixels")
    args = parser.parse_args()

    names = read_names(args.nets)
    spares = read_spares(args.spares)

    settings = top_picture.read_settings(LEVEL)
    memory_lefs = [f"{settings['lef_dir'][0]}/{master}.lef" for master in settings["level_memories"]]
    sizes, classes, sites = top_picture.read_lefs(settings["cell_lefs"] + memory_lefs + [args.tile_lef])
    for block in settings["level_blocks"]:
        if block not in sizes:
            fail(f"block {block} is not in {args.tile_lef}")
    skip = {master for master, kind in classes.items() if kind in top_picture.PHYSICAL_ONLY}

    layout = top_picture.read_def(args.def_path, skip, with_wires=False)
    nets = read_nets(args.def_path, set(names))
    missing = [name for name in names if name not in nets]
    if missing:
        fail(f"{len(missing)} changed nets are not in {args.def_path}: {', '.join(missing)}")
    unrouted = [name for name in names if not nets[name]["segments"] and not nets[name]["vias"]]
    if unrouted:
        fail(f"changed nets without wiring in {args.def_path}: {', '.join(unrouted)}")

    scene = Scene(layout, sizes, sites, set(settings["level_memories"]), set(settings["level_blocks"]),
                  nets, names, spares)
    picture, zoom_box, counts, clusters = draw(scene, args.width)
    write_png(args.out, picture, args.def_path)
    units = layout["units"]
    print(f"eco_picture {args.out} {picture.shape[1]}x{picture.shape[0]} px: zoom x {zoom_box[0] / units:.3f} to "
          f"{zoom_box[2] / units:.3f} um, y {zoom_box[1] / units:.3f} to {zoom_box[3] / units:.3f} um, "
          f"{len(names)} nets, {counts['segments']} wire segments, {counts['vias']} vias, {len(spares)} used spares "
          f"in clusters {', '.join(clusters)}")
    for name in names:
        net = nets[name]
        print(f"  {name:<26} {len(net['segments']):4d} segments {len(net['vias']):4d} vias "
              f"{net_length(net, units):7.2f} um  {' '.join(layers_of(net))}{'  (tie, faint)' if TIE_NET.match(name) else ''}")


if __name__ == "__main__":
    main()
