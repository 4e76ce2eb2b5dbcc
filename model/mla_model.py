# IORA-MLA reference model

import math
import struct
from dataclasses import dataclass

import numpy as np

TILE = 16
LATENT_WIDTH = 256
HEAD_DIM = 64
BLOCK = 32
HEADS = 8
GROUPS = 4

KIND_LATENT = 0
KIND_QUERY = 1
KIND_QSCALE = 2
KIND_WEIGHT = 3
KIND_WSCALE = 4

SCORE_MIN = -(1 << 23)
SCORE_MAX = (1 << 23) - 1

FP32_SIGN = 0x80000000
FP32_MAX = 0x7F7FFFFF


# FP32 arithmetic
#
# A value is carried as its binary32 bit pattern. Every operation forms the
# exact result as sign, integer magnitude and power of two, then rounds it
# once with fp32_round.

def fp32_round(negative, magnitude, exponent):
    sign = FP32_SIGN if negative else 0
    if magnitude == 0:
        return sign

    # round to 24 significant bits, nearest even
    width = magnitude.bit_length()
    if width > 24:
        drop = width - 24
        kept = magnitude >> drop
        rest = magnitude & ((1 << drop) - 1)
        half = 1 << (drop - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            drop += 1
        exponent += drop
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width

    # flush or saturate the rounded result
    unbiased = exponent + 23
    if unbiased < -126:
        return sign
    if unbiased > 127:
        return sign | FP32_MAX
    return sign | ((unbiased + 127) << 23) | (kept - (1 << 23))


def fp32_round_ratio(negative, numerator, denominator, exponent):
    # Keep at least 26 quotient bits and fold the remainder into a sticky
    # bit below them, so a tie is seen exactly as in fp32_round.
    extra = 27 + denominator.bit_length() - numerator.bit_length()
    quotient, remainder = divmod(numerator << extra, denominator)
    magnitude = (quotient << 1) | (remainder != 0)
    return fp32_round(negative, magnitude, exponent - extra - 1)


def fp32_decode(bits):
    negative = bool(bits & FP32_SIGN)
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        raise ValueError(f"FP32 infinity or NaN {bits:08x}")
    if biased == 0:
        if fraction:
            raise ValueError(f"FP32 subnormal {bits:08x}")
        return negative, 0, 0
    return negative, fraction | (1 << 23), biased - 127 - 23


def fp32_from_int(value, exponent=0):
    return fp32_round(value < 0, abs(value), exponent)


def fp32_add(a, b):
    a_negative, a_magnitude, a_exponent = fp32_decode(a)
    b_negative, b_magnitude, b_exponent = fp32_decode(b)
    exponent = min(a_exponent, b_exponent)
    a_value = a_magnitude << (a_exponent - exponent)
    b_value = b_magnitude << (b_exponent - exponent)
    if a_negative:
        a_value = -a_value
    if b_negative:
        b_value = -b_value
    total = a_value + b_value

    # exact zero sum is +0, whatever the signs
    if total == 0:
        return 0
    return fp32_round(total < 0, abs(total), exponent)


def fp32_mul(a, b):
    a_negative, a_magnitude, a_exponent = fp32_decode(a)
    b_negative, b_magnitude, b_exponent = fp32_decode(b)
    return fp32_round(a_negative != b_negative, a_magnitude * b_magnitude,
                      a_exponent + b_exponent)


def fp32_scale(a, shift):
    negative, magnitude, exponent = fp32_decode(a)
    return fp32_round(negative, magnitude, exponent + shift)


def fp32_reciprocal(a):
    negative, magnitude, exponent = fp32_decode(a)
    if magnitude == 0:
        raise ZeroDivisionError("FP32 reciprocal of zero")
    return fp32_round_ratio(negative, 1, magnitude, -exponent)


def fp32_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def float_to_fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Weights

def fp4_decode(nibble):
    mantissa = nibble & 1
    exponent = (nibble >> 1) & 3
    if exponent == 0:
        magnitude = mantissa
    else:
        magnitude = (2 + mantissa) << (exponent - 1)
    return -magnitude if nibble & 8 else magnitude


FP4_TABLE = np.array([fp4_decode(nibble) for nibble in range(16)], dtype=np.int64)


def group_emax(weight_scales):
    return max(int(scale) for scale in weight_scales)


# Expansion

def expand_group(latent_tile, nibbles, weight_scales, emax):
    # The sum is exact and below 2^31, so int64 matrix products give the
    # same accumulators as the lane order.
    w2 = FP4_TABLE[np.asarray(nibbles, dtype=np.int64)]
    shift = emax - np.asarray(weight_scales, dtype=np.int64)
    keep = shift <= 11
    weight = np.where(keep[:, None], w2 << np.where(keep, 11 - shift, 0)[:, None], 0)
    acc = np.asarray(latent_tile, dtype=np.int64) @ weight
    assert np.all(np.abs(acc) < (1 << 31))
    return acc


# Requantization

def requantize(acc, emax):
    amax = max(abs(int(value)) for value in acc)
    if amax < 128:
        shift = 0
    else:
        shift = amax.bit_length() - 1 - 6

    values = []
    for value in acc:
        value = int(value)
        if shift > 0:
            value = (value + (1 << (shift - 1))) >> shift
        values.append(min(max(value, -127), 127))

    scale = min(max(shift + emax - 12, 0), 254)
    return values, scale


def mx_quantize(block):
    # Apply the requantizer rule to real values. Every float64 is an exact
    # multiple of 2^-1074, so acc counts in that unit exactly, and
    # emax = 139 - 1074 makes the scale X + emax - 12 that of the real block.
    fraction_bits = 1074
    acc = []
    for value in block:
        numerator, denominator = float(value).as_integer_ratio()
        acc.append(numerator * ((1 << fraction_bits) // denominator))
    return requantize(acc, 139 - fraction_bits)


@dataclass
class KeyValueTile:
    keys: list
    key_scales: list
    values: list
    value_scales: list
    dropped_terms: int = 0


def expand_tile(latent_tile, head_nibbles, head_scales):
    blocks = []
    dropped_terms = 0
    for group in range(GROUPS):
        emax = group_emax(head_scales[group])
        acc = expand_group(latent_tile, head_nibbles[group], head_scales[group], emax)
        dropped_terms += int(np.sum(emax - np.asarray(head_scales[group], dtype=np.int64) > 11))
        blocks.append([requantize(acc[token], emax) for token in range(TILE)])

    tile = KeyValueTile([], [], [], [], dropped_terms)
    for token in range(TILE):
        tile.keys.append(blocks[0][token][0] + blocks[1][token][0])
        tile.key_scales.append([blocks[0][token][1], blocks[1][token][1]])
        tile.values.append(blocks[2][token][0] + blocks[3][token][0])
        tile.value_scales.append([blocks[2][token][1], blocks[3][token][1]])
    return tile


# Scores

def sat24(value):
    return min(max(value, SCORE_MIN), SCORE_MAX)


def score(query_row, query_scales, key_row, key_scales):
    total = 0
    for block in range(2):
        dims = range(BLOCK * block, BLOCK * block + BLOCK)
        dot = sum(int(query_row[d]) * int(key_row[d]) for d in dims)
        shift = int(query_scales[block]) + int(key_scales[block]) - 254 + 6
        part = dot << shift if shift >= 0 else dot >> -shift
        total += sat24(part)
    return sat24(total)


def causal_masked(diagonal, row, token):
    return diagonal and token > row


# Online softmax

def lut_entry(fraction):
    entry = round(256 * 2 ** (fraction / 64))

    # confirm the nearest integer exactly: (2 entry -/+ 1)^64 brackets 512^64 2^f
    target = (512 ** 64) << fraction
    assert (2 * entry - 1) ** 64 < target < (2 * entry + 1) ** 64
    return entry


EXP2_LUT = [lut_entry(fraction) for fraction in range(64)]


def reference_exponent(row_max):
    return (row_max >> 6) + 1


def probability(score_value, reference):
    x = score_value - 64 * reference
    assert x < 0
    u = x >> 6
    fraction = x & 63
    n = -u
    if n > 9:
        return 0
    return (EXP2_LUT[fraction] + (1 << (n - 1))) >> n


@dataclass
class SoftmaxStep:
    probabilities: list
    row_sum: int
    row_max: int
    rescale: int


def softmax_step(scores, masked, old_max):
    unmasked = [s for s, hidden in zip(scores, masked) if not hidden]
    new_max = max(unmasked)
    if old_max is not None:
        new_max = max(new_max, old_max)
    reference = reference_exponent(new_max)

    probabilities = []
    for s, hidden in zip(scores, masked):
        probabilities.append(0 if hidden else probability(s, reference))

    rescale = 0 if old_max is None else reference - reference_exponent(old_max)
    return SoftmaxStep(probabilities, sum(probabilities), new_max, rescale)


# PV

def value_exponents(value_scales):
    return [max(scales[block] for scales in value_scales) for block in range(2)]


def pv_row(probabilities, values, value_scales, vmax):
    row = []
    for dim in range(HEAD_DIM):
        block = dim // BLOCK
        acc = 0
        for token in range(TILE):
            shift = vmax[block] - value_scales[token][block]
            if shift > 11:
                continue
            acc += (probabilities[token] * values[token][dim]) << (11 - shift)
        assert -(1 << 31) <= acc < (1 << 31)
        row.append(fp32_from_int(acc, vmax[block] - 146))
    return row


# Accumulator

def accumulate(output_row, row_sum_value, pv, row_sum, rescale, first):
    sum_term = fp32_from_int(row_sum, -8)
    if first:
        return list(pv), sum_term
    updated = [fp32_add(fp32_scale(old, -rescale), new) for old, new in zip(output_row, pv)]
    return updated, fp32_add(fp32_scale(row_sum_value, -rescale), sum_term)


# Drain

def drain_row(output_row, row_sum_value):
    assert fp32_to_float(row_sum_value) >= 0.5
    reciprocal = fp32_reciprocal(row_sum_value)
    return [fp32_mul(value, reciprocal) for value in output_row]


# Schedule

def pair_order(query_tile):
    return [query_tile] + list(range(query_tile))


@dataclass
class Pair:
    query_tile: int
    key_tile: int
    first: bool
    last: bool
    diagonal: bool


def schedule(tiles):
    pairs = []
    for query_tile in range(tiles):
        order = pair_order(query_tile)
        for position, key_tile in enumerate(order):
            pairs.append(Pair(query_tile, key_tile, position == 0,
                              position == len(order) - 1, key_tile == query_tile))
    return pairs


# Head and job

@dataclass
class Case:
    tiles: int
    latent: np.ndarray
    nibbles: np.ndarray
    weight_scales: np.ndarray
    queries: np.ndarray
    query_scales: np.ndarray
    query_values: np.ndarray = None


@dataclass
class Stats:
    pairs: int = 0
    masked: int = 0
    diagonal_probabilities: int = 0
    diagonal_zeros: int = 0
    off_diagonal_probabilities: int = 0
    off_diagonal_zeros: int = 0
    off_diagonal_min: int = 255
    saturated_scores: int = 0
    rescaled_rows: int = 0
    dropped_expansion_terms: int = 0
    dropped_pv_terms: int = 0


def run_pair(state, queries, query_scales, tile, pair, stats):
    vmax = value_exponents(tile.value_scales)
    stats.pairs += 1
    for token in range(TILE):
        for block in range(2):
            if vmax[block] - tile.value_scales[token][block] > 11:
                stats.dropped_pv_terms += TILE * BLOCK

    for row in range(TILE):
        scores = [score(queries[row], query_scales[row], tile.keys[token], tile.key_scales[token])
                  for token in range(TILE)]
        masked = [causal_masked(pair.diagonal, row, token) for token in range(TILE)]
        step = softmax_step(scores, masked, None if pair.first else state["max"][row])
        state["max"][row] = step.row_max

        # gather statistics
        stats.saturated_scores += sum(s in (SCORE_MIN, SCORE_MAX) for s in scores)
        stats.rescaled_rows += step.rescale > 0
        for p, hidden in zip(step.probabilities, masked):
            if hidden:
                stats.masked += 1
                continue
            if pair.diagonal:
                stats.diagonal_probabilities += 1
                stats.diagonal_zeros += p == 0
            else:
                stats.off_diagonal_probabilities += 1
                stats.off_diagonal_zeros += p == 0
                stats.off_diagonal_min = min(stats.off_diagonal_min, p)

        pv = pv_row(step.probabilities, tile.values, tile.value_scales, vmax)
        state["output"][row], state["sum"][row] = accumulate(
            state["output"][row], state["sum"][row], pv, step.row_sum, step.rescale, pair.first)


def run_head(case, head, stats, tiles_cache=None):
    if tiles_cache is None:
        tiles_cache = {}
    results = []
    state = {"max": [None] * TILE, "output": [None] * TILE, "sum": [None] * TILE}
    for pair in schedule(case.tiles):
        if pair.key_tile not in tiles_cache:
            latent_tile = case.latent[TILE * pair.key_tile:TILE * pair.key_tile + TILE]
            tiles_cache[pair.key_tile] = expand_tile(latent_tile, case.nibbles[head],
                                                     case.weight_scales[head])
        tile = tiles_cache[pair.key_tile]
        stats.dropped_expansion_terms += tile.dropped_terms * TILE * BLOCK
        run_pair(state, case.queries[head][pair.query_tile],
                 case.query_scales[head][pair.query_tile], tile, pair, stats)
        if pair.last:
            results.append([drain_row(state["output"][row], state["sum"][row])
                            for row in range(TILE)])
    return results


def run_job(case):
    stats = Stats()
    outputs = [[None] * HEADS for _ in range(case.tiles)]
    for head in range(HEADS):
        for query_tile, result in enumerate(run_head(case, head, stats)):
            outputs[query_tile][head] = result
    return outputs, stats


# Real-valued attention for accuracy checks

def real_weights(head_nibbles, head_scales, groups):
    columns = []
    for group in groups:
        w2 = FP4_TABLE[np.asarray(head_nibbles[group], dtype=np.int64)].astype(np.float64)
        scale = np.exp2(np.asarray(head_scales[group], dtype=np.float64) - 128)
        columns.append(w2 * scale[:, None])
    return np.concatenate(columns, axis=1)


def float_attention(case, head, queries=None):
    latent = case.latent.astype(np.float64)
    keys = latent @ real_weights(case.nibbles[head], case.weight_scales[head], (0, 1))
    values = latent @ real_weights(case.nibbles[head], case.weight_scales[head], (2, 3))
    if queries is None:
        queries = case.query_values[head].reshape(-1, HEAD_DIM)
    logits = queries @ keys.T
    tokens = TILE * case.tiles
    logits[np.triu(np.ones((tokens, tokens), dtype=bool), 1)] = -np.inf
    weights = np.exp2(logits - logits.max(axis=1, keepdims=True))
    return (weights @ values) / weights.sum(axis=1, keepdims=True)


def dequantized_queries(case, head):
    scale = np.exp2(case.query_scales[head].astype(np.float64) - 127)
    values = case.queries[head].astype(np.float64).reshape(case.tiles, TILE, 2, BLOCK)
    return (values * scale[..., None]).reshape(-1, HEAD_DIM)


def output_array(outputs, head):
    rows = [row for tile in outputs for row in tile[head]]
    return np.array([[fp32_to_float(bits) for bits in row] for row in rows])


def relative_error(case, outputs, quantized_queries=False):
    difference = 0.0
    reference_norm = 0.0
    for head in range(HEADS):
        queries = dequantized_queries(case, head) if quantized_queries else None
        reference = float_attention(case, head, queries)
        difference += float(np.sum((output_array(outputs, head) - reference) ** 2))
        reference_norm += float(np.sum(reference ** 2))
    return math.sqrt(difference / reference_norm)


# Beat packing

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * index)
    return word


def pack_in_beat(kind, head, addr, data):
    return (kind << 268) | (head << 265) | (addr << 256) | data


def pack_out_beat(head, last, data):
    return (head << 257) | (int(last) << 256) | data


def latent_beats(latent_tile):
    beats = []
    for beat in range(128):
        row = beat // 8
        start = BLOCK * (beat % 8)
        data = pack_bytes(latent_tile[row][start:start + BLOCK])
        beats.append(pack_in_beat(KIND_LATENT, 0, beat, data))
    return beats


def query_beats(head, queries):
    beats = []
    for beat in range(32):
        row = beat // 2
        start = BLOCK * (beat % 2)
        data = pack_bytes(queries[row][start:start + BLOCK])
        beats.append(pack_in_beat(KIND_QUERY, head, beat, data))
    return beats


def qscale_beat(head, query_scales):
    data = pack_bytes([query_scales[row][block] for row in range(TILE) for block in range(2)])
    return pack_in_beat(KIND_QSCALE, head, 0, data)


def weight_beats(head, nibbles):
    beats = []
    for beat in range(512):
        group = beat // 128
        row = 2 * (beat % 128)
        data = 0
        for half in range(2):
            for column in range(BLOCK):
                data |= int(nibbles[group][row + half][column]) << (128 * half + 4 * column)
        beats.append(pack_in_beat(KIND_WEIGHT, head, beat, data))
    return beats


def wscale_beats(head, weight_scales):
    beats = []
    for beat in range(32):
        group = beat // 8
        row = BLOCK * (beat % 8)
        data = pack_bytes(weight_scales[group][row:row + BLOCK])
        beats.append(pack_in_beat(KIND_WSCALE, head, beat, data))
    return beats


def load_beats(case):
    beats = []
    for head in range(HEADS):
        beats += weight_beats(head, case.nibbles[head])
        beats += wscale_beats(head, case.weight_scales[head])
    return beats


def query_tile_beats(case, query_tile, interleave=False):
    per_head = []
    for head in range(HEADS):
        queries = case.queries[head][query_tile]
        scales = case.query_scales[head][query_tile]
        if interleave:
            per_head.append([qscale_beat(head, scales)] + query_beats(head, queries))
        else:
            per_head.append(query_beats(head, queries) + [qscale_beat(head, scales)])
    if not interleave:
        return [beat for beats in per_head for beat in beats]

    # one beat of each head in turn, heads in reverse order
    return [per_head[head][index] for index in range(33) for head in reversed(range(HEADS))]


def job_beats(case, interleave_tiles=()):
    beats = []
    for query_tile in range(case.tiles):
        beats += latent_beats(case.latent[TILE * query_tile:TILE * query_tile + TILE])
        beats += query_tile_beats(case, query_tile, query_tile in interleave_tiles)
        for key_tile in range(query_tile):
            beats += latent_beats(case.latent[TILE * key_tile:TILE * key_tile + TILE])
    return beats


def output_beats(outputs):
    beats = []
    for tile in outputs:
        for head in range(HEADS):
            for beat in range(128):
                row = beat // 8
                start = 8 * (beat % 8)
                data = 0
                for index, bits in enumerate(tile[head][row][start:start + 8]):
                    data |= bits << (32 * index)
                beats.append(pack_out_beat(head, beat == 127, data))
    return beats
