#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py
# Placed cells of a routed level by kind
# ============================================================================
"""Counts the cells of a level's final netlist by the step that made them.

Usage: cell_breakdown.py NETLIST DEF LEF [LEF ...]

Cells that a layout step inserted carry the step's name prefix. Repeaters and hold buffers
are also counted by the links they serve: the nets that they join are followed to the
hardened blocks, the memories, the block's ports or the level's own logic, and each such
link is measured by the span of the cells placed on it.
"""

import collections
import re
import sys

INSERTED = [
    ("clock tree", re.compile(r"^(clkbuf_|clkload|clkinv|block_clock_delay|block_clock_driver|block_clock_tuner)")),
    ("hold buffers", re.compile(r"^(hold|input_hold_delay|port_hold)\d")),
    ("timing repair", re.compile(r"^(rebuffer|remap|split|clone|gate_clone|sizeup)\d")),
    ("design-rule repair", re.compile(r"^(load_slew|max_length|max_cap|max_fanout|wire)\d")),
    ("port buffers", re.compile(r"^port_buffer\d")),
    ("scan lockup latches", re.compile(r"^scan_lockup_\d")),
]
LINKED = {"hold buffers", "timing repair", "design-rule repair"}
SPANS = [50.0, 200.0, 500.0, float("inf")]
ORDER = ["synthesized logic", "timing repair", "design-rule repair", "hold buffers", "clock tree",
         "port buffers", "scan lockup latches", "ties", "taps and endcaps"]

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(message):
    print(f"FAIL cell_breakdown: {message}")
    sys.exit(1)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def placements(def_file):
    places = {}
    units = 1000.0
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    if not places:
        fail(f"{def_file}: no placed components")
    return places


def leaf(name):
    return name.lstrip("\\").split("/")[-1]


def main():
    if len(sys.argv) < 4:
        fail("usage: cell_breakdown.py NETLIST DEF LEF [LEF ...]")
    text = open(sys.argv[1]).read()
    places = placements(sys.argv[2])
    sizes = cell_sizes(sys.argv[3:])
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail(f"{sys.argv[1]}: no module")
    body = text[module.end():text.index("endmodule")]
    ports = set()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);", body, re.M):
        ports.add(match.group(1))

    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in {"wire", "input", "output", "inout", "assign"}:
            continue
        if master not in sizes:
            fail(f"{name}: cell {master} has no size in the LEF files")
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        cells.append((master, name, connections))
    if not cells:
        fail(f"{sys.argv[1]}: no instances read")

    # kind of each cell
    kinds = {}
    for master, name, connections in cells:
        if master.startswith("TAPCELL"):
            kind = "taps and endcaps"
        elif master.startswith("TIE"):
            kind = "ties"
        elif master.startswith(("fakeram", "bpe_")):
            kind = "macros"
        else:
            kind = next((label for label, pattern in INSERTED if pattern.search(leaf(name))), None)
            if kind is None:
                if re.fullmatch(r"[A-Za-z]+(_[A-Za-z]+)*\d+", leaf(name)):
                    fail(f"{name} ({master}) has the name of an inserted cell of no known step")
                kind = "synthesized logic"
        kinds[name] = kind

    # nets joined through repeaters and hold buffers
    parent = {}

    def find(net):
        while parent.setdefault(net, net) != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for master, name, connections in cells:
        if kinds[name] in LINKED and set(connections) >= {"A", "Y"} and len(connections) == 2:
            parent[find(connections["A"])] = find(connections["Y"])
    reaches = collections.defaultdict(set)
    for net in ports:
        reaches[find(net)].add("block ports")
    for master, name, connections in cells:
        if kinds[name] == "macros":
            label = "memories" if master.startswith("fakeram") else "hardened blocks"
            for net in connections.values():
                reaches[find(net)].add(label)

    # span of each link, from the places of the cells inserted on it
    boxes = {}
    for master, name, connections in cells:
        if kinds[name] in LINKED:
            plain = name.lstrip("\\").replace("\\", "")
            if plain not in places:
                fail(f"{name} is not placed in {sys.argv[2]}")
            x, y = places[plain]
            root = find(connections.get("Y", next(iter(connections.values()), "")))
            low_x, low_y, high_x, high_y = boxes.get(root, (x, y, x, y))
            boxes[root] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    spans = collections.Counter()

    counts = collections.Counter()
    areas = collections.Counter()
    links = collections.Counter()
    for master, name, connections in cells:
        kind = kinds[name]
        counts[kind] += 1
        areas[kind] += sizes[master]
        if kind in LINKED:
            net = connections.get("Y", next(iter(connections.values()), ""))
            found = reaches[find(net)]
            link = next((label for label in ("hardened blocks", "memories", "block ports") if label in found),
                        "own logic")
            links[(kind, link)] += 1
            low_x, low_y, high_x, high_y = boxes[find(net)]
            span = (high_x - low_x) + (high_y - low_y)
            bucket = next(limit for limit in SPANS if span < limit)
            spans[(kind, bucket)] += 1

    placed = sum(counts[kind] for kind in ORDER if kind != "taps and endcaps")
    placed_area = sum(areas[kind] for kind in ORDER if kind != "taps and endcaps")
    print(f"{'kind':<24} {'cells':>8} {'share':>7} {'area um2':>10}")
    for kind in ORDER:
        share = f"{100.0 * counts[kind] / placed:6.1f}%" if kind != "taps and endcaps" else "      -"
        print(f"{kind:<24} {counts[kind]:>8} {share:>7} {areas[kind]:>10.1f}")
    print(f"{'placed, without taps':<24} {placed:>8} {100.0:>6.1f}% {placed_area:>10.1f}")
    print(f"{'macros':<24} {counts['macros']:>8}")
    if links:
        print()
        print(f"{'inserted cell':<24} {'serving':<16} {'cells':>8}")
        for kind in ("timing repair", "design-rule repair", "hold buffers"):
            for link in ("hardened blocks", "memories", "block ports", "own logic"):
                print(f"{kind:<24} {link:<16} {links[(kind, link)]:>8}")
        print()
        print(f"{'inserted cell':<24} {'link span um':<16} {'cells':>8}")
        for kind in ("timing repair", "design-rule repair", "hold buffers"):
            lower = 0.0
            for limit in SPANS:
                label = f"{lower:.0f} to {limit:.0f}" if limit != float("inf") else f"over {lower:.0f}"
                print(f"{kind:<24} {label:<16} {spans[(kind, limit)]:>8}")
                lower = limit


if __name__ == "__main__":
    main()
