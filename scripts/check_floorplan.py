#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Checks a placed level against its floorplan rules
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tomllib

SETTINGS = [
    "utilization", "aspect_ratio", "pin_layer", "west_middle", "east_middle", "middle_share",
    "signal_layers", "scan_chains", "site_width", "row_height",
    "unscanned_modules", "level_memories", "level_blocks", "memory_orientation",
    "block_orientation", "macro_halo", "channel_max", "stream_span", "lef_dir", "cell_lefs",
    "block_width_min",
]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# DEF orientations by the names that the settings use
DEF_ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
               "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

def read_settings(level):
    script = "source flow/kit.tcl\nsource flow/%s.tcl\n" % level
    for name in SETTINGS:
        script += 'if {[info exists %s]} { puts [list %s $%s] }\n' % (name, name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        words = tcl_list(line)
        settings[words[0]] = words[1]
    return settings


def tcl_list(text):
    """Splits one level of a Tcl list; braces group words."""
    words, depth, word, started = [], 0, "", False
    for char in text.strip() + " ":
        if char == "{":
            if depth:
                word += char
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and not depth:
            if started or word:
                words.append(word)
            word, started = "", False
        else:
            word += char
            started = True
    return words


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else ""
    return sizes, classes


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        rows.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units,
                     int(match.group(4)), int(match.group(5))))
    components = []
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", block, re.S):
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": DEF_ORIENTS.get(place.group(4), place.group(4)) if place else None,
        })
    pins = []
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*(?=-|\Z)", block, re.S):
        body = match.group(3)
        if "USE POWER" in body or "USE GROUND" in body or "SPECIAL" in body:
            continue
        layer = re.search(r"LAYER\s+(\S+)", body)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        pins.append({
            "name": match.group(1).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        })
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    supply_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", special.group(1))) if special else set()
    return {"die": die, "rows": rows, "components": components, "pins": pins, "supply_layers": supply_layers}


