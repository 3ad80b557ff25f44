#!/usr/bin/env python3
# ============================================================================
# spare_grid.py
# Spare cluster places from a routed layout's congestion
# ============================================================================
"""Chooses the places of a level's spare clusters from a routed layout.

Usage: spare_grid.py LEVEL DEF LEF [LEF ...] --out FILE [--map PNG]

The routed wires of the DEF give each 1 um bin its usage, the wire length on the level's
signal layers over the length that their tracks can hold. Every place of the rows must lie
within the reach of a cluster's gates; clusters are chosen one at a time where they cover the
most places not yet in reach, among the places whose surroundings are least used. Spare
flops then go into as few of those clusters as cover the rows within the flops' reach.
"""

import argparse
import collections
import itertools
import math
import re
import sys

import numpy

BIN = 0.5

# reach of the gates and of the flops in um, each less the cluster's own radius, and the
# usage window around a place
LEVELS = {
    "bpe_tile": {"layers": ["M2", "M3", "M4", "M5"], "gate_reach": 14.0, "flop_reach": 28.5, "shift": 3.0},
    "bpe_top":  {"layers": ["M2", "M3", "M4", "M5", "M6", "M7"], "gate_reach": 24.0, "shift": 1.5},
}
WINDOW = 3
FOOTPRINT = (1.0, 2.0)

# farthest cluster from a clock leaf that takes a flop beside it, in um
LEAF_REACH = 20.0

# preferred direction of each layer
HORIZONTAL = {"M2", "M4", "M6"}


def fail(message):
    print(f"FAIL spare_grid: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    pitches = {}
    # A horizontal layer's tracks are spaced in y. Several patterns on one layer, such as M2's
    # seven in each row, add up to the tracks of one pitch.
    for axis, step, layer in re.findall(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\w+)", text):
        if (axis == "Y") == (layer in HORIZONTAL):
            pitches[layer] = 1.0 / (1.0 / pitches.get(layer, math.inf) + units / int(step))
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, int(x) / units + int(count) * int(step) / units))
    if not rows:
        fail(f"no rows in {path}")
    obstacles = []
    for x0, y0, x1, y1 in re.findall(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        obstacles.append(tuple(int(v) / units for v in (x0, y0, x1, y1)))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        if height > 1.0:
            obstacles.append((x, y, x + width, y + height))
        elif not master.startswith(("TAPCELL", "FILLER")):
            cells.append((x + width / 2, y + height / 2))
    wires = []
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M\d+) ((?:\( [-\d*]+ [-\d*]+(?: -?\d+)? \) ?)+)", nets):
        last = None
        for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
            x = last[0] if px == "*" else int(px) / units
            y = last[1] if py == "*" else int(py) / units
            if last is not None:
                wires.append((layer, last[0], last[1], x, y))
            last = (x, y)
    return {"die": die, "rows": rows, "obstacles": obstacles, "cells": cells, "wires": wires,
            "pitches": pitches}


# ----------------------------------------------------------------------------
# Rasters
# ----------------------------------------------------------------------------

def usage_map(layout, layers, shape):
    length = numpy.zeros(shape)
    capacity = numpy.zeros(shape)
    for layer in layers:
        if layer not in layout["pitches"]:
            fail(f"no tracks for {layer}")
        capacity += BIN * BIN / layout["pitches"][layer]
    for layer, x0, y0, x1, y1 in layout["wires"]:
        if layer not in layers:
            continue
        steps = max(1, int(math.hypot(x1 - x0, y1 - y0) / (BIN / 4)))
        piece = math.hypot(x1 - x0, y1 - y0) / steps
        for step in range(steps):
            t = (step + 0.5) / steps
            i, j = int((x0 + t * (x1 - x0)) / BIN), int((y0 + t * (y1 - y0)) / BIN)
            if 0 <= i < shape[0] and 0 <= j < shape[1]:
                length[i, j] += piece
    return length / capacity


