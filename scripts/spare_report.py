#!/usr/bin/env python3
# ============================================================================
# spare_report.py
# Spare clusters of a routed level and their reach
# ============================================================================
"""Reports each spare cluster of a routed level and fails when the level misses its reach.

Usage: spare_report.py LEVEL --def DEF --tech-lef LEF --lef LEF [LEF ...] --guides GUIDES
       --slack TSV --rc SETRC --liberty LIB --settings TCL --report TXT [--used TSV] [--pending FILE]

The report lists each cluster's place, cells, reach, the global route's usage around it and
the setup slack of the registers that it serves beside the delay of a detour to it, and the
same for each spare flop and the registers of its clock domain that it serves. The report
file's name with .tsv gives the clusters as a table, with _flops.tsv the spare flops, and with
_out_of_reach.tsv the cells beyond a target.

After a metal-only change, --used names the spares that it took (instance, cell, cluster, role
and net, one row each). They are listed apart and no longer count as spares, and every spare
that the layout wires into the logic must be among them. A miss of the reach by clock domain
that signoff/pending lists under the project's own key, no larger than the figure there, is
reported as open.
"""

import argparse
import collections
import gzip
import math
import re
import sys
import zlib
from pathlib import Path

import numpy

# reach in um, centre to centre, to a cluster's gates and, in the tile, from every cell to a
# spare flop; at the top from every register to a spare flop of its own clock domain
TARGETS = {
    "bpe_tile": {"gates": 15.0, "flops": 30.0},
    "bpe_top":  {"gates": 25.0, "domain_flops": 25.0},
}

# the row of signoff/pending that holds the top's reach to spare flops by clock domain open,
# with a figure "DOMAIN registers up to N um" for each domain
PENDING_KEY = "spare_flop_reach"
PENDING_FIGURE = re.compile(r"`?(\w+)`? registers (?:lie )?up to ([0-9.]+) um")

# the used spares' table, and the pins of a spare flop that stay on the clock and the chain
USED_HEADER = ["instance", "cell", "cluster", "role", "net"]
FLOP_KEPT_PINS = {"CLK", "SE", "SI"}

# half width of the usage window in um, and the wire and gate of a detour
WINDOW = 5.0
DETOUR_LAYERS = ("M2", "M3")
DETOUR_GATE = "INVx1_ASAP7_75t_R"
LISTED = 20

# share of the layout's nets that the guides must cover, and of the guides' nets that the layout
# must hold, or the file is cut short or belongs to another layout
GUIDED_SHARE = 0.95

# spare names and the cell of each role, all RVT
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+)$")
SPARE_ROLES = {
    r"flop\d+": "SDFHx1", r"inv\d+": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "ao21": "AO21x1",
    "ao22": "AO22x1", "aoi22": "AOI22xp5", "oa21": "OA21x2", "xor2": "XOR2x1", "buf2": "BUFx2",
    "buf4": "BUFx4", "hold": "HB1xp67", "tie_high": "TIEHIx1", "tie_low": "TIELOx1",
}
SPARE_FLAVOR = "_ASAP7_75t_R"
FLOP = "SDFHx1"
REGISTER_MASTERS = ("SDF", "DFF")
TIES = ("TIEHIx1", "TIELOx1")
TYPE_ORDER = [FLOP, "INVx1", "NAND2x1", "NOR2x1", "AO21x1", "AO22x1", "AOI22xp5", "OA21x2", "XOR2x1",
              "BUFx2", "BUFx4", "HB1xp67", "TIEHIx1", "TIELOx1"]

misses = []


def fail(message):
    print(f"FAIL spare_report: {message}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        in_properties = False
        for line in lines:
            words = line.split()
            if words[:1] == ["PROPERTYDEFINITIONS"]:
                in_properties = True
            elif in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
                pin = None
                macros[name] = {"class": "", "size": None, "pins": {}}
            elif name and words[:1] == ["PIN"] and len(words) > 1:
                pin = words[1]
            elif name and pin and words[:1] == ["DIRECTION"] and len(words) > 1:
                macros[name]["pins"][pin] = words[1].rstrip(";")
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return macros


def layer_directions(path):
    directions = {}
    layer = None
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return directions


def signal_layers(settings):
    found = re.search(r"^\s*set\s+signal_layers\s+M(\d+)-M(\d+)", open(settings).read(), re.M)
    if not found:
        fail(f"{settings} sets no signal_layers")
    return [f"M{index}" for index in range(int(found.group(1)), int(found.group(2)) + 1)]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path):
    """Units, die, tracks, GCell grid, placed components and the names of the nets."""
    layout = {"units": None, "die": None, "tracks": collections.defaultdict(set), "grid": {}, "components": [],
              "nets": None, "pins": {}, "boxes": {}, "spare_nets": {}}
    connecting = False
    in_components = False
    in_nets = False
    entry = ""
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if in_nets:
                if line.startswith("END NETS"):
                    in_nets = False
                    break
                found = re.match(r"\s*- (\S+)(.*)", line)
                if found:
                    net = clean(found.group(1))
                    layout["nets"].add(net)
                    rest = found.group(2)
                    connecting = True
                    pins = []
                elif connecting:
                    rest = line
                if connecting:
                    head = rest.split("+", 1)
                    pins += [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                             if inst != "PIN"]
                    connecting = len(head) == 1 and ";" not in rest
                    if not connecting:
                        if sampled(net):
                            layout["pins"][net] = [inst for inst, _ in pins]
                        if any(inst.startswith("spare") for inst, _ in pins):
                            layout["spare_nets"][net] = pins
                continue
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    if entry.strip():
                        fail(f"{path}: unterminated component entry '{entry.strip()[:80]}'")
                    continue
                entry += line
                while ";" in entry:
                    text, entry = entry.split(";", 1)
                    layout["components"].append(parse_component(path, " ".join(text.split())))
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif words[0] == "TRACKS":
                found = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", " ".join(words))
                if not found:
                    fail(f"{path}: unparsed line '{line.strip()}'")
                axis, start, count, step, layer = found.groups()
                layout["tracks"][(layer, axis)].update(int(start) + index * int(step) for index in range(int(count)))
            elif words[0] == "GCELLGRID":
                found = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", " ".join(words))
                if not found:
                    fail(f"{path}: unparsed line '{line.strip()}'")
                axis, start, count, step = found.groups()
                lines = layout["grid"].setdefault(axis, set())
                lines.update(int(start) + index * int(step) for index in range(int(count)))
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "NETS":
                in_nets = True
                layout["nets"] = set()
    if in_components or not layout["components"]:
        fail(f"{path} has no complete COMPONENTS section")
    if in_nets or not layout["nets"]:
        fail(f"{path} has no complete NETS section")
    for key in ("units", "die"):
        if layout[key] is None:
            fail(f"{path} has no {key}")
    return layout


