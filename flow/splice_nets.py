#!/usr/bin/env python3
# ============================================================================
# splice_nets.py
# Changed nets' wiring spliced into the start DEF
# ============================================================================

import argparse
import re
import sys


def sections(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = text.find(f"\nEND {name}\n", start.end() - 1)
    if not start or end < 0:
        sys.exit(f"FAIL splice: no {name} section")
    return start, end


def entries(body):
    found = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split(None, 2)[1]
        found[name] = chunk
        order.append(name)
    return found, order


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="the frozen layout's DEF")
parser.add_argument("--routed", required=True, help="DEF of the scratch route")
parser.add_argument("--nets", required=True, help="list of changed nets")
parser.add_argument("--out", required=True)
args = parser.parse_args()

start = open(args.start).read()
routed = open(args.routed).read()
changed = [line.strip() for line in open(args.nets) if line.strip()]

# cells and ports must be the start's, character for character
for name in ("COMPONENTS", "PINS"):
    a, b = sections(start, name)
    c, d = sections(routed, name)
    if start[a.start():b] != routed[c.start():d]:
        sys.exit(f"FAIL splice: the scratch route's {name} differ from the start's")

head, tail = sections(start, "NETS")
start_nets, order = entries(start[head.end():tail + 1])
routed_head, routed_tail = sections(routed, "NETS")
routed_nets, _ = entries(routed[routed_head.end():routed_tail + 1])

missing = [name for name in changed if name not in routed_nets]
if missing:
    sys.exit(f"FAIL splice: the scratch route lacks {', '.join(missing[:5])}")
for name in changed:
    if "+ ROUTED" not in routed_nets[name] and len(re.findall(r"\( ", routed_nets[name])) > 1:
        sys.exit(f"FAIL splice: changed net {name} has pins but no wiring")

added = [name for name in changed if name not in start_nets]
body = "".join(routed_nets[name] if name in changed else start_nets[name] for name in order)
body += "".join(routed_nets[name] for name in added)
if not body.endswith("\n"):
    body += "\n"
count = len(order) + len(added)

with open(args.out, "w") as out:
    out.write(start[:head.start()])
    out.write(f"NETS {count} ;\n")
    out.write(body)
    out.write(start[tail + 1:])

rewired = len(changed) - len(added)
print(f"splice: {rewired} nets rewired, {len(added)} added, {len(order) - rewired} kept as the start's")