def row_mask(layout, shape):
    mask = numpy.zeros(shape, dtype=bool)
    for x0, y, x1 in layout["rows"]:
        j = int((y + 0.135) / BIN)
        mask[int(math.ceil(x0 / BIN)):int(x1 / BIN), j] = True
    for x0, y0, x1, y1 in layout["obstacles"]:
        mask[int(x0 / BIN):int(math.ceil(x1 / BIN)), int(y0 / BIN):int(math.ceil(y1 / BIN))] = False
    return mask


def disk(radius):
    size = int(radius / BIN)
    offsets = numpy.arange(-size, size + 1)
    return numpy.hypot(*numpy.meshgrid(offsets, offsets, indexing="ij")) * BIN <= radius


def window_mean(values, half):
    padded = numpy.pad(values, half, mode="edge")
    total = numpy.zeros(values.shape)
    for di in range(2 * half + 1):
        for dj in range(2 * half + 1):
            total += padded[di:di + values.shape[0], dj:dj + values.shape[1]]
    return total / (2 * half + 1) ** 2


def coverage(demand, kernel):
    size = kernel.shape[0] // 2
    padded = numpy.pad(demand.astype(float), size)
    shape = [padded.shape[0] + kernel.shape[0], padded.shape[1] + kernel.shape[1]]
    spectrum = numpy.fft.rfft2(padded, shape) * numpy.fft.rfft2(kernel.astype(float), shape)
    full = numpy.fft.irfft2(spectrum, shape)
    return numpy.rint(full[2 * size:2 * size + demand.shape[0], 2 * size:2 * size + demand.shape[1]])


# ----------------------------------------------------------------------------
# Cover
# ----------------------------------------------------------------------------

def cover(demand, candidates, usage, radius):
    kernel = disk(radius)
    size = kernel.shape[0] // 2
    choices = coverage(candidates, kernel)
    if (choices[demand] == 0).any():
        fail(f"{int((choices[demand] == 0).sum())} places out of every candidate's reach")
    required = demand
    demand = demand.copy()
    chosen = []
    while demand.any():
        # the uncovered place with the fewest candidates in reach, then the candidate in its
        # reach that covers the most, or nearly the most and is less used
        waiting = numpy.argwhere(demand)
        i, j = min(waiting, key=lambda place: (choices[place[0], place[1]], place[1], place[0]))
        reached = numpy.where(candidates, coverage(demand, kernel), 0)
        nearby = numpy.zeros(demand.shape, dtype=bool)
        i0, j0 = max(0, i - size), max(0, j - size)
        patch = kernel[i0 - i + size:, j0 - j + size:]
        nearby[i0:i0 + patch.shape[0], j0:j0 + patch.shape[1]] = patch[:demand.shape[0] - i0, :demand.shape[1] - j0]
        reached = numpy.where(nearby, reached, 0)
        best = reached.max()
        near = numpy.argwhere(reached >= 0.95 * best)
        ci, cj = min(near, key=lambda place: (usage[place[0], place[1]], place[1], place[0]))
        chosen.append((int(ci), int(cj)))
        i0, j0 = max(0, ci - size), max(0, cj - size)
        patch = kernel[i0 - ci + size:, j0 - cj + size:]
        area = demand[i0:i0 + patch.shape[0], j0:j0 + patch.shape[1]]
        area &= ~patch[:area.shape[0], :area.shape[1]]
    return prune(chosen, kernel, required)


def prune(chosen, kernel, required):
    """Drops clusters whose places all lie in the reach of others."""
    size = kernel.shape[0] // 2

    def footprint(place):
        mask = numpy.zeros(required.shape, dtype=bool)
        i, j = place
        i0, j0 = max(0, i - size), max(0, j - size)
        patch = kernel[i0 - i + size:, j0 - j + size:]
        mask[i0:i0 + patch.shape[0], j0:j0 + patch.shape[1]] = patch[:required.shape[0] - i0, :required.shape[1] - j0]
        return mask & required

    reach = {place: footprint(place) for place in chosen}
    count = sum(mask.astype(int) for mask in reach.values())
    kept = list(chosen)
    for place in sorted(chosen, key=lambda p: int((reach[p] & (count == 1)).sum())):
        if (count[reach[place]] >= 2).all():
            count -= reach[place]
            kept.remove(place)
    return kept


