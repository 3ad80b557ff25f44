#!/usr/bin/env python3
# ============================================================================
# gen_top_cases.py
# Stimulus and expected beats for the top testbench
# ============================================================================

import argparse
import copy
import random
import sys
import zlib
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bpe_arith import (
    BF16_MINUS_ONE,
    BF16_NAN,
    BF16_ONE,
    BF16_SIGN,
    FP32_ONE,
    beat_from_elements,
    float_from_fp32,
    four_term_sum,
    fp32_from_float,
)
from bpe_model import (
    ADDRESS_CONTROL,
    ADDRESS_ID,
    ADDRESS_INV_LEN,
    ADDRESS_MODE,
    ADDRESS_ROW_LEN,
    ADDRESS_SCALE,
    ADDRESS_SIGNATURE,
    ADDRESS_STATUS,
    DEPTH,
    DEST_DATA,
    DEST_SAVED,
    DEST_STATISTICS,
    DEST_WEIGHT,
    ELEMENTS,
    MASK_32,
    MODE_LAYER_NORM,
    MODE_MATRIX,
    MODE_SOFTMAX,
    STATUS_BUSY,
    STATUS_CORE_RESET,
    STATUS_FULL,
    STATUS_REFUSED,
    STATISTICS_GROUPS,
    TILES,
    TopModel,
    slice_64,
)

REPOSITORY = Path(__file__).resolve().parent.parent
OUTPUT     = REPOSITORY / "tests" / "cases" / "top"

# ============================================================================
# Program format, shared with tb/bpe_top_tb.sv
# ============================================================================

# one program word: opcode[607:600] flags[599:592] a[591:560] b[559:528] c[527:512] data[511:0]
OP_END         = 0x00
OP_BEAT        = 0x01
OP_REPEAT      = 0x02
OP_WRITE       = 0x03
OP_READ        = 0x04
OP_REG_SYNC    = 0x05
OP_RELEASE     = 0x06
OP_IDLE        = 0x07
OP_WAIT_CYCLES = 0x08
OP_WAIT_ACCEPT = 0x09
OP_WAIT_OUTPUT = 0x0A
OP_SINK        = 0x0B
OP_SOURCE      = 0x0C
OP_CORE_RESET  = 0x0D
OP_REG_RESET   = 0x0E
OP_WAIT_RESET  = 0x0F
OP_MEASURE     = 0x10
OP_WAIT_BLOCK  = 0x11
OP_SEGMENT     = 0x12

# register access flags
NO_WAIT = 1
HOLD    = 2
CHOOSE  = 4
FOLLOW  = 8

# flow patterns of s_axis_tvalid and m_axis_tready
ALWAYS   = 0
RANDOM   = 1
PERIODIC = 2
BURSTS   = 3
NEVER    = 4

PROGRAM_DEPTH  = 16384
EXPECTED_DEPTH = 8192
WATCHDOG_WAIT  = 5000


# ============================================================================
# Operands
# ============================================================================


def bf16(rng, low, high, negative=True):
    sign = rng.getrandbits(1) if negative else 0
    return (sign << 15) | (rng.randint(low, high) << 7) | rng.getrandbits(7)


def fp32(rng, low, high, negative=False):
    sign = rng.getrandbits(1) if negative else 0
    return (sign << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def word(rng, low, high, negative=True):
    return beat_from_elements([bf16(rng, low, high, negative) for _ in range(4)])


def join(words, width=64):
    value = 0
    for index, part in enumerate(words):
        value |= part << (width * index)
    return value


def gradient_beat(rng):
    return join([word(rng, 115, 130) for _ in range(TILES)])


SPECIAL_BF16 = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0040,
    0x7F80, 0xFF80, 0x7FC0, 0x7F81, 0xFFFF,
    0x7F7F, 0xFF7F, 0x0080, 0x8080, 0x3F80, 0xBF80,
    0x7F00, 0xFF00, 0x0100, 0x8100,
]

SPECIAL_FP32 = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001,
    0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x3F800000,
    0x01000000, 0x7E800000,
]


def special_word(rng, share, low, high):
    elements = []
    for _ in range(4):
        if rng.random() < share:
            elements.append(rng.choice(SPECIAL_BF16))
        else:
            elements.append(bf16(rng, low, high))
    return beat_from_elements(elements)


def inverse(length):
    return fp32_from_float(1.0 / length)


# ============================================================================
# One test program and its expected output beats
# ============================================================================

class Case:
    def __init__(self, name):
        self.name = name
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.model = TopModel()
        self.lanes = self.model.lanes
        self.ops = []
        self.expected = []
        self.segment_starts = [0]
        self.pushed = 0
        self.pending_loads = []
        self.unsettled = False
        self.note = ""
        self.op(OP_SEGMENT, segment=0)
        self.read(ADDRESS_ID)

    # ------------------------------------------------------------------------
    # Program words
    # ------------------------------------------------------------------------

    def op(self, code, flags=0, a=0, b=0, c=0, data=0, segment=None):
        self.ops.append({"code": code, "flags": flags, "a": a, "b": b, "c": c,
                         "data": data, "segment": segment})
        return len(self.ops) - 1

    def beat(self, tdest, tlast, tdata):
        if tdest == DEST_WEIGHT:
            self.pending_loads.append(("weight", self.model.weight_address))
        elif tdest == DEST_SAVED:
            self.pending_loads.append(("saved", self.model.saved_address))
        elif tdest == DEST_STATISTICS:
            self.pending_loads.append(("statistics", self.model.statistics_address))
        index = self.op(OP_BEAT, flags=tdest | (tlast << 2), data=tdata)
        self.push(tdata, tdest, tlast)
        return index

    def push(self, tdata, tdest, tlast):
        for output in self.model.stream_beat(tdata, tdest, tlast):
            self.expected.append(output + (self.note,))
        self.pushed += 1
        self.unsettled = True

    def repeat(self, first, count):
        for index in range(first, first + count):
            op = self.ops[index]
            assert op["code"] == OP_BEAT
            self.push(op["data"], op["flags"] & 3, op["flags"] >> 2)
        self.op(OP_REPEAT, a=first, b=count)

    # ------------------------------------------------------------------------
    # Synchronization
    # ------------------------------------------------------------------------

    def idle(self, extra=16, group_open=False):
        """Wait for the stream to drain and every expected beat to arrive."""
        if not group_open:
            assert self.model.group is None, "%s: idle inside a row group" % self.name
        self.op(OP_IDLE, a=len(self.expected), c=extra)
        self.pending_loads = []
        self.unsettled = False

    def settle(self):
        if self.unsettled:
            self.idle()

    def wait_cycles(self, cycles):
        assert cycles < WATCHDOG_WAIT
        self.op(OP_WAIT_CYCLES, a=cycles)

    def wait_accepted(self, sequence):
        assert 0 < sequence <= self.pushed
        self.op(OP_WAIT_ACCEPT, a=sequence)

    def wait_output(self, count):
        self.op(OP_WAIT_OUTPUT, a=count)

    def wait_blocked(self, cycles):
        self.op(OP_WAIT_BLOCK, a=cycles)

    def sink(self, kind, a=1, b=1):
        self.op(OP_SINK, flags=kind, a=a, b=b)

    def source(self, kind, a=1, b=1):
        self.op(OP_SOURCE, flags=kind, a=a, b=b)

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write(self, address, data, flags=0, traffic=False, refused_by_busy=False):
        if not traffic:
            self.settle()
        self.op(OP_WRITE, flags=flags, a=address, b=data & MASK_32)
        if refused_by_busy:
            # the unit holds beats that the transaction-level model has already issued
            self.model.refused = 1
            return False
        return self.model.reg_write(address, data)

    def read(self, address, mask=MASK_32, flags=0, traffic=False, expected=None, alternative=0):
        """CHOOSE: the value is expected or alternative. FOLLOW: the value agrees with that choice."""
        if not traffic:
            self.settle()
        if expected is None:
            expected = self.model.reg_read(address)
        self.op(OP_READ, flags=flags, a=address, b=expected & mask,
                data=((alternative & mask) << 32) | mask)

    def reg_sync(self):
        self.op(OP_REG_SYNC)

    def release(self, flags=0):
        self.op(OP_RELEASE, flags=flags)

    def configure(self, mode=None, row_length=None, scale=None, inverse_length=None, control=None):
        for address, value in ((ADDRESS_MODE, mode), (ADDRESS_ROW_LEN, row_length),
                               (ADDRESS_SCALE, scale), (ADDRESS_INV_LEN, inverse_length),
                               (ADDRESS_CONTROL, control)):
            if value is not None:
                assert self.write(address, value), "%s: configuration refused" % self.name

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self, assert_phase=77, cycles=4, release_phase=140, loss=True, wait=True):
        if not loss:
            self.settle()
        self.op(OP_CORE_RESET, flags=1 if loss else 0, a=assert_phase, b=cycles,
                c=release_phase, segment=len(self.segment_starts))
        self.segment_starts.append(len(self.expected))

        # load beats that the reset may have cut off leave their words unknown
        if loss:
            for kind, address in self.pending_loads:
                if kind == "weight":
                    for lane in range(self.lanes):
                        self.model.weight[lane][address] = None
                elif kind == "saved":
                    for tile in range(TILES):
                        self.model.saved[tile][address] = None
                else:
                    self.model.statistics[address] = None
        self.pending_loads = []
        self.unsettled = False
        self.model.reset_core()
        if wait:
            self.wait_reset()

    def reg_reset(self, assert_phase=100, cycles=2, release_phase=60, wait=True, keep=False):
        """keep: the bench holds reg_req through the reset, which makes it a new request."""
        self.op(OP_REG_RESET, flags=1 if keep else 0, a=assert_phase, b=cycles, c=release_phase)
        self.model.reset_reg()
        if wait:
            self.wait_reset()

    def wait_reset(self):
        self.op(OP_WAIT_RESET)

    # ------------------------------------------------------------------------
    # Memory loads
    # ------------------------------------------------------------------------

    def load_weight(self, words, last=True, junk=True):
        """words[k][l]: lane l's word at address k."""
        for k, lane_words in enumerate(words):
            tdata = join(lane_words)
            if junk:
                tdata |= self.rng.getrandbits(64 * (8 - self.lanes)) << (64 * self.lanes)
            self.beat(DEST_WEIGHT, int(last and k == len(words) - 1), tdata)

    def load_saved(self, words, last=True):
        """words[k][t]: tile t's word at address k."""
        for k, tile_words in enumerate(words):
            self.beat(DEST_SAVED, int(last and k == len(words) - 1), join(tile_words))

    def load_statistics(self, values, last=True, junk=True):
        for k, value in enumerate(values):
            tdata = value
            if junk:
                tdata |= self.rng.getrandbits(480) << 32
            self.beat(DEST_STATISTICS, int(last and k == len(values) - 1), tdata)

    def random_weights(self, count):
        return [[word(self.rng, 118, 130) for _ in range(self.lanes)] for _ in range(count)]

    def random_probabilities(self, count):
        return [[word(self.rng, 112, 126, negative=False) for _ in range(TILES)]
                for _ in range(count)]

    def random_activations(self, count):
        return [[word(self.rng, 122, 128) for _ in range(TILES)] for _ in range(count)]

    def random_statistics(self, count):
        return [fp32(self.rng, 124, 130) for _ in range(count)]

    # ------------------------------------------------------------------------
    # Row groups
    # ------------------------------------------------------------------------

    def beats_per_row(self):
        return self.model.row_length // 4

    def data_tlast(self, random_last):
        return self.rng.getrandbits(1) if random_last else 0

    def matrix_group(self, beats=None, random_last=False, maker=None):
        count = self.beats_per_row() if beats is None else beats
        maker = maker or gradient_beat
        for _ in range(count):
            self.beat(DEST_DATA, self.data_tlast(random_last), maker(self.rng))

    def two_pass_group(self, random_last=False, maker=None):
        maker = maker or gradient_beat
        count = self.beats_per_row()
        first = len(self.ops)
        for _ in range(count):
            self.beat(DEST_DATA, self.data_tlast(random_last), maker(self.rng))
        self.repeat(first, count)

    def group(self, random_last=False, maker=None):
        if self.model.mode == MODE_MATRIX:
            self.matrix_group(random_last=random_last, maker=maker)
        else:
            self.two_pass_group(random_last=random_last, maker=maker)

    # ------------------------------------------------------------------------
    # Output files
    # ------------------------------------------------------------------------

    def finish(self):
        self.settle()
        self.sink(ALWAYS)
        self.source(ALWAYS)
        self.reg_sync()
        self.idle()
        self.op(OP_END, a=len(self.expected))

        ends = self.segment_starts[1:] + [len(self.expected)]
        for op in self.ops:
            if op["segment"] is not None:
                segment = op["segment"]
                op["data"] = (ends[segment] << 32) | self.segment_starts[segment]
        assert len(self.ops) <= PROGRAM_DEPTH, "%s: program too long" % self.name
        assert len(self.expected) <= EXPECTED_DEPTH, "%s: too many output beats" % self.name

    def write_files(self, folder):
        header = "// Generated by model/gen_top_cases.py (test %s, LANES %d); do not edit\n" \
                 % (self.name, self.lanes)
        lines = [header]
        for op in self.ops:
            lines.append("%02x%02x%08x%08x%04x%0128x\n" % (
                op["code"], op["flags"], op["a"], op["b"], op["c"], op["data"]))
        (folder / ("%s.program.hex" % self.name)).write_text("".join(lines))

        lines = [header]
        for tdata, tkeep, tlast, note in self.expected:
            lines.append("%x%016x%0128x // %s\n" % (tlast, tkeep, tdata, note))
        (folder / ("%s.expected.hex" % self.name)).write_text("".join(lines))