def sampled(net):
    """One net in eight, the same in the layout and in the guides, has its cells checked."""
    return zlib.crc32(net.encode()) % 8 == 0


def parse_component(path, text):
    found = re.match(r"^- (\S+) (\S+)(?: .*)?$", text)
    if not found:
        fail(f"{path}: unparsed component entry '{text[:80]}'")
    name, master = clean(found.group(1)), found.group(2)
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not place:
        fail(f"{path}: component {name} is not placed")
    return name, master, int(place.group(2)), int(place.group(3)), place.group(4)


def cell_centres(layout, macros, path):
    """Every component's centre in um, with its master and kind: spare, standard or other."""
    units = layout["units"]
    cells = []
    for name, master, x, y, orient in layout["components"]:
        if master not in macros:
            fail(f"{path}: no LEF holds {master} of {name}")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "other"
        macro_class = macros[master]["class"]
        if name.startswith("spare"):
            kind = "spare"
        elif (macro_class.split()[:1] == ["CORE"] and macro_class not in ("CORE WELLTAP", "CORE SPACER")
              and not master.startswith(("TAPCELL", "FILLER", "DECAP"))):
            kind = "standard"
        cells.append((name, master, x / units + width / 2.0, y / units + height / 2.0, kind))
        layout["boxes"][name] = (x, y, x + round(width * units), y + round(height * units))
    return cells


# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

def spare_clusters(cells, used):
    """Clusters of the spares as built, with the cells that the change left available."""
    clusters = collections.defaultdict(list)
    for name, master, x, y, kind in cells:
        if kind != "spare":
            continue
        found = SPARE.match(name)
        if not found:
            fail(f"spare {name} does not follow spare_<cluster>_<role>")
        role = found.group(2)
        expected = next((cell for pattern, cell in SPARE_ROLES.items() if re.fullmatch(pattern, role)), None)
        if expected is None:
            fail(f"spare {name} has no known role")
        if master != expected + SPARE_FLAVOR:
            misses.append(f"spare {name} is a {master}, not {expected}{SPARE_FLAVOR}")
        clusters[int(found.group(1))].append((name, master[:-len(SPARE_FLAVOR)] if master.endswith(SPARE_FLAVOR) else master, x, y))
    if not clusters:
        fail("the layout holds no spare cells")
    result = {}
    used_up = []
    for number in sorted(clusters):
        members = clusters[number]
        types = collections.Counter(cell for _, cell, _, _ in members)
        gates = [(x, y) for _, cell, x, y in members if cell != FLOP and cell not in TIES]
        free_gates = [name for name, cell, _, _ in members if cell != FLOP and cell not in TIES and name not in used]
        flops = [(name, x, y) for name, cell, x, y in members if cell == FLOP and name not in used]
        if not gates:
            misses.append(f"cluster {number} holds no gates")
            continue
        if not free_gates:
            used_up.append(number)
            continue
        result[number] = {
            "types": collections.Counter(cell for name, cell, _, _ in members if name not in used),
            "used": sum(name in used for name, _, _, _ in members),
            "centre": (sum(x for x, _ in gates) / len(gates), sum(y for _, y in gates) / len(gates)),
            "gates": len(free_gates),
            "flops": flops,
        }
        # enable, reset gate and inverter beside each flop, and one tie of each kind
        flop_count = types[FLOP]
        if len(gates) < 4 * flop_count:
            misses.append(f"cluster {number} holds {len(gates)} gates for {flop_count} spare flops, under four each")
        if types["INVx1"] < 2 * flop_count:
            misses.append(f"cluster {number} holds {types['INVx1']} INVx1 for {flop_count} spare flops, under two each")
        for tie in TIES:
            if types[tie] != 1:
                misses.append(f"cluster {number} holds {types[tie]} {tie}, not one")
    return result, used_up


# ----------------------------------------------------------------------------
# Spares used by a metal-only change
# ----------------------------------------------------------------------------

