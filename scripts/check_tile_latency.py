#!/usr/bin/env python3
# ============================================================================
# check_tile_latency.py
# Tile latency at the tile bench's ports
# ============================================================================

import json
import re
import sys

# the specification's latency, fixed in every tile and mode, and its bound
SPECIFIED = 12
BOUND     = 13


def from_report(text):
    """The figure bench_tile_latency of a sign-off report, and a problem or None."""
    try:
        value = json.loads(text)["figures"].get("bench_tile_latency")
    except (ValueError, KeyError, TypeError, AttributeError):
        return [], "not a sign-off report with figures"
    if not isinstance(value, (int, float)):
        return [], "no figure bench_tile_latency"
    return [("bench_tile_latency", value)], None


def from_log(text):
    """The run's figure and every mode's shortest and longest latency, and a problem or None."""
    found = [(f"{mode} {kind}", int(value))
             for mode, shortest, longest in re.findall(r"^tile latency ([a-z ]+): (\d+) to (\d+) edges", text, re.M)
             for kind, value in (("shortest", shortest), ("longest", longest))]
    figures = re.findall(r"^FIGURE tile_latency (\d+)$", text, re.M)
    if len(figures) != 1:
        return found, f"{len(figures)} lines FIGURE tile_latency, expected one"
    found.insert(0, ("figure", int(figures[0])))
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        return found, "the bench run failed"
    return found, None


if len(sys.argv) < 2:
    sys.exit("usage: check_tile_latency.py BENCH_LOG|report.json ...")

values = []
problems = []
for path in sys.argv[1:]:
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        found, problem = [], f"cannot be read: {error}"
    else:
        found, problem = from_report(text) if path.endswith(".json") else from_log(text)
    print(f"tile_latency {path}: " + (", ".join(f"{name} {value}" for name, value in found) or "no figure"))
    if problem:
        problems.append(f"{path}: {problem}")
    values += [value for _, value in found]

longest = max(values, default=None)
if longest is not None and longest > BOUND:
    problems.insert(0, f"{longest} cycles, over the specification's bound of {BOUND}")
elif set(values) - {SPECIFIED}:
    problems.insert(0, f"latencies {sorted(set(values))}, not the specification's fixed {SPECIFIED}")

if problems or not values:
    print(f"FAIL tile_latency: {'; '.join(problems) or 'no latency measured'}")
    sys.exit(1)
print(f"PASS tile_latency: {SPECIFIED} cycles in every mode of {len(sys.argv) - 1} runs")
