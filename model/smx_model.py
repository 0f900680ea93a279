#!/usr/bin/env python3
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import smx_tables as TABLES
import smx_widths as W

# DERIVED WIDTHS
XF = W.MAGNITUDE_FRACTION
T = W.OFFSET_FRACTION
CF = W.COEFF_FRACTION
NF = W.NUMERATOR_FRACTION
DF = W.DENOMINATOR_FRACTION
SI = W.SEED_INDEX_BITS
SF = W.SEED_FRACTION
EF = W.NEWTON_PRODUCT_FRACTION
YF = W.RECIPROCAL_FRACTION
QF = W.QUOTIENT_FRACTION
CAPPED_FRACTION = W.CAPPED_FRACTION
CAPPED_LIMIT = 2 ** (W.CAPPED_INTEGER + W.CAPPED_FRACTION - 1) - 1
MAGNITUDE_LIMIT = 2 ** (W.MAGNITUDE_INTEGER + XF)
DMIN = W.DMIN * 2 ** CAPPED_FRACTION
BLOCK_SUM_FRACTION = 9
LSF = W.ROW_SUM_FRACTION
ROW_SUM_LIMIT = 2 ** (W.ROW_SUM_INTEGER + LSF)

FP8_ONE = 0x38
BF16_ONE = 0x3F80
TANH_LIMIT_LSB = (4.6, 2.5)      # at CAP 63.75 and 30


