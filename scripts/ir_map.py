#!/usr/bin/env python3
# ============================================================================
# ir_map.py
# Static drop maps of both rails as PNG pictures
# ============================================================================

import argparse
import csv
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

# typical corner
SUPPLY_V   = 0.7
RAILS      = ("VDD", "VSS")
HEADER     = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
LONGEST_PX = 800
BAR_GAP_PX = 6
BAR_PX     = 16
EMPTY      = (0, 0, 0)

# dark blue, green, yellow and red at even steps, lightness rising to yellow
RAMP = ((30, 40, 130), (35, 160, 90), (245, 215, 50), (210, 35, 30))


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


# ============================================================================
# Die of the level, from its DEF header
# ============================================================================

def read_die(def_path):
    design = None
    units = None
    points = []
    try:
        with open(def_path) as stream:
            for line in stream:
                found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
                if found:
                    design = found.group(1)
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if found:
                    units = int(found.group(1))
                if re.match(r"\s*DIEAREA\b", line):
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if re.match(r"\s*(DIEAREA|COMPONENTS)\b", line):
                    break
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")

    if not design or not units or len(points) < 2:
        fail(f"{def_path} has no DESIGN, UNITS DISTANCE MICRONS or DIEAREA ahead of its components")
    xs = [int(x) / units for x, _ in points]
    ys = [int(y) / units for _, y in points]
    return design, (min(xs), min(ys), max(xs), max(ys))


# ============================================================================
# Worst drop per bin
# ============================================================================

