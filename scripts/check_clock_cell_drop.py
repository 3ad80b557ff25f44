#!/usr/bin/env python3
# ============================================================================
# check_clock_cell_drop.py
# Flat static drop at every clock buffer and clock gate
# ============================================================================

import argparse
import csv
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# the specification's limit at the workload's power (2% at 1.25 times), and the plan's share
# of it for the tile's own grid at its clock cells
FLAT_LIMIT_PCT = 1.6
TILE_LIMIT_PCT = 0.2

RAILS        = ("VDD", "VSS")
STOPS        = re.compile(r"^(DFF|SDF|DLL|DHL|TIE)")
CELL         = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS  = {"Y", "GCLK"}
TYPICAL_LIB  = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / \
               "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz"


def fail(message):
    print(f"FAIL clock_cell_drop: {message}")
    sys.exit(1)


def read_text(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def clean(name):
    return name.replace("\\", "")


# ============================================================================
# Clock cells, traced from the clock ports through the layout's nets
# ============================================================================

def clock_cells(def_path, clock_ports):
    text = read_text(def_path)
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[clean(fields[1])] = fields[2]

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{def_path} has no NETS section")
    net_pins = {}
    inst_nets = defaultdict(dict)
    for entry in section.group(1).split(";"):
        head = entry.split("+", 1)[0].split(None, 2)
        if len(head) < 2 or head[0] != "-":
            continue
        net = clean(head[1])
        pins = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[2] if len(head) > 2 else "")]
        net_pins[net] = pins
        for inst, pin in pins:
            inst_nets[inst][pin] = net

    # from each clock port through every cell that passes the clock on, up to the flops and macros
    found = set()
    pending = [net for net, pins in net_pins.items() if any(inst == "PIN" and pin in clock_ports for inst, pin in pins)]
    if not pending:
        fail(f"no clock port of {', '.join(clock_ports)} in {def_path}")
    seen = set(pending)
    while pending:
        net = pending.pop()
        for inst, pin in net_pins[net]:
            master = masters.get(inst, "")
            if inst == "PIN" or pin in OUTPUT_PINS or not CELL.search(master) or STOPS.match(master):
                continue
            found.add(inst)
            for output in OUTPUT_PINS & inst_nets[inst].keys():
                if inst_nets[inst][output] not in seen:
                    seen.add(inst_nets[inst][output])
                    pending.append(inst_nets[inst][output])
    return found, {inst for inst, master in masters.items() if master == "bpe_tile"}


# ============================================================================
# Drop of every instance on one rail, as a share of the supply
# ============================================================================

def drops(folder, rail, supply):
    path = Path(folder) / f"{rail}.voltage.csv"
    worst = {}
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                volts = float(row["Voltage"])
                share = 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply
                name = clean(row["Instance"])
                worst[name] = max(share, worst.get(name, share))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not worst:
        fail(f"{path} holds no voltage")
    return worst


parser = argparse.ArgumentParser(description="Flat static drop at the clock cells of the top and its tiles.")
parser.add_argument("--top-ir", required=True, help="folder of the top's RAIL.voltage.csv")
parser.add_argument("--tile-ir", required=True, help="folder of the tile's RAIL.voltage.csv")
parser.add_argument("--top-def", required=True)
parser.add_argument("--tile-def", required=True)
args = parser.parse_args()

found = re.search(r"nom_voltage\s*:\s*([\d.]+)", read_text(TYPICAL_LIB))
if not found:
    fail(f"no nom_voltage in {TYPICAL_LIB}")
supply = float(found.group(1))

top_cells, tiles = clock_cells(args.top_def, {"clk", "reg_clk", "scan_clk"})
tile_cells, _ = clock_cells(args.tile_def, {"clk"})
if not tiles:
    fail(f"no instance of bpe_tile in {args.top_def}")
print(f"clock_cell_drop supply {supply:g} V, {len(top_cells)} clock cells in the top, "
      f"{len(tile_cells)} in each of {len(tiles)} tiles")

misses = []
for rail in RAILS:
    top = drops(args.top_ir, rail, supply)
    tile = drops(args.tile_ir, rail, supply)
    lost = sorted((top_cells | tiles) - top.keys()) + sorted(tile_cells - tile.keys())
    if lost:
        fail(f"{len(lost)} clock cells or tiles have no {rail} voltage, such as {lost[0]}")

    # Each tile's clock cells see the top's drop at that tile's pins plus the tile's own drop.
    own_cell = max(tile_cells, key=tile.get)
    pin_tile = max(tiles, key=top.get)
    flat = top[pin_tile] + tile[own_cell]
    print(f"clock_cell_drop {rail} tile pins        {top[pin_tile]:.3f}% at {pin_tile}")
    print(f"clock_cell_drop {rail} tile clock cell  {tile[own_cell]:.3f}% at {own_cell} (tile's own grid)")
    print(f"clock_cell_drop {rail} flat in a tile   {flat:.3f}% at {pin_tile}/{own_cell}")
    if top_cells:
        top_cell = max(top_cells, key=top.get)
        print(f"clock_cell_drop {rail} top clock cell   {top[top_cell]:.3f}% at {top_cell}")
        if top[top_cell] > FLAT_LIMIT_PCT:
            misses.append(f"{rail} {top[top_cell]:.3f}% at {top_cell}, over {FLAT_LIMIT_PCT}%")
    if flat > FLAT_LIMIT_PCT:
        misses.append(f"{rail} {flat:.3f}% at {pin_tile}/{own_cell}, over {FLAT_LIMIT_PCT}%")
    if tile[own_cell] > TILE_LIMIT_PCT:
        misses.append(f"{rail} {tile[own_cell]:.3f}% of the tile's own drop at {own_cell}, over {TILE_LIMIT_PCT}%")

if misses:
    fail("; ".join(misses))
print(f"PASS clock_cell_drop: within {FLAT_LIMIT_PCT}% flat and {TILE_LIMIT_PCT}% in the tile on both rails")