# ROUNDING
def shift_round(value, shift):
    """value * 2^-shift rounded to nearest, ties to even (value >= 0)."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_float(magnitude, exponent, mantissa_bits, minimum_exponent):
    """Round magnitude * 2^exponent to mantissa_bits after the leading one.

    Returns (top, mantissa) with the value mantissa * 2^(top - mantissa_bits)
    and the hidden bit inside mantissa.  Below minimum_exponent the step
    stays at the subnormal step, and mantissa is then under
    2^mantissa_bits.  A zero magnitude gives (None, 0).
    """
    if magnitude == 0:
        return None, 0
    top = magnitude.bit_length() - 1 + exponent
    top = max(top, minimum_exponent) if minimum_exponent is not None else top
    quantum = top - mantissa_bits
    mantissa = shift_round(magnitude, quantum - exponent)
    if mantissa >> (mantissa_bits + 1):
        mantissa >>= 1
        top += 1
    return top, mantissa


# FORMATS
def fp8_from_fixed(magnitude, exponent):
    """E4M3 code of magnitude * 2^exponent, RNE, subnormals, saturating at 448."""
    top, mantissa = round_float(magnitude, exponent, 3, -6)
    if mantissa == 0:
        return 0x00
    if top > 8 or (top == 8 and mantissa > 0xE):
        return 0x7E
    if mantissa < 8:
        return mantissa
    return ((top + 7) << 3) | (mantissa & 0x7)


def bf16_from_fixed(magnitude, exponent):
    """BF16 code, RNE, flushed to zero below 2^-126."""
    top, mantissa = round_float(magnitude, exponent, 7, None)
    if mantissa == 0 or top < -126:
        return 0x0000
    return ((top + 127) << 7) | (mantissa & 0x7F)


def fp32_from_fixed(magnitude, exponent):
    """FP32 code of a value that is zero or within the normal range."""
    top, mantissa = round_float(magnitude, exponent, 23, None)
    if mantissa == 0:
        return 0x00000000
    return ((top + 127) << 23) | (mantissa & 0x7FFFFF)


def fp8_value(code):
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return math.nan
    if exponent == 0:
        return sign * mantissa * 2.0 ** -9
    return sign * (8 + mantissa) * 2.0 ** (exponent - 10)


def bf16_value(code):
    return fp32_value((code & 0xFFFF) << 16)


def fp32_value(code):
    return struct.unpack("<f", struct.pack("<I", code & 0xFFFFFFFF))[0]


def fp32_code(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_code(value):
    """Nearest BF16 code of a float (RNE), for tests and vectors."""
    bits = fp32_code(value)
    if (bits >> 23) & 0xFF == 0xFF:
        return bits >> 16
    return shift_round(bits, 16) & 0xFFFF


# SEGMENTS
def _segment_bounds():
    """Start of each segment in units of 2^-XF, and its offset bits in |x|."""
    starts, field_bits = [], []
    start = 0
    for exponent in W.SEGMENT_WIDTH_LOG2:
        bits = XF + exponent
        assert start % (1 << bits) == 0
        starts.append(start)
        field_bits.append(bits)
        start += 1 << bits
    assert start == MAGNITUDE_LIMIT
    return starts, field_bits


SEGMENT_START, SEGMENT_FIELD_BITS = _segment_bounds()


def tanh_segment(magnitude):
    """Segment of |x| in UQ3.XF."""
    segment = len(SEGMENT_START) - 1
    while SEGMENT_START[segment] > magnitude:
        segment -= 1
    return segment


def tanh_offset(magnitude):
    """Bits of |x| below the segment width, left-aligned in UQ0.T."""
    bits = SEGMENT_FIELD_BITS[tanh_segment(magnitude)]
    field = magnitude & ((1 << bits) - 1)
    if bits <= T:
        return field << (T - bits)
    return field >> (bits - T)


# LANE
def lane_trace(score_bits, scale_bits, cap_bits):
    """Every intermediate of the lane from score to capped score."""
    score_sign = (score_bits >> 31) & 1
    score_exponent = (score_bits >> 23) & 0xFF
    score_mantissa = (score_bits & 0x7FFFFF) | 0x800000
    scale_sign = (scale_bits >> 15) & 1
    scale_exponent = (scale_bits >> 7) & 0xFF
    scale_mantissa = (scale_bits & 0x7F) | 0x80
    sign = score_sign ^ scale_sign

    # scale multiply and conversion
    saturated = 0
    magnitude = 0
    if score_exponent == 0xFF:
        saturated = 1
    elif score_exponent != 0 and scale_exponent != 0:
        product = score_mantissa * scale_mantissa
        shift = 284 - XF - score_exponent - scale_exponent
        magnitude = shift_round(product, shift) if shift > 0 else MAGNITUDE_LIMIT
        if magnitude >= MAGNITUDE_LIMIT:
            saturated = 1
    if saturated:
        magnitude = MAGNITUDE_LIMIT - 1

    # segment tables
    segment = tanh_segment(magnitude)
    offset = tanh_offset(magnitude)
    coeff_a = TABLES.TANH_A[segment]
    coeff_b = TABLES.TANH_B[segment]
    coeff_c = TABLES.TANH_C[segment]
    numerator = shift_round(coeff_a * offset + (coeff_b << T), CF + T - NF)
    denominator = shift_round((1 << (CF + T)) + coeff_c * offset, CF + T - DF)

    # reciprocal
    seed_index = (denominator >> (DF - SI)) & ((1 << SI) - 1)
    seed = TABLES.SEED[seed_index]
    newton_product = shift_round(denominator * seed, DF + SF - EF)
    correction = (2 << EF) - newton_product
    reciprocal = shift_round(seed * correction, SF + EF - YF)

    # quotient
    quotient = min(shift_round(numerator * reciprocal, NF + YF - QF), (1 << QF) - 1)
    if saturated:
        quotient = 1 << QF

    # cap multiply
    cap_exponent = (cap_bits >> 7) & 0xFF
    cap_mantissa = (cap_bits & 0x7F) | 0x80
    capped_magnitude = shift_round(cap_mantissa * quotient, 134 - cap_exponent + QF - CAPPED_FRACTION)
    capped_magnitude = min(capped_magnitude, CAPPED_LIMIT)
    capped = -capped_magnitude if sign else capped_magnitude

    return {
        "sign": sign,
        "saturated": saturated,
        "magnitude": magnitude,
        "segment": segment,
        "t": offset,
        "num": numerator,
        "den": denominator,
        "seed_index": seed_index,
        "seed": seed,
        "e": newton_product,
        "y1": reciprocal,
        "q": quotient,
        "capped": capped,
    }


def capped_score(score_bits, scale_bits, cap_bits):
    return lane_trace(score_bits, scale_bits, cap_bits)["capped"]


# EXP
def _exp2_steps(difference, log2e, log2e_fraction, power_fraction, index_bits, values, slopes):
    assert difference <= 0, "the difference is never positive"
    power = -shift_round(-difference * log2e, CAPPED_FRACTION + log2e_fraction - power_fraction)
    integer = power >> power_fraction
    fraction_part = power & ((1 << power_fraction) - 1)
    rest_bits = power_fraction - index_bits
    index = fraction_part >> rest_bits
    rest = fraction_part & ((1 << rest_bits) - 1)
    value = shift_round((values[index] << rest_bits) + slopes[index] * rest, rest_bits)
    return power, integer, fraction_part, index, rest, value


def exp_trace(difference):
    """p = exp(d) as E4M3 for d in Q8.9, d <= 0."""
    saturated = max(difference, DMIN)
    power, integer, fraction_part, index, rest, value = _exp2_steps(
        saturated, TABLES.LOG2E, W.LOG2E_FRACTION, W.POWER_FRACTION,
        W.EXP2_INDEX_BITS, TABLES.EXP2_VALUE, TABLES.EXP2_SLOPE)
    code = fp8_from_fixed(value, integer - W.EXP2_FRACTION)
    return {"d_sat": saturated, "u": power, "n": integer, "f": fraction_part,
            "index": index, "rest": rest, "v": value, "code": code}


def exp_fp8(difference):
    return exp_trace(difference)["code"]


def rescale_trace(delta):
    """r = exp(delta) as BF16 for delta in Q8.9, delta <= 0."""
    power, integer, fraction_part, index, rest, value = _exp2_steps(
        delta, TABLES.RESCALE_LOG2E, W.RESCALE_LOG2E_FRACTION, W.RESCALE_POWER_FRACTION,
        W.RESCALE_EXP2_INDEX_BITS, TABLES.RESCALE_EXP2_VALUE, TABLES.RESCALE_EXP2_SLOPE)
    code = bf16_from_fixed(value, integer - W.RESCALE_EXP2_FRACTION)
    return {"delta": delta, "u": power, "n": integer, "f": fraction_part,
            "index": index, "rest": rest, "v": value, "code": code}


def rescale_bf16(delta):
    return rescale_trace(delta)["code"]


# ROW SUM
def fp8_units(code):
    """An E4M3 value of at most 1 in units of 2^-9."""
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def row_sum_step(previous, rescale_code, block_sum):
    """l(b) in UQ16.LSF from l(b-1), r(b) as BF16 and the UQ5.9 block sum."""
    carried = 0
    exponent = (rescale_code >> 7) & 0xFF
    if exponent != 0:
        mantissa = (rescale_code & 0x7F) | 0x80
        carried = shift_round(previous * mantissa, 134 - exponent)
    total = carried + (block_sum << (LSF - BLOCK_SUM_FRACTION))
    assert total < ROW_SUM_LIMIT
    return total


# PASS
def pass_from_capped(capped_rows, key_len):
    """Probabilities, rescale factors and sums from Q7.9 capped scores."""
    rows = len(capped_rows)
    blocks = (key_len + 15) // 16
    prob = [[0] * rows for _ in range(16 * blocks)]
    rescale = [[0] * rows for _ in range(blocks)]
    sums = []
    for row, capped in enumerate(capped_rows):
        running = None
        row_sum = 0
        for block in range(blocks):
            columns = range(16 * block, min(16 * block + 16, key_len))
            block_max = max(capped[column] for column in columns)
            if running is None:
                rescale_code = 0x0000
                running = block_max
            else:
                updated = max(running, block_max)
                rescale_code = rescale_bf16(running - updated)
                running = updated
            rescale[block][row] = rescale_code
            block_sum = 0
            for column in columns:
                code = exp_fp8(capped[column] - running)
                prob[column][row] = code
                block_sum += fp8_units(code)
            row_sum = row_sum_step(row_sum, rescale_code, block_sum)
        sums.append(fp32_from_fixed(row_sum, -LSF))
    return {"prob": prob, "rescale": rescale, "sum": sums}


def run_pass(scores, key_len, scale_bits, cap_bits):
    """Probabilities, rescale factors and sums of one pass, as codes."""
    capped_rows = [[capped_score(row[column], scale_bits, cap_bits) for column in range(key_len)] for row in scores]
    return pass_from_capped(capped_rows, key_len)


# TILE PINS
STORE_EMPTY = -2 ** (W.CAPPED_INTEGER + W.CAPPED_FRACTION - 1)


def tile_stream(beats, lanes):
    """Outputs of one smx_tile for a sequence of beats at its own pins.

    This covers sequences that the top never sends, so it stands beside
    run_pass and does not follow the specification's pass function.  Each
    beat is a dict with column, mask, first, last, scale, cap and scores
    (one FP32 code a lane).  The tile keeps no pass or column count:

    * a block is the run of beats up to and including one with column 15,
      and that beat's first and last flags are the block's;
    * the block maximum starts again at every beat with column 0 (at the
      most negative Q7.9 code when it is masked) and then takes every
      unmasked beat, while the store keeps the last beat written to each
      column with its mask;
    * the running maximum, r and the row sum then follow the pass function,
      with the drain reading the store.

    A column that is written twice in a block can therefore leave a block
    maximum that no stored entry holds, so that no p is 1.0 and the row sum
    ends below 1.0.  Every block must start with column 0 and write all
    sixteen columns, which the function checks.  SCALE and CAP must not
    change while earlier beats are still in the lanes, which it cannot
    check, and CAP must stay below 2^14, above which the tile stops
    shifting its product.
    Returns the probability beats as (first, last, codes) and the statistics
    words as (kind, words), in the order in which the tile presents them.
    """
    for beat in beats:
        assert (beat["cap"] >> 7) & 0xFF < 141, "CAP below 2^14"
    return _tile_outputs(beats, lanes)


def tile_cap(cap_bits):
    """CAP as the tile's cap multiply uses it: the sign bit is dropped, and
    from 2^14 up the shift of the product stops at zero, so a larger
    exponent acts as that of 2^14."""
    exponent = min((cap_bits >> 7) & 0xFF, 141)
    return (exponent << 7) | (cap_bits & 0x7F)


def tile_stream_any_cap(beats, lanes):
    """tile_stream for any CAP code, as the tile's pins allow."""
    return _tile_outputs([dict(beat, cap=tile_cap(beat["cap"])) for beat in beats], lanes)


