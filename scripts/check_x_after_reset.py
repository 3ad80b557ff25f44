#!/usr/bin/env python3
# ============================================================================
# check_x_after_reset.py
# No unknown control output once reset has acted
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Judges a four-state run from reset.")
parser.add_argument("log", help="the simulation's log")
parser.add_argument("--expect", action="append", default=[], help="a signal that the run must have judged")
args = parser.parse_args()

try:
    with open(args.log) as stream:
        text = stream.read()
except OSError as error:
    print(f"x_after_reset: cannot read the log: {error}")
    print("FAIL x_after_reset")
    sys.exit(1)

# figures of the bench
figures = {}
for name in ("outputs", "cycles", "samples", "unknown"):
    found = re.findall(rf"^xcheck {name} (\d+)$", text, re.M)
    if len(found) != 1:
        print(f"x_after_reset: the log holds {len(found)} lines 'xcheck {name}', expected one")
        print("FAIL x_after_reset")
        sys.exit(1)
    figures[name] = int(found[0])

unknown_outputs = re.findall(r"^unknown (\S+) = \S+ at (\S+) ns$", text, re.M)

print(f"x_after_reset outputs {figures['outputs']}")
print(f"x_after_reset cycles  {figures['cycles']}")
print(f"x_after_reset samples {figures['samples']}")
print(f"x_after_reset unknown {figures['unknown']}")
for name, time in unknown_outputs:
    print(f"  unknown {name} first at {time} ns")
for note in re.findall(r"^xcheck note (.+)$", text, re.M):
    print(f"note: {note}")

# an empty run proves nothing
if figures["samples"] == 0 or figures["cycles"] == 0 or figures["outputs"] == 0:
    print("FAIL x_after_reset: nothing was judged")
    sys.exit(1)

judged = set(re.findall(r"^xcheck judged (\S+)$", text, re.M))
missing = [name for name in args.expect if name not in judged]
for name in args.expect:
    print(f"x_after_reset judged {name}: {'yes' if name in judged else 'no'}")
if missing:
    print(f"FAIL x_after_reset: the run did not judge {', '.join(missing)}")
    sys.exit(1)

if figures["unknown"] != 0 or unknown_outputs:
    print(f"FAIL x_after_reset: {len(unknown_outputs)} control outputs unknown after reset")
    sys.exit(1)

print("PASS x_after_reset")
