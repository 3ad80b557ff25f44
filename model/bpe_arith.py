# ============================================================================
# bpe_arith.py
# Bit-exact BF16 and FP32 arithmetic of the tile
# ============================================================================

import math
import struct
from collections import namedtuple

# ============================================================================
# Formats
# ============================================================================

Format = namedtuple("Format", "name width fraction_bits")

FP32 = Format("fp32", 32, 23)
BF16 = Format("bf16", 16, 7)

EXPONENT_ONES = 255
BIAS          = 127

FP32_ZERO          = 0x00000000
FP32_NAN           = 0x7FC00000
FP32_INFINITY      = 0x7F800000
FP32_ONE           = 0x3F800000
BF16_ZERO          = 0x0000
BF16_NAN           = 0x7FC0
BF16_INFINITY      = 0x7F80
BF16_ONE           = 0x3F80
BF16_MINUS_ONE     = 0xBF80
BF16_SIGN          = 0x8000

FORMATS = {"fp32": FP32, "bf16": BF16}


class ModelError(ValueError):
    pass


# ============================================================================
# Fields
# ============================================================================

def sign_of(x, fmt):
    return (x >> (fmt.width - 1)) & 1


def exponent_of(x, fmt):
    return (x >> fmt.fraction_bits) & EXPONENT_ONES


def fraction_of(x, fmt):
    return x & ((1 << fmt.fraction_bits) - 1)


def significand_of(x, fmt):
    """Fraction with the hidden bit, for an operand with a nonzero exponent."""
    return (1 << fmt.fraction_bits) | fraction_of(x, fmt)


def is_zero(x, fmt):
    """Zero and subnormal operands both count as zero."""
    return exponent_of(x, fmt) == 0


def is_infinity(x, fmt):
    return exponent_of(x, fmt) == EXPONENT_ONES and fraction_of(x, fmt) == 0


def is_nan(x, fmt):
    return exponent_of(x, fmt) == EXPONENT_ONES and fraction_of(x, fmt) != 0


def is_nan_fp32(x):
    return is_nan(x, FP32)


def is_nan_bf16(x):
    return is_nan(x, BF16)


def nan_of(fmt):
    return FP32_NAN if fmt is FP32 else BF16_NAN


def infinity_of(sign, fmt):
    return (sign << (fmt.width - 1)) | (EXPONENT_ONES << fmt.fraction_bits)


# ============================================================================
# Rounding
# ============================================================================

def round_to_format(sign, magnitude, exponent, fmt):
    """Round (-1)^sign * magnitude * 2^exponent to fmt.

    RNE to the format's significand width with an unbounded exponent, then
    overflow to infinity and flush to +0.
    """
    if magnitude == 0:
        return 0

    # significand of fraction_bits + 1 bits, round to nearest even
    precision = fmt.fraction_bits + 1
    shift = magnitude.bit_length() - precision
    if shift > 0:
        kept = magnitude >> shift
        remainder = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (kept & 1) == 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift

    # overflow and flush
    biased = exponent + shift + fmt.fraction_bits + BIAS
    if biased >= EXPONENT_ONES:
        return infinity_of(sign, fmt)
    if biased <= 0:
        return 0

    # pack
    fraction = kept - (1 << fmt.fraction_bits)
    return (sign << (fmt.width - 1)) | (biased << fmt.fraction_bits) | fraction


def round_signed(total, exponent, fmt):
    """Round the two's complement sum total * 2^exponent to fmt."""
    if total < 0:
        return round_to_format(1, -total, exponent, fmt)
    return round_to_format(0, total, exponent, fmt)


# ============================================================================
# Special values
# ============================================================================

