# ============================================================================
# test_model.py
# Self-checks of the reference model
# ============================================================================

import sys
import traceback

import numpy

from bpe_arith import (
    BF16_MINUS_ONE,
    BF16_ONE,
    BF16_NAN,
    FP32_NAN,
    FP32_ZERO,
    ModelError,
    beat_from_elements,
    bf16_from_float,
    four_term_sum,
    fp32_add,
    fp32_from_float,
    fp32_mul,
    lane_row,
    to_bf16,
    two_term,
)
from bpe_model import (
    ADDRESS_CONTROL,
    ADDRESS_ID,
    ADDRESS_MODE,
    ADDRESS_ROW_LEN,
    ADDRESS_SCALE,
    ADDRESS_INV_LEN,
    ADDRESS_SIGNATURE,
    ADDRESS_STATUS,
    DEST_DATA,
    DEST_SAVED,
    DEST_STATISTICS,
    DEST_WEIGHT,
    MODE_LAYER_NORM,
    MODE_SOFTMAX,
    TILES,
    TopModel,
    layer_norm_rows,
    matrix_row,
    read_lanes,
    softmax_rows,
)

SEED    = 20240
RANDOM  = numpy.random.default_rng(SEED)
TESTS   = []
RESULTS = {"passed": 0, "failed": 0}


def test(function):
    TESTS.append(function)
    return function


def check(name, got, expected):
    if got == expected:
        RESULTS["passed"] += 1
        return
    RESULTS["failed"] += 1
    print("FAIL %s: got %s expected %s" % (name, show(got), show(expected)))


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return hex(value)
    return repr(value)


def b(value):
    return bf16_from_float(value)


def f(value):
    return fp32_from_float(value)


# ============================================================================
# Random operands
# ============================================================================

def random_fp32(count, low, high):
    signs = RANDOM.integers(0, 2, count, dtype=numpy.uint32)
    exponents = RANDOM.integers(low, high + 1, count, dtype=numpy.uint32)
    fractions = RANDOM.integers(0, 1 << 23, count, dtype=numpy.uint32)
    return (signs << 31) | (exponents << 23) | fractions


def random_bf16(count, low, high):
    signs = RANDOM.integers(0, 2, count, dtype=numpy.uint32)
    exponents = RANDOM.integers(low, high + 1, count, dtype=numpy.uint32)
    fractions = RANDOM.integers(0, 1 << 7, count, dtype=numpy.uint32)
    return (signs << 15) | (exponents << 7) | fractions


def float32_bits(values):
    return numpy.asarray(values, dtype=numpy.float32).view(numpy.uint32)


def bf16_as_float64(values):
    return (numpy.asarray(values, dtype=numpy.uint32) << 16).view(numpy.float32).astype(numpy.float64)


def fp32_as_float64(values):
    return numpy.asarray(values, dtype=numpy.uint32).view(numpy.float32).astype(numpy.float64)


def float64_to_bf16(values):
    """RNE of float64 to BF16 by integer rounding at bit 45 of the float64 pattern."""
    bits = numpy.asarray(values, dtype=numpy.float64).view(numpy.uint64)
    odd = (bits >> numpy.uint64(45)) & numpy.uint64(1)
    bits = (bits + numpy.uint64((1 << 44) - 1) + odd) & ~numpy.uint64((1 << 45) - 1)
    return (bits.view(numpy.float64).astype(numpy.float32).view(numpy.uint32) >> 16).astype(numpy.uint32)


# ============================================================================
# FP32 addition and multiplication against numpy
# ============================================================================

