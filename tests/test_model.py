# Reference model tests

import math
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases
import mla_model as model

ACCURACY_BOUND = 0.03


def bits_of(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32).astype(np.int64)


def random_normals(rng, count, low, high):
    # Draw float32 values with random sign, mantissa and an exponent in [low, high]
    mantissa = rng.integers(0, 1 << 23, count)
    exponent = rng.integers(low, high + 1, count)
    sign = rng.integers(0, 2, count)
    bits = (sign << 31) | ((exponent + 127) << 23) | mantissa
    return bits.astype(np.uint32).view(np.float32)


def compare(name, got, expected):
    mismatches = [index for index, (a, b) in enumerate(zip(got, expected)) if a != b]
    print(f"{name}: {len(expected)} values, {len(mismatches)} mismatches")
    for index in mismatches[:5]:
        print(f"  index {index}: model {got[index]:08x}, numpy {expected[index]:08x}")
    assert not mismatches


# FP32 against numpy

def test_fp32_add_random():
    rng = np.random.default_rng(11)
    a = random_normals(rng, 20000, -40, 40)
    b = random_normals(rng, 20000, -40, 40)

    # make a quarter of the pairs nearly cancel
    near = rng.integers(0, 20000, 5000)
    b[near] = -(a[near] * np.float32(1 + 2.0 ** -20 * rng.integers(-8, 9, 5000)))
    got = [model.fp32_add(int(x), int(y)) for x, y in zip(bits_of(a), bits_of(b))]
    compare("add", got, list(bits_of(a + b)))


def test_fp32_mul_random():
    rng = np.random.default_rng(12)
    a = random_normals(rng, 20000, -60, 60)
    b = random_normals(rng, 20000, -60, 60)
    got = [model.fp32_mul(int(x), int(y)) for x, y in zip(bits_of(a), bits_of(b))]
    compare("mul", got, list(bits_of(a * b)))


def test_fp32_convert_random():
    rng = np.random.default_rng(13)
    widths = rng.integers(1, 50, 20000)
    values = [int(rng.integers(-(1 << int(w)), 1 << int(w))) for w in widths]
    exponents = rng.integers(-100, 60, 20000)
    got = [model.fp32_from_int(v, int(e)) for v, e in zip(values, exponents)]
    expected = bits_of([np.float32(math.ldexp(float(v), int(e))) for v, e in zip(values, exponents)])
    compare("convert", got, list(expected))


def test_fp32_reciprocal_random():
    rng = np.random.default_rng(14)
    x = np.abs(random_normals(rng, 20000, -1, 100))
    got = [model.fp32_reciprocal(int(bits)) for bits in bits_of(x)]
    compare("reciprocal", got, list(bits_of(np.float32(1) / x)))


# FP32 directed cases

def f(value):
    return model.float_to_fp32(value)


EDGE_CASES = [
    ("add tie to even, down", lambda: model.fp32_add(f(1.0), f(2.0 ** -24)), 0x3F800000),
    ("add tie to even, up", lambda: model.fp32_add(f(1 + 2.0 ** -23), f(2.0 ** -24)), 0x3F800002),
    ("convert tie to even, down", lambda: model.fp32_from_int((1 << 24) + 1), 0x4B800000),
    ("convert tie to even, up", lambda: model.fp32_from_int((1 << 24) + 3), 0x4B800002),
    ("mul tie to even", lambda: model.fp32_mul(0x3F800800, 0x3F800800), 0x3F801000),
    ("mul flush", lambda: model.fp32_mul(f(2.0 ** -100), f(2.0 ** -30)), 0x00000000),
    ("mul flush, negative", lambda: model.fp32_mul(f(-(2.0 ** -100)), f(2.0 ** -30)), 0x80000000),
    ("add flush", lambda: model.fp32_add(0x00C00000, 0x80A00000), 0x00000000),
    ("add flush, negative", lambda: model.fp32_add(0x00A00000, 0x80C00000), 0x80000000),
    ("scale flush", lambda: model.fp32_scale(0x00C00000, -1), 0x00000000),
    ("scale exact", lambda: model.fp32_scale(f(-3.0), -5), f(-3.0 / 32)),
    ("convert flush, negative", lambda: model.fp32_from_int(-3, -128), 0x80000000),
    ("convert below 2^-126, exact", lambda: model.fp32_from_int((1 << 24) - 1, -150), 0x00000000),
    ("convert rounds up to 2^-126", lambda: model.fp32_from_int((1 << 25) - 1, -151), 0x00800000),
    ("mul saturate", lambda: model.fp32_mul(model.FP32_MAX, f(2.0)), 0x7F7FFFFF),
    ("mul saturate, negative", lambda: model.fp32_mul(model.FP32_MAX, f(-2.0)), 0xFF7FFFFF),
    ("add saturate", lambda: model.fp32_add(model.FP32_MAX, model.FP32_MAX), 0x7F7FFFFF),
    ("convert rounds up past largest", lambda: model.fp32_from_int((1 << 25) - 1, 103), 0x7F7FFFFF),
    ("convert saturate", lambda: model.fp32_from_int(-1, 200), 0xFF7FFFFF),
    ("exact cancellation", lambda: model.fp32_add(f(-1.75), f(1.75)), 0x00000000),
    ("minus zero plus minus zero", lambda: model.fp32_add(0x80000000, 0x80000000), 0x00000000),
    ("minus zero plus value", lambda: model.fp32_add(0x80000000, f(-2.5)), f(-2.5)),
    ("convert zero", lambda: model.fp32_from_int(0, -8), 0x00000000),
    ("mul by minus zero", lambda: model.fp32_mul(0x80000000, f(3.0)), 0x80000000),
    ("reciprocal of 0.5", lambda: model.fp32_reciprocal(f(0.5)), f(2.0)),
    ("reciprocal of 3", lambda: model.fp32_reciprocal(f(3.0)), 0x3EAAAAAB),
    ("reciprocal of -2", lambda: model.fp32_reciprocal(f(-2.0)), f(-0.5)),
    ("reciprocal flush", lambda: model.fp32_reciprocal(model.FP32_MAX), 0x00000000),
]