def _tile_outputs(beats, lanes):
    prob, stat = [], []
    running = [None] * lanes
    row_sum = [0] * lanes
    block_max = [STORE_EMPTY] * lanes
    store = {}
    block_start = True
    in_pass = False
    for beat in beats:
        column = beat["column"]
        assert not block_start or column == 0, "a block starts with column 0"
        block_start = False
        for lane in range(lanes):
            capped = capped_score(beat["scores"][lane], beat["scale"], beat["cap"] & 0x7FFF)
            if column == 0:
                block_max[lane] = STORE_EMPTY if beat["mask"] else capped
            elif not beat["mask"] and capped > block_max[lane]:
                block_max[lane] = capped
            store[lane, column] = (capped, beat["mask"])
        if column != 15:
            continue

        # swap and drain
        assert len(store) == 16 * lanes, "every column is written in every block"
        first, last = beat["first"], beat["last"]
        assert first or in_pass, "a pass starts with a first block"
        rescale_words, probs = [], [[0] * lanes for _ in range(16)]
        for lane in range(lanes):
            if first:
                rescale_code = 0x0000
                running[lane] = block_max[lane]
            else:
                rise = max(block_max[lane] - running[lane], 0)
                rescale_code = rescale_bf16(-rise)
                running[lane] += rise
            rescale_words.append(rescale_code)
            block_sum = 0
            for entry_column in range(16):
                capped, masked = store[lane, entry_column]
                if not masked:
                    assert capped <= running[lane]
                    probs[entry_column][lane] = exp_fp8(capped - running[lane])
                    block_sum += fp8_units(probs[entry_column][lane])
            row_sum[lane] = row_sum_step(row_sum[lane], rescale_code, block_sum)
        stat.append((0, rescale_words))
        for entry_column in range(16):
            prob.append((int(first and entry_column == 0), int(last and entry_column == 15), probs[entry_column]))
        if last:
            sums = [fp32_from_fixed(value, -LSF) for value in row_sum]
            stat.append((1, [word >> 16 for word in sums]))
            stat.append((2, [word & 0xFFFF for word in sums]))
        in_pass = not last
        store = {}
        block_start = True
    assert block_start, "the stream ends on a block boundary"
    return {"prob": prob, "stat": stat}