def special_sum_of_products(pairs, result_format):
    """Special result of a sum of products, or None for the finite datapath.

    pairs holds (a, a_format, b, b_format) for every term.
    """
    for a, a_format, b, b_format in pairs:
        if is_nan(a, a_format) or is_nan(b, b_format):
            return nan_of(result_format)

    infinite_signs = set()
    for a, a_format, b, b_format in pairs:
        a_infinite = is_infinity(a, a_format)
        b_infinite = is_infinity(b, b_format)
        if not (a_infinite or b_infinite):
            continue
        if is_zero(a, a_format) or is_zero(b, b_format):
            return nan_of(result_format)
        infinite_signs.add(sign_of(a, a_format) ^ sign_of(b, b_format))

    if len(infinite_signs) == 2:
        return nan_of(result_format)
    if len(infinite_signs) == 1:
        return infinity_of(infinite_signs.pop(), result_format)
    return None


# ============================================================================
# FP32 addition and multiplication
# ============================================================================

def fp32_add(x, y):
    # special values
    if is_nan(x, FP32) or is_nan(y, FP32):
        return FP32_NAN
    if is_infinity(x, FP32) and is_infinity(y, FP32):
        if sign_of(x, FP32) != sign_of(y, FP32):
            return FP32_NAN
        return x
    if is_infinity(x, FP32):
        return x
    if is_infinity(y, FP32):
        return y

    # exact sum on the smaller exponent
    terms = []
    for operand in (x, y):
        if is_zero(operand, FP32):
            continue
        value = significand_of(operand, FP32)
        if sign_of(operand, FP32):
            value = -value
        terms.append((value, exponent_of(operand, FP32)))
    if not terms:
        return FP32_ZERO
    smallest = min(exponent for _, exponent in terms)
    total = sum(value << (exponent - smallest) for value, exponent in terms)

    # one rounding
    return round_signed(total, smallest - BIAS - FP32.fraction_bits, FP32)


def fp32_mul(x, y):
    # special values
    special = special_sum_of_products([(x, FP32, y, FP32)], FP32)
    if special is not None:
        return special
    if is_zero(x, FP32) or is_zero(y, FP32):
        return FP32_ZERO

    # exact product
    sign = sign_of(x, FP32) ^ sign_of(y, FP32)
    product = significand_of(x, FP32) * significand_of(y, FP32)
    exponent = exponent_of(x, FP32) + exponent_of(y, FP32) - 2 * (BIAS + FP32.fraction_bits)

    # one rounding
    return round_to_format(sign, product, exponent, FP32)


# ============================================================================
# FP32 to BF16
# ============================================================================

def to_bf16(x):
    if is_nan(x, FP32):
        return BF16_NAN
    if is_infinity(x, FP32):
        return infinity_of(sign_of(x, FP32), BF16)
    if is_zero(x, FP32):
        return BF16_ZERO
    exponent = exponent_of(x, FP32) - BIAS - FP32.fraction_bits
    return round_to_format(sign_of(x, FP32), significand_of(x, FP32), exponent, BF16)


# ============================================================================
# Four-term sum of one lane beat
# ============================================================================

FOUR_TERM_WINDOW = 24
TWO_TERM_WINDOW  = 40


def four_term_sum(g4, w4):
    """Sum of four BF16 products g_k * w_k, as one FP32 term T."""
    pairs = [(g, BF16, w, BF16) for g, w in zip(g4, w4)]
    special = special_sum_of_products(pairs, FP32)
    if special is not None:
        return special

    # products and exponent sums
    terms = []
    for g, w in zip(g4, w4):
        if is_zero(g, BF16) or is_zero(w, BF16):
            continue
        sign = sign_of(g, BF16) ^ sign_of(w, BF16)
        product = significand_of(g, BF16) * significand_of(w, BF16)
        exponent_sum = exponent_of(g, BF16) + exponent_of(w, BF16)
        terms.append((sign, product, exponent_sum))
    if not terms:
        return FP32_ZERO

    # alignment in the 24-bit window, truncating the magnitude
    largest = max(exponent_sum for _, _, exponent_sum in terms)
    total = 0
    for sign, product, exponent_sum in terms:
        aligned = (product << 8) >> (largest - exponent_sum)
        total += -aligned if sign else aligned

    # rounding to FP32
    return round_signed(total, largest - 2 * BIAS - 22, FP32)