@test
def fp32_add_random():
    count = 20000
    x = random_fp32(count, 60, 190)
    delta = RANDOM.integers(-30, 31, count)
    delta[: count // 10] = 0
    y_exponents = numpy.clip(((x >> 23) & 0xFF).astype(numpy.int64) + delta, 60, 190).astype(numpy.uint32)
    y = random_fp32(count, 60, 190)
    y = (y & numpy.uint32(0x807FFFFF)) | (y_exponents << 23)
    y[: count // 20] = x[: count // 20] ^ numpy.uint32(0x80000000)
    expected = float32_bits(x.view(numpy.float32) + y.view(numpy.float32))
    misses = [i for i in range(count) if fp32_add(int(x[i]), int(y[i])) != int(expected[i])]
    check("fp32_add misses of %d" % count, len(misses), 0)
    for i in misses[:5]:
        check("fp32_add %08x %08x" % (x[i], y[i]), fp32_add(int(x[i]), int(y[i])), int(expected[i]))


@test
def fp32_mul_random():
    count = 20000
    x = random_fp32(count, 70, 180)
    y = random_fp32(count, 70, 180)
    expected = float32_bits(x.view(numpy.float32) * y.view(numpy.float32))
    misses = [i for i in range(count) if fp32_mul(int(x[i]), int(y[i])) != int(expected[i])]
    check("fp32_mul misses of %d" % count, len(misses), 0)
    for i in misses[:5]:
        check("fp32_mul %08x %08x" % (x[i], y[i]), fp32_mul(int(x[i]), int(y[i])), int(expected[i]))


@test
def fp32_special_values():
    check("add cancellation", fp32_add(f(1.5), f(-1.5)), FP32_ZERO)
    check("add -0 -0", fp32_add(0x80000000, 0x80000000), FP32_ZERO)
    check("add subnormal", fp32_add(0x00000001, 0x00000000), FP32_ZERO)
    check("add inf -inf", fp32_add(0x7F800000, 0xFF800000), FP32_NAN)
    check("add inf 1", fp32_add(0xFF800000, f(1.0)), 0xFF800000)
    check("add nan", fp32_add(0x7F800001, f(1.0)), FP32_NAN)
    check("add overflow", fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
    check("add flush", fp32_add(0x00800001, 0x80800000), FP32_ZERO)
    check("mul inf 0", fp32_mul(0x7F800000, 0x80000000), FP32_NAN)
    check("mul inf subnormal", fp32_mul(0x7F800000, 0x00000005), FP32_NAN)
    check("mul inf -2", fp32_mul(0x7F800000, f(-2.0)), 0xFF800000)
    check("mul -0", fp32_mul(f(-3.0), 0x80000000), FP32_ZERO)
    check("mul overflow", fp32_mul(f(-2.0**100), f(2.0**100)), 0xFF800000)
    check("mul flush", fp32_mul(f(2.0**-70), f(2.0**-70)), FP32_ZERO)
    check("mul rounds to min normal", fp32_mul(0x3F7FFFFF, 0x00800001), 0x00800000)


# ============================================================================
# FP32 to BF16
# ============================================================================

@test
def to_bf16_cases():
    check("tie, kept even", to_bf16(0x3F808000), 0x3F80)
    check("tie, kept odd", to_bf16(0x3F818000), 0x3F82)
    check("above half", to_bf16(0x3F808001), 0x3F81)
    check("below half", to_bf16(0xBF817FFF), 0xBF81)
    check("carry into exponent", to_bf16(0x3FFF8000), 0x4000)
    check("overflow", to_bf16(0x7F7FFFFF), 0x7F80)
    check("overflow negative", to_bf16(0xFF7F8000), 0xFF80)
    check("largest kept", to_bf16(0x7F7F7FFF), 0x7F7F)
    check("nan", to_bf16(0xFFFFFFFF), BF16_NAN)
    check("signalling nan", to_bf16(0x7F800001), BF16_NAN)
    check("infinity", to_bf16(0xFF800000), 0xFF80)
    check("-0", to_bf16(0x80000000), 0x0000)
    check("subnormal", to_bf16(0x00000001), 0x0000)


# ============================================================================
# Four-term sum
# ============================================================================

@test
def four_term_sum_cases():
    zeros = [0, 0, 0, 0]
    check("integers", four_term_sum([b(1), b(2), b(3), b(4)], [BF16_ONE] * 4), 0x41200000)
    check("cancellation", four_term_sum([b(1), b(1), 0, 0], [b(2), b(-2), 0, 0]), FP32_ZERO)
    check("cancellation other order", four_term_sum([b(-1), b(1), 0, 0], [b(2), b(2), 0, 0]), FP32_ZERO)
    check("all zero", four_term_sum(zeros, zeros), FP32_ZERO)
    check("subnormal and -0", four_term_sum([0x0001, 0x8000, 0x807F, 0], [b(1)] * 4), FP32_ZERO)

    # 1.5 * 2^-23 lies below the window of 1.0 and is dropped, exact RNE gives 0x3F800002
    check("term truncated by the window",
          four_term_sum([b(1), b(1.5 * 2.0**-23), 0, 0], [b(1), b(1), 0, 0]), 0x3F800000)

    # 2^-17 * 1.0234375 keeps 2^-17 at 2^-22 resolution, exact RNE gives 0x3F800042
    check("term partly truncated",
          four_term_sum([b(1), b(2.0**-17 * 1.0234375), 0, 0], [b(1), b(1), 0, 0]), 0x3F800040)

    check("inf times 0", four_term_sum([0x7F80, 0, 0, 0], [0, 0, 0, 0]), FP32_NAN)
    check("inf times subnormal", four_term_sum([0x7F80, 0, 0, 0], [0x0040, 0, 0, 0]), FP32_NAN)
    check("+inf and -inf", four_term_sum([0x7F80, 0xFF80, b(1), 0], [b(1), b(1), b(1), 0]), FP32_NAN)
    check("+inf twice", four_term_sum([0x7F80, b(-1), 0x7F80, 0], [b(1), b(1), b(2), 0]), 0x7F800000)
    check("-inf from signs", four_term_sum([0x7F80, 0, 0, 0], [b(-3), 0, 0, 0]), 0xFF800000)
    check("nan beside 0", four_term_sum([0x7FC1, 0, 0, 0], [0, 0, 0, 0]), FP32_NAN)
    check("overflow", four_term_sum([0x7F7F, 0, 0, 0], [0x7F7F, 0, 0, 0]), 0x7F800000)
    check("flush", four_term_sum([0x0080, 0, 0, 0], [0x0080, 0, 0, 0]), FP32_ZERO)


@test
def four_term_sum_random():
    count = 5000
    g = random_bf16(4 * count, 120, 124).reshape(count, 4)
    w = random_bf16(4 * count, 125, 129).reshape(count, 4)
    g[RANDOM.random((count, 4)) < 0.1] = 0

    # exponent sums within 8 of each other lose nothing in the window
    exact = (bf16_as_float64(g) * bf16_as_float64(w)).sum(axis=1)
    expected = float32_bits(exact.astype(numpy.float32))
    misses = [i for i in range(count)
              if four_term_sum([int(v) for v in g[i]], [int(v) for v in w[i]]) != int(expected[i])]
    check("four_term_sum misses of %d" % count, len(misses), 0)


# ============================================================================
# Two-term sum
# ============================================================================

@test
def two_term_cases():
    check("one term exact", two_term(b(1.5), f(3.0), 0, 0, "fp32"), f(4.5))
    check("zero given as v", two_term(b(1.5), f(3.0), b(2.0), 0, "bf16"), b(4.5))
    check("negated term", two_term(b(2.0), f(3.0), BF16_MINUS_ONE, f(6.0), "fp32"), FP32_ZERO)
    check("both zero", two_term(0, f(1.0), b(1.0), 0, "bf16"), 0)
    check("bf16 tie even", two_term(BF16_ONE, 0x3F808000, 0, 0, "bf16"), 0x3F80)
    check("bf16 tie odd", two_term(BF16_ONE, 0x3F818000, 0, 0, "bf16"), 0x3F82)
    check("inf times 0", two_term(0x7F80, 0, 0, 0, "bf16"), BF16_NAN)
    check("inf minus inf", two_term(BF16_ONE, 0x7F800000, BF16_MINUS_ONE, 0x7F800000, "fp32"), FP32_NAN)
    check("nan", two_term(BF16_ONE, 0x7FC00000, 0, 0, "bf16"), BF16_NAN)
    check("bf16 overflow", two_term(0x7F00, 0x7F000000, 0, 0, "bf16"), 0x7F80)

    # 2^-40 lies below the 40-bit window of 1.0 and is dropped
    check("term truncated by the window", two_term(BF16_ONE, f(1.0), b(-1.0), f(2.0**-40), "fp32"), f(1.0))


@test
def two_term_random():
    count = 5000
    q = random_bf16(2 * count, 120, 124).reshape(count, 2)
    v = random_fp32(2 * count, 125, 129).reshape(count, 2)
    exact = (bf16_as_float64(q) * fp32_as_float64(v)).sum(axis=1)
    expected_fp32 = float32_bits(exact.astype(numpy.float32))
    expected_bf16 = float64_to_bf16(exact)
    fp32_misses = 0
    bf16_misses = 0
    for i in range(count):
        operands = (int(q[i, 0]), int(v[i, 0]), int(q[i, 1]), int(v[i, 1]))
        fp32_misses += two_term(*operands, "fp32") != int(expected_fp32[i])
        bf16_misses += two_term(*operands, "bf16") != int(expected_bf16[i])
    check("two_term fp32 misses of %d" % count, fp32_misses, 0)
    check("two_term bf16 misses of %d" % count, bf16_misses, 0)


# ============================================================================
# Lane row
# ============================================================================

@test
def lane_row_cases():
    beat = [b(1.25), b(-3), b(0.5), b(7)]
    weights = [b(2), b(0.75), b(-1), b(1)]
    check("one beat, second accumulator +0", lane_row([beat], [weights]), four_term_sum(beat, weights))
    check("one beat as 64-bit ints",
          lane_row([beat_from_elements(beat)], [beat_from_elements(weights)]), four_term_sum(beat, weights))

    # beats 0 and 2 meet first, 2^24 + 1 rounds to 2^24, and -2^24 then cancels it
    rows = [[b(4096), 0, 0, 0], [b(-4096), 0, 0, 0], [b(1), 0, 0, 0]]
    ones = [[b(4096), 0, 0, 0], [b(4096), 0, 0, 0], [b(1), 0, 0, 0]]
    check("odd row, interleaved order", lane_row(rows, ones), FP32_ZERO)

    rows = [[b(4096), 0, 0, 0], [b(1), 0, 0, 0], [b(-4096), 0, 0, 0], [b(1), 0, 0, 0], [b(3), 0, 0, 0]]
    ones = [[b(4096), 0, 0, 0], [b(1), 0, 0, 0], [b(4096), 0, 0, 0], [b(1), 0, 0, 0], [b(1), 0, 0, 0]]
    check("five beats", lane_row(rows, ones), f(5.0))


@test
def lane_row_random():
    misses = 0
    for length in (1, 2, 3, 7, 64):
        for _ in range(40):
            g = [[int(v) for v in random_bf16(4, 110, 140)] for _ in range(length)]
            w = [[int(v) for v in random_bf16(4, 110, 140)] for _ in range(length)]
            terms = numpy.array([four_term_sum(gj, wj) for gj, wj in zip(g, w)], dtype=numpy.uint32)
            values = terms.view(numpy.float32)
            accumulators = [values[0], numpy.float32(0.0)]
            for j in range(1, length):
                accumulators[j % 2] = numpy.float32(accumulators[j % 2] + values[j])
            expected = int(float32_bits([accumulators[0] + accumulators[1]])[0])
            misses += lane_row(g, w) != expected
    check("lane_row misses", misses, 0)


# ============================================================================
# Tile rows
# ============================================================================

@test
def matrix_row_case():
    g = [beat_from_elements([b(1), b(2), b(3), b(4)])]
    lanes = [[beat_from_elements([b(1)] * 4)],
             [beat_from_elements([b(-1), b(0), b(0), b(0.5)])],
             [beat_from_elements([0x7F80, 0, 0, 0])]]
    check("matrix row", matrix_row(g, lanes, 3), (0x7F80 << 32 | 0x3F80 << 16 | 0x4120, 0x7, 1))


@test
def softmax_case():
    # g = (1, 0.5, 2, -1), p = 0.25, S = 1: s = 0.625, y = p * (g - s)
    g = [beat_from_elements([b(1), b(0.5), b(2), b(-1)])]
    p = [beat_from_elements([b(0.25)] * 4)]
    results = softmax_rows(g, p, f(1.0), f(0.25))
    check("softmax", results, [(beat_from_elements([0x3DC0, 0xBD00, 0x3EB0, 0xBED0]), 0xF, 1)])

    # S = 2 in two beats, s = 0.25 + 0.25 - 0.5 + 0 = 0, C1 = 0, y = 2 * g * p
    g = [beat_from_elements([b(1), b(1), b(-1), b(0)]), beat_from_elements([b(3), 0, 0, 0])]
    p = [beat_from_elements([b(0.25), b(0.25), b(0.5), b(1)]), beat_from_elements([0, b(1), b(1), b(1)])]
    results = softmax_rows(g, p, f(2.0), f(0.125))
    check("softmax two beats",
          results,
          [(beat_from_elements([b(0.5), b(0.5), b(-1), 0]), 0xF, 0),
           (beat_from_elements([0, 0, 0, 0]), 0xF, 1)])


@test
def layer_norm_case():
    # g = (1, 2, 3, 4), x = (1, -1, 0.5, 0), r = 2, 1/N = 0.25: a = 10, b = 0.5,
    # C1 = 5, C2 = 0.25, y = 2g - 5 - 0.25x
    g = [beat_from_elements([b(1), b(2), b(3), b(4)])]
    x = [beat_from_elements([b(1), b(-1), b(0.5), 0])]
    results = layer_norm_rows(g, x, f(2.0), f(1.0), f(0.25))
    check("layer norm", results, [(beat_from_elements([0xC050, 0xBF40, 0x3F60, 0x4040]), 0xF, 1)])


# ============================================================================
# Top
# ============================================================================

def wide(words, width=64):
    value = 0
    for k, word in enumerate(words):
        value |= word << (width * k)
    return value


def random_beat():
    return wide([beat_from_elements([int(v) for v in random_bf16(4, 115, 135)]) for _ in range(TILES)])


def load(top, dest, words):
    for k, word in enumerate(words):
        check("load beat produces nothing", top.stream_beat(word, dest, k == len(words) - 1), [])


@test
def top_registers():
    top = TopModel()
    lanes = read_lanes()
    check("id", top.reg_read(ADDRESS_ID), 0x42504500 + lanes)
    check("row_len reset", top.reg_read(ADDRESS_ROW_LEN), 4)
    check("scale reset", top.reg_read(ADDRESS_SCALE), 0x3F800000)
    check("inv_len reset", top.reg_read(ADDRESS_INV_LEN), 0x3E800000)
    check("status reset", top.reg_read(ADDRESS_STATUS), 0b1100)
    check("unlisted", top.reg_read(0x3F), 0)
    check("mode 3 refused", top.reg_write(ADDRESS_MODE, 3), False)
    check("row_len 6 refused", top.reg_write(ADDRESS_ROW_LEN, 6), False)
    check("row_len 1028 refused", top.reg_write(ADDRESS_ROW_LEN, 1028), False)
    check("row_len 0 refused", top.reg_write(ADDRESS_ROW_LEN, 0), False)
    check("row_len kept", top.reg_read(ADDRESS_ROW_LEN), 4)
    check("refused set", top.reg_read(ADDRESS_STATUS), 0b1110)
    check("status w1c", top.reg_write(ADDRESS_STATUS, 0b010), True)
    check("refused cleared", top.reg_read(ADDRESS_STATUS), 0b1100)
    check("row_len 1024", top.reg_write(ADDRESS_ROW_LEN, 1024), True)
    check("row_len read", top.reg_read(ADDRESS_ROW_LEN), 1024)
    check("control", top.reg_write(ADDRESS_CONTROL, 0xFFFFFFFF), True)
    check("control read", top.reg_read(ADDRESS_CONTROL), 1)
    top.reset_core()
    check("core reset registers", top.reg_read(ADDRESS_ROW_LEN), 4)


@test
def top_core_reset_flag():
    top = TopModel()
    check("flag after reset", top.reg_read(ADDRESS_STATUS) & 0b1000, 0b1000)
    check("write without bit 3", top.reg_write(ADDRESS_STATUS, 0xFFFFFFF7), True)
    check("flag kept", top.reg_read(ADDRESS_STATUS), 0b1100)
    top.reg_write(ADDRESS_SIGNATURE, 0xFFFFFFFF)
    top.reg_write(0x0E, 0xFFFFFFFF)
    check("flag kept by other addresses", top.reg_read(ADDRESS_STATUS), 0b1100)
    top.reset_reg()
    check("flag kept by a register reset", top.reg_read(ADDRESS_STATUS), 0b1100)
    check("clear", top.reg_write(ADDRESS_STATUS, 0b1000), True)
    check("flag cleared", top.reg_read(ADDRESS_STATUS), 0b0100)
    top.reset_reg()
    check("clear kept by a register reset", top.reg_read(ADDRESS_STATUS), 0b0100)
    top.reset_core()
    check("flag set by a core reset", top.reg_read(ADDRESS_STATUS), 0b1100)


@test
def top_matrix():
    top = TopModel()
    lanes = top.lanes
    weights = [random_beat() for _ in range(3)]
    load(top, DEST_WEIGHT, weights)
    top.reg_write(ADDRESS_ROW_LEN, 12)
    beats = [random_beat() for _ in range(3)]
    outputs = []
    for beat in beats:
        outputs += top.stream_beat(beat, DEST_DATA, 0)

    expected_data = 0
    for tile in range(TILES):
        g = [(beat >> (64 * tile)) & (2**64 - 1) for beat in beats]
        w = [[(word >> (64 * lane)) & (2**64 - 1) for word in weights] for lane in range(lanes)]
        expected_data |= matrix_row(g, w, lanes)[0] << (64 * tile)
    keep = wide([(1 << (2 * lanes)) - 1] * TILES, 8)
    check("matrix output", outputs, [(expected_data, keep, 1)])


@test
def top_refusal_mid_group():
    top = TopModel()
    load(top, DEST_WEIGHT, [random_beat(), random_beat()])
    top.reg_write(ADDRESS_ROW_LEN, 8)
    check("first beat", top.stream_beat(random_beat(), DEST_DATA, 1), [])
    check("busy", top.reg_read(ADDRESS_STATUS) & 1, 1)
    check("mode write refused", top.reg_write(ADDRESS_MODE, MODE_SOFTMAX), False)
    check("signature write refused", top.reg_write(ADDRESS_SIGNATURE, 0), False)
    check("status write performed", top.reg_write(ADDRESS_STATUS, 0), True)
    check("mode kept", top.reg_read(ADDRESS_MODE), 0)
    check("refused", top.reg_read(ADDRESS_STATUS), 0b1111)
    check("second beat ends the group", len(top.stream_beat(random_beat(), DEST_DATA, 0)), 1)
    check("idle", top.reg_read(ADDRESS_STATUS), 0b1110)
    check("mode write accepted", top.reg_write(ADDRESS_MODE, MODE_SOFTMAX), True)


@test
def top_signature():
    top = TopModel()
    saved = [0] * 2
    saved[0] = 0x0000000100000003
    load(top, DEST_WEIGHT, [0, 0])
    load(top, DEST_SAVED, saved)
    load(top, DEST_STATISTICS, [0x10, 0x80000000])
    top.reg_write(ADDRESS_CONTROL, 1)
    top.reg_write(ADDRESS_ROW_LEN, 8)
    top.stream_beat(0, DEST_DATA, 0)
    check("signature beat 0", top.reg_read(ADDRESS_SIGNATURE), 0x00000012)
    top.stream_beat(0, DEST_DATA, 0)
    check("signature beat 1", top.reg_read(ADDRESS_SIGNATURE), 0x80000024)
    top.stream_beat(0, DEST_DATA, 0)
    check("signature rotates bit 31", top.reg_read(ADDRESS_SIGNATURE), 0x0000005B)
    top.stream_beat(0, DEST_DATA, 0)
    check("signature write clears", top.reg_write(ADDRESS_SIGNATURE, 0x1234), True)
    check("signature cleared", top.reg_read(ADDRESS_SIGNATURE), 0)
    top.reg_write(ADDRESS_CONTROL, 0)
    top.stream_beat(0, DEST_DATA, 0)
    top.stream_beat(0, DEST_DATA, 0)
    check("no fold without exercise", top.reg_read(ADDRESS_SIGNATURE), 0)


def layer_norm_group(top, statistics_words, saved_beat, grad_beat):
    outputs = []
    for _ in range(2):
        outputs += top.stream_beat(grad_beat, DEST_DATA, 0)
    expected = 0
    for tile in range(TILES):
        g = [(grad_beat >> (64 * tile)) & (2**64 - 1)]
        x = [(saved_beat >> (64 * tile)) & (2**64 - 1)]
        result = layer_norm_rows(g, x, statistics_words[tile], f(1.0), f(0.25))
        expected |= result[0][0] << (64 * tile)
    return outputs, expected


@test
def top_layer_norm_statistics():
    top = TopModel()
    statistics = [f(1.0 + k / 16.0) for k in range(24)]
    saved_beat = random_beat()
    load(top, DEST_SAVED, [saved_beat])
    load(top, DEST_STATISTICS, statistics)
    top.reg_write(ADDRESS_MODE, MODE_LAYER_NORM)
    keep = (1 << 512 // 8) - 1
    grad_beat = random_beat()

    # q = 0, then q = 1
    outputs, expected = layer_norm_group(top, statistics[0:8], saved_beat, grad_beat)
    check("group q=0", outputs, [(expected, keep, 1)])
    outputs, expected = layer_norm_group(top, statistics[8:16], saved_beat, grad_beat)
    check("group q=1", outputs, [(expected, keep, 1)])

    # a statistics load returns q to 0
    new_statistics = [f(0.5 + k / 32.0) for k in range(8)]
    load(top, DEST_STATISTICS, new_statistics)
    outputs, expected = layer_norm_group(top, new_statistics, saved_beat, grad_beat)
    check("group after statistics load", outputs, [(expected, keep, 1)])

    # core reset returns q to 0 and keeps the memory
    top.reset_core()
    top.reg_write(ADDRESS_MODE, MODE_LAYER_NORM)
    outputs, expected = layer_norm_group(top, new_statistics, saved_beat, grad_beat)
    check("group after core reset", outputs, [(expected, keep, 1)])

    # an open statistics load blocks the group
    top.stream_beat(f(3.0), DEST_STATISTICS, 0)
    check("full flag low during a load", top.reg_read(ADDRESS_STATUS) & 0b100, 0)
    try:
        top.stream_beat(grad_beat, DEST_DATA, 0)
        check("open statistics load raises", "no error", "ModelError")
    except ModelError:
        check("open statistics load raises", "ModelError", "ModelError")


def slice_words(beat):
    return [(beat >> (64 * tile)) & (2**64 - 1) for tile in range(TILES)]


def layer_norm_outputs(statistics_words, saved_beats, grad_beats, inverse_length):
    """Output beats of one layer-norm group, tile t with row statistic statistics_words[t]."""
    data = [0] * len(grad_beats)
    for tile in range(TILES):
        g = [slice_words(beat)[tile] for beat in grad_beats]
        x = [slice_words(beat)[tile] for beat in saved_beats]
        results = layer_norm_rows(g, x, statistics_words[tile], f(1.0), inverse_length)
        for j, result in enumerate(results):
            data[j] |= result[0] << (64 * tile)
    last = len(grad_beats) - 1
    return [(word, (1 << 64) - 1, 1 if j == last else 0) for j, word in enumerate(data)]


def layer_norm_stream(top, grad_beats, load_after=None, load=()):
    """One layer-norm group, with statistics load beats after beat load_after of both passes."""
    outputs = []
    for index, beat in enumerate(grad_beats + grad_beats):
        outputs += top.stream_beat(beat, DEST_DATA, 0)
        if index == load_after:
            for k, value in enumerate(load):
                top.stream_beat(value, DEST_STATISTICS, 1 if k == len(load) - 1 else 0)
    return outputs


def layer_norm_top(length, statistics):
    top = TopModel()
    saved = [random_beat() for _ in range(length // 4)]
    load(top, DEST_SAVED, saved)
    load(top, DEST_STATISTICS, statistics)
    top.reg_write(ADDRESS_MODE, MODE_LAYER_NORM)
    top.reg_write(ADDRESS_ROW_LEN, length)
    top.reg_write(ADDRESS_INV_LEN, f(4.0 / length))
    return top, saved


@test
def top_statistics_load_in_pass_one():
    # ROW_LEN 8, one load beat after the first pass-1 beat of the second group
    statistics = [f(1.0 + k / 64.0) for k in range(32)]
    top, saved = layer_norm_top(8, statistics)
    grads = [[random_beat(), random_beat()] for _ in range(4)]
    new_word = f(3.5)
    outputs = layer_norm_stream(top, grads[0])
    check("group before the load, q=0", outputs, layer_norm_outputs(statistics[0:8], saved, grads[0], f(0.5)))
    outputs = layer_norm_stream(top, grads[1], load_after=0, load=[new_word])
    check("group around the load keeps q=1", outputs,
          layer_norm_outputs(statistics[8:16], saved, grads[1], f(0.5)))
    outputs = layer_norm_stream(top, grads[2])
    check("next group from q=0 of the new words", outputs,
          layer_norm_outputs([new_word] + statistics[1:8], saved, grads[2], f(0.5)))
    outputs = layer_norm_stream(top, grads[3])
    check("then q=1", outputs, layer_norm_outputs(statistics[8:16], saved, grads[3], f(0.5)))


@test
def top_statistics_load_placements():
    statistics = [f(1.0 + k / 64.0) for k in range(40)]
    new_words = [f(2.0 + k / 64.0) for k in range(12)]
    length = 16
    cases = [(position, count) for position in range(8) for count in (1, 5, 12)]
    for position, count in cases:
        top, saved = layer_norm_top(length, statistics)
        grads = [[random_beat() for _ in range(4)] for _ in range(4)]
        label = "load of %d after beat %d" % (count, position)
        written = new_words[:count] + statistics[count:]
        layer_norm_stream(top, grads[0])
        outputs = layer_norm_stream(top, grads[1], load_after=position, load=new_words[:count])

        # Inside pass 1 or after it the group keeps q=1. Inside pass 2 its r is latched.
        check(label + ", running group", outputs,
              layer_norm_outputs(statistics[8:16], saved, grads[1], f(0.25)))
        outputs = layer_norm_stream(top, grads[2])
        check(label + ", next group q=0", outputs,
              layer_norm_outputs(written[0:8], saved, grads[2], f(0.25)))
        outputs = layer_norm_stream(top, grads[3])
        check(label + ", then q=1", outputs,
              layer_norm_outputs(written[8:16], saved, grads[3], f(0.25)))


def check_data_beat_raises(name, top, tdata):
    try:
        top.stream_beat(tdata, DEST_DATA, 0)
        check(name, "no error", "ModelError")
    except ModelError:
        check(name, "ModelError", "ModelError")


@test
def top_statistics_load_full_flag():
    statistics = [f(1.0 + k / 64.0) for k in range(16)]
    top, saved = layer_norm_top(12, statistics)
    grads = [random_beat() for _ in range(3)]

    # an open load inside pass 1 keeps the holding registers full
    top.stream_beat(grads[0], DEST_DATA, 0)
    top.stream_beat(f(5.0), DEST_STATISTICS, 0)
    check("busy and full in an open load inside pass 1", top.reg_read(ADDRESS_STATUS) & 0b101, 0b101)
    top.stream_beat(f(6.0), DEST_STATISTICS, 0)
    check("full kept by the next load beat", top.reg_read(ADDRESS_STATUS) & 0b100, 0b100)
    check_data_beat_raises("pass-1 beat inside an open load raises", top, grads[1])

    # the same load between the passes empties them
    top, saved = layer_norm_top(12, statistics)
    for beat in grads:
        top.stream_beat(beat, DEST_DATA, 0)
    top.stream_beat(f(5.0), DEST_STATISTICS, 0)
    check("full low in an open load after pass 1", top.reg_read(ADDRESS_STATUS) & 0b100, 0)
    check_data_beat_raises("pass-2 beat inside an open load raises", top, grads[0])
    top.stream_beat(f(6.0), DEST_STATISTICS, 1)
    check("full after the load", top.reg_read(ADDRESS_STATUS) & 0b100, 0b100)


@test
def top_softmax():
    top = TopModel()
    saved = [random_beat() for _ in range(2)]
    load(top, DEST_SAVED, saved)
    top.reg_write(ADDRESS_MODE, MODE_SOFTMAX)
    top.reg_write(ADDRESS_ROW_LEN, 8)
    top.reg_write(ADDRESS_SCALE, f(1.5))
    top.reg_write(ADDRESS_INV_LEN, f(0.125))
    grads = [random_beat() for _ in range(2)]
    outputs = []
    for beat in grads + grads:
        outputs += top.stream_beat(beat, DEST_DATA, 0)
    expected = [0, 0]
    for tile in range(TILES):
        g = [(beat >> (64 * tile)) & (2**64 - 1) for beat in grads]
        p = [(beat >> (64 * tile)) & (2**64 - 1) for beat in saved]
        for j, result in enumerate(softmax_rows(g, p, f(1.5), f(0.125))):
            expected[j] |= result[0] << (64 * tile)
    keep = (1 << 64) - 1
    check("softmax outputs", outputs, [(expected[0], keep, 0), (expected[1], keep, 1)])


@test
def top_unwritten_memory():
    top = TopModel()
    try:
        top.stream_beat(0, DEST_DATA, 0)
        check("unwritten weight raises", "no error", "ModelError")
    except ModelError:
        check("unwritten weight raises", "ModelError", "ModelError")


# ============================================================================
# Main
# ============================================================================

def main():
    for function in TESTS:
        try:
            function()
        except Exception:
            RESULTS["failed"] += 1
            print("FAIL %s raised" % function.__name__)
            traceback.print_exc()
    print("%d passed, %d failed" % (RESULTS["passed"], RESULTS["failed"]))
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