def disk_mask(shape, kernel, place):
    mask = numpy.zeros(shape, dtype=bool)
    size = kernel.shape[0] // 2
    i, j = place
    i0, j0 = max(0, i - size), max(0, j - size)
    patch = kernel[i0 - i + size:, j0 - j + size:]
    mask[i0:i0 + patch.shape[0], j0:j0 + patch.shape[1]] = patch[:shape[0] - i0, :shape[1] - j0]
    return mask


def lattice(demand, candidates, usage, radius, shift_um):
    """A square lattice whose cells' corners lie within the reach of their centres, each
    point moved to the least used candidate within SHIFT of it; what the moved lattice leaves
    out of reach gets clusters of its own. The lattice's phase that needs the fewest is kept."""
    kernel = disk(radius)
    shift = int(shift_um / BIN)
    cells = numpy.argwhere(demand)
    low, high = cells.min(axis=0), cells.max(axis=0)
    spread = (high - low + 1) * BIN
    # columns of any count whose rows stay in reach of the lattice's centres, given the shift
    spacing = radius - shift_um * math.sqrt(2)
    pitches = []
    for columns in range(1, int(spread[0] / spacing) + 2):
        pitch_x = spread[0] / columns
        if pitch_x / 2 < spacing:
            pitches.append((pitch_x, 2 * math.sqrt(spacing ** 2 - (pitch_x / 2) ** 2)))
    best = None
    for (pitch_x, pitch_y), phase_x, phase_y in itertools.product(pitches, (0.0, 0.5), (0.0, 0.25, 0.5, 0.75)):
        chosen = []
        for x in numpy.arange(low[0] + (0.5 + phase_x) * pitch_x / BIN, high[0] + pitch_x / BIN, pitch_x / BIN):
            for y in numpy.arange(low[1] + (0.5 - phase_y) * pitch_y / BIN, high[1] + pitch_y / BIN, pitch_y / BIN):
                i, j = int(round(x)), int(round(y))
                if not (0 <= i < demand.shape[0] and 0 <= j < demand.shape[1]):
                    continue
                if not (disk_mask(demand.shape, kernel, (i, j)) & demand).any():
                    continue
                window = [(a, b) for a in range(i - shift, i + shift + 1) for b in range(j - shift, j + shift + 1)
                          if 0 <= a < demand.shape[0] and 0 <= b < demand.shape[1] and candidates[a, b]]
                if window:
                    chosen.append(min(window, key=lambda p: (usage[p], abs(p[0] - i) + abs(p[1] - j))))
        left = demand.copy()
        for place in chosen:
            left &= ~disk_mask(demand.shape, kernel, place)
        if left.any():
            chosen += cover(left, candidates, usage, radius)
        chosen = prune(chosen, kernel, demand)
        score = (len(chosen), sum(usage[p] for p in chosen))
        if best is None or score < best[0]:
            best = (score, chosen)
    return best[1]


