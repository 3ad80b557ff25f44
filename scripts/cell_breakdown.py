#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py
# Placed cells of a routed level by kind
# ============================================================================
"""Counts the cells of a level's final netlist by the step that made them.

Usage: cell_breakdown.py [--used TSV] NETLIST DEF LEF [LEF ...]

Cells that a layout step inserted carry the step's name prefix. Repeaters and hold buffers
are also counted by the links they serve: the nets that they join are followed to the
hardened blocks, the memories, the block's ports or the level's own logic, and each such
link is measured by the span of the cells placed on it.

Spare cells and the cells that serve spares alone are counted apart from the placed total,
which is the one that the planned size bounds. After a metal-only change, --used names the
spares that it took (instance, cell, cluster, role and net, one row each), which are counted
as a kind of their own, and every spare that the netlist wires into the logic must be listed.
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
SPARE_KINDS = ["spare cells", "serving spares"]
USED_KIND = "used spares"
USED_HEADER = ["instance", "cell", "cluster", "role", "net"]

# spare names and the cell of each role, all RVT
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9_]+)$")
SPARE_LIKE = re.compile(r"spare", re.I)
SPARE_ROLES = {
    r"flop\d+": "SDFHx1", r"inv\d+": "INVx1", "nand2": "NAND2x1", "nor2": "NOR2x1", "ao21": "AO21x1",
    "ao22": "AO22x1", "aoi22": "AOI22xp5", "oa21": "OA21x2", "xor2": "XOR2x1", "buf2": "BUFx2",
    "buf4": "BUFx4", "hold": "HB1xp67", "tie_high": "TIEHIx1", "tie_low": "TIELOx1",
}
SPARE_FLAVOR = "_ASAP7_75t_R"

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(")


def fail(message):
    print(f"FAIL cell_breakdown: {message}")
    sys.exit(1)


def read_lefs(lef_files):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in lef_files:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and name:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and name and pin:
                directions[name][pin] = words[1]
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes, directions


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


# Bus pins are written as concatenations with the most significant bit first, and each bit
# becomes a pin of its own.
def read_connections(name, pins):
    connections = {}
    found = CONNECTION.findall(pins)
    if len(found) != len(PIN_START.findall(pins)):
        fail(f"{name}: unread pin connections in ({' '.join(pins.split())[:120]})")
    for pin, net in found:
        net = net.strip()
        if net.startswith("{"):
            bits = [bit.strip() for bit in net[1:-1].split(",")]
            for index, bit in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
        else:
            connections[pin] = net
    return connections


# Cluster numbers have two digits, and three from cluster 100 on.
def spare_role(name, master):
    number, role = SPARE.match(name).groups()
    if number != f"{int(number):02d}":
        fail(f"{name}: cluster number {number} is not written {int(number):02d}")
    cell = next((cell for pattern, cell in SPARE_ROLES.items() if re.fullmatch(pattern, role)), None)
    if cell is None:
        fail(f"{name}: spare of no known role {role}")
    if master != cell + SPARE_FLAVOR:
        fail(f"{name}: spare {role} is {master}, not {cell}{SPARE_FLAVOR}")
    return role


def read_used(path):
    """The change's table of used spares, by instance."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the used spares: {error}")
    if not lines or lines[0].split("\t") != USED_HEADER:
        fail(f"{path} does not start with the header {', '.join(USED_HEADER)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(USED_HEADER) or not all(fields) or fields[0] in used:
            fail(f"{path}:{number}: unparsable or repeated line '{line[:80]}'")
        used[fields[0]] = dict(zip(USED_HEADER, fields))
    return used


# A spare is wired into the logic where an input leaves its cluster's tie nets (a flop's clock
# and scan pins aside, which stay on the tree and the chain) or a gate's output drives a net.
def wired_spares(cells, directions):
    ties = collections.defaultdict(set)
    for master, name, connections in cells:
        found = SPARE.match(name.lstrip("\\"))
        if found and master.startswith("TIE"):
            ties[found.group(1)].update(net for net in connections.values() if net)
    wired = {}
    for master, name, connections in cells:
        found = SPARE.match(name.lstrip("\\"))
        if not found or master.startswith("TIE"):
            continue
        flop = master.startswith("SDF")
        for pin, net in sorted(connections.items()):
            direction = directions[master].get(pin)
            if direction == "INPUT" and not (flop and pin in ("CLK", "SE", "SI")) and net not in ties[found.group(1)]:
                wired[name.lstrip("\\")] = f"{pin} on {net or 'no net'}"
                break
            if direction == "OUTPUT" and not flop and net:
                wired[name.lstrip("\\")] = f"{pin} drives {net}"
                break
    return wired


def main():
    arguments = sys.argv[1:]
    used_path = None
    if arguments[:1] == ["--used"]:
        if len(arguments) < 2:
            fail("--used names no table")
        used_path, arguments = arguments[1], arguments[2:]
    if len(arguments) < 3:
        fail("usage: cell_breakdown.py [--used TSV] NETLIST DEF LEF [LEF ...]")
    text = open(arguments[0]).read()
    places = placements(arguments[1])
    sizes, directions = read_lefs(arguments[2:])
    module = re.search(r"^module\s+(\w+)", text, re.M)
    if not module:
        fail(f"{arguments[0]}: no module")
    body = text[module.end():text.index("endmodule")]
    ports = set()
    outputs = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        direction, high, low, port = match.groups()
        bits = [port] if high is None else [f"{port}[{bit}]" for bit in range(min(int(high), int(low)),
                                                                          max(int(high), int(low)) + 1)]
        ports.update(bits)
        if direction != "input":
            outputs.update(bits)

    cells = []
    for match in INSTANCE.finditer(body):
        master, name, pins = match.groups()
        if master in {"wire", "input", "output", "inout", "assign"}:
            continue
        if master not in sizes:
            fail(f"{name}: cell {master} has no size in the LEF files")
        cells.append((master, name, read_connections(name, pins)))
    if not cells:
        fail(f"{arguments[0]}: no instances read")

    # spares that a change took, checked against the netlist
    used = read_used(used_path) if used_path else {}
    spare_kinds = SPARE_KINDS + ([USED_KIND] if used_path else [])
    masters = {name.lstrip("\\"): master for master, name, _ in cells}
    problems = []
    for name, row in sorted(used.items()):
        found = SPARE.match(name)
        if not found or name not in masters:
            problems.append(f"{used_path} lists {name}, which is no spare of the netlist")
        elif row["cell"] not in (masters[name], masters[name][:-len(SPARE_FLAVOR)]):
            problems.append(f"{used_path} lists {name} as {row['cell']}, where the netlist holds {masters[name]}")
        elif not row["cluster"].isdigit() or int(row["cluster"]) != int(found.group(1)):
            problems.append(f"{used_path} lists {name} in cluster {row['cluster']}")
    if used_path:
        wired = wired_spares(cells, directions)
        problems += [f"{name} is wired into the logic ({wired[name]}) but not listed as used, so it counts as a spare"
                     for name in sorted(set(wired) - set(used))]
        problems += [f"{name} is listed as used, but every input is still on its cluster's ties"
                     for name in sorted(set(used) - set(wired))]

    # kind of each cell
    kinds = {}
    spare_flops = set()
    for master, name, connections in cells:
        plain = name.lstrip("\\")
        inserted = next((label for label, pattern in INSERTED if pattern.search(leaf(name))), None)
        if SPARE.match(plain):
            if spare_role(plain, master).startswith("flop") and plain not in used:
                spare_flops.add(name)
            kind = USED_KIND if plain in used else "spare cells"
        elif inserted is None and SPARE_LIKE.search(plain):
            fail(f"{name} ({master}) looks like a spare but breaks the spare name spare_<cluster>_<role>")
        elif master.startswith("TAPCELL"):
            kind = "taps and endcaps"
        elif master.startswith("TIE"):
            kind = "ties"
        elif master.startswith(("fakeram", "bpe_")):
            kind = "macros"
        else:
            kind = inserted
            if kind is None:
                if re.fullmatch(r"[A-Za-z]+(_[A-Za-z]+)*\d+", leaf(name)):
                    fail(f"{name} ({master}) has the name of an inserted cell of no known step")
                kind = "synthesized logic"
        kinds[name] = kind

    # loads of each net
    loads = collections.defaultdict(list)
    for master, name, connections in cells:
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{name}: pin {pin} of {master} has no direction in the LEF files")
            if direction == "INPUT" and net:
                loads[net].append((name, pin))
    for port in outputs:
        loads[port].append((None, port))
    by_name = {name: (master, connections) for master, name, connections in cells}

    # Clock cells that drive spare flops alone, through further clock cells, and hold cells
    # whose loads, through further hold cells, are spare flops' scan inputs alone.
    serving = {}

    def serves_spares(name, through, accept):
        if name in serving:
            return serving[name]
        serving[name] = False
        master, connections = by_name[name]
        sinks = [load for pin, net in connections.items() if directions[master][pin] == "OUTPUT" and net
                 for load in loads[net]]
        serving[name] = bool(sinks) and all(
            load is not None
            and (accept(load, pin) or kinds[load] == through and serves_spares(load, through, accept))
            for load, pin in sinks)
        return serving[name]

    # Every cell is judged before any kind changes, since the judgement reads the kinds.
    clock_cells = [name for name in kinds if kinds[name] == "clock tree"
                   and serves_spares(name, "clock tree", lambda load, pin: load in spare_flops and pin == "CLK")]
    serving.clear()
    hold_cells = [name for name in kinds if kinds[name] == "hold buffers"
                  and serves_spares(name, "hold buffers", lambda load, pin: load in spare_flops and pin == "SI")]
    for name in clock_cells + hold_cells:
        kinds[name] = "serving spares"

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
                fail(f"{name} is not placed in {arguments[1]}")
            x, y = places[plain]
            root = find(connections.get("Y", next(iter(connections.values()), "")))
            low_x, low_y, high_x, high_y = boxes.get(root, (x, y, x, y))
            boxes[root] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    spans = collections.Counter()

    counts = collections.Counter()
    areas = collections.Counter()
    links = collections.Counter()
    spare_masters = collections.Counter()
    for master, name, connections in cells:
        kind = kinds[name]
        counts[kind] += 1
        areas[kind] += sizes[master]
        if kind in spare_kinds:
            spare_masters[(master, kind)] += 1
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

    # The placed total leaves the spare kinds out, and the line after them adds them.
    placed = sum(counts[kind] for kind in ORDER if kind != "taps and endcaps")
    placed_area = sum(areas[kind] for kind in ORDER if kind != "taps and endcaps")
    print(f"{'kind':<24} {'cells':>8} {'share':>7} {'area um2':>10}")
    for kind in ORDER:
        share = f"{100.0 * counts[kind] / placed:6.1f}%" if kind != "taps and endcaps" else "      -"
        print(f"{kind:<24} {counts[kind]:>8} {share:>7} {areas[kind]:>10.1f}")
    print(f"{'placed, without taps':<24} {placed:>8} {100.0:>6.1f}% {placed_area:>10.1f}")
    for kind in spare_kinds:
        print(f"{kind:<24} {counts[kind]:>8} {100.0 * counts[kind] / placed:>6.1f}% {areas[kind]:>10.1f}")
    with_spares = placed + sum(counts[kind] for kind in spare_kinds)
    with_spares_area = placed_area + sum(areas[kind] for kind in spare_kinds)
    print(f"{'placed, with spares':<24} {with_spares:>8} {100.0 * with_spares / placed:>6.1f}% "
          f"{with_spares_area:>10.1f}")
    print(f"{'macros':<24} {counts['macros']:>8}")
    if spare_masters:
        print()
        print(f"{'spare cell type':<24} {'spare':>8} {'serving':>8}" + (f" {'used':>8}" if used_path else ""))
        for master in sorted({master for master, kind in spare_masters}):
            spares = spare_masters[(master, "spare cells")]
            print(f"{master:<24} {spares:>8} {spare_masters[(master, 'serving spares')]:>8}"
                  + (f" {spare_masters[(master, USED_KIND)]:>8}" if used_path else ""))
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
    if used:
        print()
        print(f"{'used spare':<24} {'cell':<24} {'role':<16} net")
        for name, row in sorted(used.items()):
            print(f"{name:<24} {masters.get(name, row['cell']):<24} {row['role']:<16} {row['net']}")

    # the counts are printed before the faults, which fail the breakdown
    for problem in problems:
        print(f"FAIL cell_breakdown: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
