#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py
# Share of SLVT cells at each level
# ============================================================================

import re
import sys
from collections import Counter

# the specification's bound on SLVT cells, as a share of each level's own cells
LIMIT_PCT = 32.0

CELL      = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL  = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_CELL  = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_\w+)\s+(?:\\\S+|\S+)\s*\(", re.M)


def masters(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SystemExit(f"FAIL slvt_share: cannot read {path}: {error}")

    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"FAIL slvt_share: {path} has no COMPONENTS section")
        return [match.group(2) for match in map(DEF_CELL.match, section.group(1).split(";")) if match]
    return VERILOG_CELL.findall(text)


if len(sys.argv) < 2:
    sys.exit("usage: check_slvt_share.py NETLIST.v|LAYOUT.def ...")

missed = []
for path in sys.argv[1:]:
    # macros and hardened blocks count at their own level, fill, decap and taps at none
    flavors = Counter(CELL.match(master).group(1) for master in masters(path)
                      if CELL.match(master) and not PHYSICAL.match(master))
    cells = sum(flavors.values())
    if cells == 0:
        print(f"slvt_share {path}: no standard cells found")
        missed.append(path)
        continue
    share = 100.0 * flavors["SL"] / cells
    print(f"slvt_share {share:5.1f}% {path}: {cells} cells, "
          f"SLVT {flavors['SL']}, LVT {flavors['L']}, RVT {flavors['R']}")
    if share > LIMIT_PCT:
        missed.append(path)

if missed:
    print(f"FAIL slvt_share: over {LIMIT_PCT:g}% or unreadable in {', '.join(missed)}")
    sys.exit(1)
print(f"PASS slvt_share: at most {LIMIT_PCT:g}% at each of {len(sys.argv) - 1} levels")