# ============================================================================
# Corner cases in every tile, lane and element
# ============================================================================

# The arithmetic stands once in every tile, lane and element, and a fault may
# sit in any one of them. Row r of a block gives tile t case (r + 3t) mod n, so
# every tile meets every case of the block. A case names the element of each
# special operand itself, and every lane holds the same weights up to the sign.

BF16_PLUS_INFINITY  = 0x7F80
BF16_MINUS_INFINITY = 0xFF80
BF16_LARGEST        = 0x7F7F

OPERAND_SPECIALS   = [0x7FC0, 0xFF81, 0x7F80, 0xFF80, 0x0000, 0x8000, 0x0001, 0x807F]
PASS_TWO_SPECIALS  = [0x7F80, 0xFF80, 0x7FC0, 0x0001, 0x7F7F]
WEIGHT_SPECIALS    = [0x7FC0, 0x7F80, 0xFF80, 0x0000, 0x8001, 0x7F7F]
ROW_SCALE_SPECIALS = [0x00000000, 0x7F800000, 0x7FC00000, 0x00800000, 0x7F7FFFFF, 0x0000FFFF]


def bf16_value(significand, power, sign=0):
    """BF16 of (significand / 128) * 2^power, significand 128 to 255."""
    return (sign << 15) | ((power + 127) << 7) | (significand - 128)


def fp32_value(significand, power, sign=0):
    """FP32 of (significand / 2^23) * 2^power, significand 2^23 to 2^24 - 1."""
    return (sign << 31) | ((power + 127) << 23) | (significand - (1 << 23))


def bf16_fields(x):
    return (x >> 15) & 1, (x >> 7) & 0xFF, 0x80 | (x & 0x7F)