# ============================================================================
# Two-term fused sum of the elementwise unit
# ============================================================================

def two_term(q0, v0, q1, v1, target):
    """RNE of q0 * v0 + q1 * v1 (q BF16, v FP32) to target 'fp32' or 'bf16'.

    A zero term is given as q = 0 or v = 0. A term is negated by flipping
    the sign bit of its q.
    """
    if target not in FORMATS:
        raise ModelError("target must be 'fp32' or 'bf16', not %r" % (target,))
    result_format = FORMATS[target]

    pairs = [(q0, BF16, v0, FP32), (q1, BF16, v1, FP32)]
    special = special_sum_of_products(pairs, result_format)
    if special is not None:
        return special

    # products and exponent sums
    terms = []
    for q, v in ((q0, v0), (q1, v1)):
        if is_zero(q, BF16) or is_zero(v, FP32):
            continue
        sign = sign_of(q, BF16) ^ sign_of(v, FP32)
        product = significand_of(q, BF16) * significand_of(v, FP32)
        exponent_sum = exponent_of(q, BF16) + exponent_of(v, FP32)
        terms.append((sign, product, exponent_sum))
    if not terms:
        return 0

    # alignment in the 40-bit window, truncating the magnitude
    largest = max(exponent_sum for _, _, exponent_sum in terms)
    total = 0
    for sign, product, exponent_sum in terms:
        aligned = (product << 8) >> (largest - exponent_sum)
        total += -aligned if sign else aligned

    # rounding to the target
    return round_signed(total, largest - 2 * BIAS - 38, result_format)


# ============================================================================
# Lane row with two interleaved accumulators
# ============================================================================

def beat_elements(beat):
    """Four BF16 elements of a 64-bit beat, element i in bits 16i+15:16i."""
    if isinstance(beat, int):
        return [(beat >> (16 * i)) & 0xFFFF for i in range(4)]
    elements = list(beat)
    if len(elements) != 4:
        raise ModelError("a beat holds four elements, not %d" % len(elements))
    return elements


def beat_from_elements(elements):
    beat = 0
    for i, element in enumerate(elements):
        beat |= (element & 0xFFFF) << (16 * i)
    return beat


def lane_row(g_beats, w_beats):
    """FP32 row result R of one lane.

    Each beat is a 64-bit int or a list of four BF16 elements.
    """
    if len(g_beats) == 0 or len(g_beats) != len(w_beats):
        raise ModelError("a row needs one or more beats and as many weight beats")

    # beat j goes to accumulator j mod 2, the idle one restarts at +0
    accumulators = [FP32_ZERO, FP32_ZERO]
    for j, (g_beat, w_beat) in enumerate(zip(g_beats, w_beats)):
        term = four_term_sum(beat_elements(g_beat), beat_elements(w_beat))
        if j == 0:
            accumulators[0] = term
        else:
            accumulators[j % 2] = fp32_add(accumulators[j % 2], term)

    # end of row
    return fp32_add(accumulators[0], accumulators[1])


# ============================================================================
# Conversions for tests
# ============================================================================

def float_to_format(value, fmt):
    """RNE of a Python float to fmt with the unit's flush and overflow rules."""
    if value != value:
        return nan_of(fmt)
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    magnitude = abs(value)
    if math.isinf(magnitude):
        return infinity_of(sign, fmt)
    numerator, denominator = magnitude.as_integer_ratio()
    return round_to_format(sign, numerator, 1 - denominator.bit_length(), fmt)


def bf16_from_float(value):
    return float_to_format(value, BF16)


def fp32_from_float(value):
    return float_to_format(value, FP32)


def float_from_fp32(x):
    return struct.unpack(">f", struct.pack(">I", x & 0xFFFFFFFF))[0]


def float_from_bf16(x):
    return float_from_fp32((x & 0xFFFF) << 16)