def wired_spares(cells, layout, macros):
    """The spares that the layout wires into the logic, each with a pin that shows it: an input
    off its cluster's tie nets (a flop's clock and scan pins aside, which stay on the tree and
    the chain), a gate's output on a net, or a tie whose net reaches another cluster's cells."""
    masters = {name: master for name, master, _, _, kind in cells if kind == "spare" and SPARE.match(name)}
    cluster_of = {name: int(SPARE.match(name).group(1)) for name in masters}
    nets_of = collections.defaultdict(dict)
    for net, pins in layout["spare_nets"].items():
        for inst, pin in pins:
            if inst in masters:
                nets_of[inst][pin] = net
    tie_nets = collections.defaultdict(set)
    for name, master in masters.items():
        if master.startswith(TIES):
            tie_nets[cluster_of[name]].update(nets_of[name].values())

    wired = {}
    for name, master in sorted(masters.items()):
        own = tie_nets[cluster_of[name]]
        if master.startswith(TIES):
            for net in sorted(nets_of[name].values()):
                stranger = next((f"{inst} {pin}" for inst, pin in layout["spare_nets"][net]
                                 if cluster_of.get(inst) != cluster_of[name]), None)
                if stranger:
                    wired[name] = f"its net {net} reaches {stranger}"
            continue
        for pin, direction in sorted(macros[master]["pins"].items()):
            net = nets_of[name].get(pin)
            if direction == "INPUT" and not (master.startswith(FLOP) and pin in FLOP_KEPT_PINS) and net not in own:
                wired[name] = f"{pin} on {net}" if net else f"{pin} on no net"
                break
            if direction == "OUTPUT" and not master.startswith(FLOP) and net:
                wired[name] = f"{pin} drives {net}"
                break
    return wired