@pytest.mark.parametrize("name,operation,expected", EDGE_CASES, ids=[c[0] for c in EDGE_CASES])
def test_fp32_edge(name, operation, expected):
    got = operation()
    print(f"{name}: {got:08x}, expected {expected:08x}")
    assert got == expected


# Weights

def test_fp4_table():
    expected = [0, 1, 2, 3, 4, 6, 8, 12, 0, -1, -2, -3, -4, -6, -8, -12]
    got = [model.fp4_decode(nibble) for nibble in range(16)]
    print(f"FP4 twice values: {got}")
    assert got == expected

    # check against E2M1 itself
    for nibble in range(16):
        exponent = (nibble >> 1) & 3
        mantissa = nibble & 1
        value = mantissa / 2 if exponent == 0 else 2.0 ** (exponent - 1) * (1 + mantissa / 2)
        assert got[nibble] == 2 * value * (-1 if nibble & 8 else 1)


# Requantizer

def block(values):
    return list(values) + [0] * (32 - len(values))


REQUANT_CASES = [
    ("all zero", block([]), 130, block([]), 118),
    ("largest 127 kept", block([127, -127, 5]), 130, block([127, -127, 5]), 118),
    ("small block keeps X at 0", block([5, -3]), 130, block([5, -3]), 118),
    ("largest 128 halves", block([128, -128, 3, -3, 1, -1]), 130, block([64, -64, 2, -1, 1, 0]), 119),
    ("rounding up clamps", block([255, -255]), 130, block([127, -127]), 119),
    ("ties round up", block([1 << 20, (1 << 20) + (1 << 13), -((1 << 20) + (1 << 13))]), 130,
     block([64, 65, -64]), 132),
    ("scale clamps at 0", block([7]), 5, block([7]), 0),
    ("scale clamps at 254", block([1 << 20]), 254, block([64]), 254),
]


@pytest.mark.parametrize("name,acc,emax,values,scale", REQUANT_CASES,
                         ids=[c[0] for c in REQUANT_CASES])
def test_requantize(name, acc, emax, values, scale):
    got_values, got_scale = model.requantize(acc, emax)
    print(f"{name}: scale {got_scale}, first values {got_values[:6]}")
    assert got_values == values
    assert got_scale == scale


def test_query_quantize():
    values = block([1.0, -0.5, 0.25, 3 / 128, -3 / 128, 1 / 256])
    got_values, got_scale = model.mx_quantize(values)
    print(f"query block: scale {got_scale}, first values {got_values[:6]}")
    assert got_values == block([64, -32, 16, 2, -1, 0])
    assert got_scale == 121


# Softmax

def test_softmax_lut():
    lut = model.EXP2_LUT
    print(f"LUT: {lut[0]} .. {lut[32]} .. {lut[63]}")
    assert len(lut) == 64
    assert (lut[0], lut[32], lut[63]) == (256, 362, 506)
    for fraction, entry in enumerate(lut):
        assert abs(entry - 256 * 2 ** (fraction / 64)) < 0.5
    assert all(b > a for a, b in zip(lut, lut[1:]))


PROBABILITY_CASES = [
    (0, 1, 128),
    (63, 1, 253),
    (-1, 1, 127),
    (-512, 1, 1),
    (-513, 1, 0),
    (640, 11, 128),
]


@pytest.mark.parametrize("score,reference,expected", PROBABILITY_CASES)
def test_probability(score, reference, expected):
    got = model.probability(score, reference)
    print(f"score {score}, reference {reference}: p {got}")
    assert got == expected


