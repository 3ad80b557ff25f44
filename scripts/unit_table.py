#!/usr/bin/env python3
# ============================================================================
# unit_table.py
# Cells, flops and area of each unit below a level
# ============================================================================

import argparse
import csv
import io
import re
import sys
from dataclasses import dataclass, field

# Clock gates (ICG) are cells, never flops.
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

# a uniquified module ("$2") or one built per parameter set ("__03fb7a16") counts as its source module
VARIANT = re.compile(r"(__[0-9a-f]{8})?(\$\d+)?$")

HEADER      = re.compile(r"^=== (.+) ===$")
SUMMARY     = re.compile(r"^\s+(\d+)\s+-\s+(ports|port bits|wires|wire bits|public wires|public wire bits)$")
CELL_TOTAL  = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+cells$")
CELL        = re.compile(r"^\s+(\d+)\s+(\d+\.\d+)\s+([A-Za-z_][\w$]*)$")
SUBMODULES  = re.compile(r"^\s+(\d+)\s+-\s+submodules$")
INSTANCE    = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
MODULE_AREA = re.compile(r"^\s+Chip area for module '\\?(.+)': (\d+\.\d+)$")
TOP_AREA    = re.compile(r"^\s+Chip area for top module '\\?(.+)': (\d+\.\d+)$")
SEQUENTIAL  = re.compile(r"^\s+of which used for sequential elements: (\d+\.\d+) \((\d+\.\d+)%\)$")

HIERARCHY = "design hierarchy"
OWN_ROW   = "port registers and control"

AREA_TOLERANCE = 0.01
# each cell line's area is rounded to 0.001
LINE_ROUNDING = 0.0005