def read_used(path, cells):
    """The change's table of used spares, checked against the layout's spares."""
    masters = {name: master for name, master, _, _, kind in cells if kind == "spare"}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the used spares: {error}")
    if not lines or lines[0].split("\t") != USED_HEADER:
        fail(f"{path} does not start with the header {', '.join(USED_HEADER)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER) or not all(fields):
            fail(f"{path}:{number}: unparsable line '{line[:80]}'")
        name, cell, cluster, role, net = fields
        if name in used:
            misses.append(f"{path} lists {name} twice")
        elif name not in masters:
            misses.append(f"{path} lists {name}, which is no spare of the layout")
        elif cell not in (masters[name], masters[name][:-len(SPARE_FLAVOR)]):
            misses.append(f"{path} lists {name} as {cell}, where the layout holds {masters[name]}")
        elif not cluster.isdigit() or int(cluster) != int(SPARE.match(name).group(1)):
            misses.append(f"{path} lists {name} in cluster {cluster}")
        used[name] = {"cell": masters.get(name, cell), "cluster": cluster, "role": role, "net": net}
    if not used:
        misses.append(f"{path} lists no spare")
    return used


def read_pending(path):
    """The figure of each clock domain that signoff/pending holds open, or None without a row."""
    if not path or not Path(path).is_file():
        return None
    for line in open(path).read().splitlines():
        words = line.split(None, 1)
        if words and words[0] == PENDING_KEY:
            figures = {domain: float(value) for domain, value in PENDING_FIGURE.findall(line)}
            if not figures:
                fail(f"{path}: the row {PENDING_KEY} gives no figure 'DOMAIN registers up to N um'")
            return figures
    return None


def type_list(counts):
    ordered = [cell for cell in TYPE_ORDER if counts.get(cell)] + sorted(set(counts) - set(TYPE_ORDER))
    return ", ".join(f"{cell} {counts[cell]}" for cell in ordered)


# ----------------------------------------------------------------------------
# Global route usage
# ----------------------------------------------------------------------------

def grid_edges(layout, axis):
    lines = sorted(layout["grid"][axis])
    die_high = layout["die"][2 if axis == "X" else 3]
    if lines[-1] < die_high:
        lines.append(die_high)
    return numpy.array(lines)


def read_guides(path, layers, edges_x, edges_y, layout):
    """Nets per GCell on each layer, counting a net once where its guides overlap."""
    layout_nets = layout["nets"]
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        return None, f"the global route's guides {path} are missing or empty"
    index_x = {int(value): index for index, value in enumerate(edges_x)}
    index_y = {int(value): index for index, value in enumerate(edges_y)}
    usage = {layer: numpy.zeros((len(edges_y) - 1, len(edges_x) - 1), dtype=numpy.int32) for layer in layers}
    nets = 0
    gone = 0
    rectangles = 0
    kept = {}
    state = "name"
    boxes = collections.defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if state == "name":
                if len(words) != 1 or words[0] in "()":
                    return None, f"{path}:{number}: unparsable line '{line.strip()[:80]}', a net name expected"
                net = clean(words[0])
                if net not in layout_nets:
                    gone += 1
                state = "open"
            elif state == "open":
                if words != ["("]:
                    return None, f"{path}:{number}: unparsable line '{line.strip()[:80]}', '(' expected"
                state = "boxes"
                boxes.clear()
            elif words == [")"]:
                add_net(usage, boxes)
                nets += 1
                state = "name"
            else:
                if len(words) != 5 or not all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                    return None, f"{path}:{number}: unparsable line '{line.strip()[:80]}'"
                x0, y0, x1, y1 = (int(word) for word in words[:4])
                if x0 not in index_x or x1 not in index_x or y0 not in index_y or y1 not in index_y or x0 >= x1 or y0 >= y1:
                    return None, f"{path}:{number}: guide '{line.strip()}' does not follow the layout's GCell grid"
                rectangles += 1
                if sampled(net):
                    kept.setdefault(net, []).append((x0, y0, x1, y1))
                if words[4] in usage:
                    boxes[words[4]].append((index_x[x0], index_x[x1], index_y[y0], index_y[y1]))
    if state != "name":
        return None, f"{path} ends inside a net's guides"
    if nets == 0 or rectangles == 0:
        return None, f"{path} holds no guides"
    # nets of a single pin have none, and repairs after the route remove a few
    if gone > (1.0 - GUIDED_SHARE) * nets:
        return None, f"{gone} of the {nets} nets of {path} are not in the layout, so it holds another layout's route"
    if nets - gone < GUIDED_SHARE * len(layout_nets):
        return None, f"{path} guides {nets - gone} of the layout's {len(layout_nets)} nets, under {GUIDED_SHARE:.0%}"

    # the cells of the sampled nets must lie in their nets' guides, or the route is another placement's
    checked = 0
    outside = 0
    for net, cells in layout["pins"].items():
        net_guides = kept.get(net)
        if not net_guides:
            continue
        for cell in cells:
            if cell not in layout["boxes"]:
                continue
            x0, y0, x1, y1 = layout["boxes"][cell]
            checked += 1
            outside += not any(gx0 <= x1 and x0 <= gx1 and gy0 <= y1 and y0 <= gy1 for gx0, gy0, gx1, gy1 in net_guides)
    if checked == 0 or outside > (1.0 - GUIDED_SHARE) * checked:
        return None, f"{outside} of {checked} sampled cells lie outside their nets' guides in {path}, so it holds another layout's route"
    return usage, f"{nets} nets, {gone} of them since removed, {rectangles} guides, {outside} of {checked} sampled cells outside"


def add_net(usage, boxes):
    for layer, spans in boxes.items():
        if len(spans) == 1:
            i0, i1, j0, j1 = spans[0]
            usage[layer][j0:j1, i0:i1] += 1
            continue
        low_i = min(span[0] for span in spans)
        high_i = max(span[1] for span in spans)
        low_j = min(span[2] for span in spans)
        high_j = max(span[3] for span in spans)
        covered = numpy.zeros((high_j - low_j, high_i - low_i), dtype=bool)
        for i0, i1, j0, j1 in spans:
            covered[j0 - low_j:j1 - low_j, i0 - low_i:i1 - low_i] = True
        usage[layer][low_j:high_j, low_i:high_i] += covered


def track_capacity(layout, layers, directions, edges_x, edges_y):
    """Tracks of each layer's own direction that cross each GCell."""
    capacity = {}
    for layer in layers:
        horizontal = directions.get(layer) == "HORIZONTAL"
        if directions.get(layer) not in ("HORIZONTAL", "VERTICAL"):
            fail(f"the technology LEF gives {layer} no direction")
        # a horizontal layer's tracks are the TRACKS Y lines, spaced in y
        tracks = sorted(layout["tracks"].get((layer, "Y" if horizontal else "X"), ()))
        if not tracks:
            fail(f"the layout has no tracks on {layer}")
        edges = edges_y if horizontal else edges_x
        counts = numpy.histogram(tracks, bins=edges)[0]
        if horizontal:
            capacity[layer] = numpy.repeat(counts[:, None], len(edges_x) - 1, axis=1)
        else:
            capacity[layer] = numpy.repeat(counts[None, :], len(edges_y) - 1, axis=0)
    return capacity


# ----------------------------------------------------------------------------
# Detour
# ----------------------------------------------------------------------------

def layer_rc(path, layers):
    values = {}
    for layer, resistance, capacitance in re.findall(
            r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", open(path).read(), re.M):
        values[layer] = (float(resistance), float(capacitance))
    for layer in layers:
        if layer not in values:
            fail(f"{path} has no set_layer_rc for {layer}")
    return (sum(values[layer][0] for layer in layers) / len(layers),
            sum(values[layer][1] for layer in layers) / len(layers))


def gate_strength(path, cell):
    """Drive resistance (kilohms) as the mean slope of delay against load between the tables'
    two largest loads, and the input pin's capacitance (fF)."""
    try:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"{path} has no cell {cell}")
    stop = text.find("\n  cell (", start + 1)
    body = text[start:stop if stop > 0 else len(text)]
    found = re.search(r"pin \(A\)\s*\{[^}]*?\bcapacitance\s*:\s*([0-9.eE+-]+)", body)
    if not found:
        fail(f"{path}: {cell} has no capacitance on pin A")
    capacitance = float(found.group(1))
    slopes = []
    for table in re.finditer(r"cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*index_1\s*\(\"[^\"]*\"\);\s*"
                             r"index_2\s*\(\"([^\"]*)\"\);\s*values\s*\(([^)]*)\)", body):
        loads = [float(value) for value in table.group(1).split(",")]
        for row in re.findall(r"\"([^\"]*)\"", table.group(2)):
            delays = [float(value) for value in row.split(",")]
            slopes.append((delays[-1] - delays[-2]) / (loads[-1] - loads[-2]))
    if not slopes:
        fail(f"{path}: {cell} has no delay tables")
    return sum(slopes) / len(slopes), capacitance


def detour_delay(length, rc, strength):
    """Elmore delay in ps that an unrepeated wire of length L adds behind a gate of drive
    resistance R into one input of capacitance C: R c L + r L (c L / 2 + C). With the kit's
    M2/M3 mean (r 41.3 ohm/um, c 0.169 fF/um) and INVx1 at SS (R 5.6 kohm, C 0.58 fF), a detour
    of 30 um adds about 32 ps."""
    r, c = rc
    resistance, capacitance = strength
    return resistance * c * length + r * length * (c * length / 2.0 + capacitance)


# ----------------------------------------------------------------------------
# Setup slack
# ----------------------------------------------------------------------------

def read_slack(path, standard):
    """Worst setup slack of each register, and the clocks of every register, spares too."""
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        return None, {}, f"the setup slack table {path} is missing or empty"
    worst = {}
    clocks = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "slack_ps", "clocks"]:
        return None, {}, f"{path} does not start with the header pin, slack_ps, clocks"
    unknown = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            pin, clock = clean(fields[0]), fields[2]
            slack = None if fields[1] == "-" else float(fields[1])
        except (IndexError, ValueError):
            return None, {}, f"{path}:{number}: unparsable line '{line[:80]}'"
        if len(fields) != 3 or "/" not in pin or (slack is not None and not math.isfinite(slack)):
            return None, {}, f"{path}:{number}: unparsable line '{line[:80]}'"
        instance = pin.rsplit("/", 1)[0]
        if clock != "-":
            clocks[instance] = clock
        if SPARE.match(instance) or slack is None:
            continue
        if instance not in standard:
            unknown.append(instance)
            continue
        worst[instance] = min(slack, worst.get(instance, slack))
    if unknown:
        return None, {}, f"{path} times {len(unknown)} registers that the layout lacks, such as {unknown[0]}"
    if not worst:
        return None, {}, f"{path} times no register of the layout"
    return worst, clocks, f"{len(worst)} registers"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a routed level and their reach.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--slack", required=True)
    parser.add_argument("--rc", required=True, help="the platform's layer RC settings")
    parser.add_argument("--liberty", required=True, help="slow Liberty holding the detour's gate")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--report", required=True)
    parser.add_argument("--used", help="the metal-only change's table of used spares")
    parser.add_argument("--pending", help="signoff/pending, whose project row may hold the reach by domain open")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    layers = signal_layers(args.settings)
    directions = layer_directions(args.tech_lef)
    macros = read_lefs(args.lef)
    layout = read_def(args.def_path)
    cells = cell_centres(layout, macros, args.def_path)
    found_before = len(misses)
    used = read_used(args.used, cells) if args.used else {}

    # every spare that the layout wires into the logic must be listed as used, and every one
    # listed must be wired, or the figures below count a used spare as available
    wired = wired_spares(cells, layout, macros) if args.used else {}
    for name in sorted(set(wired) - set(used)):
        misses.append(f"{name} is wired into the logic ({wired[name]}) but not listed as used in {args.used}, "
                      f"so it counts as available")
    for name in sorted(set(used) - set(wired)):
        misses.append(f"{name} is listed as used in {args.used}, but every input is still on its cluster's ties")
    accounting = misses[found_before:]

    clusters, used_up = spare_clusters(cells, set(used))
    numbers = sorted(clusters)
    pending = read_pending(args.pending) if "domain_flops" in targets else None

    # nearest cluster's gates, and nearest spare flop, of every standard cell
    standard = [(name, x, y) for name, _, x, y, kind in cells if kind == "standard"]
    if not standard:
        fail(f"{args.def_path} holds no standard cells besides the spares")
    names = [name for name, _, _ in standard]
    points = numpy.array([(x, y) for _, x, y in standard])
    centres = numpy.array([clusters[number]["centre"] for number in numbers])
    distances = numpy.hypot(points[:, None, 0] - centres[None, :, 0], points[:, None, 1] - centres[None, :, 1])
    nearest = distances.argmin(axis=1)
    reach = distances[numpy.arange(len(points)), nearest]

    flops = [(number, name, x, y) for number in numbers for name, x, y in clusters[number]["flops"]]
    if "flops" in targets:
        if not flops:
            fail("the layout holds no spare flops")
        flop_points = numpy.array([(x, y) for _, _, x, y in flops])
        flop_distances = numpy.hypot(points[:, None, 0] - flop_points[None, :, 0], points[:, None, 1] - flop_points[None, :, 1])
        nearest_flop = flop_distances.argmin(axis=1)
        flop_reach = flop_distances[numpy.arange(len(points)), nearest_flop]

    # usage of the tracks around each cluster, on the route's GCell grid
    usage = None
    if set(layout["grid"]) != {"X", "Y"}:
        guide_note = f"{args.def_path} has no GCELLGRID in both directions"
    else:
        edges_x, edges_y = grid_edges(layout, "X"), grid_edges(layout, "Y")
        usage, guide_note = read_guides(args.guides, layers, edges_x, edges_y, layout)
        capacity = track_capacity(layout, layers, directions, edges_x, edges_y)
        middle_x = (edges_x[:-1] + edges_x[1:]) / 2.0 / layout["units"]
        middle_y = (edges_y[:-1] + edges_y[1:]) / 2.0 / layout["units"]
    if usage is None:
        misses.append(guide_note)

    # slack of the registers and the detour's delay
    slack, clocks, slack_note = read_slack(args.slack, set(names))
    if slack is None:
        misses.append(slack_note)
    rc = layer_rc(args.rc, DETOUR_LAYERS)
    strength = gate_strength(args.liberty, DETOUR_GATE)

    domain_reach = {}
    domain_far = {}
    rows = []
    for index, number in enumerate(numbers):
        cluster = clusters[number]
        served = numpy.flatnonzero(nearest == index)
        row = {"cluster": number, "x": cluster["centre"][0], "y": cluster["centre"][1],
               "cells": sum(cluster["types"].values()), "types": type_list(cluster["types"]), "taken": cluster["used"],
               "served": len(served), "reach": 0.0, "farthest": "-", "flop_reach": None,
               "used": None, "available": None, "registers": 0, "slack": None}
        if len(served):
            far = served[reach[served].argmax()]
            row["reach"], row["farthest"] = float(reach[far]), names[far]
        if "flops" in targets and cluster["flops"]:
            own = [position for position, flop in enumerate(flops) if flop[0] == number]
            flop_served = numpy.flatnonzero(numpy.isin(nearest_flop, own))
            row["flop_reach"] = float(flop_reach[flop_served].max()) if len(flop_served) else 0.0
        if usage is not None:
            columns = numpy.flatnonzero(numpy.abs(middle_x - row["x"]) <= WINDOW)
            lines = numpy.flatnonzero(numpy.abs(middle_y - row["y"]) <= WINDOW)
            row["available"] = int(sum(capacity[layer][numpy.ix_(lines, columns)].sum() for layer in layers))
            row["used"] = int(sum(usage[layer][numpy.ix_(lines, columns)].sum() for layer in layers))
        if slack is not None:
            timed = [slack[names[cell]] for cell in served if names[cell] in slack]
            row["registers"] = len(timed)
            row["slack"] = min(timed) if timed else None
        row["detour"] = detour_delay(2.0 * row["reach"], rc, strength)
        rows.append(row)

    # spare flops by clock domain: each register is served by the nearest spare flop of its
    # clocks, and each flop is held to the clusters' rule of slack against detour
    masters = {name: master for name, master, _, _, _ in cells}
    register_cells = [index for index, name in enumerate(names) if masters[name].startswith(REGISTER_MASTERS)]
    flop_rows = []
    domain_lines = []
    if slack is not None:
        unclocked = [names[index] for index in register_cells if names[index] not in clocks]
        if unclocked:
            misses.append(f"{len(unclocked)} registers have no clock in {args.slack}, such as {unclocked[0]}")
        for number, name, _, _ in flops:
            if name not in clocks:
                misses.append(f"spare flop {name} has no clock in {args.slack}")
        domains = sorted({clocks[names[index]] for index in register_cells if names[index] in clocks})
        for domain in domains:
            members = [index for index in register_cells if clocks.get(names[index]) == domain]
            own = [flop for flop in flops if clocks.get(flop[1]) == domain]
            if not own:
                domain_reach[domain] = (math.inf, names[members[0]], "no spare flop", len(members))
                continue
            own_points = numpy.array([(x, y) for _, _, x, y in own])
            member_points = points[members]
            distances = numpy.hypot(member_points[:, None, 0] - own_points[None, :, 0],
                                    member_points[:, None, 1] - own_points[None, :, 1])
            closest = distances.argmin(axis=1)
            spans = distances[numpy.arange(len(members)), closest]
            worst = int(spans.argmax())
            domain_reach[domain] = (float(spans[worst]), names[members[worst]], own[closest[worst]][1], len(members))
            domain_far[domain] = [(names[members[i]], float(spans[i]), own[closest[i]][1]) for i in range(len(members))]
            for position, (number, name, x, y) in enumerate(own):
                mine = numpy.flatnonzero(closest == position)
                row = {"flop": name, "cluster": number, "x": x, "y": y, "domain": domain, "registers": len(mine),
                       "reach": 0.0, "farthest": "-", "slack": None}
                if len(mine):
                    far = mine[spans[mine].argmax()]
                    row["reach"], row["farthest"] = float(spans[far]), names[members[far]]
                    timed = [slack[names[members[i]]] for i in mine if names[members[i]] in slack]
                    row["slack"] = min(timed) if timed else None
                row["detour"] = detour_delay(2.0 * row["reach"], rc, strength)
                flop_rows.append(row)

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------

    text = []
    text.append(f"Spare clusters of {args.level}, written by scripts/spare_report.py")
    text.append(f"{'layout':<16}{args.def_path}")
    text.append(f"{'global route':<16}{args.guides} ({guide_note})")
    text.append(f"{'setup slack':<16}{args.slack} ({slack_note})")
    text.append(f"{'signal layers':<16}{' '.join(layers)}")
    text.append("")
    text.append("A cluster's place is the centre of its gates (its spares other than flops and ties). Each")
    text.append("standard cell (no tap, filler, memory or block) is served by the cluster whose place is")
    text.append("nearest to its centre; reach is the farthest such cell, centre to centre, and flop reach the")
    text.append("farthest cell served by the cluster's spare flop among all spare flops.")
    text.append("Usage is used over available tracks. A net uses one track in each GCell and signal layer that")
    text.append("its global route guides cover (pin and via patches too), counted once where its guides overlap.")
    text.append("A GCell offers the tracks of the layer's own direction (the layout's TRACKS) that cross it. Both")
    text.append(f"are summed over the GCells whose centre lies within {WINDOW:g} um of the place in x and in y. The")
    text.append("router also holds back part of each layer (its layer adjustments), which this figure does not.")
    r, c = rc
    resistance, capacitance = strength
    text.append("Slack is the worst setup slack at SS in the functional mode of the served registers' D and SI")
    text.append("inputs. Detour is the delay that an unrepeated wire of twice the reach adds between an x1 gate")
    text.append(f"and one gate input, by Elmore: R L c + L r (L c / 2 + C), with r {r * 1000:.1f} ohm/um and c")
    text.append(f"{c:.4f} fF/um the mean of {' and '.join(DETOUR_LAYERS)} in the platform's RC settings, and R {resistance:.2f} kohm")
    text.append(f"(the slope of delay against load between the two largest loads) and C {capacitance:.3f} fF of")
    text.append(f"{DETOUR_GATE} in the SS Liberty. Margin is slack less detour.")
    text.append("")

    if args.used:
        text.append("Cells are the spares left available; used counts those that the change took.")
    taken_head = f"{'used':>5} " if args.used else ""
    header = (f"{'cluster':>7} {'x um':>7} {'y um':>7} {'cells':>5} {taken_head}{'served':>6} {'reach um':>8} {'flop um':>7} "
              f"{'usage':>13} {'regs':>5} {'slack ps':>8} {'detour ps':>9} {'margin ps':>9}  farthest cell; cells by type")
    text.append(header)
    for row in rows:
        usage_text = "-" if row["used"] is None else f"{row['used']}/{row['available']}"
        share = "" if row["used"] is None else f" {100.0 * row['used'] / row['available']:3.0f}%"
        flop_text = "-" if row["flop_reach"] is None else f"{row['flop_reach']:.1f}"
        slack_text = "-" if row["slack"] is None else f"{row['slack']:.1f}"
        margin_text = "-" if row["slack"] is None else f"{row['slack'] - row['detour']:.1f}"
        taken = f"{row['taken']:>5} " if args.used else ""
        text.append(f"{row['cluster']:>7} {row['x']:>7.2f} {row['y']:>7.2f} {row['cells']:>5} {taken}{row['served']:>6} "
                    f"{row['reach']:>8.1f} {flop_text:>7} {usage_text + share:>13} {row['registers']:>5} "
                    f"{slack_text:>8} {row['detour']:>9.1f} {margin_text:>9}  {row['farthest']}; {row['types']}")
    text.append("")

    if flop_rows:
        text.append("Each register (a flip-flop of the level) is served by the nearest spare flop of its own clock")
        text.append("domain. A flop's reach is the farthest register it serves, centre to centre, its slack the worst")
        text.append("of those registers and its detour that of twice its reach, as for the clusters.")
        text.append(f"{'flop':>16} {'cluster':>7} {'x um':>7} {'y um':>7} {'domain':>8} {'regs':>5} {'reach um':>8} "
                    f"{'slack ps':>8} {'detour ps':>9} {'margin ps':>9}  farthest register")
        for row in flop_rows:
            slack_text = "-" if row["slack"] is None else f"{row['slack']:.1f}"
            margin_text = "-" if row["slack"] is None else f"{row['slack'] - row['detour']:.1f}"
            text.append(f"{row['flop']:>16} {row['cluster']:>7} {row['x']:>7.2f} {row['y']:>7.2f} {row['domain']:>8} "
                        f"{row['registers']:>5} {row['reach']:>8.1f} {slack_text:>8} {row['detour']:>9.1f} "
                        f"{margin_text:>9}  {row['farthest']}")
        text.append("")

    if args.used:
        text.append(f"Spares used by the change, from {args.used}, with the pin that shows each one wired in the")
        text.append("layout. They are no longer spares, so the figures above leave them out.")
        text.append(f"{'spare':>16} {'cell':<22} {'cluster':>7}  {'role':<14} {'net':<20} wired")
        for name, row in sorted(used.items()):
            text.append(f"{name:>16} {row['cell']:<22} {row['cluster']:>7}  {row['role']:<14} {row['net']:<20} "
                        f"{wired.get(name, 'no')}")
        text.append("")

    # level summary and verdicts
    all_types = collections.Counter()
    for number in numbers:
        all_types.update(clusters[number]["types"])
    verdicts = []
    out_of_reach = []
    worst = int(reach.argmax())
    over = numpy.flatnonzero(reach > targets["gates"])
    gate_line = (f"reach to gates {reach[worst]:.1f} um at {names[worst]} (cluster {numbers[nearest[worst]]}), "
                 f"target {targets['gates']:g} um")
    if len(over):
        verdicts.append(f"FAIL spare_report {args.level}: {gate_line}: {len(over)} cells out of reach")
        out_of_reach += [("gates", names[cell], reach[cell], numbers[nearest[cell]]) for cell in over]
    else:
        verdicts.append(f"PASS spare_report {args.level}: {gate_line}")
    summary = [("clusters", str(len(numbers))),
               ("spare cells", str(sum(all_types.values())) + (" available" if args.used else "")),
               ("spares by type", type_list(all_types)),
               ("served cells", str(len(names))),
               ("largest reach", f"{reach[worst]:.1f} um to {names[worst]} (cluster {numbers[nearest[worst]]}), "
                                 f"target {targets['gates']:g} um, {'MISS' if len(over) else 'PASS'}")]
    if "flops" in targets:
        worst_flop = int(flop_reach.argmax())
        flop_over = numpy.flatnonzero(flop_reach > targets["flops"])
        flop_line = (f"reach to spare flops {flop_reach[worst_flop]:.1f} um at {names[worst_flop]} "
                     f"({flops[nearest_flop[worst_flop]][1]}), target {targets['flops']:g} um")
        summary.append(("largest flop reach", f"{flop_reach[worst_flop]:.1f} um to {names[worst_flop]} "
                        f"({flops[nearest_flop[worst_flop]][1]}), target {targets['flops']:g} um, "
                        f"{'MISS' if len(flop_over) else 'PASS'}"))
        if len(flop_over):
            verdicts.append(f"FAIL spare_report {args.level}: {flop_line}: {len(flop_over)} cells out of reach")
            out_of_reach += [("flops", names[cell], flop_reach[cell], flops[nearest_flop[cell]][1]) for cell in flop_over]
        else:
            verdicts.append(f"PASS spare_report {args.level}: {flop_line}")
    if "domain_flops" in targets:
        if slack is None:
            verdicts.append(f"FAIL spare_report {args.level}: reach to spare flops by domain not measured, "
                            f"since the slack table gives the clocks")
        # A miss that the pending row lists, at no more than its figure as printed, is open.
        listed_open = False
        any_missed = False
        for domain, (distance, register, flop, count) in sorted(domain_reach.items()):
            line = (f"reach to spare flops of {domain} {distance:.1f} um at {register} ({flop}), "
                    f"{count} registers, target {targets['domain_flops']:g} um")
            missed = distance > targets["domain_flops"]
            any_missed = any_missed or missed
            listed = None if pending is None else pending.get(domain)
            is_open = missed and listed is not None and float(f"{distance:.1f}") <= listed
            summary.append((f"flop reach, {domain}", f"{distance:.1f} um to {register} ({flop}), {count} registers, "
                            f"{'MISS' if missed else 'PASS'}" + (f", open in {args.pending}" if is_open else "")))
            if is_open:
                listed_open = True
                verdicts.append(f"OPEN spare_report {args.level}: {line}, listed in {args.pending} as "
                                f"{PENDING_KEY} up to {listed:g} um")
            if missed:
                if not is_open:
                    verdicts.append(f"FAIL spare_report {args.level}: {line}" + (
                        "" if listed is None else f", above the {listed:g} um that {args.pending} lists"))
                out_of_reach += [(f"flops of {domain}", name, span, nearest_name)
                                 for name, span, nearest_name in domain_far.get(domain, [(register, distance, flop)])
                                 if span > targets["domain_flops"]]
            else:
                verdicts.append(f"PASS spare_report {args.level}: {line}")
        if pending is not None and not any_missed:
            misses.append(f"{args.pending} holds {PENDING_KEY} open, but every clock domain meets its reach, "
                          f"so the row must go")
    if flop_rows:
        counts = collections.Counter(row["domain"] for row in flop_rows)
        summary.append(("spare flops", ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items()))))
        flops_short = [row for row in flop_rows if row["slack"] is not None and row["slack"] < row["detour"]]
        summary.append(("flop detour over slack", f"{len(flops_short)} flops" + (
            f" ({', '.join(row['flop'] for row in flops_short)})" if flops_short else "")))
    if args.used:
        summary.append(("used by the change", f"{len(used)} ({', '.join(sorted(used))})"))
        if used_up:
            summary.append(("clusters used up", ", ".join(str(number) for number in used_up)))
    short = [row for row in rows if row["slack"] is not None and row["slack"] < row["detour"]]
    summary.append(("detour over slack", f"{len(short)} clusters" + (
        f" ({', '.join(str(row['cluster']) for row in short)})" if short else "")))
    missing = sorted(set(range(max(numbers) + 1)) - set(numbers))
    if missing:
        summary.append(("numbers unused", ", ".join(str(number) for number in missing)))
    text.append("Summary")
    for label, value in summary:
        text.append(f"  {label:<24}{value}")
    text.append("")

    if out_of_reach:
        out_of_reach.sort(key=lambda entry: -entry[2])
        text.append(f"Cells out of reach: {len(out_of_reach)}, the farthest {min(LISTED, len(out_of_reach))} listed")
        for target, name, distance, nearest_name in out_of_reach[:LISTED]:
            text.append(f"  {distance:6.1f} um from {'cluster' if target == 'gates' else 'flop'} {nearest_name}: {name}"
                        + (f" ({target})" if target.startswith("flops of") else ""))
        text.append("")
    for miss in misses:
        verdicts.append(f"FAIL spare_report {args.level}: {miss}")
    if args.used and not accounting:
        verdicts.append(f"PASS spare_report {args.level}: {len(used)} spares used by the change, each wired and "
                        f"listed apart from the available ones")
    if not any(verdict.startswith("FAIL") for verdict in verdicts):
        complete = f"{len(numbers)} clusters in reach, mix and inputs complete"
        if any(verdict.startswith("OPEN") for verdict in verdicts):
            verdicts.append(f"OPEN spare_report {args.level}: {complete}, reach by clock domain open")
        else:
            verdicts.append(f"PASS spare_report {args.level}: {complete}")
    text += verdicts

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(text) + "\n")
    table = ["cluster\tx_um\ty_um\tcells\tserved\treach_um\tflop_reach_um\tused_tracks\tavailable_tracks\t"
             "registers\tslack_ps\tdetour_ps\tfarthest\tcells_by_type"]
    for row in rows:
        table.append("\t".join(str(value) for value in (
            row["cluster"], f"{row['x']:.3f}", f"{row['y']:.3f}", row["cells"], row["served"], f"{row['reach']:.2f}",
            "" if row["flop_reach"] is None else f"{row['flop_reach']:.2f}", "" if row["used"] is None else row["used"],
            "" if row["available"] is None else row["available"], row["registers"], "" if row["slack"] is None else f"{row['slack']:.1f}",
            f"{row['detour']:.1f}", row["farthest"], row["types"])))
    report.with_suffix(".tsv").write_text("\n".join(table) + "\n")
    flop_table = ["flop\tcluster\tx_um\ty_um\tdomain\tregisters\treach_um\tslack_ps\tdetour_ps\tfarthest"]
    for row in flop_rows:
        flop_table.append("\t".join(str(value) for value in (
            row["flop"], row["cluster"], f"{row['x']:.3f}", f"{row['y']:.3f}", row["domain"], row["registers"],
            f"{row['reach']:.2f}", "" if row["slack"] is None else f"{row['slack']:.1f}", f"{row['detour']:.1f}",
            row["farthest"])))
    report.with_name(report.stem + "_flops.tsv").write_text("\n".join(flop_table) + "\n")
    far_table = ["target\tcell\tdistance_um\tnearest"]
    far_table += [f"{target}\t{name}\t{distance:.2f}\t{nearest_name}" for target, name, distance, nearest_name in out_of_reach]
    report.with_name(report.stem + "_out_of_reach.tsv").write_text("\n".join(far_table) + "\n")

    print("\n".join(text))
    sys.exit(1 if any(verdict.startswith("FAIL") for verdict in verdicts) else 0)


if __name__ == "__main__":
    main()