def bin_drops(csv_path, rail, die, bin_um):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / bin_um - 1e-9)
    rows = math.ceil((y1 - y0) / bin_um - 1e-9)
    worst = [[None] * columns for _ in range(rows)]
    tolerance = 1e-3
    pins = 0

    try:
        with open(csv_path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None:
                fail(f"{csv_path} is empty")
            if [field.strip() for field in header] != HEADER:
                fail(f"{csv_path} line 1 is not the header {','.join(HEADER)}")
            for row in reader:
                try:
                    if len(row) != len(HEADER):
                        raise ValueError(f"{len(row)} fields")
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                    if not all(math.isfinite(value) for value in (x, y, volts)):
                        raise ValueError("a value that is not finite")
                except ValueError as error:
                    fail(f"{csv_path} line {reader.line_num} does not parse ({error}): {','.join(row)}")
                if not (x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance):
                    fail(f"{csv_path} line {reader.line_num} has a pin at ({x}, {y}) outside the die")

                drop = SUPPLY_V - volts if rail == "VDD" else volts
                if drop < -1e-6 or drop > SUPPLY_V:
                    fail(f"{csv_path} line {reader.line_num} gives {volts} V, outside 0 to {SUPPLY_V} V on {rail}")
                column = min(columns - 1, max(0, int((x - x0) / bin_um)))
                row_index = min(rows - 1, max(0, int((y - y0) / bin_um)))
                if worst[row_index][column] is None or drop > worst[row_index][column]:
                    worst[row_index][column] = drop
                pins += 1
    except OSError as error:
        fail(f"cannot read {csv_path}: {error}")
    except csv.Error as error:
        fail(f"{csv_path} does not parse: {error}")

    if pins == 0:
        fail(f"{csv_path} holds no pins")
    return worst, pins


# ============================================================================
# Picture
# ============================================================================

def ramp(fraction):
    position = min(1.0, max(0.0, fraction)) * (len(RAMP) - 1)
    step = min(len(RAMP) - 2, int(position))
    weight = position - step
    return tuple(round(low + (high - low) * weight) for low, high in zip(RAMP[step], RAMP[step + 1]))


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def write_png(path, width, height, pixel_rows, source):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixel_rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    note = f"Comment\x00generated by scripts/ir_map.py from sign-off's static drop, {source}".encode()
    picture = b"\x89PNG\r\n\x1a\n" + png_chunk(b"IHDR", header) + png_chunk(b"tEXt", note) \
              + png_chunk(b"IDAT", zlib.compress(raw, 9)) + png_chunk(b"IEND", b"")
    try:
        Path(path).write_bytes(picture)
    except OSError as error:
        fail(f"cannot write {path}: {error}")


# The bar runs from no drop at the bottom to the map's worst drop at the top.
def draw(path, worst, highest, source):
    rows, columns = len(worst), len(worst[0])
    scale = max(1, min(LONGEST_PX // rows, (LONGEST_PX - BAR_GAP_PX - BAR_PX) // columns))
    map_width, height = columns * scale, rows * scale
    width = map_width + BAR_GAP_PX + BAR_PX

    pixel_rows = []
    for row_index in reversed(range(rows)):
        line = []
        for drop in worst[row_index]:
            colour = EMPTY if drop is None else ramp(drop / highest if highest > 0 else 0.0)
            line.extend([colour] * scale)
        pixel_rows.extend([line] * scale)

    for y, line in enumerate(pixel_rows):
        bar = ramp((height - 1 - y) / (height - 1) if height > 1 else 1.0)
        pixel_rows[y] = line + [EMPTY] * BAR_GAP_PX + [bar] * BAR_PX
    write_png(path, width, height, pixel_rows, source)
    return width, height


# ============================================================================
# Run behind the maps, from sign-off's report
# ============================================================================

def read_source(report_path, commit):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    figures = report.get("figures", {})
    window = sorted(value for key, value in figures.items() if key.startswith("bench_workload_"))
    if "power_mw" not in figures or len(window) != 2:
        fail(f"{report_path} gives no power_mw or no workload window")
    return (f"workload run test=workload from {window[0]:g} to {window[1]:g} ns, {figures['power_mw']:.2f} mW at TT, "
            f"sign-off of {report.get('name')} ({report.get('verdict')}) at commit {commit}")


def write_data(path, worst, die, bin_um, source):
    try:
        with open(path, "w", newline="") as stream:
            stream.write(f"# worst static drop in each {bin_um:g} um bin, {source}\n")
            writer = csv.writer(stream)
            writer.writerow(["x_um", "y_um", "drop_mV"])
            for row_index, line in enumerate(worst):
                for column, drop in enumerate(line):
                    if drop is not None:
                        writer.writerow([f"{die[0] + (column + 0.5) * bin_um:.2f}",
                                         f"{die[1] + (row_index + 0.5) * bin_um:.2f}", f"{1000 * drop:.4f}"])
    except OSError as error:
        fail(f"cannot write {path}: {error}")


parser = argparse.ArgumentParser(description="Draw sign-off's static drop of each rail of one level.")
parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF, for its die")
parser.add_argument("--ir", required=True, help="folder of RAIL.voltage.csv")
parser.add_argument("--bin", type=float, required=True, help="bin size in um")
parser.add_argument("--out", required=True, help="folder of the pictures ir_DESIGN_RAIL.png")
parser.add_argument("--report", required=True, help="sign-off's report.json of the run that gave the drop")
parser.add_argument("--commit", required=True, help="commit of the layout and the run")
parser.add_argument("--data", required=True, help="folder of the binned drops ir_DESIGN_RAIL.csv")
args = parser.parse_args()

if args.bin <= 0:
    fail(f"bin size {args.bin} um is not positive")
design, die = read_die(args.def_path)
for folder in (args.out, args.data):
    if not Path(folder).is_dir():
        fail(f"no folder {folder}")
source = read_source(args.report, args.commit)

# Both rails are read before either picture is written, so a bad input leaves the old pair in place.
maps = {rail: bin_drops(Path(args.ir) / f"{rail}.voltage.csv", rail, die, args.bin) for rail in RAILS}

for rail, (worst, pins) in maps.items():
    highest, row_index, column = max((drop, row_index, column) for row_index, line in enumerate(worst)
                                     for column, drop in enumerate(line) if drop is not None)
    picture = Path(args.out) / f"ir_{design}_{rail}.png"
    width, height = draw(picture, worst, highest, source)
    write_data(Path(args.data) / f"ir_{design}_{rail}.csv", worst, die, args.bin, source)

    x = die[0] + (column + 0.5) * args.bin
    y = die[1] + (row_index + 0.5) * args.bin
    print(f"ir_map {design} {rail}  worst drop {1000 * highest:7.3f} mV  {100 * highest / SUPPLY_V:6.3f}% of "
          f"{SUPPLY_V} V  in the {args.bin:g} um bin at ({x:.1f}, {y:.1f}) um  "
          f"{pins} pins  {picture} {width}x{height}")
print(f"ir_map {design} {source}")