def fail(message):
    print(f"FAIL unit_table: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

@dataclass
class Section:
    name: str
    line: int
    cell_total: tuple = None
    cells: dict = field(default_factory=dict)
    submodule_total: int = None
    instances: dict = field(default_factory=dict)
    area: float = None
    area_name: str = None
    sequential: float = None


def read_sections(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines:
        fail(f"{path} is empty")

    sections = {}
    order = []
    section = None
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            continue

        header = HEADER.match(line)
        if header:
            name = header.group(1)
            if name in sections:
                fail(f"{where}: section {name} appears twice")
            section = sections[name] = Section(name, number)
            order.append(name)
            continue
        if section is None:
            fail(f"{where}: line before the first section: {line.strip()!r}")
        if section.sequential is not None:
            fail(f"{where}: line after the end of section {section.name}: {line.strip()!r}")

        if SUMMARY.match(line):
            continue

        total = CELL_TOTAL.match(line)
        if total:
            if section.cell_total is not None or section.cells:
                fail(f"{where}: second cell total in section {section.name}")
            section.cell_total = (int(total.group(1)), float(total.group(2)))
            continue

        cell = CELL.match(line)
        if cell and section.submodule_total is None and section.area is None:
            if section.cell_total is None:
                fail(f"{where}: cell line before the cell total of section {section.name}")
            name = cell.group(3)
            if name in section.cells:
                fail(f"{where}: cell {name} listed twice in section {section.name}")
            section.cells[name] = (int(cell.group(1)), float(cell.group(2)))
            continue

        submodules = SUBMODULES.match(line)
        if submodules:
            if section.submodule_total is not None:
                fail(f"{where}: second submodule count in section {section.name}")
            section.submodule_total = int(submodules.group(1))
            continue

        instance = INSTANCE.match(line)
        if instance and section.submodule_total is not None and section.area is None:
            name = instance.group(2)
            if name in section.instances:
                fail(f"{where}: submodule {name} listed twice in section {section.name}")
            section.instances[name] = int(instance.group(1))
            continue

        area = MODULE_AREA.match(line) or TOP_AREA.match(line)
        if area and section.area is None:
            top_line = TOP_AREA.match(line) is not None
            if top_line != (section.name == HIERARCHY):
                fail(f"{where}: area line of the wrong kind in section {section.name}")
            section.area_name = area.group(1)
            section.area = float(area.group(2))
            continue

        sequential = SEQUENTIAL.match(line)
        if sequential and section.area is not None:
            section.sequential = float(sequential.group(1))
            continue

        fail(f"{where}: cannot parse line in section {section.name}: {line.strip()!r}")

    for name in order:
        check_section(path, sections[name])
    return sections


def check_section(path, section):
    where = f"{path}:{section.line}: section {section.name}"
    if section.cell_total is None:
        fail(f"{where} has no cell total")
    if section.area is None:
        fail(f"{where} ends without its area line (report cut short?)")
    if section.sequential is None:
        fail(f"{where} ends without its sequential area line (report cut short?)")
    if section.name != HIERARCHY and section.area_name != section.name:
        fail(f"{where} gives the area of module {section.area_name}")

    count, rounded = section.cell_total
    listed = sum(number for number, _ in section.cells.values())
    if listed != count:
        fail(f"{where} lists {listed} cells against its total of {count}")
    if abs(rounded - section.area) > LINE_ROUNDING + 1e-6:
        fail(f"{where} totals {rounded:.3f} um2 against its area line of {section.area:.6f} um2")

    slack = LINE_ROUNDING * len(section.cells) + 1e-6
    summed = sum(area for _, area in section.cells.values())
    if abs(summed - section.area) > slack:
        fail(f"{where}: its cells add up to {summed:.3f} um2 against its area line of {section.area:.6f} um2")

    # The flop names must catch every cell that the report counts as sequential.
    flops = [name for name in section.cells if FLOP.match(name)]
    flop_area = sum(section.cells[name][1] for name in flops)
    flop_slack = LINE_ROUNDING * len(flops) + 1e-6
    if abs(flop_area - section.sequential) > flop_slack:
        fail(f"{where}: flops by name take {flop_area:.3f} um2 against its sequential area of "
             f"{section.sequential:.6f} um2 (a sequential cell of another name?)")

    if section.name == HIERARCHY:
        if section.submodule_total is not None:
            fail(f"{where} lists submodules")
        return
    if section.submodule_total is None:
        return
    listed = sum(section.instances.values())
    if listed != section.submodule_total:
        fail(f"{where} lists {listed} submodule instances against its count of {section.submodule_total}")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

@dataclass
class Figures:
    instances: int = 0
    cells: int = 0
    flops: int = 0
    area: float = 0.0

    def add(self, other, times=1):
        self.cells += other.cells * times
        self.flops += other.flops * times
        self.area += other.area * times


def own_figures(section):
    cells = sum(number for number, _ in section.cells.values())
    flops = sum(number for name, (number, _) in section.cells.items() if FLOP.match(name))
    return Figures(1, cells, flops, section.area)


def whole_figures(path, sections, name, cache, stack=()):
    if name in cache:
        return cache[name]
    if name in stack:
        fail(f"{path}: module {name} contains itself through {' > '.join(stack)}")
    if name not in sections or name == HIERARCHY:
        parent = stack[-1] if stack else "the command line"
        fail(f"{path}: module {name}, instantiated in {parent}, has no section")

    section = sections[name]
    figures = own_figures(section)
    for child, count in section.instances.items():
        figures.add(whole_figures(path, sections, child, cache, stack + (name,)), count)
    cache[name] = figures
    return figures


def read_results(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    values = {}
    for key, kind in (("cells", int), ("registers", int), ("area", float)):
        found = re.findall(rf"^{key} (\d+(?:\.\d+)?)$", text, re.M)
        if len(found) != 1:
            fail(f"{path}: expected one line '{key} N', found {len(found)}")
        values[key] = kind(found[0])
    return values


def unit_table(path, top, results_path):
    sections = read_sections(path)
    if top not in sections:
        fail(f"{path}: top module {top} has no section")
    if HIERARCHY not in sections:
        fail(f"{path}: no '{HIERARCHY}' section (report cut short?)")

    cache = {}
    total = whole_figures(path, sections, top, cache)

    # the report's own flat total
    flat = sections[HIERARCHY]
    if flat.area_name != top:
        fail(f"{path}: the '{HIERARCHY}' section is of {flat.area_name}, not {top}")
    flat_figures = own_figures(flat)
    if flat_figures.cells != total.cells or flat_figures.flops != total.flops:
        fail(f"{path}: modules add up to {total.cells} cells and {total.flops} flops, "
             f"the flat total gives {flat_figures.cells} and {flat_figures.flops}")
    if abs(flat.area - total.area) > AREA_TOLERANCE:
        fail(f"{path}: modules add up to {total.area:.3f} um2, the flat total gives {flat.area:.3f} um2")

    if results_path:
        results = read_results(results_path)
        if results["cells"] != total.cells:
            fail(f"{path} adds up to {total.cells} cells, {results_path} gives {results['cells']}")
        if results["registers"] != total.flops:
            fail(f"{path} adds up to {total.flops} flops, {results_path} gives {results['registers']} registers")
        if abs(results["area"] - total.area) > AREA_TOLERANCE:
            fail(f"{path} adds up to {total.area:.3f} um2, {results_path} gives {results['area']:.3f} um2")

    units = {}
    for child, count in sections[top].instances.items():
        unit = units.setdefault(VARIANT.sub("", child), Figures())
        unit.instances += count
        unit.add(cache[child], count)

    rows = sorted(units.items(), key=lambda item: (-item[1].area, item[0]))
    rows.append((OWN_ROW, own_figures(sections[top])))

    added = Figures()
    for _, figures in rows:
        added.add(figures)
    if added.cells != total.cells or added.flops != total.flops or abs(added.area - total.area) > 1e-6:
        fail(f"{path}: the units do not add up to the total of {top}")
    rows.append(("total", Figures(1, total.cells, total.flops, total.area)))

    checked = f"{total.cells:,} cells, {total.flops:,} flops, {total.area:,.3f} um2"
    if results_path:
        checked += f", equal to {results_path}"
    return rows, checked


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def count_text(value, signed=False):
    return f"{value:+,}" if signed else f"{value:,}"


def area_text(value, signed=False):
    return f"{value:+,.1f}" if signed else f"{value:,.1f}"


def percent_text(before, after):
    if before == 0:
        return "+0.0%" if after == 0 else "new"
    return f"{100.0 * (after - before) / before:+.1f}%"


def single_rows(rows, machine):
    columns = ["unit", "instances", "cells", "flops", "area_um2"] if machine else \
              ["Unit", "Instances", "Cells", "Flops", "Area (um2)"]
    body = []
    for name, figures in rows:
        instances = "" if name in (OWN_ROW, "total") else figures.instances
        if machine:
            body.append([name, instances, figures.cells, figures.flops, f"{figures.area:.3f}"])
        else:
            body.append([name, str(instances), count_text(figures.cells), count_text(figures.flops),
                         area_text(figures.area)])
    return None, columns, body


def compared_rows(before_rows, after_rows, machine):
    before = dict(before_rows)
    after = dict(after_rows)
    names = [name for name, _ in after_rows if name not in (OWN_ROW, "total")]
    names += [name for name, _ in before_rows if name not in after and name not in (OWN_ROW, "total")]
    names += [OWN_ROW, "total"]

    if machine:
        groups = None
        columns = ["unit", "instances_before", "instances_after"] + \
                  [f"{kind}_{column}" for kind in ("cells", "flops", "area_um2")
                   for column in ("before", "after", "change", "change_pct")]
    else:
        groups = [("Unit", 1), ("Instances", 2), ("Cells", 4), ("Flops", 4), ("Area (um2)", 4)]
        columns = ["Unit", "before", "after"] + ["before", "after", "change", "%"] * 3

    body = []
    for name in names:
        old = before.get(name, Figures())
        new = after.get(name, Figures())
        single = name in (OWN_ROW, "total")
        row = [name, "" if single else old.instances, "" if single else new.instances]
        for attribute in ("cells", "flops", "area"):
            old_value = getattr(old, attribute)
            new_value = getattr(new, attribute)
            change = new_value - old_value
            if machine:
                percent = "" if old_value == 0 else f"{100.0 * change / old_value:.2f}"
                if attribute == "area":
                    row += [f"{old_value:.3f}", f"{new_value:.3f}", f"{change:.3f}", percent]
                else:
                    row += [old_value, new_value, change, percent]
            else:
                show = area_text if attribute == "area" else count_text
                row += [show(old_value), show(new_value), show(change, signed=True),
                        percent_text(old_value, new_value)]
        body.append(row if machine else [str(value) for value in row])
    return groups, columns, body


def print_csv(columns, body):
    stream = io.StringIO()
    writer = csv.writer(stream, lineterminator="\n")
    writer.writerows([columns] + body)
    sys.stdout.write(stream.getvalue())


def widths_of(columns, body):
    return [max(len(row[column]) for row in [columns] + body) for column in range(len(columns))]


def aligned(row, widths):
    cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
    return "  ".join(cells).rstrip()


def spans(groups, widths):
    column = 0
    for label, count in groups:
        yield label, sum(widths[column:column + count]) + 2 * (count - 1)
        column += count


def group_line(groups, widths, first):
    pieces = [first.ljust(width) if index == 0 else label.center(width)
              for index, (label, width) in enumerate(spans(groups, widths))]
    return "  ".join(pieces).rstrip()


def print_text(groups, columns, body, title):
    widths = widths_of(columns, body)
    rule = "  ".join("-" * width for width in widths)
    print(title)
    print()
    if groups:
        print(group_line(groups, widths, ""))
    print(aligned(columns, widths))
    print(rule)
    for row in body[:-1]:
        print(aligned(row, widths))
    print(rule)
    print(aligned(body[-1], widths))


def print_rst(groups, columns, body):
    widths = widths_of(columns, body)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    if groups:
        # A blank first column would continue the row above, so the second header row holds
        # an escaped space there.
        print(group_line(groups, widths, groups[0][0]))
        print("  ".join("-" * width for _, width in spans(groups, widths)))
        columns = ["\\"] + columns[1:]
    print(aligned(columns, widths))
    print(rule)
    for row in body:
        print(aligned(row, widths))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Cells, flops and area of each unit directly below the top module.")
    parser.add_argument("--report", default="build/bpe_tile/synth/cells_by_module.rpt",
                        help="synthesis statistics by module")
    parser.add_argument("--results", help="synthesis results, whose totals the table must equal")
    parser.add_argument("--top", default="bpe_tile")
    parser.add_argument("--format", choices=("text", "csv", "rst"), default="text")
    parser.add_argument("--before", help="statistics of an earlier netlist to compare with")
    parser.add_argument("--before-results", help="synthesis results of the earlier netlist")
    args = parser.parse_args()
    if args.before_results and not args.before:
        fail("--before-results needs --before")

    rows, checked = unit_table(args.report, args.top, args.results)
    machine = args.format == "csv"
    if args.before:
        before_rows, before_checked = unit_table(args.before, args.top, args.before_results)
        groups, columns, body = compared_rows(before_rows, rows, machine)
        title = f"{args.top}: units of {args.before} (before) and {args.report} (after)"
        notes = [f"before: {before_checked}", f"after:  {checked}"]
    else:
        groups, columns, body = single_rows(rows, machine)
        title = f"{args.top}: units of {args.report}"
        notes = [f"total: {checked}"]

    if args.format == "csv":
        print_csv(columns, body)
    elif args.format == "rst":
        print_rst(groups, columns, body)
    else:
        print_text(groups, columns, body, title)
    for note in notes:
        print(note, file=sys.stderr)


if __name__ == "__main__":
    main()