# FLOAT64 REFERENCE
def _fp32_float(bits):
    """FP32 with a zero exponent field read as zero."""
    if (bits >> 23) & 0xFF == 0:
        return 0.0
    return fp32_value(bits)


def _bf16_float(bits):
    if (bits >> 7) & 0xFF == 0:
        return 0.0
    return bf16_value(bits)


def ref_x(score_bits, scale_bits):
    """x = s * k in float64 (exact), with the lane's conventions; None when saturated."""
    if (score_bits >> 23) & 0xFF == 0xFF:
        return None
    return _fp32_float(score_bits) * _bf16_float(scale_bits)


def ref_capped(score_bits, scale_bits, cap_bits):
    """CAP * tanh(s * k) in float64, unrounded."""
    cap = _bf16_float(cap_bits)
    x = ref_x(score_bits, scale_bits)
    if x is None:
        sign = ((score_bits >> 31) ^ (scale_bits >> 15)) & 1
        return -cap if sign else cap
    return cap * math.tanh(x)


def ref_exp(difference):
    return math.exp(difference / 2.0 ** CAPPED_FRACTION)


def ref_pass(scores, key_len, scale_bits, cap_bits):
    """Float64 probabilities, rescale factors and sums from the unrounded capped scores."""
    rows = len(scores)
    blocks = (key_len + 15) // 16
    prob = [[0.0] * rows for _ in range(16 * blocks)]
    rescale = [[0.0] * rows for _ in range(blocks)]
    sums = []
    for row in range(rows):
        capped = [ref_capped(scores[row][column], scale_bits, cap_bits) for column in range(key_len)]
        running = None
        row_sum = 0.0
        for block in range(blocks):
            columns = range(16 * block, min(16 * block + 16, key_len))
            block_max = max(capped[column] for column in columns)
            if running is None:
                factor = 0.0
                running = block_max
            else:
                updated = max(running, block_max)
                factor = math.exp(running - updated)
                running = updated
            rescale[block][row] = factor
            for column in columns:
                prob[column][row] = math.exp(capped[column] - running)
            row_sum = row_sum * factor + sum(prob[column][row] for column in columns)
        sums.append(row_sum)
    return {"prob": prob, "rescale": rescale, "sum": sums}