def netlist_unscanned(netlist, top, modules):
    """Instance paths of the unscanned modules, as the flat layout names begin."""
    with open(netlist) as file:
        text = file.read()
    defined = re.findall(r"^module\s+([^\s(]+)", text, re.M)
    children, module = {}, None
    for line in text.splitlines():
        head = re.match(r"^module\s+([^\s(]+)", line)
        if head:
            module = head.group(1)
            continue
        child = re.match(r"^\s+(\S+)\s+(\\\S+|\S+)\s*\($", line)
        if child and child.group(1) in defined:
            children.setdefault(module, []).append((child.group(1), child.group(2).lstrip("\\")))
    paths = []

    def walk(module, prefix):
        for master, name in children.get(module, []):
            if re.sub(r"\$\d+$", "", master) in modules:
                paths.append(prefix + name + "/")
            else:
                walk(master, prefix + name + "/")

    walk(top, "")
    return paths


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.misses = 0

    def check(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1


def layer_number(name):
    return int(re.match(r"M(\d+)$", name).group(1))


def utilization(layout, settings, sizes, classes):
    site = float(settings["site_width"]) * float(settings["row_height"])
    core = sum(row[3] * row[4] * site for row in layout["rows"])
    used = 0.0
    for component in layout["components"]:
        kind = classes.get(component["master"], "")
        if kind.startswith("BLOCK") or "SPACER" in kind:
            continue
        width, height = sizes[component["master"]]
        used += width * height
    return used / core


def pin_side(pin, die):
    left, bottom, right, top = die
    distances = {"west": abs(pin["x"] - left), "east": abs(pin["x"] - right),
                 "south": abs(pin["y"] - bottom), "north": abs(pin["y"] - top)}
    return min(distances, key=distances.get)


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def check_level(level, layout, scan_layout, settings, limits, sizes, classes, findings):
    left, bottom, right, top = layout["die"]
    width, height = right - left, top - bottom
    print("%s: die %.3f x %.3f um" % (level, width, height))

    # room for three bump columns and their straps
    if level == "bpe_top":
        least = float(settings["block_width_min"])
        findings.check(width >= least - 1e-6, "block %.3f um wide (at least %.3f)" % (width, least))

    # routing and grid layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    signal_top = settings["signal_layers"].split("-")[1]
    findings.check(signal_top == top_layer, "signal routing ends at %s (limit %s)" % (signal_top, top_layer))
    highest_pin = max(layer_number(pin["layer"]) for pin in layout["pins"])
    findings.check(highest_pin <= layer_number(top_layer), "highest pin layer M%d" % highest_pin)
    grid_top = "M%d" % max(layer_number(name) for name in layout["supply_layers"])
    findings.check(grid_top == supply_layer, "grid reaches %s (limit %s)" % (grid_top, supply_layer))

    # every component placed
    unplaced = [c["name"] for c in layout["components"] if c["status"] == "UNPLACED"]
    findings.check(not unplaced, "all %d components placed" % len(layout["components"]))

    # scan: every flop outside the synchronizers is a scan flop, and the chains have their ports
    unscanned_paths = netlist_unscanned("build/%s/synth/%s.v" % (level, level), level,
                                        tcl_list(settings["unscanned_modules"]))
    plain = [c["name"] for c in layout["components"]
             if re.match(r"DFF", c["master"]) and not any(c["name"].startswith(p) for p in unscanned_paths)]
    scan = [c for c in layout["components"] if c["master"].startswith("SDF")]
    findings.check(not plain, "%d scan flops, %d plain flops outside synchronizers%s"
                   % (len(scan), len(plain), (" such as " + plain[0]) if plain else ""))
    chains = int(settings["scan_chains"])
    scan_ins = [p for p in layout["pins"] if re.fullmatch(r"scan_in\[\d+\]", p["name"])]
    scan_outs = [p for p in layout["pins"] if re.fullmatch(r"scan_out\[\d+\]", p["name"])]
    findings.check(len(scan_ins) == chains and len(scan_outs) == chains,
                   "%d chain inputs and %d outputs (target %d chains)" % (len(scan_ins), len(scan_outs), chains))

    # utilization of the scan netlist before placement, and of the placed design
    planned = utilization(scan_layout, settings, sizes, classes)
    placed = utilization(layout, settings, sizes, classes)
    if level == "bpe_tile":
        target = float(settings["utilization"])
        findings.check(abs(planned - target) <= 0.005,
                       "utilization of the scan netlist %.1f%% (target %.1f%% within 0.5)" % (100 * planned, 100 * target))
        ratio = height / width
        findings.check(abs(ratio - float(settings["aspect_ratio"])) < 0.001,
                       "outline %.4f times as tall as wide (target %s)" % (ratio, settings["aspect_ratio"]))
        check_tile_pins(layout, settings, findings)
    print("placed utilization %.1f%%" % (100 * placed))

    # pins on their layer and side
    if level == "bpe_top":
        check_top(layout, settings, sizes, classes, findings)


def check_tile_pins(layout, settings, findings):
    left, bottom, right, top = layout["die"]
    height = top - bottom
    pins = {p["name"]: p for p in layout["pins"]}
    layer = settings["pin_layer"]
    off_layer = [name for name, pin in pins.items() if pin["layer"] != layer]
    findings.check(not off_layer, "every pin on %s%s" % (layer, (", not " + off_layer[0]) if off_layer else ""))

    share = float(settings["middle_share"])
    low, high = bottom + (0.5 - share / 2) * height, bottom + (0.5 + share / 2) * height
    for side, key in (("west", "west_middle"), ("east", "east_middle")):
        patterns = tcl_list(settings[key])
        group = [p for p in pins.values() if matches(p["name"], patterns)]
        wrong_side = [p["name"] for p in group if pin_side(p, layout["die"]) != side]
        outside = [p["name"] for p in group if not low <= p["y"] <= high]
        findings.check(group and not wrong_side, "%d pins of %s on the %s edge%s"
                       % (len(group), key, side, (", not " + wrong_side[0]) if wrong_side else ""))
        findings.check(not outside, "%s in the middle %.0f%% of the edge%s"
                       % (key, 100 * share, (", not " + outside[0]) if outside else ""))

    weights = sorted((p for p in pins.values() if p["name"].startswith("wt_data[")),
                     key=lambda p: int(re.search(r"\[(\d+)\]", p["name"]).group(1)))
    lanes = len(weights) // 64
    stray = []
    for pin in weights:
        lane = int(re.search(r"\[(\d+)\]", pin["name"]).group(1)) // 64
        band = (bottom + lane * height / lanes, bottom + (lane + 1) * height / lanes)
        if pin_side(pin, layout["die"]) != "west" or not band[0] <= pin["y"] <= band[1]:
            stray.append(pin["name"])
    findings.check(lanes > 0 and not stray, "weight pins of %d lanes in their bands on the west edge%s"
                   % (lanes, (", not " + stray[0]) if stray else ""))


def check_top(layout, settings, sizes, classes, findings):
    left, bottom, right, top = layout["die"]
    middle = (bottom + top) / 2
    span = float(settings["stream_span"])
    pins = layout["pins"]
    for side, prefix in (("west", "s_axis_"), ("east", "m_axis_"), ("west", "reg_")):
        group = [p for p in pins if p["name"].startswith(prefix)]
        stray = [p["name"] for p in group
                 if pin_side(p, layout["die"]) != side or abs(p["y"] - middle) > span / 2]
        findings.check(group and not stray, "%d %s pins on the %s edge within the middle %.0f um%s"
                       % (len(group), prefix, side, span, (", not " + stray[0]) if stray else ""))

    # macros: orientation, overlap and keep-out halos
    blocks = [c for c in layout["components"] if classes.get(c["master"], "").startswith("BLOCK")]
    memories = [c for c in blocks if c["master"] in tcl_list(settings["level_memories"])]
    tiles = [c for c in blocks if c["master"] in tcl_list(settings["level_blocks"])]
    wrong = [c["name"] for c in memories if c["orient"] != settings["memory_orientation"]]
    findings.check(memories and not wrong, "%d memories in orientation %s%s"
                   % (len(memories), settings["memory_orientation"], (", not " + wrong[0]) if wrong else ""))
    wrong = [c["name"] for c in tiles if c["orient"] != settings["block_orientation"]]
    findings.check(tiles and not wrong, "%d tiles in orientation %s%s"
                   % (len(tiles), settings["block_orientation"], (", not " + wrong[0]) if wrong else ""))
    fixed = [c["name"] for c in blocks if c["status"] != "FIXED"]
    findings.check(not fixed, "every macro fixed%s" % ((", not " + fixed[0]) if fixed else ""))

    def box(component, halo=0.0):
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        return (component["x"] - halo, component["y"] - halo,
                component["x"] + width + halo, component["y"] + height + halo)

    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]

    outside = [c["name"] for c in blocks
               if box(c)[0] < left or box(c)[1] < bottom or box(c)[2] > right or box(c)[3] > top]
    findings.check(not outside, "every macro inside the die%s" % ((", not " + outside[0]) if outside else ""))
    clashes = [(a["name"], b["name"]) for i, a in enumerate(blocks) for b in blocks[i + 1:] if overlap(box(a), box(b))]
    findings.check(not clashes, "no two macros overlap%s" % ((", not " + " and ".join(clashes[0])) if clashes else ""))

    halo = float(settings["macro_halo"])
    intruders = []
    for cell in layout["components"]:
        if classes.get(cell["master"], "").startswith("BLOCK") or cell["x"] is None:
            continue
        width, height = sizes[cell["master"]]
        cell_box = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        for memory in memories:
            if overlap(cell_box, box(memory, halo)):
                intruders.append(cell["name"])
                break
    findings.check(not intruders, "no cell within %.1f um of a memory%s"
                   % (halo, (", not " + intruders[0]) if intruders else ""))

    # tiles in one column, west edges aligned, channels within the limit
    columns = {round(c["x"], 3) for c in tiles}
    findings.check(len(columns) == 1, "tiles in one column with aligned west edges")
    stack = sorted(tiles, key=lambda c: c["y"])
    gaps = [box(b)[1] - box(a)[3] for a, b in zip(stack, stack[1:])]
    limit = float(settings["channel_max"])
    findings.check(gaps and max(gaps) <= limit and min(gaps) > 0,
                   "channels between tiles %s um (at most %.0f)" % (", ".join("%.2f" % g for g in sorted(set(gaps))), limit))

    # the channels between tiles hold no cell
    channels = [(box(a)[0], box(a)[3], box(a)[2], box(b)[1]) for a, b in zip(stack, stack[1:])]
    in_channel = []
    for cell in layout["components"]:
        if classes.get(cell["master"], "").startswith("BLOCK") or cell["x"] is None:
            continue
        width, height = sizes[cell["master"]]
        cell_box = (cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        if any(overlap(cell_box, channel) for channel in channels):
            in_channel.append(cell["name"])
    findings.check(not in_channel, "no cell in the channels between tiles%s"
                   % ((", not " + in_channel[0]) if in_channel else ""))

    # scan pins of chain k beside tile k
    far = []
    for tile in stack:
        index = int(re.search(r"g_tile\[(\d+)\]", tile["name"]).group(1))
        low, high = box(tile)[1], box(tile)[3]
        for name in ("scan_in[%d]" % index, "scan_out[%d]" % index):
            pin = next(p for p in pins if p["name"] == name)
            if not low <= pin["y"] <= high:
                far.append(name)
    findings.check(not far, "scan pins of chain k beside tile k%s" % ((", not " + far[0]) if far else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a placed level against its floorplan and scan rules.")
    parser.add_argument("level", choices=["bpe_tile", "bpe_top"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/4_place.def)")
    parser.add_argument("--scan-def", help="DEF of the scan netlist before placement (default build/LEVEL/3_scan.def)")
    args = parser.parse_args()

    level = args.level
    settings = read_settings(level)
    with open("signoff/%s.limits.toml" % level, "rb") as file:
        limits = tomllib.load(file)

    lefs = tcl_list(settings["cell_lefs"])
    lefs += [os.path.join(settings["lef_dir"], m + ".lef") for m in tcl_list(settings.get("level_memories", ""))]
    lefs += ["build/%s/final/%s.lef" % (b, b) for b in tcl_list(settings.get("level_blocks", ""))]
    sizes, classes = read_lef_sizes(lefs)

    layout = read_def(args.def_path or "build/%s/4_place.def" % level)
    scan_layout = read_def(args.scan_def or "build/%s/3_scan.def" % level)

    findings = Findings()
    check_level(level, layout, scan_layout, settings, limits, sizes, classes, findings)
    print("%s: %d misses" % (level, findings.misses))
    return 1 if findings.misses else 0


if __name__ == "__main__":
    sys.exit(main())
