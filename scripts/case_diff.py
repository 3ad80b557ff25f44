#!/usr/bin/env python3
# ============================================================================
# case_diff.py
# Words that differ between two folders of top cases
# ============================================================================

import argparse
import sys
from pathlib import Path

OP_READ        = 0x04
ADDRESS_STATUS = 0x06
CORE_RESET_BIT = 1 << 3

# program word: opcode[607:600] flags[599:592] a[591:560] b[559:528] c[527:512] data[511:0]
PROGRAM_DIGITS  = 152
EXPECTED_DIGITS = 145


def read_words(path, digits):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ValueError("%s:%d: not a word of %d hex digits" % (path, number, digits))
        words.append(int(text, 16))
    return words


def fields(word):
    return {"opcode":      word >> 600,
            "flags":       (word >> 592) & 0xFF,
            "a":           (word >> 560) & 0xFFFFFFFF,
            "b":           (word >> 528) & 0xFFFFFFFF,
            "c":           (word >> 512) & 0xFFFF,
            "alternative": (word >> 32) & 0xFFFFFFFF,
            "mask":        word & 0xFFFFFFFF,
            "rest":        (word >> 64) & ((1 << 448) - 1)}


def flag_only(base, patched):
    """True for a STATUS read whose expected values differ in bit 3 alone."""
    old = fields(base)
    new = fields(patched)
    if old["opcode"] != OP_READ or new["opcode"] != OP_READ or old["a"] != ADDRESS_STATUS:
        return False
    for name in ("opcode", "flags", "a", "c", "rest"):
        if old[name] != new[name]:
            return False
    return all((old[name] ^ new[name]) & ~CORE_RESET_BIT == 0
               for name in ("b", "alternative", "mask"))


parser = argparse.ArgumentParser(description="Count the words that differ between two case folders.")
parser.add_argument("base", help="folder of the unpatched cases")
parser.add_argument("patched", help="folder of the patched cases")
arguments = parser.parse_args()

base_folder = Path(arguments.base)
patched_folder = Path(arguments.patched)
names = sorted(path.name[:-len(".program.hex")] for path in patched_folder.glob("*.program.hex"))
if not names:
    print("FAIL case_diff: no cases in %s" % patched_folder)
    sys.exit(1)

# one row per case
failures = []
totals = [0, 0, 0]
print("%-16s %8s %8s %8s %8s" % ("case", "words", "status", "other", "expected"))
for name in names:
    try:
        patched_program = read_words(patched_folder / (name + ".program.hex"), PROGRAM_DIGITS)
        patched_expected = read_words(patched_folder / (name + ".expected.hex"), EXPECTED_DIGITS)
        if not (base_folder / (name + ".program.hex")).exists():
            print("%-16s %8d %8s %8s %8s   new case, %d expected beats"
                  % (name, len(patched_program), "-", "-", "-", len(patched_expected)))
            continue
        base_program = read_words(base_folder / (name + ".program.hex"), PROGRAM_DIGITS)
        base_expected = read_words(base_folder / (name + ".expected.hex"), EXPECTED_DIGITS)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        continue

    if len(base_program) != len(patched_program):
        failures.append("%s: %d program words, %d before" % (name, len(patched_program), len(base_program)))
        continue
    status = 0
    other = 0
    for index, (old, new) in enumerate(zip(base_program, patched_program)):
        if old == new:
            continue
        if flag_only(old, new):
            status += 1
        else:
            other += 1
            failures.append("%s: program word %d differs beyond STATUS bit 3" % (name, index))
    expected = sum(old != new for old, new in zip(base_expected, patched_expected))
    expected += abs(len(base_expected) - len(patched_expected))
    if expected:
        failures.append("%s: %d expected beats differ" % (name, expected))
    totals = [totals[0] + status, totals[1] + other, totals[2] + expected]
    print("%-16s %8d %8d %8d %8d" % (name, len(patched_program), status, other, expected))

missing = sorted(path.name for path in base_folder.glob("*.program.hex")
                 if not (patched_folder / path.name).exists())
for path in missing:
    failures.append("%s is missing from %s" % (path, patched_folder))

print("%-16s %8s %8d %8d %8d" % ("total", "", totals[0], totals[1], totals[2]))
for failure in failures[:20]:
    print("  " + failure)
if failures:
    print("FAIL case_diff: the cases differ beyond STATUS bit 3")
    sys.exit(1)
print("PASS case_diff")