def test_softmax_step():
    step = model.softmax_step([100, 40, 900, -600], [False, False, True, False], None)
    print(f"first step: {step}")
    assert step.row_max == 100
    assert step.probabilities == [model.probability(100, 2), model.probability(40, 2), 0,
                                  model.probability(-600, 2)]
    assert step.probabilities[3] == 0
    assert step.row_sum == sum(step.probabilities)

    later = model.softmax_step([300, 0, 0, 0], [False] * 4, step.row_max)
    print(f"later step: {later}")
    assert later.row_max == 300
    assert later.rescale == 5 - 2
    assert later.probabilities[0] >= 128


# Schedule and beats

def test_schedule():
    assert model.pair_order(0) == [0]
    assert model.pair_order(3) == [3, 0, 1, 2]
    pairs = [(p.query_tile, p.key_tile, p.first, p.last, p.diagonal) for p in model.schedule(3)]
    print(f"schedule of 3 tiles: {pairs}")
    assert pairs == [
        (0, 0, True, True, True),
        (1, 1, True, False, True),
        (1, 0, False, True, False),
        (2, 2, True, False, True),
        (2, 0, False, False, False),
        (2, 1, False, True, False),
    ]


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def parse_case(folder):
    # Rebuild the operands from the beats, following the interface's beat table
    tiles, load_count, stream_count, out_count, flags = read_hex(folder / "config.hex")
    beats = read_hex(folder / "in.hex")
    assert len(beats) == load_count + stream_count
    tokens = model.TILE * tiles
    latent = np.zeros((tokens, 256), dtype=np.int64)
    nibbles = np.zeros((8, 4, 256, 32), dtype=np.int64)
    weight_scales = np.zeros((8, 4, 256), dtype=np.int64)
    queries = np.zeros((8, tiles, 16, 64), dtype=np.int64)
    query_scales = np.zeros((8, tiles, 16, 2), dtype=np.int64)

    def signed_byte(data, index):
        value = (data >> (8 * index)) & 0xFF
        return value - 256 if value & 0x80 else value

    # latent tiles arrive as i, then 0 to i-1, for each query tile i
    arrivals = [(i, j) for i in range(tiles) for j in [i] + list(range(i))]
    latent_count = 0
    query_tile = 0
    key_tile = 0
    for number, beat in enumerate(beats):
        assert beat >> 271 == 0
        kind = (beat >> 268) & 7
        head = (beat >> 265) & 7
        addr = (beat >> 256) & 0x1FF
        data = beat & ((1 << 256) - 1)
        assert (kind in (3, 4)) == (number < load_count)
        if kind == 0:
            if addr == 0:
                query_tile, key_tile = arrivals[latent_count]
                latent_count += 1
            row = model.TILE * key_tile + addr // 8
            for index in range(32):
                latent[row, 32 * (addr % 8) + index] = signed_byte(data, index)
        elif kind == 1:
            for index in range(32):
                queries[head, query_tile, addr // 2, 32 * (addr % 2) + index] = signed_byte(data, index)
        elif kind == 2:
            for index in range(32):
                query_scales[head, query_tile, index // 2, index % 2] = (data >> (8 * index)) & 0xFF
        elif kind == 3:
            for half in range(2):
                for column in range(32):
                    nibble = (data >> (128 * half + 4 * column)) & 0xF
                    nibbles[head, addr // 128, 2 * (addr % 128) + half, column] = nibble
        elif kind == 4:
            for index in range(32):
                weight_scales[head, addr // 8, 32 * (addr % 8) + index] = (data >> (8 * index)) & 0xFF
    assert latent_count == len(arrivals)
    case = model.Case(tiles, latent, nibbles, weight_scales, queries, query_scales)
    return case, read_hex(folder / "out.hex"), out_count, flags


@pytest.mark.parametrize("name", ["one_tile", "short", "sparse", "long_sparse", "virus"])
def test_case_files(name):
    case, expected, out_count, flags = parse_case(ROOT / "tests" / "cases" / name)
    outputs, stats = model.run_job(case)
    assert out_count == len(expected) == case.tiles * 8 * 128
    assert flags == gen_cases.case_flags(stats)

    # decode the output beats by the interface's layout
    mismatches = 0
    for index, beat in enumerate(expected):
        tile, rest = divmod(index, 8 * 128)
        head, number = divmod(rest, 128)
        assert beat >> 257 == head
        assert (beat >> 256) & 1 == (number == 127)
        for k in range(8):
            value = (beat >> (32 * k)) & 0xFFFFFFFF
            mismatches += value != outputs[tile][head][number // 8][8 * (number % 8) + k]
    print(f"{name}: {len(expected)} output beats re-derived from in.hex, {mismatches} mismatches")
    assert mismatches == 0


# Accuracy

def test_accuracy():
    case = gen_cases.dense_case(101, 2)
    outputs, stats = model.run_job(case)
    error = model.relative_error(case, outputs)
    error_quantized = model.relative_error(case, outputs, quantized_queries=True)
    print(f"relative error against float64 attention: {error:.5f}, "
          f"with the quantized queries: {error_quantized:.5f}, bound {ACCURACY_BOUND}")
    assert error < ACCURACY_BOUND
    assert error_quantized < ACCURACY_BOUND
