# Reference model self-tests

import random
import struct
import sys
import warnings
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wge_model as model

try:
    import numpy
except ImportError:
    numpy = None


# Independent format definitions

def decode_fp8(code, exponent_bits, mantissa_bits, bias):
    """(kind, value) with kind 'finite', 'inf' or 'nan' from sign, exponent and mantissa fields."""
    negative = code >> 7 & 1
    exponent = code >> mantissa_bits & ((1 << exponent_bits) - 1)
    mantissa = code & ((1 << mantissa_bits) - 1)
    top = (1 << exponent_bits) - 1
    if exponent_bits == 4 and exponent == top and mantissa == (1 << mantissa_bits) - 1:
        return "nan", None
    if exponent_bits == 5 and exponent == top:
        if mantissa:
            return "nan", None
        return "inf", -1 if negative else 1
    implicit = 1 if exponent else 0
    scale = Fraction(2) ** (max(exponent, 1) - bias)
    value = (implicit + Fraction(mantissa, 1 << mantissa_bits)) * scale
    return "finite", -value if negative else value


def decode_e4m3(code):
    return decode_fp8(code, 4, 3, 7)


def decode_e5m2(code):
    return decode_fp8(code, 5, 2, 15)


def fraction_to_fp32(value):
    """FP32 bits of an exact rational, nearest with ties to even."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    value = abs(value)

    # Find e with 2**e <= value < 2**(e+1)
    e = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** e > value:
        e -= 1
    while Fraction(2) ** (e + 1) <= value:
        e += 1
    e = max(e, -126)

    scaled = value / Fraction(2) ** (e - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole = 1 << 23
        e += 1
    if e > 127:
        return sign | 0x7F800000
    if whole < 1 << 23:
        return sign | whole
    return sign | (e + 127) << 23 | (whole - (1 << 23))


def fp32_to_fraction(bits):
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    assert exponent != 0xFF
    if exponent == 0:
        value = Fraction(fraction) * Fraction(2) ** -149
    else:
        value = Fraction(fraction | 1 << 23) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def reference_group_sum(x_codes, dy_codes):
    nan = False
    infinities = set()
    total = Fraction(0)
    for x_code, dy_code in zip(x_codes, dy_codes, strict=True):
        x_kind, x = decode_e4m3(x_code)
        dy_kind, dy = decode_e5m2(dy_code)
        if x_kind == "nan" or dy_kind == "nan":
            nan = True
        elif dy_kind == "inf":
            if x == 0:
                nan = True
            else:
                infinities.add(dy if x > 0 else -dy)
        else:
            total += x * dy
    if nan or len(infinities) == 2:
        return 0x7FC00000
    if infinities:
        return 0x7F800000 if infinities.pop() > 0 else 0xFF800000
    return fraction_to_fp32(total)


def reference_accumulate(x_codes, dy_codes, depth):
    total = None
    for start in range(0, len(x_codes), depth):
        value = reference_group_sum(x_codes[start:start + depth], dy_codes[start:start + depth])
        total = value if total is None else model.fp32_add(total, value)
    return total


def host_fp32_add(a, b):
    """FP32 sum from numpy, or else from a host double rounded once to FP32."""
    if numpy is not None:
        with warnings.catch_warnings():
            warnings.simplefilter("ignore")
            left = numpy.array([a], dtype=numpy.uint32).view(numpy.float32)
            right = numpy.array([b], dtype=numpy.uint32).view(numpy.float32)
            return int((left + right).view(numpy.uint32)[0])

    # A double holds more than 2 x 24 + 2 bits, so rounding it to FP32 is still exact rounding
    left = struct.unpack("<f", struct.pack("<I", a))[0]
    right = struct.unpack("<f", struct.pack("<I", b))[0]
    total = left + right
    try:
        return struct.unpack("<I", struct.pack("<f", total))[0]
    except OverflowError:
        return 0xFF800000 if total < 0 else 0x7F800000


def codes_where(predicate):
    return [code for code in range(256) if predicate(code)]


FINITE_X = codes_where(model.e4m3_finite)
FINITE_DY = codes_where(model.e5m2_finite)
SPECIAL_DY = [0x7C, 0xFC, 0x7D, 0xFE]


def bits_of(value):
    return fraction_to_fp32(Fraction(value))


# FP8 decode

def test_e4m3_decode_table():
    for code in range(256):
        kind, value = decode_e4m3(code)
        if kind == "nan":
            assert model.e4m3_value(code) == model.NAN, hex(code)
        else:
            assert model.e4m3_value(code) == value, hex(code)
            assert model.X_UNITS[code] == value * 2 ** 9
    assert codes_where(lambda code: model.e4m3_value(code) == model.NAN) == [0x7F, 0xFF]

    # Check landmarks of the format
    assert model.e4m3_value(0x7E) == 448
    assert model.e4m3_value(0xFE) == -448
    assert model.e4m3_value(0x38) == 1
    assert model.e4m3_value(0x01) == Fraction(1, 512)
    assert model.e4m3_value(0x07) == Fraction(7, 512)
    assert model.e4m3_value(0x08) == Fraction(1, 64)
    assert model.e4m3_value(0x80) == 0
    assert max(model.e4m3_value(code) for code in FINITE_X) == 448


def test_e5m2_decode_table():
    for code in range(256):
        kind, value = decode_e5m2(code)
        if kind == "nan":
            assert model.e5m2_value(code) == model.NAN, hex(code)
        elif kind == "inf":
            assert model.e5m2_value(code) == (model.POS_INF if value > 0 else model.NEG_INF)
        else:
            assert model.e5m2_value(code) == value, hex(code)
            assert model.DY_UNITS[code] == value * 2 ** 16
    assert codes_where(lambda code: model.e5m2_value(code) == model.NAN) == [0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF]

    # Check landmarks of the format
    assert model.e5m2_value(0x7B) == 57344
    assert model.e5m2_value(0x7C) == model.POS_INF
    assert model.e5m2_value(0xFC) == model.NEG_INF
    assert model.e5m2_value(0x3C) == 1
    assert model.e5m2_value(0x01) == Fraction(1, 65536)
    assert model.e5m2_value(0x04) == Fraction(1, 16384)
    assert len(FINITE_DY) == 248


# FP32 addition

def random_normal(rng, low=1, high=254):
    return rng.getrandbits(1) << 31 | rng.randint(low, high) << 23 | rng.getrandbits(23)


def test_fp32_add_random_normals():
    rng = random.Random(7)
    pairs = []
    for _ in range(30000):
        a = random_normal(rng)
        spread = rng.choice((0, 1, 2, 24, 30, 200))
        exponent = min(254, max(1, (a >> 23 & 0xFF) + rng.randint(-spread, spread)))
        b = rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        pairs.append((a, b))

    # Add near-cancelling, tiny and huge pairs
    for _ in range(5000):
        a = random_normal(rng)
        pairs.append((a, (a ^ 0x80000000) + rng.randint(-3, 3)))
        pairs.append((random_normal(rng, 1, 3), random_normal(rng, 1, 3)))
        pairs.append((random_normal(rng, 252, 254), random_normal(rng, 252, 254)))

    oracle = "numpy.float32" if numpy is not None else "host double"
    print(f"  {len(pairs)} pairs against {oracle}")
    for a, b in pairs:
        expected = host_fp32_add(a, b)
        if expected >> 23 & 0xFF == 0xFF and expected & 0x7FFFFF:
            expected = model.FP32_NAN
        assert model.fp32_add(a, b) == expected, (hex(a), hex(b))


def test_fp32_add_exact_reference():
    rng = random.Random(11)
    for _ in range(3000):
        a = random_normal(rng, 90, 160)
        b = random_normal(rng, 90, 160)
        expected = fraction_to_fp32(fp32_to_fraction(a) + fp32_to_fraction(b))
        assert model.fp32_add(a, b) == expected, (hex(a), hex(b))


def test_fp32_add_ties_by_hand():
    # 2**24 + 1 lies halfway between 2**24 and 2**24 + 2
    assert model.fp32_add(0x4B800000, 0x3F800000) == 0x4B800000

    # 2**24 + 3 lies halfway between 2**24 + 2 and 2**24 + 4
    assert model.fp32_add(0x4B800001, 0x3F800000) == 0x4B800002

    # 1 + 2**-24 rounds down to 1
    assert model.fp32_add(0x3F800000, 0x33800000) == 0x3F800000

    # 1 + 2**-23 + 2**-24 rounds up to 1 + 2**-22
    assert model.fp32_add(0x3F800001, 0x33800000) == 0x3F800002

    # -(2**23 + 0.5) rounds to -2**23
    assert model.fp32_add(0xCB000000, 0xBF000000) == 0xCB000000

    # 2**23 + 1.5 rounds up to 2**23 + 2
    assert model.fp32_add(0x4B000001, 0x3F000000) == 0x4B000002


def test_fp32_add_special_values():
    nan_inputs = (0x7FC00000, 0x7F800001, 0xFFC12345, 0x7FFFFFFF)
    for nan in nan_inputs:
        for other in (0, 0x3F800000, 0x7F800000, 0xFF800000, nan):
            assert model.fp32_add(nan, other) == 0x7FC00000
            assert model.fp32_add(other, nan) == 0x7FC00000

    assert model.fp32_add(0x7F800000, 0xFF800000) == 0x7FC00000
    assert model.fp32_add(0xFF800000, 0x7F800000) == 0x7FC00000
    assert model.fp32_add(0x7F800000, 0x7F800000) == 0x7F800000
    assert model.fp32_add(0xFF800000, 0x4B000000) == 0xFF800000
    assert model.fp32_add(0x4B000000, 0x7F800000) == 0x7F800000

    # Overflow gives an infinity
    assert model.fp32_add(0x7F7FFFFF, 0x7F7FFFFF) == 0x7F800000
    assert model.fp32_add(0xFF7FFFFF, 0xFF000000) == 0xFF800000
    assert model.fp32_add(0x7F7FFFFF, 0x73000000) == 0x7F800000
    assert model.fp32_add(0x7F7FFFFF, 0x72FFFFFF) == 0x7F7FFFFF

    # Exact cancellation gives +0.0
    for value in (0x3F800000, 0x4B000001, 0x00000001, 0x7F7FFFFF):
        assert model.fp32_add(value, value ^ 0x80000000) == 0
        assert model.fp32_add(value ^ 0x80000000, value) == 0
    assert model.fp32_add(0x80000000, 0x80000000) == 0x80000000
    assert model.fp32_add(0x80000000, 0) == 0

    # Subnormal operands and results
    assert model.fp32_add(0x00000001, 0x00000001) == 0x00000002
    assert model.fp32_add(0x007FFFFF, 0x00000001) == 0x00800000
    assert model.fp32_add(0x00800001, 0x80800000) == 0x00000001


def random_accumulator_value(rng, low=-25, high=127):
    """FP32 bits of a random value that is a multiple of 2**-25, as every accumulator value is."""
    exponent = rng.randint(low, high)
    fraction = rng.getrandbits(23)
    if exponent - 23 < -25:
        fraction &= ~((1 << (-25 - (exponent - 23))) - 1)
    return rng.getrandbits(1) << 31 | (exponent + 127) << 23 | fraction


def test_unit_path_matches_fp32_add():
    rng = random.Random(31)
    nan, pos_inf, neg_inf = model.NAN, model.POS_INF, model.NEG_INF
    for trial in range(20000):
        if trial % 4 == 0:
            a = random_accumulator_value(rng, 120, 127)
            b = random_accumulator_value(rng, 120, 127)
        else:
            a = random_accumulator_value(rng)
            b = random_accumulator_value(rng, max(-25, (a >> 23 & 0xFF) - 127 - 30), min(127, (a >> 23 & 0xFF) - 127 + 30))
        left = fp32_to_fraction(a) * 2 ** 25
        right = fp32_to_fraction(b) * 2 ** 25
        assert left.denominator == 1 and right.denominator == 1
        total = model._add_units(int(left), int(right))
        assert model.units_to_bits(total) == model.fp32_add(a, b), (hex(a), hex(b))

    # Special values on the unit path
    assert model._add_units(pos_inf, neg_inf) == nan
    assert model._add_units(nan, 5) == nan
    assert model._add_units(5, neg_inf) == neg_inf
    assert model._add_units(pos_inf, pos_inf) == pos_inf
    assert model._round_units(model.OVERFLOW_UNITS) == pos_inf
    assert model._round_units(-model.OVERFLOW_UNITS + (1 << 128)) == neg_inf


# Group sum

def test_group_sum_against_fractions():
    rng = random.Random(3)
    for depth in model.DEPTHS:
        for trial in range(3000):
            x_codes = [rng.choice(FINITE_X) for _ in range(depth)]
            dy_codes = [rng.choice(FINITE_DY) for _ in range(depth)]

            # Mix in extremes and near cancellations
            if trial % 3 == 0:
                x_codes[0] = rng.choice((0x7E, 0xFE, 0x01, 0x81))
                dy_codes[0] = rng.choice((0x7B, 0xFB, 0x01, 0x81))
            if trial % 5 == 0:
                x_codes[-1] = x_codes[0] ^ 0x80
                dy_codes[-1] = dy_codes[0]
            expected = reference_group_sum(x_codes, dy_codes)
            assert model.group_sum(x_codes, dy_codes) == expected, (depth, x_codes, dy_codes)


def test_group_sum_ties_by_hand():
    # Products 2**23 and 0.5 tie and round down to the even 2**23
    assert model.group_sum([0x78, 0x30, 0, 0], [0x78, 0x3C, 0, 0]) == 0x4B000000

    # Products 2**23, 1 and 0.5 tie and round up to 2**23 + 2
    assert model.group_sum([0x78, 0x38, 0x30, 0], [0x78, 0x3C, 0x3C, 0]) == 0x4B000002

    # The same ties on negative products
    assert model.group_sum([0xF8, 0xB0, 0, 0], [0x78, 0x3C, 0, 0]) == 0xCB000000
    assert model.group_sum([0xF8, 0xB8, 0xB0, 0], [0x78, 0x3C, 0x3C, 0]) == 0xCB000002

    # 448 x 57344 has a spacing of 2, so adding 2**-25 rounds back to it
    assert model.group_sum([0x7E, 0x01], [0x7B, 0x01]) == 0x4BC40000


def test_group_sum_special_values():
    finite = [0x38, 0x38, 0x38, 0x38]
    ones = [0x3C, 0x3C, 0x3C, 0x3C]

    # NaN operands
    assert model.group_sum([0x7F, 0x38, 0x38, 0x38], ones) == 0x7FC00000
    assert model.group_sum([0xFF, 0x38, 0x38, 0x38], ones) == 0x7FC00000
    for nan in (0x7D, 0x7E, 0x7F, 0xFD, 0xFE, 0xFF):
        assert model.group_sum(finite, [0x3C, 0x3C, nan, 0x3C]) == 0x7FC00000

    # Infinity times zero
    assert model.group_sum([0x00, 0x38, 0x38, 0x38], [0x7C, 0x3C, 0x3C, 0x3C]) == 0x7FC00000
    assert model.group_sum([0x80, 0x38, 0x38, 0x38], [0xFC, 0x3C, 0x3C, 0x3C]) == 0x7FC00000

    # Opposite infinities in one group
    assert model.group_sum(finite, [0x7C, 0xFC, 0x3C, 0x3C]) == 0x7FC00000
    assert model.group_sum([0x38, 0xB8, 0x38, 0x38], [0x7C, 0x7C, 0x3C, 0x3C]) == 0x7FC00000

    # One sign of infinity
    assert model.group_sum(finite, [0x7C, 0x7C, 0x7B, 0x3C]) == 0x7F800000
    assert model.group_sum([0xB8, 0x38, 0x7E, 0x38], [0x7C, 0xFC, 0xFB, 0x3C]) == 0xFF800000

    # Exact zero is +0.0
    assert model.group_sum([0x7E, 0xFE], [0x7B, 0x7B]) == 0
    assert model.group_sum([0x80, 0x80, 0x80, 0x80], [0x3C, 0xBC, 0x3C, 0xBC]) == 0
    assert model.group_sum([0x80] * 8, [0xBC] * 8) == 0


# Accumulation

def test_accumulate_special_values():
    ones_x = [0x38] * 8

    # Opposite infinities in separate groups
    assert model.accumulate(ones_x, [0x7C, 0x3C, 0x3C, 0x3C, 0xFC, 0x3C, 0x3C, 0x3C], 4) == 0x7FC00000
    assert model.accumulate(ones_x, [0x7C, 0x3C, 0x3C, 0x3C, 0xFC, 0x3C, 0x3C, 0x3C], 8) == 0x7FC00000

    # One infinity stays
    assert model.accumulate(ones_x, [0x3C, 0x3C, 0x3C, 0x3C, 0xFC, 0x3C, 0x3C, 0x3C], 2) == 0xFF800000

    # A NaN group poisons the rest
    assert model.accumulate([0x7F] + [0x38] * 7, [0x3C] * 8, 2) == 0x7FC00000
    assert model.accumulate([0x38] * 7 + [0x7F], [0x3C] * 8, 2) == 0x7FC00000

    # x + (-x) is +0.0
    assert model.accumulate([0x7E, 0, 0, 0, 0xFE, 0, 0, 0], [0x7B] * 8, 4) == 0

    # Group 0 is taken as it is
    assert model.accumulate([0x38, 0x38], [0x3C, 0x3C], 2) == 0x40000000

    # An accumulate tie after an exact group
    assert model.accumulate([0x78, 0, 0, 0, 0x30, 0, 0, 0], [0x78, 0, 0, 0, 0x3C, 0, 0, 0], 4) == 0x4B000000


def test_accumulate_against_reference():
    rng = random.Random(5)
    for depth in model.DEPTHS:
        for trial in range(300):
            tokens = 16 * rng.randint(1, 3)
            x_codes = [rng.choice(FINITE_X) for _ in range(tokens)]
            dy_codes = [rng.choice(FINITE_DY) for _ in range(tokens)]
            if trial % 4 == 0:
                dy_codes[rng.randrange(tokens)] = rng.choice(SPECIAL_DY)
            if trial % 7 == 0:
                x_codes[rng.randrange(tokens)] = rng.choice((0x7F, 0x00, 0x80))
            expected = reference_accumulate(x_codes, dy_codes, depth)
            assert model.accumulate(x_codes, dy_codes, depth) == expected, (depth, trial)


def test_tile_against_reference():
    rng = random.Random(9)
    for depth in model.DEPTHS:
        x_dense = [[rng.choice(FINITE_X) for _ in range(16)] for _ in range(model.ROWS)]
        dy_dense = [[rng.choice(FINITE_DY) for _ in range(16)] for _ in range(model.COLUMNS)]
        x_dense[3][5] = 0x7F
        dy_dense[7][2] = 0x7C
        dy_dense[8][9] = 0xFC
        tile = model.accumulate_tile(x_dense, dy_dense, depth)
        for i in range(0, model.ROWS, 3):
            for j in range(0, model.COLUMNS, 5):
                assert tile[i][j] == reference_accumulate(x_dense[i], dy_dense[j], depth), (depth, i, j)
        assert tile[3][0] == 0x7FC00000
        assert tile[0][7] in (0x7F800000, 0xFF800000, 0x7FC00000)


def test_depth_changes_result():
    # Product P = 448 x 57344 has a spacing of 2, so P + 1 ties down to P
    largest = [0x7E, 0x7B]
    x_codes = [largest[0], 0x38, 0x38, 0, 0, 0, 0, 0]
    dy_codes = [largest[1], 0x3C, 0x3C, 0, 0, 0, 0, 0]
    assert [model.accumulate(x_codes, dy_codes, depth) for depth in model.DEPTHS] == [0x4BC40000, 0x4BC40001, 0x4BC40001]
    x_codes = [largest[0], 0x38, 0, 0, 0x38, 0, 0, 0]
    dy_codes = [largest[1], 0x3C, 0, 0, 0x3C, 0, 0, 0]
    assert [model.accumulate(x_codes, dy_codes, depth) for depth in model.DEPTHS] == [0x4BC40000, 0x4BC40000, 0x4BC40001]

    # Random tiles differ pairwise between depths
    rng = random.Random(13)
    x_dense = [[rng.choice(FINITE_X) for _ in range(32)] for _ in range(model.ROWS)]
    dy_dense = [[rng.choice(FINITE_DY) for _ in range(32)] for _ in range(model.COLUMNS)]
    tiles = {depth: model.accumulate_tile(x_dense, dy_dense, depth) for depth in model.DEPTHS}
    differences = {}
    for first, second in ((2, 4), (4, 8), (2, 8)):
        differences[first, second] = sum(
            tiles[first][i][j] != tiles[second][i][j] for i in range(model.ROWS) for j in range(model.COLUMNS)
        )
    print(f"  entries that differ between depths: {differences}")
    assert all(count > 0 for count in differences.values())


def test_depth_rejected():
    for depth in (1, 3, 16):
        try:
            model.accumulate([0x38] * 16, [0x3C] * 16, depth)
        except ValueError:
            continue
        raise AssertionError(f"depth {depth} accepted")


# Descriptors

def segments_of(table):
    return [(segment.start, segment.length, segment.pad) for segment in table.segments]


def test_descriptor_clean_pack():
    d = model.descriptor
    packs = model.split_packs([d(0, 10), d(10, 6, pad=True), d(16, 30, last=True)])
    assert len(packs) == 1
    assert packs[0].errors == 0
    assert packs[0].tokens == 46
    assert segments_of(packs[0]) == [(0, 10, False), (10, 6, True), (16, 30, False)]
    assert model.keep_mask(packs[0]) == [True] * 10 + [False] * 6 + [True] * 30

    # Bits 31 to 27 are ignored
    marked = model.split_packs([d(0, 10) | 0xF8000000, d(10, 6, pad=True) | 0x08000000, d(16, 30, last=True)])
    assert marked == packs


def test_descriptor_zero_length():
    d = model.descriptor

    # In the middle of a pack, with a start that is not checked
    packs = model.split_packs([d(0, 10), d(999, 0), d(10, 20, last=True)])
    assert len(packs) == 1
    assert packs[0].errors == model.ERROR_ZERO_LENGTH
    assert segments_of(packs[0]) == [(0, 10, False), (10, 20, False)]

    # Alone with last set, giving N = 0
    packs = model.split_packs([d(0, 0, last=True)])
    assert len(packs) == 1
    assert packs[0].errors == model.ERROR_ZERO_LENGTH
    assert packs[0].tokens == 0 and packs[0].segments == []

    # Ending a pack that has segments
    packs = model.split_packs([d(0, 5), d(5, 0, last=True), d(0, 3, last=True)])
    assert [pack.tokens for pack in packs] == [5, 3]
    assert [pack.errors for pack in packs] == [model.ERROR_ZERO_LENGTH, 0]


def test_descriptor_start():
    d = model.descriptor
    packs = model.split_packs([d(3, 12), d(12, 8, pad=True), d(50, 13, last=True)])
    assert packs[0].errors == model.ERROR_START
    assert segments_of(packs[0]) == [(0, 12, False), (12, 8, True), (20, 13, False)]


def test_descriptor_overflow():
    d = model.descriptor

    # One segment longer than a pack
    packs = model.split_packs([d(0, 5000, last=True)])
    assert packs[0].errors == model.ERROR_OVERFLOW
    assert segments_of(packs[0]) == [(0, 4096, False)]

    # A cut segment and one cut to nothing whose last bit still ends the pack
    packs = model.split_packs([d(0, 20), d(20, 4100, pad=True), d(0, 3, last=True), d(0, 16, last=True)])
    assert len(packs) == 2
    assert segments_of(packs[0]) == [(0, 20, False), (20, 4076, True)]
    assert packs[0].tokens == 4096
    assert packs[0].errors == model.ERROR_OVERFLOW | model.ERROR_START
    assert packs[1].errors == 0

    # Start and overflow on one descriptor
    packs = model.split_packs([d(0, 96), d(7, 4001, last=True)])
    assert packs[0].errors == model.ERROR_START | model.ERROR_OVERFLOW
    assert segments_of(packs[0]) == [(0, 96, False), (96, 4000, False)]


def test_descriptor_count():
    d = model.descriptor
    words = [d(2 * n, 2, pad=bool(n % 2)) for n in range(65)]
    words[64] = d(0, 16)
    words.append(d(16, 10, last=True))
    packs = model.split_packs(words)
    assert len(packs) == 2
    assert packs[0].errors == model.ERROR_COUNT
    assert packs[0].descriptors == 64 and len(packs[0].segments) == 64 and packs[0].tokens == 128
    assert packs[1].errors == 0
    assert segments_of(packs[1]) == [(0, 16, False), (16, 10, False)]

    # Exactly 64 segments ending with last set is no error
    words = [d(n, 1) for n in range(63)] + [d(63, 1, last=True)]
    assert model.split_packs(words)[0].errors == 0

    # Zero-length descriptors add no segment
    words = [d(n, 1) for n in range(40)] + [d(40, 0)] * 30 + [d(n, 1) for n in range(40, 64)] + [d(64, 1, last=True)]
    packs = model.split_packs(words)
    assert len(packs) == 2
    assert packs[0].errors == model.ERROR_ZERO_LENGTH | model.ERROR_COUNT
    assert packs[1].errors == model.ERROR_START


def test_descriptor_stream_must_end_a_pack():
    try:
        model.split_packs([model.descriptor(0, 10)])
    except ValueError:
        return
    raise AssertionError("unfinished pack accepted")


# Ingress

def test_ingress_order():
    for chunks in (1, 2, 3, 17):
        order = model.ingress_order(chunks)
        assert len(order) == 192 * chunks
        assert sorted(order) == sorted(
            [("x", f, c) for f in range(64) for c in range(chunks)]
            + [("dy", f, c) for f in range(128) for c in range(chunks)]
        )
        assert order[:64] == [("x", f, 0) for f in range(64)]
        assert order[-128:] == [("dy", f, chunks - 1) for f in range(128)]

        # Each period carries dY of chunk c and X of chunk c+1, and starts with eight dY beats
        for c in range(chunks - 1):
            period = order[64 + 192 * c:64 + 192 * (c + 1)]
            assert {(kind, chunk) for kind, _, chunk in period} == {("dy", c), ("x", c + 1)}
            first_x = min(n for n, (kind, _, _) in enumerate(period) if kind == "x")
            assert first_x == 8
            assert [feature for kind, feature, _ in period if kind == "dy"] == list(range(128))
            assert [feature for kind, feature, _ in period if kind == "x"] == list(range(64))
    assert model.ingress_order(0) == []


def test_ingress_beat_packing():
    rng = random.Random(17)
    x_raw = [[rng.randrange(256) for _ in range(48)] for _ in range(model.ROWS)]
    dy_raw = [[rng.randrange(256) for _ in range(48)] for _ in range(model.COLUMNS)]
    beats = model.ingress_beats(x_raw, dy_raw)
    assert len(beats) == 576
    assert beats[0] == sum(x_raw[0][t] << (8 * t) for t in range(16))
    assert beats[5] == sum(x_raw[5][t] << (8 * t) for t in range(16))
    assert beats[64] == sum(dy_raw[0][t] << (8 * t) for t in range(16))
    assert beats[72] == sum(x_raw[0][16 + t] << (8 * t) for t in range(16))
    assert beats[73] == sum(dy_raw[8][t] << (8 * t) for t in range(16))
    assert beats[-1] == sum(dy_raw[127][32 + t] << (8 * t) for t in range(16))
    assert model.raw_operands(beats, 3) == (x_raw, dy_raw)


# Compaction and packs

def run_single(words, x_raw, dy_raw, depth=4):
    results = model.run_case(words, model.ingress_beats(x_raw, dy_raw) if x_raw else [], depth)
    assert len(results) == 1
    return results[0]


def test_compaction_and_short_block():
    rng = random.Random(19)
    d = model.descriptor
    words = [d(0, 15), d(15, 1, pad=True), d(16, 25), d(41, 7, pad=True, last=True)]
    x_raw = [[rng.choice(FINITE_X) for _ in range(48)] for _ in range(model.ROWS)]
    dy_raw = [[rng.choice(FINITE_DY) for _ in range(48)] for _ in range(model.COLUMNS)]
    result = run_single(words, x_raw, dy_raw)
    assert result.kept == 40 and result.blocks == 3 and result.beats == 576

    kept = list(range(15)) + list(range(16, 41))
    for i, j in ((0, 0), (17, 93), (63, 127)):
        x_codes = [x_raw[i][t] for t in kept] + [0] * 8
        dy_codes = [dy_raw[j][t] for t in kept] + [0] * 8
        assert result.tile[i][j] == reference_accumulate(x_codes, dy_codes, 4)


def test_tokens_beyond_pack_are_dropped():
    rng = random.Random(23)
    d = model.descriptor
    words = [d(0, 20, last=True)]
    x_raw = [[rng.choice(FINITE_X) for _ in range(20)] + [0x7F] * 12 for _ in range(model.ROWS)]
    dy_raw = [[rng.choice(FINITE_DY) for _ in range(20)] + [0xFC] * 12 for _ in range(model.COLUMNS)]
    result = run_single(words, x_raw, dy_raw)
    assert result.blocks == 2
    assert all(value >> 23 & 0xFF != 0xFF for row in result.tile for value in row)

    # Padding tokens with NaN codes are dropped too
    words = [d(0, 8), d(8, 12, pad=True, last=True)]
    x_raw = [[rng.choice(FINITE_X) for _ in range(8)] + [0xFF] * 24 for _ in range(model.ROWS)]
    result = run_single(words, x_raw, dy_raw)
    assert result.blocks == 1 and result.kept == 8
    assert all(value >> 23 & 0xFF != 0xFF for row in result.tile for value in row)


def test_packs_without_kept_tokens():
    d = model.descriptor
    rng = random.Random(29)

    # All padding
    x_raw = [[rng.choice((0x7F, 0x7E)) for _ in range(32)] for _ in range(model.ROWS)]
    dy_raw = [[0x7C] * 32 for _ in range(model.COLUMNS)]
    result = run_single([d(0, 32, pad=True, last=True)], x_raw, dy_raw)
    assert result.kept == 0 and result.blocks == 1 and result.beats == 384
    assert result.drain == [0] * 1024

    # N = 0
    result = run_single([d(0, 0, last=True)], None, None)
    assert result.table.tokens == 0 and result.blocks == 1 and result.beats == 0
    assert result.drain == [0] * 1024


def test_block_count():
    assert [model.block_count(t) for t in (0, 1, 15, 16, 17, 32, 4096)] == [1, 1, 1, 1, 2, 2, 256]


def test_case_stream_alignment():
    d = model.descriptor
    x_raw = [[0x38] * 16 for _ in range(model.ROWS)]
    dy_raw = [[0x3C] * 16 for _ in range(model.COLUMNS)]
    beats = model.ingress_beats(x_raw, dy_raw)
    results = model.run_case([d(0, 16, last=True), d(0, 0, last=True), d(0, 10, last=True)], beats * 2, 4)
    assert [result.beats for result in results] == [192, 0, 192]
    assert results[0].tile[0][0] == bits_of(16)
    assert results[2].tile[0][0] == bits_of(10)
    for stream in (beats, beats * 3):
        try:
            model.run_case([d(0, 16, last=True), d(0, 10, last=True)], stream, 4)
        except ValueError:
            continue
        raise AssertionError("misaligned ingress stream accepted")


# Padding count

def test_padding_count():
    d = model.descriptor

    # No padding, padding with a short last block, all padding and N = 0
    packs = model.split_packs([
        d(0, 40, last=True),
        d(0, 15), d(15, 1, pad=True), d(16, 25), d(41, 7, pad=True, last=True),
        d(0, 32, pad=True, last=True),
        d(0, 0, last=True),
    ])
    assert [model.padding_tokens(pack) for pack in packs] == [0, 8, 32, 0]
    assert model.padding_count(packs) == 40

    # Tokens at N and above in the last chunk are not padding
    assert model.padding_tokens(model.split_packs([d(0, 20, last=True)])[0]) == 0

    # Lengths as the error rules take them
    packs = model.split_packs([d(0, 20), d(7, 4100, pad=True), d(0, 3, pad=True, last=True),
                               d(0, 5, pad=True), d(5, 0, pad=True), d(5, 3, last=True)])
    assert [model.padding_tokens(pack) for pack in packs] == [4076, 5]

    # A pack ended by the segment count keeps only its own segments
    words = [d(n, 1, pad=bool(n % 2)) for n in range(64)] + [d(0, 9, pad=True, last=True)]
    packs = model.split_packs(words)
    assert [model.padding_tokens(pack) for pack in packs] == [32, 9]

    # Count on from an earlier value, modulo 2**32
    assert model.padding_count(packs, start=0xFFFFFFF0) == 0x19
    assert model.padding_count([], start=7) == 7


def test_padding_against_keep_mask():
    rng = random.Random(37)
    for _ in range(200):
        words = []
        for _ in range(rng.randint(1, 90)):
            start = rng.choice((0, rng.randrange(4096)))
            length = rng.choice((0, rng.randint(1, 100), rng.randint(1, 5000)))
            words.append(model.descriptor(start, length, rng.random() < 0.4, rng.random() < 0.1))
        words.append(model.descriptor(0, 0, last=True))
        packs = model.split_packs(words)
        expected = 0
        for pack in packs:
            padding = pack.tokens - sum(model.keep_mask(pack))
            assert model.padding_tokens(pack) == padding
            expected += padding
        assert model.padding_count(packs) == expected


def test_padding_of_pack_results():
    d = model.descriptor
    x_raw = [[0x38] * 48 for _ in range(model.ROWS)]
    dy_raw = [[0x3C] * 48 for _ in range(model.COLUMNS)]
    words = [d(0, 15), d(15, 1, pad=True), d(16, 25), d(41, 7, pad=True, last=True)]
    result = run_single(words, x_raw, dy_raw)
    assert result.padding == 8 and result.kept == 40

    # All padding, and N = 0
    x_short = [row[:32] for row in x_raw]
    dy_short = [column[:32] for column in dy_raw]
    result = run_single([d(0, 32, pad=True, last=True)], x_short, dy_short)
    assert result.padding == 32 and result.kept == 0
    assert run_single([d(0, 0, last=True)], None, None).padding == 0


# Drain

def test_drain_order():
    tile = [[(i << 8 | j) for j in range(model.COLUMNS)] for i in range(model.ROWS)]
    beats = model.drain_beats(tile)
    assert len(beats) == 1024
    seen = set()
    for n, beat in enumerate(beats):
        j = n // 8
        p = (0, 4, 1, 5, 2, 6, 3, 7)[n % 8]
        for r in range(8):
            value = beat >> (32 * r) & 0xFFFFFFFF
            assert value == (8 * p + r) << 8 | j
            seen.add(value)
    assert len(seen) == 8192
    assert beats[1] & 0xFFFFFFFF == 32 << 8
    assert beats[-1] >> 224 == 63 << 8 | 127


def run_all():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        print(f"{name} ...", flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"  FAIL {type(error).__name__}: {error}", flush=True)
        else:
            passed += 1
            print("  ok", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())