# SELF-TEST
def selftest():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got!r}, expected {expected!r}")

    one = 0x3F800000
    scale_one = 0x3F80
    cap_max = 0x427F
    cap_reset = 0x41F0

    # special values
    check("NaN score", capped_score(0x7FC00000, scale_one, cap_reset), 30 * 512)
    check("negative NaN score", capped_score(0xFFC00001, scale_one, cap_reset), -30 * 512)
    check("+inf score", capped_score(0x7F800000, scale_one, cap_reset), 30 * 512)
    check("-inf score", capped_score(0xFF800000, scale_one, cap_reset), -30 * 512)
    check("zero score", capped_score(0x00000000, scale_one, cap_reset), 0)
    check("negative zero score", capped_score(0x80000000, scale_one, cap_reset), 0)
    check("denormal score", capped_score(0x00000001, scale_one, cap_reset), 0)
    check("zero scale", capped_score(one, 0x0000, cap_reset), 0)
    check("denormal scale", capped_score(0x7F7FFFFF, 0x0001, cap_reset), 0)
    check("inf score with zero scale", capped_score(0x7F800000, 0x0000, cap_reset), 30 * 512)
    check("inf score with negative zero scale", capped_score(0x7F800000, 0x8000, cap_reset), -30 * 512)
    check("-inf score with zero scale", capped_score(0xFF800000, 0x0000, cap_reset), -30 * 512)
    check("NaN score with negative scale", capped_score(0x7FC00000, 0xBF80, cap_reset), -30 * 512)
    check("negative NaN score with negative zero scale", capped_score(0xFFC00001, 0x8000, cap_reset), 30 * 512)
    check("negative scale", capped_score(one, 0xBF80, cap_reset), -capped_score(one, scale_one, cap_reset))
    check("negative score and scale", capped_score(0xBF800000, 0xBF80, cap_reset), capped_score(one, scale_one, cap_reset))
    check("zero score with negative scale", capped_score(0x00000000, 0xBF80, cap_reset), 0)

    # tanh saturation
    check("x = 8 saturates", lane_trace(0x41000000, scale_one, cap_reset)["saturated"], 1)
    check("huge score", capped_score(0x7F7FFFFF, 0x7F7F, cap_reset), 30 * 512)
    check("x = 8 q", lane_trace(0x41000000, scale_one, cap_reset)["q"], 1 << QF)
    check("x just below 8", lane_trace(0x40FFFFFF, scale_one, cap_reset)["saturated"], 1)
    check("x = 7.5 not saturated", lane_trace(0x40F00000, scale_one, cap_reset)["saturated"], 0)
    check("CAP 63.75, x = 8", capped_score(0x41000000, scale_one, cap_max), 63.75 * 512)
    check("CAP 63.75, x = -9", capped_score(0xC1100000, scale_one, cap_max), -63.75 * 512)
    check("CAP 63.75, x = 7.99", capped_score(fp32_code(7.99), scale_one, cap_max), 63.75 * 512)

    # conversion against float64
    generator = random.Random(5)
    for _ in range(3000):
        score = generator.getrandbits(32)
        scale = generator.getrandbits(16)
        if (score >> 23) & 0xFF in (0, 0xFF) or (scale >> 7) & 0xFF in (0, 0xFF):
            continue
        exact = abs(fp32_value(score) * bf16_value(scale)) * 2 ** XF
        expected = round(exact) if exact < MAGNITUDE_LIMIT else MAGNITUDE_LIMIT
        trace = lane_trace(score, scale, cap_reset)
        got = MAGNITUDE_LIMIT if trace["saturated"] else trace["magnitude"]
        if got != min(expected, MAGNITUDE_LIMIT):
            failures.append(f"magnitude of {score:#010x} x {scale:#06x}: {got} against {expected}")
            break

    # segment decode and offset
    width_log2 = W.SEGMENT_WIDTH_LOG2
    for segment, exponent in enumerate(width_log2):
        start = sum(2.0 ** value for value in width_log2[:segment])
        width = 2.0 ** exponent
        first = round(start * 2 ** XF)
        last = round((start + width) * 2 ** XF) - 1
        for magnitude in (first, first + 1, (first + last) // 2, last):
            value = magnitude / 2 ** XF
            check(f"segment of {value}", tanh_segment(magnitude), segment)
            check(f"offset of {value}", tanh_offset(magnitude), math.floor((value - start) / width * 2 ** T))
    check("segment of 0.5", tanh_segment(2 ** (XF - 1)), 4)
    check("segment of 4", tanh_segment(4 << XF), 14)

    # tanh accuracy
    check("tanh(0)", lane_trace(0x00000000, scale_one, cap_max)["q"], 0)
    for cap_bits, cap, limit in ((cap_max, 63.75, TANH_LIMIT_LSB[0]), (cap_reset, 30.0, TANH_LIMIT_LSB[1])):
        worst = 0.0
        for step in range(0, 8 * 512):
            score = fp32_code(step / 512.0)
            worst = max(worst, abs(capped_score(score, scale_one, cap_bits) - 512 * ref_capped(score, scale_one, cap_bits)))
        if worst > limit:
            failures.append(f"capped score error {worst:.2f} LSB at CAP {cap}, limit {limit}")

    # exp
    check("exp(0)", exp_fp8(0), FP8_ONE)
    check("exp(-ln2) = 0.5", exp_fp8(-355), 0x30)
    check("exp(-8)", exp_fp8(-8 * 512), 0x00)
    check("exp(-7)", exp_fp8(-7 * 512), 0x00)
    check("exp(-6.5)", exp_fp8(-6 * 512 - 256), fp8_nearest(math.exp(-6.5)))
    check("exp below DMIN", exp_fp8(-100 * 512), 0x00)
    for difference in range(-8 * 512, 1):
        expected = fp8_nearest(ref_exp(difference))
        got = exp_fp8(difference)
        if abs(got - expected) > 1:
            failures.append(f"exp_fp8({difference}) = {got:#04x}, nearest {expected:#04x}")
            break

    # rescale
    check("r(0)", rescale_bf16(0), BF16_ONE)
    check("r(-1 LSB)", rescale_bf16(-1), BF16_ONE)
    check("r(-ln2)", rescale_bf16(-355), bf16_code(math.exp(-355 / 512)))
    check("r(-127.998)", rescale_bf16(-65535), 0x0000)
    check("r(-87)", rescale_bf16(-87 * 512), bf16_code(math.exp(-87)))

    # passes
    pass_one = run_pass([[one]], 1, scale_one, cap_reset)
    check("KEY_LEN 1 prob", [column[0] for column in pass_one["prob"]], [FP8_ONE] + [0] * 15)
    check("KEY_LEN 1 rescale", pass_one["rescale"], [[0]])
    check("KEY_LEN 1 sum", pass_one["sum"], [0x3F800000])
    equal = [[one] * 16]
    pass_sixteen = run_pass(equal, 16, scale_one, cap_reset)
    check("KEY_LEN 16 prob", [column[0] for column in pass_sixteen["prob"]], [FP8_ONE] * 16)
    check("KEY_LEN 16 sum", pass_sixteen["sum"], [fp32_code(16.0)])
    rising = [[fp32_code(column / 8.0) for column in range(17)] + [0x7FC00000] * 15]
    pass_seventeen = run_pass(rising, 17, scale_one, cap_reset)
    check("KEY_LEN 17 blocks", len(pass_seventeen["rescale"]), 2)
    check("KEY_LEN 17 columns", len(pass_seventeen["prob"]), 32)
    check("KEY_LEN 17 last column", pass_seventeen["prob"][16][0], FP8_ONE)
    check("KEY_LEN 17 masked", [column[0] for column in pass_seventeen["prob"][17:]], [0] * 15)
    expected_rescale = rescale_bf16(capped_score(rising[0][15], scale_one, cap_reset) - capped_score(rising[0][16], scale_one, cap_reset))
    check("KEY_LEN 17 rescale", pass_seventeen["rescale"][1][0], expected_rescale)
    reference = ref_pass(rising, 17, scale_one, cap_reset)["sum"][0]
    got = fp32_value(pass_seventeen["sum"][0])
    if abs(got / reference - 1) > 0.05:
        failures.append(f"KEY_LEN 17 sum {got} against {reference}")

    # tile pins against the pass function
    generator = random.Random(11)
    scores = [[fp32_code(generator.uniform(-6.0, 6.0)) for _ in range(48)] for _ in range(2)]
    for key_len in (1, 16, 17, 48):
        expected = run_pass(scores, key_len, scale_one, cap_max)
        blocks = (key_len + 15) // 16
        beats = [{"column": column % 16, "mask": int(column >= key_len), "first": int(column < 16),
                  "last": int(column >= 16 * blocks - 16), "scale": scale_one, "cap": cap_max,
                  "scores": [scores[row][min(column, 47)] for row in range(2)]} for column in range(16 * blocks)]
        got = tile_stream(beats, 2)
        check(f"tile pins KEY_LEN {key_len} prob", [beat[2] for beat in got["prob"]], expected["prob"])
        check(f"tile pins KEY_LEN {key_len} rescale", [word[1] for word in got["stat"] if word[0] == 0], expected["rescale"])
        sums = [(high << 16) | low for high, low in zip(got["stat"][-2][1], got["stat"][-1][1])]
        check(f"tile pins KEY_LEN {key_len} sum", sums, expected["sum"])
        check(f"tile pins any CAP, KEY_LEN {key_len}", tile_stream_any_cap(beats, 2), got)

    # CAP at the tile's pins: the sign is dropped, and the shift stops at 2^14
    def with_cap(beats, cap_bits):
        return [dict(beat, cap=cap_bits) for beat in beats]
    check("tile pins CAP sign", tile_stream_any_cap(with_cap(beats, 0xC27F), 2), tile_stream(beats, 2))
    check("tile pins CAP 2^15", tile_stream_any_cap(with_cap(beats, 0x4700), 2),
          _tile_outputs(with_cap(beats, 0x4680), 2))
    check("tile pins CAP infinite", tile_stream_any_cap(with_cap(beats, 0x7F80), 2)["prob"],
          tile_stream_any_cap(with_cap(beats, 0x4680), 2)["prob"])

    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {'failed' if failures else 'passed'} ({len(failures)} failures)")
    return 1 if failures else 0


def fp8_nearest(value):
    """E4M3 code nearest to a non-negative float, for tests."""
    return fp8_from_fixed(int(value * 2.0 ** 60), -60)


if __name__ == "__main__":
    if "--selftest" in sys.argv[1:]:
        sys.exit(selftest())
    print("usage: smx_model.py --selftest")
    sys.exit(2)