def fp32_exact(x):
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (x & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -value if x >> 31 else value


def placements(count):
    """Case index of every tile in every row of a block of count cases."""
    return [[(row + 3 * tile) % count for tile in range(TILES)] for row in range(count)]


def window_sum(gradients, weights):
    """Z and Emax of the FOUR-TERM SUM (specification, section 3.3) of finite operands."""
    terms = []
    for g, w in zip(gradients, weights):
        g_sign, g_exponent, g_significand = bf16_fields(g)
        w_sign, w_exponent, w_significand = bf16_fields(w)
        if g_exponent == 0 or w_exponent == 0:
            continue
        terms.append((g_sign ^ w_sign, g_significand * w_significand, g_exponent + w_exponent))
    if not terms:
        return 0, 0
    largest = max(exponent for _, _, exponent in terms)
    total = 0
    for sign, product, exponent in terms:
        shift = largest - exponent
        aligned = (product << 8) >> shift if shift < 24 else 0
        total += -aligned if sign else aligned
    return total, largest


def ordinary(rng, low=118, high=130, negative=True):
    return [bf16(rng, low, high, negative) for _ in range(ELEMENTS)]


# ----------------------------------------------------------------------------
# Four-term sums
# ----------------------------------------------------------------------------

def leading_case(rng, weight, position, negative):
    """Gradients whose sum with weight in every element has its leading one at bit position of Z."""
    _, weight_exponent, weight_significand = bf16_fields(weight)
    for _ in range(4000):
        top = 149 + 127 - position - weight_exponent + rng.randint(-6, 6)
        if position >= 24 or (position >= 22 and rng.random() < 0.5):
            count = rng.randint(1, ELEMENTS)
            gradients = [bf16_value(rng.randint(128, 255), top - 127, negative) for _ in range(count)]
            gradients += [0] * (ELEMENTS - count)
        else:
            # two products cancel exactly and a third, shifted, is left
            kept = rng.randint(128, 255)
            shift = (kept * weight_significand).bit_length() + 7 - position
            if not 0 <= shift < 24:
                continue
            cancelled = rng.randint(128, 255)
            tail = 0
            if rng.random() < 0.5:
                tail = bf16_value(rng.randint(128, 255), top - 127 - 24 - rng.randint(0, 8), rng.getrandbits(1))
            gradients = [bf16_value(cancelled, top - 127), bf16_value(cancelled, top - 127, 1),
                         bf16_value(kept, top - 127 - shift, negative), tail]
        total, _ = window_sum(gradients, [weight] * ELEMENTS)
        if total != 0 and abs(total).bit_length() - 1 == position and (total < 0) == bool(negative):
            rng.shuffle(gradients)
            return gradients
    raise AssertionError("no sum with its leading one at bit %d" % position)


def carry_terms(weights):
    """(significand, shift) of four terms whose Z is 2^25 - 1, so that rounding carries.

    Weights of one significand in every element leave no such sum, so the last
    two elements have significands of their own.
    """
    target = (1 << 25) - 1
    significands = [bf16_fields(weight)[2] for weight in weights]
    singles = [{}, {}]
    for significand in range(128, 256):
        for shift in range(24):
            for table, weight_significand in zip(singles, significands[2:]):
                table.setdefault(((significand * weight_significand) << 8) >> shift, (significand, shift))
    for first in range(255, 127, -1):
        for second in range(first, 127, -1):
            rest = target - ((first * significands[0] + second * significands[1]) << 8)
            for value, third in singles[0].items():
                if rest - value in singles[1]:
                    return [(first, 0), (second, 0), third, singles[1][rest - value]]
    raise AssertionError("no carry pattern for weights %s" % weights)


def carry_case(terms, weights, exponent, negative=0, short=False):
    """The carry pattern at the biased exponent it has before rounding. short drops its last term."""
    _, weight_exponent, _ = bf16_fields(weights[0])
    largest = 125 + exponent - weight_exponent
    gradients = [bf16_value(significand, largest - shift - 127, negative) for significand, shift in terms]
    if short:
        gradients[-1] = 0
    return gradients


def single_case(rng, weights, exponent, negative=0):
    """One product whose rounded sum has the biased exponent given, the other elements zero."""
    element = rng.randrange(ELEMENTS)
    _, weight_exponent, weight_significand = bf16_fields(weights[element])
    significand = rng.randint(128, 255)
    position = (significand * weight_significand).bit_length() + 7
    gradients = [0] * ELEMENTS
    gradients[element] = bf16_value(significand, 149 + exponent - position - weight_exponent - 127, negative)
    return gradients


def matrix_block(case, weights, cases, label):
    """One-beat matrix rows over a block of gradient cases. Lane l holds the weights times (-1)^l."""
    lane_words = [beat_from_elements([weight ^ (BF16_SIGN if lane % 2 else 0) for weight in weights])
                  for lane in range(case.lanes)]
    case.load_weight([lane_words])
    for row, placed in enumerate(placements(len(cases))):
        case.note = "%s row %d" % (label, row)
        case.beat(DEST_DATA, 0, join([beat_from_elements(cases[index]) for index in placed]))


def matrix_corners(case):
    rng = case.rng
    case.configure(mode=MODE_MATRIX, row_length=4)

    # leading one at every bit of Z, both signs, and overflow
    wide = bf16_value(255, 0)
    cases = [leading_case(rng, wide, position, negative)
             for position in range(26) for negative in (0, 1)]
    cases += [[BF16_LARGEST] * ELEMENTS, [BF16_LARGEST, BF16_LARGEST ^ BF16_SIGN, BF16_LARGEST, 0]]
    matrix_block(case, [wide] * ELEMENTS, cases, "matrix leading one, weights 2 - 2^-7")

    # unit weights: leading one, special gradients in every element, infinities, BF16 ties
    unit = BF16_ONE
    cases = [leading_case(rng, unit, position, negative)
             for position in range(25) for negative in (0, 1)]
    for special in OPERAND_SPECIALS:
        for element in range(ELEMENTS):
            gradients = ordinary(rng)
            gradients[element] = special
            cases.append(gradients)
    for element in range(ELEMENTS):
        opposite = ordinary(rng)
        opposite[element] = BF16_PLUS_INFINITY
        opposite[(element + 1) % ELEMENTS] = BF16_MINUS_INFINITY
        same = ordinary(rng)
        same[element] = BF16_MINUS_INFINITY
        same[(element + 2) % ELEMENTS] = BF16_MINUS_INFINITY
        cases += [opposite, same]
    cases += [[BF16_LARGEST, 0x7B00, 0, 0], [BF16_LARGEST, 0x7AFF, 0, 0], [BF16_LARGEST, 0x7B01, 0, 0],
              [BF16_LARGEST, BF16_LARGEST, 0, 0], [0x3F80, 0x3B80, 0, 0], [0x3F80, 0x3C40, 0, 0]]
    matrix_block(case, [unit] * ELEMENTS, cases, "matrix unit weights")

    # rounding carry into the next exponent, at the top and at the bottom of the range
    for power, exponents in ((0, (253, 254)), (-100, (-1, 0, 1))):
        weights = [bf16_value(significand, power) for significand in (255, 255, 211, 173)]
        terms = carry_terms(weights)
        cases = [carry_case(terms, weights, exponent, negative, short)
                 for exponent in exponents for negative in (0, 1) for short in (False, True)]
        cases += [single_case(rng, weights, exponent, negative)
                  for exponent in (exponents[0] - 1,) + exponents for negative in (0, 1)]
        matrix_block(case, weights, cases, "matrix rounding carry, weights 2^%d" % power)

    # special weights in every lane and element against zero, infinite and finite gradients
    gradient_cases = [ordinary(rng) for _ in range(3)]
    for element in range(ELEMENTS):
        for special in (0x0000, BF16_PLUS_INFINITY, 0x7FC0):
            gradients = ordinary(rng)
            gradients[element] = special
            gradient_cases.append(gradients)
    for special in WEIGHT_SPECIALS:
        for slot in range(case.lanes * ELEMENTS):
            lane, element = divmod(slot, ELEMENTS)
            lane_words = []
            for other in range(case.lanes):
                elements = [bf16_value(rng.randint(128, 255), rng.randint(-3, 3), rng.getrandbits(1))
                            for _ in range(ELEMENTS)]
                if other == lane:
                    elements[element] = special
                lane_words.append(beat_from_elements(elements))
            case.load_weight([lane_words])
            case.note = "matrix weight %04x in lane %d element %d" % (special, lane, element)
            placed = [(slot + 3 * tile) % len(gradient_cases) for tile in range(TILES)]
            case.beat(DEST_DATA, 0, join([beat_from_elements(gradient_cases[index]) for index in placed]))


# ----------------------------------------------------------------------------
# Softmax and layer norm
# ----------------------------------------------------------------------------

def dense_values(rng, count, spread=3):
    """FP32 values that between them set and clear every fraction bit."""
    while True:
        fractions = [rng.getrandbits(23) for _ in range(count)]
        if all(0 < sum((fraction >> bit) & 1 for fraction in fractions) < count for bit in range(23)):
            break
    return [(rng.getrandbits(1) << 31) | ((127 + rng.randint(-spread, spread)) << 23) | fraction
            for fraction in fractions]


def two_pass_block(case, cases, label):
    """One-beat groups of the configured mode over a block of cases.

    A case holds the gradients g, the saved operands (p or x), the operands that
    pass 2 reads where they differ, loaded between the passes, and r in layer norm.
    """
    rows = placements(len(cases))
    for row, placed in enumerate(rows):
        tiles = [cases[index] for index in placed]
        if case.model.mode == MODE_LAYER_NORM and row % STATISTICS_GROUPS == 0:
            chunk = rows[row:row + STATISTICS_GROUPS]
            case.load_statistics([cases[index]["r"] for chunk_row in chunk for index in chunk_row])
        case.note = "%s row %d" % (label, row)
        case.load_saved([[beat_from_elements(tile["operand"]) for tile in tiles]])
        first = case.beat(DEST_DATA, 0, join([beat_from_elements(tile["g"]) for tile in tiles]))
        if any("pass_two" in tile for tile in tiles):
            case.load_saved([[beat_from_elements(tile.get("pass_two", tile["operand"])) for tile in tiles]])
        case.repeat(first, 1)


def softmax_cases(rng, full):
    def probabilities(low=112, high=126):
        return ordinary(rng, low, high, negative=False)

    cases = [{"g": ordinary(rng), "operand": probabilities()} for _ in range(3)]

    # stage A cancels down to g*S*2^-d, and for d = 0 to the rounding error of C1
    for depth in (0, 1, 2, 3, 5, 8, 12, 16, 20):
        operand = [BF16_ONE, bf16_value(128, -depth, 1) if depth else 0, 0, 0]
        cases.append({"g": [bf16(rng, 120, 134)] * ELEMENTS, "operand": rng.sample(operand, ELEMENTS)})

    # overflow of stage A and of stage B, both stages at the bottom of the range
    cases.append({"g": [BF16_LARGEST, BF16_LARGEST ^ BF16_SIGN, 0x7F00, BF16_ONE],
                  "operand": [bf16_value(128, -100)] * ELEMENTS})
    cases.append({"g": ordinary(rng, 126, 128), "operand": [BF16_LARGEST, 0x7F00, 0x7E80, 0x7F7F]})
    cases.append({"g": [bf16_value(rng.randint(128, 255), -126 + k) for k in range(ELEMENTS)],
                  "operand": probabilities(126, 127)})
    cases.append({"g": ordinary(rng, 125, 127),
                  "operand": [bf16_value(rng.randint(128, 255), -126 + k // 2) for k in range(ELEMENTS)]})
    if not full:
        return cases

    # special p in pass 2 only, in every element, against a finite and a cancelled stage A
    for special in PASS_TWO_SPECIALS:
        for element in range(ELEMENTS):
            operand = probabilities()
            pass_two = list(operand)
            pass_two[element] = special
            cases.append({"g": ordinary(rng), "operand": operand, "pass_two": pass_two})
    for rotation in range(ELEMENTS):
        pass_two = [BF16_PLUS_INFINITY, 0x7FC0, 0x0001, BF16_MINUS_INFINITY]
        cases.append({"g": [bf16(rng, 120, 134)] * ELEMENTS, "operand": [BF16_ONE, 0, 0, 0],
                      "pass_two": pass_two[rotation:] + pass_two[:rotation]})
    return cases


def softmax_corners(case):
    rng = case.rng
    case.configure(mode=MODE_SOFTMAX, row_length=4)
    scales = [0x3FC00000] + dense_values(rng, 8) + [0xC0400000]
    for number, scale in enumerate(scales):
        case.configure(scale=scale)
        two_pass_block(case, softmax_cases(rng, full=number < 2), "softmax S %08x" % scale)


def layer_norm_cases(rng, inverse_length, full):
    def statistic():
        return fp32(rng, 124, 130)

    def activations():
        return ordinary(rng, 122, 128)

    # r for which k = r * INVN is about 2^10
    large = fp32_from_float(min(2.0 ** 10 / abs(float_from_fp32(inverse_length)), 2.0 ** 120))
    cases = [{"g": ordinary(rng), "operand": activations(), "r": statistic()} for _ in range(3)]

    # infinite and NaN gradients in every element against x of both signs: a, b, C1 and C2 infinite
    for element in range(ELEMENTS):
        for special in (BF16_PLUS_INFINITY, BF16_MINUS_INFINITY, 0x7FC0):
            g = ordinary(rng)
            g[element] = special
            x = [bf16(rng, 122, 128, negative=False) | (BF16_SIGN if (i + element) % 2 else 0)
                 for i in range(ELEMENTS)]
            cases.append({"g": g, "operand": x, "r": statistic()})

    # C2 overflows while C1 stays finite, C1 overflows, stage A overflows
    x = [bf16_value(rng.randint(128, 255), 118, i % 2) for i in range(ELEMENTS)]
    cases.append({"g": ordinary(rng, 126, 128, negative=False), "operand": x, "r": large})
    cases.append({"g": [bf16_value(rng.randint(128, 255), 125) for _ in range(ELEMENTS)],
                  "operand": activations(), "r": large})
    cases.append({"g": [BF16_LARGEST] + ordinary(rng)[1:], "operand": ordinary(rng, 120, 126), "r": 0x40800000})

    # equal gradients: v is the rounding error of C1, or exactly zero where r has few bits
    for r in (statistic(), statistic(), 0x3FC00000, 0x40A00000):
        cases.append({"g": [bf16(rng, 120, 134)] * ELEMENTS, "operand": activations(), "r": r})

    # special r, and v and y at the bottom of the range
    for r in ROW_SCALE_SPECIALS:
        cases.append({"g": ordinary(rng), "operand": activations(), "r": r})
    cases.append({"g": [bf16_value(rng.randint(128, 255), -124 - k % 3, k % 2) for k in range(ELEMENTS)],
                  "operand": activations(), "r": statistic()})
    if not full:
        return cases

    # special x in pass 2 only, in every element
    for special in PASS_TWO_SPECIALS:
        for element in range(ELEMENTS):
            operand = activations()
            pass_two = list(operand)
            pass_two[element] = special
            cases.append({"g": ordinary(rng), "operand": operand, "pass_two": pass_two, "r": statistic()})
    return cases


def layer_norm_corners(case):
    rng = case.rng
    case.configure(mode=MODE_LAYER_NORM, row_length=4)
    for number, inverse_length in enumerate([inverse(4)] + dense_values(rng, 3, spread=6)):
        case.configure(inverse_length=inverse_length)
        two_pass_block(case, layer_norm_cases(rng, inverse_length, full=number == 0),
                       "layer norm INVN %08x" % inverse_length)


def rounded_constant(rng, tail, odd):
    """FP32 whose low 16 bits are tail, below a BF16 part of the parity odd."""
    return fp32(rng, 120, 134) & ~0x3FFFF | (odd << 16) | tail


def stage_a_rounding_corners(case):
    """Stage A rounded to FP32 where the BF16 result of stage B depends on that rounding.

    K ends in 0x8001 after a BF16 part of either parity, or near it, and C1 lies
    far below its last bit, so that g*K - C1 rounds to K or to K less one unit
    by its sticky bits alone.
    """
    rng = case.rng
    tails = [(0x8001, 0), (0x8001, 1), (0x8000, 0), (0x8000, 1), (0x7FFF, 0), (0x8003, 1)]
    signs = [[BF16_ONE] * ELEMENTS, [BF16_MINUS_ONE] * ELEMENTS, [BF16_ONE, BF16_MINUS_ONE] * 2]
    case.configure(mode=MODE_SOFTMAX, row_length=4)
    for tail, odd in tails:
        scale = rounded_constant(rng, tail, odd)
        case.configure(scale=scale)
        cases = [{"g": g, "operand": [bf16_value(128, -power)] * ELEMENTS}
                 for g in signs for power in (60, 40, 30)]
        two_pass_block(case, cases, "softmax stage A rounding, S %08x" % scale)

    # in layer norm r is the tile's own, so every tile meets every tail in one block
    case.configure(mode=MODE_LAYER_NORM, inverse_length=fp32_value(1 << 23, -40))
    cases = [{"g": g, "operand": [0] * ELEMENTS, "r": rounded_constant(rng, tail, odd)}
             for g in signs for tail, odd in tails]
    two_pass_block(case, cases, "layer norm stage A rounding")


# ----------------------------------------------------------------------------
# Accumulators
# ----------------------------------------------------------------------------

def cancelling_pairs(rng):
    """Gradients of two beats whose sums X and Y, with unit weights, cancel to every depth.

    The depth is the exponent of the larger of X and Y less that of X + Y, so
    -1 is a carry. One pair cancels to exactly zero.
    """
    ones = [BF16_ONE] * ELEMENTS
    found = {}
    for _ in range(20000):
        power = rng.randint(-8, 8)
        x = [bf16_value(rng.randint(128, 255), power - 7 * i, rng.getrandbits(1) if i else 0)
             for i in range(ELEMENTS)]
        # -x, then one element dropped, given another significand, or the signs mixed
        y = [element ^ BF16_SIGN for element in x]
        index = rng.randrange(ELEMENTS)
        kind = rng.randrange(4)
        if kind == 1:
            y[index] = 0
        elif kind == 2:
            y[index] = (y[index] & ~0x7F) | rng.getrandbits(7)
        elif kind == 3:
            y = [element ^ (BF16_SIGN * rng.getrandbits(1)) for element in x]
        total = fp32_exact(four_term_sum(x, ones)) + fp32_exact(four_term_sum(y, ones))
        if total == 0:
            depth = "zero"
        else:
            larger = max(abs(fp32_exact(four_term_sum(x, ones))), abs(fp32_exact(four_term_sum(y, ones))))
            depth = floor_log2(larger) - floor_log2(abs(total))
        found.setdefault(depth, (x, y))
    return found


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    return exponent if Fraction(2) ** exponent <= value else exponent - 1


def unit_weight_words(case, count):
    """count weight words of 1.0 in every element, times (-1)^l in lane l."""
    lane_words = [beat_from_elements([BF16_ONE ^ (BF16_SIGN if lane % 2 else 0)] * ELEMENTS)
                  for lane in range(case.lanes)]
    return [lane_words] * count


def accumulator_corners(case):
    rng = case.rng
    found = cancelling_pairs(rng)
    assert set(range(-1, 24)) <= set(found) and "zero" in found, "cancellation depths missing"
    pairs = [found[depth] for depth in range(-1, 24)] + [found["zero"]]

    # sums at the bottom of the range, which flush below 2^-126
    for kept, removed, power in ((192, 160, -125), (192, 128, -126), (192, 128, -125), (129, 128, -126)):
        pairs.append(([bf16_value(kept, power), 0, 0, 0], [0, bf16_value(removed, power, 1), 0, 0]))
    pairs.append(([bf16_value(255, -126), 0, 0, 0], [0, 0, bf16_value(255, -126), 0]))

    # overflow, infinities of both signs and NaN across the two beats
    big = [bf16_value(192, 127), 0, 0, 0]
    pairs += [(big, big), ([BF16_PLUS_INFINITY, 0, 0, 0], [BF16_MINUS_INFINITY, 0, 0, 0]),
              ([BF16_PLUS_INFINITY, 0, 0, 0], ordinary(rng)), (ordinary(rng), [0x7FC0, 0, 0, 0])]

    # the pair meets in the end-of-row sum, in accumulator 0 and in accumulator 1
    case.load_weight(unit_weight_words(case, 4))
    zero = [0] * ELEMENTS
    for length, layout in ((8, (0, 1)), (12, (0, None, 1)), (16, (None, 0, None, 1))):
        case.configure(mode=MODE_MATRIX, row_length=length)
        for row, placed in enumerate(placements(len(pairs))):
            case.note = "matrix len %d cancelling pair row %d" % (length, row)
            for slot in layout:
                case.beat(DEST_DATA, 0, join([beat_from_elements(zero if slot is None else pairs[index][slot])
                                              for index in placed]))


def long_row_corners(case):
    """Rows of seven beats in every mode, each tile with a special gradient at its own beat and element."""
    rng = case.rng
    specials = [0x7FC0, BF16_PLUS_INFINITY, BF16_MINUS_INFINITY, 0x0001, BF16_LARGEST, 0x8000]
    case.load_weight(case.random_weights(7))
    case.load_saved(case.random_activations(7))
    for mode in (MODE_MATRIX, MODE_SOFTMAX, MODE_LAYER_NORM):
        case.configure(mode=mode, row_length=28, inverse_length=inverse(28))
        for row in range(8):
            beats = [[ordinary(rng) for _ in range(TILES)] for _ in range(7)]
            for tile in range(TILES):
                special = specials[(row + tile) % len(specials)]
                beats[(row + 2 * tile) % 7][tile][(row + tile) % ELEMENTS] = special
            case.note = "mode %d len 28 special row %d" % (mode, row)
            first = len(case.ops)
            for beat in beats:
                case.beat(DEST_DATA, 0, join([beat_from_elements(elements) for elements in beat]))
            if mode != MODE_MATRIX:
                case.repeat(first, 7)


# ============================================================================
# Tests
# ============================================================================

SCALES = [0x3F800000, 0x3E000000, 0x40400000, 0xC0000000, 0x3F400000]


def test_workload():
    case = Case("workload")
    case.configure(mode=MODE_MATRIX, row_length=1024, control=1)

    # every memory, every address
    case.load_weight(case.random_weights(DEPTH))
    case.load_saved(case.random_probabilities(DEPTH))
    case.load_statistics(case.random_statistics(DEPTH))
    case.idle()

    # sustained matrix rows, input every cycle, output always taken
    case.op(OP_MEASURE, flags=0)
    for group in range(5):
        case.note = "workload group %d" % group
        case.group()
    case.op(OP_MEASURE, flags=1, a=len(case.expected))
    case.idle()
    case.read(ADDRESS_SIGNATURE)
    case.read(ADDRESS_STATUS)
    case.finish()
    return case


def test_softmax():
    case = Case("softmax")
    case.load_saved(case.random_probabilities(DEPTH // 4))
    case.configure(mode=MODE_SOFTMAX)

    # first softmax group after reset, reset ROW_LEN and SCALE
    case.note = "softmax first group after reset"
    case.group()
    case.read(ADDRESS_STATUS)

    # row lengths and scales, groups back to back
    plan = [(4, 6), (8, 4), (12, 3), (28, 3), (64, 2), (256, 1), (16, 4)]
    for number, (length, groups) in enumerate(plan):
        scale = SCALES[number % len(SCALES)]
        case.configure(row_length=length, scale=scale, inverse_length=inverse(length))
        if number == 3:
            case.load_saved(case.random_probabilities(length // 4))
        for group in range(groups):
            case.note = "softmax len %d scale %08x group %d" % (length, scale, group)
            case.group(random_last=(number % 2 == 1))
        if number == 4:
            case.sink(RANDOM, 60)
            case.source(RANDOM, 70)
    case.sink(ALWAYS)
    case.source(ALWAYS)

    # matrix rows between softmax groups
    case.load_weight(case.random_weights(4))
    case.configure(mode=MODE_MATRIX, row_length=16)
    case.note = "matrix between softmax groups"
    case.group()
    case.configure(mode=MODE_SOFTMAX, row_length=8, scale=0x3FC00000)
    for group in range(3):
        case.note = "softmax after matrix group %d" % group
        case.group()
    case.read(ADDRESS_MODE)
    case.read(ADDRESS_STATUS)
    case.finish()
    return case


def layer_norm_groups(case, count, label):
    for group in range(count):
        case.note = "%s group %d" % (label, group)
        case.group()


def test_layer_norm():
    case = Case("layer_norm")

    # first layer-norm group after reset, with reset ROW_LEN and INV_LEN
    case.load_saved(case.random_activations(DEPTH))
    case.load_statistics(case.random_statistics(DEPTH))
    case.configure(mode=MODE_LAYER_NORM)
    case.read(ADDRESS_STATUS)
    layer_norm_groups(case, 2, "layer norm first after reset")

    # ROW_LEN changes, with and without a new INV_LEN
    case.configure(row_length=28, inverse_length=inverse(28))
    layer_norm_groups(case, 3, "layer norm len 28 after change")
    case.configure(row_length=16)
    layer_norm_groups(case, 2, "layer norm len 16 with INV_LEN of 28")
    case.configure(row_length=64, inverse_length=inverse(64), scale=0x40000000)
    layer_norm_groups(case, 2, "layer norm len 64")

    # 34 groups of one beat per pass: the row index wraps at 32
    case.configure(row_length=4, inverse_length=inverse(4))
    layer_norm_groups(case, 34, "layer norm len 4 row index")

    # two statistics loads, each followed by groups: the second set restarts at word 0
    case.load_statistics(case.random_statistics(16))
    layer_norm_groups(case, 3, "layer norm after first statistics load")
    case.load_statistics(case.random_statistics(16))
    layer_norm_groups(case, 3, "layer norm after second statistics load")
    case.configure(row_length=8, inverse_length=inverse(8))
    case.load_statistics(case.random_statistics(8))
    case.sink(BURSTS, 6, 3)
    layer_norm_groups(case, 3, "layer norm len 8 after third statistics load")
    case.sink(ALWAYS)

    # first layer-norm group after a core reset
    case.read(ADDRESS_STATUS)
    case.core_reset(loss=False, assert_phase=31, cycles=3, release_phase=200)
    case.read(ADDRESS_INV_LEN)
    case.configure(mode=MODE_LAYER_NORM)
    layer_norm_groups(case, 2, "layer norm first after core reset")
    case.configure(row_length=12)
    layer_norm_groups(case, 2, "layer norm len 12 after reset and change")

    # a second core reset, then a new ROW_LEN before the first group
    case.core_reset(loss=False, assert_phase=222, cycles=1, release_phase=10)
    case.configure(mode=MODE_LAYER_NORM, row_length=20, inverse_length=inverse(20))
    layer_norm_groups(case, 2, "layer norm len 20 first after second reset")
    case.read(ADDRESS_STATUS)
    case.finish()
    return case


def test_row_length():
    case = Case("row_lengths")
    case.load_weight(case.random_weights(DEPTH))
    case.load_saved(case.random_activations(DEPTH))
    case.load_statistics(case.random_statistics(DEPTH))

    # ROW_LEN 4, 28 and 1024 in every mode, a different r in every tile
    for mode in (MODE_MATRIX, MODE_SOFTMAX, MODE_LAYER_NORM):
        for length in (4, 28, 1024):
            groups = 1 if length == 1024 else 3
            case.configure(mode=mode, row_length=length, inverse_length=inverse(length),
                           scale=SCALES[length % 5])
            for group in range(groups):
                case.note = "mode %d len %d group %d" % (mode, length, group)
                case.group()

    # rows of one beat right after longer rows, with the sums left in both accumulators
    for mode in (MODE_MATRIX, MODE_SOFTMAX, MODE_LAYER_NORM):
        for longer in (28, 32, 8, 64):
            case.configure(mode=mode, row_length=longer, inverse_length=inverse(longer))
            case.note = "mode %d len %d before one-beat rows" % (mode, longer)
            case.group()
            case.configure(row_length=4, inverse_length=inverse(4))
            for group in range(3):
                case.note = "mode %d one-beat row %d after len %d" % (mode, group, longer)
                case.group()

    # cancellation in every adder of every lane, and special gradients in long rows
    accumulator_corners(case)
    long_row_corners(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Configuration changes while the tiles are held
# ----------------------------------------------------------------------------

# From an idle unit with the output held, the tiles consume 19 beats that each
# give a result before the enable falls: the output stage takes the first
# result, the third is written to the FIFO 14 enabled edges after its beat,
# and the enable falls two cycles after the FIFO holds two.
HELD_RESULT_BEATS = 19


def held_change(case, label, writes, outputs):
    """Groups of the configured mode that end at the 19th result beat, then one group after writes.

    The last beat leaves the input empty, so the writes are accepted while the
    tiles are held, and the next group's first beat follows the last one at the
    next enabled edge. The output then passes outputs beats and is held again,
    which stops the tiles again a fixed number of enabled edges later.
    """
    if case.model.mode == MODE_MATRIX:
        assert case.beats_per_row() == 1, "%s: matrix rows must be one beat" % label
        groups = HELD_RESULT_BEATS
    else:
        assert case.beats_per_row() == HELD_RESULT_BEATS, "%s: pass 2 must be 19 beats" % label
        groups = 1
    case.idle()
    base = len(case.expected)
    case.sink(NEVER)
    case.note = "%s, before the writes" % label
    for _ in range(groups):
        case.group()
    case.wait_accepted(case.pushed)
    for address, value in writes:
        assert case.write(address, value, traffic=True), "%s: write refused" % label
    case.note = "%s, after the writes" % label
    case.group()
    case.wait_cycles(8)
    case.sink(ALWAYS)
    case.wait_output(base + outputs)
    case.sink(NEVER)
    case.wait_cycles(40)
    case.sink(ALWAYS)
    case.idle()


def held_change_section(case):
    # A one-beat row, then a row of two beats: the lanes are held with the last
    # one-beat row in their accumulation stage and the longer row's first beat
    # right behind it. The row of two beats before leaves accumulator 1 filled.
    for outputs in (4, 5, 6):
        case.configure(mode=MODE_MATRIX, row_length=8)
        case.note = "matrix len 8 before held one-beat rows, %d outputs" % outputs
        case.group()
        case.configure(row_length=4)
        held_change(case, "one-beat rows then len 8, %d outputs" % outputs,
                    [(ADDRESS_ROW_LEN, 8)], outputs)

    # The last pass-2 result, then a matrix result: the tiles are held with
    # the two results in their last two stages.
    length = 4 * HELD_RESULT_BEATS
    for mode in (MODE_SOFTMAX, MODE_LAYER_NORM):
        for outputs in (11, 12, 13):
            case.configure(mode=mode, row_length=length, inverse_length=inverse(length))
            held_change(case, "mode %d len %d then matrix, %d outputs" % (mode, length, outputs),
                        [(ADDRESS_MODE, MODE_MATRIX), (ADDRESS_ROW_LEN, 4)], outputs)


def test_backpressure():
    case = Case("backpressure")
    case.load_weight(case.random_weights(64))
    case.load_saved(case.random_activations(64))
    case.load_statistics(case.random_statistics(DEPTH))

    sinks = [(RANDOM, 30, 0), (BURSTS, 40, 3), (PERIODIC, 1, 1), (PERIODIC, 1, 2),
             (PERIODIC, 2, 1), (PERIODIC, 3, 5), (PERIODIC, 17, 2), (BURSTS, 3, 3),
             (PERIODIC, 1, 7), (PERIODIC, 60, 9), (RANDOM, 50, 0), (BURSTS, 2, 12)]
    sources = [(ALWAYS, 0, 0), (ALWAYS, 0, 0), (RANDOM, 80, 0), (PERIODIC, 1, 5),
               (BURSTS, 3, 8)]

    # matrix rows of one beat fill the output FIFO fastest
    case.configure(mode=MODE_MATRIX, row_length=4)
    for number, (kind, a, b) in enumerate(sinks):
        case.sink(kind, a, b)
        source = sources[number % len(sources)]
        case.source(*source)
        case.note = "matrix len 4 sink %d" % number
        case.matrix_group(beats=48, random_last=True)
    case.sink(ALWAYS)
    case.source(ALWAYS)

    # matrix rows of three beats, and with the memory check on
    case.configure(row_length=12)
    for number, (kind, a, b) in enumerate(sinks[:6]):
        case.sink(kind, a, b)
        case.note = "matrix len 12 sink %d" % number
        for _ in range(8):
            case.group()
    case.configure(control=1, row_length=4)
    for number, (kind, a, b) in enumerate(sinks[2:8]):
        case.sink(kind, a, b)
        case.source(*sources[number % len(sources)])
        case.note = "matrix exercise len 4 sink %d" % number
        case.matrix_group(beats=32)
    case.sink(ALWAYS)
    case.source(ALWAYS)
    case.read(ADDRESS_SIGNATURE)
    case.configure(control=1, row_length=256)
    case.sink(BURSTS, 30, 2)
    case.note = "matrix exercise len 256"
    case.group()
    case.sink(ALWAYS)
    case.read(ADDRESS_SIGNATURE)
    case.configure(control=0)

    # softmax and layer norm, pass 2 gives one beat per beat
    for mode in (MODE_SOFTMAX, MODE_LAYER_NORM):
        for length in (4, 16, 36):
            case.configure(mode=mode, row_length=length, inverse_length=inverse(length))
            for number, (kind, a, b) in enumerate(sinks[:8]):
                case.sink(kind, a, b)
                case.source(*sources[number % len(sources)])
                case.note = "mode %d len %d sink %d" % (mode, length, number)
                groups = 6 if length == 4 else 2
                for _ in range(groups):
                    case.group(random_last=True)
            case.sink(ALWAYS)
            case.source(ALWAYS)

    # MODE or ROW_LEN written while the tiles are held between two groups
    held_change_section(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Two row ends held in the lanes' accumulation stages
# ----------------------------------------------------------------------------

# From an idle unit with the output held, the enable falls 16 beats after the
# beat of the third result. Rows of two beats give a result at every second
# beat, so the tiles then hold the 22nd beat, the last beat of the eleventh row.
ROUND_TRIP_BEATS    = HELD_RESULT_BEATS - 3
HELD_TWO_BEAT_ROWS  = (2 * 3 + ROUND_TRIP_BEATS) // 2
HELD_ONE_BEAT_ROWS  = 12
HELD_AGAIN_PATTERNS = [(ALWAYS, 1, 1), (PERIODIC, 1, 1), (PERIODIC, 2, 1)]
HELD_AGAIN_CYCLES   = range(1, 11)


def held_beats_guard(case):
    """One beat more than the held tiles take stays in the input, so a write is refused.

    Together with the accepted writes of held_row_end this pins the number of
    beats that enter the held tiles, on which the meeting of the rows depends.
    """
    case.configure(mode=MODE_MATRIX, row_length=4)
    case.idle()
    case.sink(NEVER)
    case.note = "one beat more than the held tiles take"
    for _ in range(HELD_RESULT_BEATS + 1):
        case.group()
    case.wait_accepted(case.pushed)
    case.write(ADDRESS_ROW_LEN, 8, traffic=True, refused_by_busy=True)
    case.read(ADDRESS_STATUS, traffic=True, expected=case.model.status() | STATUS_BUSY)
    case.sink(ALWAYS)
    case.idle()
    case.read(ADDRESS_ROW_LEN)
    case.write(ADDRESS_STATUS, STATUS_REFUSED)


def held_row_end(case, pattern, cycles):
    """Rows of two beats, then one-beat rows right behind them, held again after cycles.

    ROW_LEN is written while the tiles are held after the last row of two
    beats, so the first one-beat row follows that row's last beat at the next
    enabled edge. The output then runs in the pattern for the given number of
    cycles and is held again, which stops the tiles with the two rows further
    on in the lanes.
    """
    kind, low, high = pattern
    if kind == ALWAYS:
        label = "len 8 then len 4, output ready for %d cycles" % cycles
    else:
        label = "len 8 then len 4, output ready %d low %d high for %d cycles" % (low, high, cycles)
    case.configure(mode=MODE_MATRIX, row_length=8)
    case.idle()
    case.sink(NEVER)
    case.note = "%s, rows of two beats" % label
    for _ in range(HELD_TWO_BEAT_ROWS):
        case.group()
    case.wait_accepted(case.pushed)
    assert case.write(ADDRESS_ROW_LEN, 4, traffic=True), "%s: write refused" % label
    case.note = "%s, one-beat rows" % label
    for _ in range(HELD_ONE_BEAT_ROWS):
        case.group()
    case.wait_cycles(8)
    case.sink(*pattern)
    case.wait_cycles(cycles)
    case.sink(NEVER)
    case.wait_cycles(40)
    case.sink(ALWAYS)
    case.idle()
    case.read(ADDRESS_STATUS)


def test_held_row_ends():
    case = Case("held_row_ends")
    case.load_weight(case.random_weights(2))
    held_beats_guard(case)

    # a row's sum must not depend on where a hold meets it
    for pattern in HELD_AGAIN_PATTERNS:
        for cycles in HELD_AGAIN_CYCLES:
            held_row_end(case, pattern, cycles)
    case.finish()
    return case


def test_loads():
    case = Case("loads")
    weights = case.random_weights(16)
    case.load_weight(weights)
    case.load_saved(case.random_probabilities(16))
    case.load_statistics(case.random_statistics(64))

    # weight reloads between matrix rows, no idle between
    case.configure(mode=MODE_MATRIX, row_length=16)
    for number in range(4):
        case.note = "matrix after weight load %d" % number
        case.group()
        case.load_weight(case.random_weights(2 + number))

    # each data beat of a row right behind the load of the word it reads
    for number in range(3):
        case.note = "matrix with weight load inside row %d" % number
        for beat in range(4):
            case.load_weight(case.random_weights(1), last=(beat == 3))
            case.beat(DEST_DATA, 0, gradient_beat(case.rng))

    # a load beat behind every data beat, one burst across rows
    for number in range(3):
        case.note = "matrix with weight load behind each beat %d" % number
        for beat in range(4):
            case.beat(DEST_DATA, 0, gradient_beat(case.rng))
            case.load_weight(case.random_weights(1), last=False)
    case.load_weight(case.random_weights(1))

    # bursts ended early, and a burst past the last address
    case.load_weight(case.random_weights(3))
    case.load_weight(case.random_weights(2))
    case.configure(row_length=8)
    case.note = "matrix after short weight bursts"
    case.group()
    case.load_weight(case.random_weights(DEPTH + 3))
    case.note = "matrix after weight burst of 259 beats"
    case.group()

    # the three load kinds interleaved, each keeps its own address
    for k in range(10):
        case.load_weight(case.random_weights(1), last=(k == 9))
        case.load_saved(case.random_probabilities(1), last=(k == 9))
        if k % 3 == 0:
            case.load_statistics(case.random_statistics(1), last=(k == 9))
    case.load_statistics(case.random_statistics(8))
    case.note = "matrix after interleaved loads"
    case.group()
    case.configure(mode=MODE_SOFTMAX, row_length=40, inverse_length=inverse(40))
    case.note = "softmax after interleaved loads"
    case.group()

    # saved words reloaded between the passes of a softmax row and between groups
    case.configure(row_length=16)
    for number in range(3):
        case.note = "softmax with saved load before pass 2, %d" % number
        first = len(case.ops)
        for _ in range(4):
            case.beat(DEST_DATA, 0, gradient_beat(case.rng))
        case.load_saved(case.random_probabilities(2 + number))
        case.repeat(first, 4)
        case.load_saved(case.random_probabilities(4))

    # statistics loads between layer-norm groups and before a pass 2
    case.load_saved(case.random_activations(4))
    case.configure(mode=MODE_LAYER_NORM, row_length=8, inverse_length=inverse(8))
    for number in range(3):
        case.note = "layer norm after statistics load %d" % number
        case.group()
        case.load_statistics(case.random_statistics(8 + 8 * number))
    case.note = "layer norm with statistics load before pass 2"
    first = len(case.ops)
    for _ in range(2):
        case.beat(DEST_DATA, 0, gradient_beat(case.rng))
    case.load_statistics(case.random_statistics(8))
    case.repeat(first, 2)
    case.note = "layer norm after statistics load before pass 2"
    case.group()

    # a statistics load inside a row with exercise reads: the read-ahead waits for free cycles
    case.configure(mode=MODE_MATRIX, row_length=64, control=1)
    case.note = "matrix exercise around a statistics load"
    case.matrix_group(beats=5)
    case.load_statistics(case.random_statistics(16))
    case.matrix_group(beats=11)
    case.group()
    case.configure(mode=MODE_LAYER_NORM, row_length=8, control=0)
    case.note = "layer norm after exercise reads against the read-ahead"
    case.group()
    case.read(ADDRESS_SIGNATURE)

    # the same order with stalls on both streams
    case.configure(mode=MODE_MATRIX, row_length=8)
    case.sink(BURSTS, 12, 2)
    case.source(RANDOM, 60)
    for number in range(6):
        case.note = "matrix with loads and stalls %d" % number
        case.beat(DEST_DATA, 0, gradient_beat(case.rng))
        case.load_weight(case.random_weights(1), last=False)
        case.matrix_group(beats=1)
        case.load_weight(case.random_weights(3))
    case.finish()
    return case


def test_registers():
    case = Case("registers")

    # reset values, unlisted addresses read 0
    for address in range(8):
        case.read(address)
    for address in (0x08, 0x09, 0x10, 0x1F, 0x20, 0x3F):
        case.read(address)

    # read and write every register
    case.write(ADDRESS_MODE, 2)
    case.read(ADDRESS_MODE)
    case.write(ADDRESS_MODE, 1)
    case.read(ADDRESS_MODE)
    case.write(ADDRESS_MODE, 0)
    for length in (8, 1024, 28, 1020, 4, 512):
        case.write(ADDRESS_ROW_LEN, length)
        case.read(ADDRESS_ROW_LEN)
    for value in (0xFFFFFFFF, 0x00000000, 0xA5A55A5A, 0x3F800000):
        case.write(ADDRESS_SCALE, value)
        case.read(ADDRESS_SCALE)
        case.write(ADDRESS_INV_LEN, value ^ 0x0F0F0F0F)
        case.read(ADDRESS_INV_LEN)
    case.write(ADDRESS_MODE, 0xFFFFFFFD)
    case.read(ADDRESS_MODE)
    case.write(ADDRESS_MODE, 0xFFFFFFFC)
    case.read(ADDRESS_MODE)
    for value in (0xFFFFF81C, 0x00000C00, 0x0001F004):
        assert case.write(ADDRESS_ROW_LEN, value)
        case.read(ADDRESS_ROW_LEN)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_CONTROL, 0xFFFFFFFF)
    case.read(ADDRESS_CONTROL)
    case.write(ADDRESS_CONTROL, 0xFFFFFFFE)
    case.read(ADDRESS_CONTROL)
    case.write(ADDRESS_ID, 0)
    case.read(ADDRESS_ID)
    for address in (0x08, 0x15, 0x3F):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    for address in range(8):
        case.read(address)

    # refused writes, STATUS.refused sticky and write-one-to-clear
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_MODE, 3)
    case.read(ADDRESS_MODE)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, 0xFFFFFFFD)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, STATUS_REFUSED)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_ROW_LEN, 28)
    for length in (0, 1, 2, 3, 5, 6, 1023, 1025, 1028, 1032, 2044, 2047, 1022, 30):
        case.write(ADDRESS_ROW_LEN, length)
        case.read(ADDRESS_ROW_LEN)
        case.read(ADDRESS_STATUS)
        case.write(ADDRESS_STATUS, STATUS_REFUSED)
    case.read(ADDRESS_STATUS)

    # memory signature from a few matrix rows, cleared by a write
    case.load_weight(case.random_weights(8))
    case.load_saved(case.random_probabilities(8))
    case.load_statistics(case.random_statistics(8))
    case.configure(mode=MODE_MATRIX, row_length=8, control=1)
    case.note = "matrix for the signature"
    case.group()
    case.read(ADDRESS_SIGNATURE)
    case.write(ADDRESS_SIGNATURE, 0x12345678)
    case.read(ADDRESS_SIGNATURE)
    case.group()
    case.read(ADDRESS_SIGNATURE)

    # writes while a row group is half received are refused, STATUS writes performed
    case.configure(mode=MODE_SOFTMAX, row_length=16, control=0)
    case.load_saved(case.random_probabilities(4))
    case.read(ADDRESS_STATUS)
    case.note = "softmax group held open by register writes"
    first = len(case.ops)
    for _ in range(4):
        case.beat(DEST_DATA, 0, gradient_beat(case.rng))
    case.beat(DEST_DATA, 0, case.ops[first]["data"])
    case.idle(group_open=True)
    case.read(ADDRESS_STATUS)
    for address, value in ((ADDRESS_MODE, 0), (ADDRESS_ROW_LEN, 8), (ADDRESS_SCALE, 0x40000000),
                           (ADDRESS_INV_LEN, 0x3F000000), (ADDRESS_CONTROL, 1),
                           (ADDRESS_SIGNATURE, 0)):
        assert not case.write(address, value, traffic=True)
        case.read(address, traffic=True)
        case.read(ADDRESS_STATUS, traffic=True)
        case.write(ADDRESS_STATUS, STATUS_REFUSED, traffic=True)
        case.read(ADDRESS_STATUS, traffic=True)
    case.repeat(first + 1, 3)
    case.read(ADDRESS_STATUS)
    case.read(ADDRESS_SIGNATURE)

    # a write raised as a long matrix group starts either applies or is refused, never both
    case.load_weight(case.random_weights(DEPTH))
    case.configure(mode=MODE_MATRIX, row_length=256, control=0, scale=FP32_ONE)
    for number, delay in enumerate(range(0, 48, 3)):
        written = 0x40490FDB ^ (number << 9)
        case.op(OP_WRITE, flags=NO_WAIT, a=ADDRESS_SCALE, b=written)
        if delay:
            case.wait_cycles(delay)
        case.note = "matrix group against a SCALE write, delay %d" % delay
        case.group()
        case.reg_sync()
        case.read(ADDRESS_SCALE, flags=CHOOSE, traffic=True, expected=FP32_ONE, alternative=written)
        case.read(ADDRESS_STATUS, mask=STATUS_REFUSED, flags=FOLLOW, traffic=True,
                  expected=STATUS_REFUSED, alternative=0)
        case.write(ADDRESS_STATUS, STATUS_REFUSED)
        case.write(ADDRESS_SCALE, FP32_ONE)

    # STATUS.full falls while a statistics load is open
    case.load_statistics(case.random_statistics(3), last=False)
    case.idle()
    case.read(ADDRESS_STATUS)
    case.load_statistics(case.random_statistics(5))
    case.idle()
    case.read(ADDRESS_STATUS)
    for address in range(8):
        case.read(address)
    case.finish()
    return case


def core_reset_section(case):
    case.load_weight(case.random_weights(16))
    case.load_saved(case.random_activations(16))
    case.load_statistics(case.random_statistics(DEPTH))
    case.idle()

    # resets in mid-traffic in every mode, at many phases of a beat
    sweeps = [
        (MODE_MATRIX, 4, 3, 0, 1, 64),
        (MODE_MATRIX, 16, 9, 1, 2, 250),
        (MODE_SOFTMAX, 8, 6, 2, 5, 128),
        (MODE_SOFTMAX, 16, 11, 3, 1, 3),
        (MODE_LAYER_NORM, 8, 4, 0, 17, 191),
        (MODE_LAYER_NORM, 4, 1, 5, 2, 100),
        (MODE_MATRIX, 12, 20, 0, 3, 129),
        (MODE_SOFTMAX, 4, 2, 7, 1, 30),
        (MODE_LAYER_NORM, 16, 13, 1, 4, 232),
        (MODE_MATRIX, 4, 40, 2, 1, 160),
    ]
    for number, (mode, length, at, delay, cycles, phase) in enumerate(sweeps):
        case.configure(mode=mode, row_length=length, inverse_length=inverse(length))
        if number % 3 == 1:
            case.sink(BURSTS, 8, 3)
        if number % 3 == 2:
            case.source(RANDOM, 70)
        base = case.pushed
        group_beats = (length // 4) * (1 if mode == MODE_MATRIX else 2)
        for group in range(max(4, (at + 8) // group_beats + 1)):
            case.note = "reset sweep %d mode %d len %d group %d" % (number, mode, length, group)
            case.group()
        case.wait_accepted(base + at)
        if delay:
            case.wait_cycles(delay)
        case.core_reset(assert_phase=phase, cycles=cycles, release_phase=(phase * 7) % 251 + 3,
                        wait=False)

        # a beat and a register request wait through the reset
        case.sink(ALWAYS)
        case.source(ALWAYS)
        case.note = "first beat after reset %d" % number
        case.matrix_group(beats=1)
        case.read(ADDRESS_ROW_LEN, flags=NO_WAIT, traffic=True)
        case.wait_reset()
        case.reg_sync()
        case.read(ADDRESS_MODE)
        case.read(ADDRESS_STATUS)

    # reset while input is blocked by a held output
    case.configure(mode=MODE_MATRIX, row_length=4)
    case.sink(NEVER)
    case.note = "matrix held before reset"
    case.matrix_group(beats=160)
    case.wait_blocked(20)
    case.core_reset(assert_phase=200, cycles=2, release_phase=50, wait=False)
    case.sink(ALWAYS)
    case.note = "first beat after reset with blocked input"
    case.matrix_group(beats=2)
    case.wait_reset()

    # reset in the middle of a load burst: the words written are unknown until reloaded
    for number, kind in enumerate((DEST_WEIGHT, DEST_SAVED, DEST_STATISTICS)):
        case.source(RANDOM, 90)
        if kind == DEST_WEIGHT:
            case.load_weight(case.random_weights(40))
        elif kind == DEST_SAVED:
            case.load_saved(case.random_activations(40))
        else:
            case.load_statistics(case.random_statistics(40))
        case.wait_accepted(case.pushed - 20)
        case.core_reset(assert_phase=60 + 50 * number, cycles=1 + number, release_phase=9)
        case.source(ALWAYS)
        case.load_weight(case.random_weights(16))
        case.load_saved(case.random_activations(16))
        case.load_statistics(case.random_statistics(DEPTH))
        case.configure(mode=MODE_LAYER_NORM, row_length=8, inverse_length=inverse(8))
        case.note = "layer norm after reset in load burst %d" % number
        case.group()
        case.configure(mode=MODE_MATRIX, row_length=64)
        case.note = "matrix after reset in load burst %d" % number
        case.group()

    # a request raised during the reset, and requests met by a reset at each step
    case.core_reset(loss=False, assert_phase=150, cycles=40, release_phase=70, wait=False)
    case.write(ADDRESS_INV_LEN, 0x3D000000, flags=NO_WAIT)
    case.wait_reset()
    case.reg_sync()
    case.read(ADDRESS_INV_LEN)
    for delay in (0, 1, 2, 3, 5, 8, 13, 21, 34):
        case.read(ADDRESS_ID, flags=NO_WAIT)
        if delay:
            case.wait_cycles(delay)
        case.core_reset(loss=False, assert_phase=(delay * 37) % 250 + 3, cycles=2 + delay % 4,
                        release_phase=(delay * 53) % 250 + 3)
        case.reg_sync()

    # core reset at idle: registers to reset values, memories kept
    case.configure(mode=MODE_SOFTMAX, row_length=32, scale=0x40000000, control=1,
                   inverse_length=0x3C000000)
    case.core_reset(loss=False, assert_phase=5, cycles=1, release_phase=250)
    for address in range(8):
        case.read(address)
    case.note = "matrix after idle reset, memories kept"
    case.group()


def reg_reset_section(case):
    case.load_saved(case.random_probabilities(16))
    case.configure(mode=MODE_SOFTMAX, row_length=64, scale=0x3F000000, inverse_length=0x3C800000)

    # softmax traffic that runs on through every register reset
    case.sink(RANDOM, 80)
    case.source(RANDOM, 30)
    for group in range(24):
        case.note = "softmax through register resets group %d" % group
        case.group()
    stable = [ADDRESS_ID, ADDRESS_MODE, ADDRESS_ROW_LEN, ADDRESS_SCALE, ADDRESS_INV_LEN,
              ADDRESS_CONTROL, ADDRESS_SIGNATURE]

    # register port idle
    case.wait_accepted(20)
    case.reg_reset(assert_phase=30, cycles=1, release_phase=200)
    case.read(ADDRESS_MODE, traffic=True)
    case.reg_reset(assert_phase=180, cycles=3, release_phase=20)
    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)

    # a read pending, at several steps before its acknowledge
    for number, delay in enumerate((0, 2, 5, 9, 14, 20, 27, 35)):
        case.read(stable[number % len(stable)], flags=NO_WAIT, traffic=True)
        if delay:
            case.wait_cycles(delay)
        case.reg_reset(assert_phase=(delay * 41) % 250 + 3, cycles=1 + number % 3,
                       release_phase=(delay * 23) % 250 + 3)
        case.read(stable[(number + 3) % len(stable)], traffic=True)

    # acknowledge high, request still high
    for number, address in enumerate((ADDRESS_SCALE, ADDRESS_ID, ADDRESS_ROW_LEN)):
        case.read(address, flags=HOLD, traffic=True)
        case.reg_reset(assert_phase=64 * number + 10, cycles=2, release_phase=128)
        case.read(ADDRESS_INV_LEN, traffic=True)

    # request dropped, acknowledge not yet low
    for number in range(3):
        case.read(ADDRESS_SCALE, flags=HOLD, traffic=True)
        case.release(flags=NO_WAIT)
        case.reg_reset(assert_phase=20 + 100 * number, cycles=1, release_phase=77)
        case.read(ADDRESS_MODE, traffic=True)

    # a request kept high through a register reset is taken as a new one
    for number, address in enumerate((ADDRESS_SCALE, ADDRESS_MODE, ADDRESS_ID)):
        case.read(address, flags=NO_WAIT, traffic=True)
        case.wait_cycles(3 + 11 * number)
        case.reg_reset(assert_phase=40 + 90 * number, cycles=1 + number, release_phase=30, keep=True)
        case.reg_sync()
    for number, address in enumerate((ADDRESS_ROW_LEN, ADDRESS_INV_LEN)):
        case.read(address, flags=HOLD, traffic=True)
        case.reg_reset(assert_phase=120, cycles=2 + number, release_phase=200, keep=True)
        case.release()

    # writes that change nothing, met by a register reset
    for number in range(3):
        case.write(0x30 + number, 0xFFFFFFFF, flags=NO_WAIT, traffic=True)
        case.wait_cycles(10 * number)
        case.reg_reset(assert_phase=50, cycles=2, release_phase=50)
        case.read(0x30 + number, traffic=True)

    # after the traffic, the core kept its registers
    case.sink(ALWAYS)
    case.source(ALWAYS)
    case.idle()
    for address in range(8):
        case.read(address)
    case.write(ADDRESS_SCALE, 0x3F800000)
    case.read(ADDRESS_SCALE)

    # a completed write, then a register reset at idle
    case.write(ADDRESS_ROW_LEN, 8, flags=HOLD)
    case.reg_reset(assert_phase=100, cycles=4, release_phase=100)
    case.read(ADDRESS_ROW_LEN)
    case.note = "softmax after register resets"
    case.group()


def test_resets():
    case = Case("resets")
    core_reset_section(case)
    case.core_reset(loss=False)
    reg_reset_section(case)
    case.finish()
    return case


def special_matrix_beat(rng):
    return join([special_word(rng, 0.15, 110, 140) for _ in range(TILES)])


def test_specials():
    case = Case("specials")
    case.load_weight([[special_word(case.rng, 0.15, 110, 140) for _ in range(case.lanes)]
                      for _ in range(32)])
    case.load_saved([[special_word(case.rng, 0.1, 112, 127) for _ in range(TILES)]
                     for _ in range(32)])
    statistics = list(SPECIAL_FP32) + case.random_statistics(8)
    case.rng.shuffle(statistics)
    case.load_statistics(statistics + case.random_statistics(DEPTH - len(statistics)))

    # special operands in every mode
    for mode in (MODE_MATRIX, MODE_SOFTMAX, MODE_LAYER_NORM):
        for length in (4, 20, 128):
            case.configure(mode=mode, row_length=length, inverse_length=inverse(length))
            for group in range(4 if length < 128 else 1):
                case.note = "special mode %d len %d group %d" % (mode, length, group)
                case.group(maker=special_matrix_beat)

    # special scale and 1/N
    for value in SPECIAL_FP32:
        case.configure(mode=MODE_SOFTMAX, row_length=8, scale=value, inverse_length=value)
        case.note = "softmax scale %08x" % value
        case.group()
        case.configure(mode=MODE_LAYER_NORM)
        case.note = "layer norm 1/N %08x" % value
        case.group()

    # huge products: overflow, infinities of both signs, exact cancellation
    case.configure(mode=MODE_MATRIX, row_length=8, scale=FP32_ONE)
    big = beat_from_elements([0x7F00, 0x7F00, 0x7F00, 0x7F00])
    negative_big = beat_from_elements([0xFF00, 0xFF00, 0xFF00, 0xFF00])
    ones = beat_from_elements([BF16_ONE] * 4)
    case.load_weight([[big] * case.lanes, [ones] * case.lanes])
    beats = [join([big] * TILES), join([negative_big] * TILES),
             join([big, negative_big, ones, 0, big, big, negative_big, ones]),
             join([ones, 0, BF16_NAN, big, 0x00010001, ones, ones, negative_big])]
    for first in beats:
        for second in beats:
            case.note = "overflow and cancellation"
            case.beat(DEST_DATA, 0, first)
            case.beat(DEST_DATA, 0, second)

    # rounding ties to BF16: 1 + 2^-8 and 1 + 3 * 2^-8
    case.configure(row_length=4)
    case.load_weight([[ones] * case.lanes])
    ties = []
    for fraction in (0x3B80, 0x3C40, 0xBB80, 0xBC40):
        ties.append(beat_from_elements([BF16_ONE, fraction, 0, 0]))
    case.note = "rounding ties"
    for tie in ties:
        case.beat(DEST_DATA, 0, join([tie] * TILES))

    # corner cases in every tile, lane and element
    matrix_corners(case)
    softmax_corners(case)
    layer_norm_corners(case)
    stage_a_rounding_corners(case)
    case.finish()
    return case


def signature_section(case):
    case.load_weight(case.random_weights(DEPTH))
    case.load_saved(case.random_probabilities(DEPTH))
    case.load_statistics(case.random_statistics(DEPTH))

    # signature over rows of several lengths
    case.configure(mode=MODE_MATRIX, control=1)
    for length in (4, 28, 1024, 12):
        case.configure(row_length=length)
        case.note = "signature len %d" % length
        case.group()
        case.group()
        case.read(ADDRESS_SIGNATURE)

    # cleared by a write, kept while the check is off and in the other modes
    case.write(ADDRESS_SIGNATURE, 0)
    case.read(ADDRESS_SIGNATURE)
    case.configure(row_length=16)
    case.note = "signature after clear"
    case.group()
    case.read(ADDRESS_SIGNATURE)
    case.configure(control=0)
    case.note = "matrix with the check off"
    case.group()
    case.read(ADDRESS_SIGNATURE)
    case.configure(control=1, mode=MODE_SOFTMAX)
    case.note = "softmax with the check on"
    case.group()
    case.configure(mode=MODE_LAYER_NORM, inverse_length=inverse(16))
    case.note = "layer norm with the check on"
    case.group()
    case.read(ADDRESS_SIGNATURE)

    # loads between checked rows, with stalls
    case.configure(mode=MODE_MATRIX, row_length=32)
    case.sink(BURSTS, 20, 2)
    case.source(RANDOM, 75)
    for number in range(3):
        case.note = "signature with loads %d" % number
        case.group()
        case.load_saved(case.random_probabilities(3))
        case.load_statistics(case.random_statistics(5))
    case.sink(ALWAYS)
    case.source(ALWAYS)
    case.read(ADDRESS_SIGNATURE)

    # a write to SIGNATURE while busy is refused
    case.note = "signature group held open"
    for _ in range(3):
        case.beat(DEST_DATA, 0, gradient_beat(case.rng))
    case.idle(group_open=True)
    assert not case.write(ADDRESS_SIGNATURE, 0, traffic=True)
    case.read(ADDRESS_SIGNATURE, traffic=True)
    for _ in range(5):
        case.beat(DEST_DATA, 0, gradient_beat(case.rng))
    case.idle()
    case.read(ADDRESS_SIGNATURE)
    case.read(ADDRESS_STATUS)

    # cleared by a core reset
    case.core_reset(loss=False)
    case.read(ADDRESS_SIGNATURE)
    case.configure(control=1)
    case.note = "signature after core reset"
    case.group()
    case.read(ADDRESS_SIGNATURE)


def stall_sweep(case, label, patterns, groups, fill):
    """Fill the output FIFO until the input stops, then let the output run in a pattern."""
    case.sink(NEVER)
    case.note = "%s fill" % label
    for _ in range(fill):
        case.group()
    case.wait_blocked(8)
    for low, high in patterns:
        case.sink(PERIODIC, low, high)
        case.note = "%s stalls %d low %d high" % (label, low, high)
        for _ in range(groups):
            case.group()
    case.sink(ALWAYS)
    case.idle()


def test_review_cases():
    case = Case("review_cases")
    case.load_weight(case.random_weights(16))
    case.load_saved(case.random_activations(16))
    case.load_statistics(case.random_statistics(DEPTH))

    # held datapath at every phase of pass 2, at matrix row ends and after every memory read
    case.configure(mode=MODE_MATRIX, row_length=4, control=1)
    stall_sweep(case, "matrix len 4 exercise", [(1, 1), (2, 1), (1, 3), (7, 2), (1, 5)], 24, 160)
    case.read(ADDRESS_SIGNATURE)
    case.configure(row_length=12, control=0)
    stall_sweep(case, "matrix len 12", [(3, 1), (5, 2), (8, 1), (2, 1)], 16, 60)
    case.configure(mode=MODE_SOFTMAX, row_length=16, inverse_length=inverse(16))
    stall_sweep(case, "softmax len 16", [(8, 1), (13, 2), (30, 1), (9, 1)], 6, 48)
    case.configure(mode=MODE_LAYER_NORM, row_length=8, inverse_length=inverse(8))
    stall_sweep(case, "layer norm len 8", [(11, 1), (6, 1), (17, 2)], 6, 48)

    # two statistics loads, each followed by layer-norm groups
    case.configure(row_length=4, inverse_length=inverse(4))
    for load in range(2):
        case.load_statistics(case.random_statistics(24))
        case.note = "layer norm after statistics load %d" % load
        for _ in range(3):
            case.group()

    # matrix, ROW_LEN 4, output held: two rows issued, then MODE written
    case.configure(mode=MODE_MATRIX, row_length=4)
    case.sink(NEVER)
    case.note = "matrix rows before a MODE write"
    case.matrix_group(beats=2)
    case.wait_accepted(case.pushed)
    case.wait_cycles(64)
    case.write(ADDRESS_MODE, MODE_SOFTMAX, traffic=True)
    case.read(ADDRESS_MODE, traffic=True)
    case.read(ADDRESS_STATUS, traffic=True)
    case.sink(ALWAYS)
    case.idle()
    case.write(ADDRESS_MODE, MODE_MATRIX)

    # matrix, output held until the input stops: the MODE write meets unissued beats
    case.sink(NEVER)
    case.note = "matrix rows held behind a refused MODE write"
    case.matrix_group(beats=160)
    case.wait_blocked(40)
    case.write(ADDRESS_MODE, MODE_SOFTMAX, traffic=True, refused_by_busy=True)
    case.read(ADDRESS_STATUS, traffic=True, expected=case.model.status() | STATUS_BUSY)
    case.read(ADDRESS_MODE, traffic=True)
    case.sink(ALWAYS)
    case.idle()
    case.read(ADDRESS_MODE)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, STATUS_REFUSED)

    # core reset while reg_ack and reg_req are high: the write is not repeated
    case.write(ADDRESS_MODE, MODE_SOFTMAX, flags=HOLD)
    case.core_reset(loss=False, assert_phase=90, cycles=6, release_phase=20)
    case.wait_cycles(40)
    case.release()
    case.read(ADDRESS_MODE)
    case.write(ADDRESS_ROW_LEN, 16, flags=HOLD)
    case.core_reset(loss=False, assert_phase=10, cycles=30, release_phase=240, wait=False)
    case.release()
    case.wait_reset()
    case.read(ADDRESS_ROW_LEN)

    signature_section(case)
    case.finish()
    return case


def core_reset_flag_section(case):
    case.load_weight(case.random_weights(16))
    case.load_saved(case.random_activations(16))
    case.load_statistics(case.random_statistics(DEPTH))
    case.idle()

    # set by the reset at the start, kept by writes without bit 3
    case.read(ADDRESS_STATUS)
    for value in (0x00000000, STATUS_REFUSED, 0xFFFFFFF7):
        case.write(ADDRESS_STATUS, value)
        case.read(ADDRESS_STATUS)

    # kept by writes of all ones to the addresses one bit away from STATUS
    for address in (0x07, 0x04, 0x02, 0x0E, 0x16, 0x26):
        case.write(address, MASK_32)
        case.read(ADDRESS_STATUS)
    case.configure(inverse_length=inverse(4))

    # cleared by a write with bit 3 = 1, alone or with every bit
    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
    case.read(ADDRESS_STATUS)
    case.core_reset(loss=False)
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_MODE, 3)
    case.write(ADDRESS_STATUS, MASK_32)
    case.read(ADDRESS_STATUS)

    # a register reset alone leaves the flag, clear or set
    case.reg_reset()
    case.read(ADDRESS_STATUS)
    case.core_reset(loss=False, assert_phase=30, cycles=2, release_phase=200)
    case.reg_reset(assert_phase=10, cycles=3, release_phase=120)
    case.read(ADDRESS_STATUS)

    # register resets in mid-traffic, then a core reset, with a STATUS read raised during
    # the core reset and performed in the first core cycle after it
    case.configure(mode=MODE_MATRIX, row_length=16)
    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
    case.sink(BURSTS, 8, 3)
    case.source(RANDOM, 70)
    base = case.pushed
    for group in range(16):
        case.note = "matrix before a core reset group %d" % group
        case.group()
    case.wait_accepted(base + 10)
    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)
    case.reg_reset(assert_phase=100, cycles=2, release_phase=60)
    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)
    case.wait_accepted(base + 30)
    case.core_reset(assert_phase=45, cycles=60, release_phase=170, wait=False)
    case.sink(ALWAYS)
    case.source(ALWAYS)
    case.read(ADDRESS_STATUS, mask=~STATUS_FULL & MASK_32, flags=NO_WAIT, traffic=True)
    case.wait_reset()
    case.reg_sync()
    case.read(ADDRESS_STATUS)
    case.configure(row_length=8)
    case.sink(RANDOM, 60)
    for group in range(6):
        case.note = "matrix after a core reset group %d" % group
        case.group()
    case.wait_accepted(case.pushed - 12)
    case.reg_reset(assert_phase=200, cycles=1, release_phase=30)
    case.read(ADDRESS_STATUS, mask=~STATUS_BUSY & MASK_32, traffic=True)
    case.sink(ALWAYS)
    case.idle()

    # a clear raised during a core reset is performed in the first core cycle after it
    case.core_reset(loss=False, assert_phase=150, cycles=60, release_phase=70, wait=False)
    case.write(ADDRESS_STATUS, STATUS_CORE_RESET, flags=NO_WAIT)
    case.wait_reset()
    case.reg_sync()
    case.read(ADDRESS_STATUS)

    # A clear met by a core reset in phase 2 is performed before the reset, which sets the
    # flag again, or after it. The order is free.
    for number, delay in enumerate((0, 3, 6, 10, 14, 18, 22, 27, 33, 40)):
        case.write(ADDRESS_STATUS, STATUS_CORE_RESET, flags=NO_WAIT)
        if delay:
            case.wait_cycles(delay)
        case.core_reset(loss=False, assert_phase=(delay * 29) % 250 + 3, cycles=2 + number % 3,
                        release_phase=(delay * 61) % 250 + 3)
        case.reg_sync()
        status = case.model.status()
        case.read(ADDRESS_STATUS, flags=CHOOSE, expected=status,
                  alternative=status & ~STATUS_CORE_RESET)

    # a clear acknowledged before a core reset is undone by it
    case.write(ADDRESS_STATUS, STATUS_CORE_RESET, flags=HOLD)
    case.core_reset(loss=False, assert_phase=90, cycles=6, release_phase=20)
    case.release()
    case.read(ADDRESS_STATUS)

    # A read met by a core reset while its acknowledge crosses keeps the value of the cycle
    # in which it was performed: refused without the flag. A read performed after the reset
    # returns the flag without refused, and full is left out, because it can still be low.
    for number, delay in enumerate((6, 10, 14, 18, 22, 26, 30, 34, 38)):
        case.write(ADDRESS_MODE, 3)
        case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
        case.read(ADDRESS_STATUS, mask=~STATUS_FULL & MASK_32, flags=NO_WAIT | CHOOSE,
                  expected=case.model.status(), alternative=STATUS_CORE_RESET)
        case.wait_cycles(delay)
        case.core_reset(loss=False, assert_phase=(delay * 47) % 250 + 3, cycles=1 + number % 4,
                        release_phase=(delay * 17) % 250 + 3)
        case.reg_sync()

    # the same read with its acknowledge seen before the core reset
    case.write(ADDRESS_MODE, 3)
    case.write(ADDRESS_STATUS, STATUS_CORE_RESET)
    case.read(ADDRESS_STATUS, flags=HOLD)
    case.core_reset(loss=False, assert_phase=40, cycles=3, release_phase=100)
    case.release()
    case.read(ADDRESS_STATUS)
    case.write(ADDRESS_STATUS, MASK_32)
    case.read(ADDRESS_STATUS)


# ============================================================================
# Statistics loads inside a layer-norm group
# ============================================================================

# A group keeps the row statistics that it latched at its first beat, and the
# group after a load starts from q = 0. The same load placed behind pass 1
# gives the same beats, and placed in front of the group it gives the beats
# of a design that takes the new words too early. Every placement is checked
# against both before it is written, so each group from the one that meets
# the load on shows a shift in every tile.

def fresh_statistics(case, count, used):
    """count row statistics that differ from every earlier word in their upper 16 bits.

    Words that differ only below the BF16 precision of the results can give
    the same beats, which would hide a load taken too early.
    """
    values = []
    while len(values) < count:
        value = fp32(case.rng, 124, 130)
        if value >> 16 not in used:
            used.add(value >> 16)
            values.append(value)
    return values


def statistics_beats(case, values):
    last = len(values) - 1
    return [(value | (case.rng.getrandbits(480) << 32), DEST_STATISTICS, int(k == last))
            for k, value in enumerate(values)]


def stream_outputs(model, stream):
    outputs = []
    for item in stream:
        if item[1] is not None:
            outputs += model.stream_beat(*item[:3])
    return outputs


def tile_slices(outputs, tile):
    return [slice_64(tdata, tile) for tdata, _, _ in outputs]


def statistics_placement(case, label, loads, before=0, after=2, status_after=None):
    """before + 1 + after layer-norm groups, with the loads {position: beats} in group before.

    Position k places a load behind beat k of that group's two passes. A STATUS
    read follows beat status_after of the first load, once it has reached the
    unit.
    """
    count = case.beats_per_row()
    groups = before + 1 + after
    gradients = [[gradient_beat(case.rng) for _ in range(count)] for _ in range(groups)]

    # stream items (tdata, tdest, tlast, note), a read as (note, None)
    stream = []
    moved_behind = []
    moved_front = []
    read_placed = False
    for group in range(groups):
        note = "%s group %d" % (label, group)
        position_loads = loads if group == before else {}
        if position_loads:
            moved_front += [beat + (note,) for position in sorted(position_loads)
                            for beat in position_loads[position]]
        for index, tdata in enumerate(gradients[group] + gradients[group]):
            beat = (tdata, DEST_DATA, 0, note)
            stream.append(beat)
            moved_behind.append(beat)
            moved_front.append(beat)
            for k, load_beat in enumerate(position_loads.get(index, [])):
                stream.append(load_beat + (note,))
                if status_after == k and not read_placed:
                    stream.append((note, None))
                    read_placed = True
            if position_loads and index == count - 1:
                moved_behind += [beat + (note,) for position in sorted(position_loads)
                                 for beat in position_loads[position]]

    # the outcome against the load behind pass 1 and in front of the group
    expected = stream_outputs(copy.deepcopy(case.model), stream)
    behind = stream_outputs(copy.deepcopy(case.model), moved_behind)
    front = stream_outputs(copy.deepcopy(case.model), moved_front)
    assert expected == behind, "%s: differs from the load behind pass 1" % label
    checked = expected[before * count:]
    shifted = front[before * count:]
    for group in range(after + 1):
        part = slice(group * count, (group + 1) * count)
        for tile in range(TILES):
            assert tile_slices(checked[part], tile) != tile_slices(shifted[part], tile), \
                "%s: group %d tile %d shows no shift" % (label, before + group, tile)

    # program
    first = len(case.expected)
    for item in stream:
        if item[1] is None:
            case.wait_accepted(case.pushed)
            case.wait_cycles(8)
            case.read(ADDRESS_STATUS, traffic=True)
            case.reg_sync()
            continue
        case.note = item[3]
        case.beat(item[1], item[2], item[0])
    assert [beat[:3] for beat in case.expected[first:]] == expected, "%s: model replay differs" % label


def statistics_in_pass_one_section(case):
    used = set()
    case.load_saved(case.random_activations(8))
    case.load_statistics(fresh_statistics(case, DEPTH, used))
    case.configure(mode=MODE_LAYER_NORM, row_length=8, inverse_length=inverse(8))
    case.read(ADDRESS_STATUS)

    # loads of 1 to 12 beats behind every pass-1 beat but the last
    for length in (8, 16):
        case.configure(row_length=length, inverse_length=inverse(length))
        count = case.beats_per_row()
        for position in range(count - 1):
            if length == 16 and position == 1:
                case.sink(BURSTS, 5, 2)
            for beats in range(1, 13):
                label = "len %d load of %d behind pass-1 beat %d" % (length, beats, position)
                loads = {position: statistics_beats(case, fresh_statistics(case, beats, used))}
                status_after = 4 if beats == 12 and position == 0 else None
                statistics_placement(case, label, loads, before=beats % 3, status_after=status_after)
            case.sink(ALWAYS)

        # behind the last pass-1 beat, and inside pass 2
        for position, beats in ((count - 1, 1), (count - 1, 9), (count, 1), (2 * count - 2, 12)):
            label = "len %d load of %d behind beat %d of both passes" % (length, beats, position)
            loads = {position: statistics_beats(case, fresh_statistics(case, beats, used))}
            status_after = 2 if beats == 9 else None
            statistics_placement(case, label, loads, status_after=status_after)

    # two loads in one pass 1, and a load with weight beats between its beats
    values = fresh_statistics(case, 10, used)
    statistics_placement(case, "len 16 loads behind pass-1 beats 0 and 2",
                         {0: statistics_beats(case, values[:4]), 2: statistics_beats(case, values[4:])})
    load_beats = statistics_beats(case, fresh_statistics(case, 6, used))
    weights = [(join(lane_words), DEST_WEIGHT, int(k == 2))
               for k, lane_words in enumerate(case.random_weights(3))]
    mixed = load_beats[:2] + weights[:2] + load_beats[2:5] + weights[2:] + load_beats[5:]
    statistics_placement(case, "len 16 load mixed with weight beats behind pass-1 beat 1", {1: mixed})

    case.idle()
    case.read(ADDRESS_STATUS)


# ============================================================================
# Cases added since release 1.4
# ============================================================================

# The bench takes twelve runs at most, so the cases added since release 1.4
# share one. Between them a core reset restores the registers and the load
# addresses of power-on, and the stream returns to steady valid and ready.
# Only the memories carry over.

def test_added_cases():
    case = Case("added_cases")
    core_reset_flag_section(case)

    case.core_reset(loss=False)
    case.sink(ALWAYS)
    case.source(ALWAYS)
    statistics_in_pass_one_section(case)
    case.finish()
    return case


TESTS = {
    "workload":        test_workload,
    "softmax":         test_softmax,
    "layer_norm":      test_layer_norm,
    "row_lengths":     test_row_length,
    "backpressure":    test_backpressure,
    "loads":           test_loads,
    "registers":       test_registers,
    "resets":          test_resets,
    "specials":        test_specials,
    "review_cases":    test_review_cases,
    "held_row_ends":   test_held_row_ends,
    "added_cases":     test_added_cases,
}


def main():
    parser = argparse.ArgumentParser(description="Write the top testbench's programs.")
    parser.add_argument("tests", nargs="*", help="tests to write (default: all)")
    parser.add_argument("--output", default=str(OUTPUT), help="folder of the files")
    arguments = parser.parse_args()

    folder = Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.tests or TESTS:
        case = TESTS[name]()
        case.write_files(folder)
        print("%-12s %5d program words %5d output beats %3d segments"
              % (name, len(case.ops), len(case.expected), len(case.segment_starts)))


if __name__ == "__main__":
    main()