def fits(mask, i, j):
    half_x = int(math.ceil(FOOTPRINT[0] / 2 / BIN))
    half_y = int(math.ceil(FOOTPRINT[1] / 2 / BIN))
    if i - half_x < 0 or j - half_y < 0:
        return False
    return mask[i - half_x:i + half_x + 1, j - half_y:j + half_y + 1].all()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--leaves", action="append", default=[], metavar="DOMAIN=PATTERN",
                        help="the clock tree leaves of a domain, by instance name, beside which clusters take a flop")
    args = parser.parse_args()
    settings = LEVELS[args.level]

    layout = read_def(args.def_file, macro_sizes(args.lefs))
    die = layout["die"]
    shape = (int(math.ceil(die[2] / BIN)), int(math.ceil(die[3] / BIN)))
    usage = usage_map(layout, settings["layers"], shape)
    rows = row_mask(layout, shape)
    around = window_mean(usage, int(WINDOW / BIN))

    candidates = numpy.zeros(shape, dtype=bool)
    for i, j in numpy.argwhere(rows):
        candidates[i, j] = fits(rows, i, j)
    # a lattice for each run of columns that hold rows, such as the top's two strips
    gates = []
    filled = rows.any(axis=1)
    start = None
    for column in range(len(filled) + 1):
        inside = column < len(filled) and filled[column]
        if inside and start is None:
            start = column
        elif not inside and start is not None:
            strip = numpy.zeros(shape, dtype=bool)
            strip[start:column] = rows[start:column]
            gates += lattice(strip, candidates, around, settings["gate_reach"], settings["shift"])
            start = None
    # Without leaves the flops cover the rows within their reach. With leaves, each leaf gives
    # a flop of its domain to the nearest cluster within LEAF_REACH, so that the flop can hang
    # on it with a short wire.
    domains = {}
    if args.leaves:
        text = open(args.def_file).read()
        components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        places = {name: (master, x, y) for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)}
        # leaves that drive flops, whose clock arrives as late as the flops' own
        flop_leaves = set()
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        for pins in re.findall(r"^\s*- \S+((?:\s+\( \S+ \S+ \))+)", nets, re.M):
            pairs = re.findall(r"\( (\S+) (\S+) \)", pins)
            if any(pin == "CLK" and places.get(inst, ("",))[0].startswith(("SDF", "DFF")) for inst, pin in pairs):
                flop_leaves.update(inst for inst, pin in pairs if pin == "Y")
        for item in args.leaves:
            domain, pattern = item.split("=", 1)
            leaves = sorted((name, *places[name][1:]) for name in flop_leaves if re.fullmatch(pattern, name))
            if not leaves:
                fail(f"no leaf of {domain} matches {pattern}")
            for name, x, y in leaves:
                place = numpy.array([int(x), int(y)]) / units
                free = [g for g in gates if g not in domains]
                nearest = min(free, key=lambda g: numpy.hypot(*((numpy.array(g) + 0.5) * BIN - place)))
                if numpy.hypot(*((numpy.array(nearest) + 0.5) * BIN - place)) <= LEAF_REACH:
                    domains[nearest] = domain
            if domain not in domains.values():
                fail(f"no cluster within {LEAF_REACH} um of a leaf of {domain}")
    else:
        places = numpy.zeros(shape, dtype=bool)
        for i, j in gates:
            places[i, j] = True
        domains = {place: "core" for place in cover(rows, places, around, settings["flop_reach"])}

    gates.sort(key=lambda g: (g[0] > shape[0] / 2, -g[1], g[0]))
    with open(args.out, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write(f"# spares_{args.level}.tcl\n")
        out.write("# Spare cluster places of the level\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write("# Generated by scripts/spare_grid.py from release 1.2's routed layout of the level\n")
        out.write(f"# (commit 8956256); do not edit. Reach of the gates {settings['gate_reach']} um, each lattice\n")
        out.write(f"# point moved up to {settings['shift']} um to the place whose tracks within {WINDOW} um were least used.\n")
        if args.leaves:
            out.write(f"# Flops stand within {LEAF_REACH} um of the clock leaves that drive flops,\n# {' '.join(args.leaves)}.\n\n")
        else:
            out.write(f"# Flops cover the rows within {settings['flop_reach']} um.\n\n")
        out.write("# x and y of each cluster's centre in um, the clock domain of its spare flop and the\n")
        out.write("# share of the tracks used around it\n")
        out.write("set spare_clusters {\n")
        for i, j in gates:
            domain = domains.get((i, j), "none")
            out.write(f"  {{{(i + 0.5) * BIN:8.2f} {(j + 0.5) * BIN:8.2f}  {domain:8s}  {around[i, j]:.2f}}}\n")
        out.write("}\n")
    counts = collections.Counter(domains.values())
    print(f"{args.level}: {len(gates)} clusters, flops {dict(sorted(counts.items()))}, "
          f"usage of the places {numpy.mean([around[g] for g in gates]):.2f}, median of the rows {numpy.median(around[rows]):.2f}")


if __name__ == "__main__":
    main()
