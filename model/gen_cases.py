#!/usr/bin/env python3
# Testbench case generator

import argparse
import random
import sys
import tempfile
import textwrap
from dataclasses import dataclass, field
import re
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wge_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# Lane depth as built, read from the RTL's configuration
DEPTH = int(re.search(r"`define\s+WGE_DEPTH\s+(\d+)", (ROOT / "rtl" / "wge_config.vh").read_text())[1])

# Planted faults for sign-off's faults check live beside the cases and are not generated
FAULTS = "faults"

FINITE_X = [code for code in range(256) if model.e4m3_finite(code)]
FINITE_DY = [code for code in range(256) if model.e5m2_finite(code)]
NONZERO_X = [code for code in FINITE_X if code & 0x7F]
NONZERO_DY = [code for code in FINITE_DY if code & 0x7F]

# Codes that must never reach a tile when placed in dropped tokens
JUNK_X = (0x7F, 0xFF)
JUNK_DY = (0x7C, 0xFC, 0x7D, 0xFF)

# FP8 codes used in constructed values
X_ZERO, X_NEG_ZERO, X_HALF, X_ONE, X_NEG_ONE, X_TWO = 0x00, 0x80, 0x30, 0x38, 0xB8, 0x40
X_256, X_NEG_256, X_NEG_HALF, X_MAX, X_NEG_MAX, X_TINY, X_NAN = 0x78, 0xF8, 0xB0, 0x7E, 0xFE, 0x01, 0x7F
DY_ZERO, DY_ONE, DY_ONE_HALF, DY_32768, DY_MAX, DY_TINY = 0x00, 0x3C, 0x3E, 0x78, 0x7B, 0x01
DY_POS_INF, DY_NEG_INF, DY_NAN = 0x7C, 0xFC, 0x7E

# Largest product 448 x 57344
LARGEST = 25690112


@dataclass
class Pack:
    words: list
    x_raw: list
    dy_raw: list


@dataclass
class Case:
    name: str
    summary: str
    packs: list
    checks: dict = field(default_factory=dict)


# Pack construction

def descriptor_words(segments):
    """Correct descriptors for (length, pad) segments, last set on the final one."""
    words = []
    start = 0
    for n, (length, pad) in enumerate(segments):
        words.append(model.descriptor(start, length, pad, n == len(segments) - 1))
        start += length
    return words


def keep_of(segments):
    mask = []
    for length, pad in segments:
        mask.extend([not pad] * length)
    return mask


def random_raw(rng, tokens, x_codes=FINITE_X, dy_codes=FINITE_DY):
    width = model.CHUNK_TOKENS * model.chunk_count(tokens)
    x_raw = [[rng.choice(x_codes) for _ in range(width)] for _ in range(model.ROWS)]
    dy_raw = [[rng.choice(dy_codes) for _ in range(width)] for _ in range(model.COLUMNS)]
    return x_raw, dy_raw


def random_pack(rng, segments):
    tokens = sum(length for length, _ in segments)
    return Pack(descriptor_words(segments), *random_raw(rng, tokens))


def scatter_pack(rng, segments, x_dense, dy_dense):
    """Pack whose kept tokens carry the dense operands and whose dropped tokens carry junk."""
    mask = keep_of(segments)
    tokens = len(mask)
    kept = [t for t, keep in enumerate(mask) if keep]
    assert len(kept) == len(x_dense[0])
    width = model.CHUNK_TOKENS * model.chunk_count(tokens)
    x_raw = [[rng.choice(JUNK_X) for _ in range(width)] for _ in range(model.ROWS)]
    dy_raw = [[rng.choice(JUNK_DY) for _ in range(width)] for _ in range(model.COLUMNS)]
    for source, target in ((x_dense, x_raw), (dy_dense, dy_raw)):
        for row, raw in zip(source, target):
            for value, t in zip(row, kept):
                raw[t] = value
    return Pack(descriptor_words(segments), x_raw, dy_raw)


def random_segments(rng, tokens, pad_share, longest):
    segments = []
    left = tokens
    while left:
        length = min(left, rng.randint(1, longest))
        segments.append((length, rng.random() < pad_share))
        left -= length
    return segments


def alternating_segments(rng, kept, share, kept_run):
    """Kept runs of kept_run[0] to kept_run[1] tokens, each followed by a short padding run, padding at share."""
    ratio = share / (1 - share)
    padding = round(kept * ratio)
    segments = []
    kept_sum = 0
    padding_sum = 0
    while kept_sum < kept:
        length = min(kept - kept_sum, rng.randint(*kept_run))
        segments.append((length, False))
        kept_sum += length

        # Follow the share with some jitter, leaving at least one token for the last run
        left = padding - padding_sum
        run = round(kept_sum * ratio) - padding_sum + rng.choice((-1, 0, 1))
        run = left if kept_sum == kept else min(max(1, run), left - 1)
        if run > 0:
            segments.append((run, True))
            padding_sum += run
    assert padding_sum == padding and len(segments) <= model.MAX_SEGMENTS
    return segments


def padded_segments(rng, tokens, low, high, longest):
    """Random segments whose padding share lies in [low, high] and that end in a short block."""
    while True:
        segments = random_segments(rng, tokens, (low + high) / 2, longest)
        padding = sum(length for length, pad in segments if pad)
        kept = tokens - padding
        if len(segments) <= model.MAX_SEGMENTS and low <= padding / tokens <= high and kept % 16:
            return segments


# Cases

def workload_case():
    rng = random.Random(101)
    return Case("workload", "One dense pack of 256 tokens (16 blocks) on random finite operands.",
                [random_pack(rng, [(256, False)])])


def padded_case():
    rng = random.Random(202)
    packs = []

    # Keep 15, 16 and 9 tokens of three chunks
    packs.append(random_pack(rng, [(15, False), (1, True), (25, False), (7, True)]))

    # Padding early in the pack
    packs.append(random_pack(rng, [(5, False), (3, True), (56, False)]))
    packs.append(random_pack(rng, [(1, True), (80, False)]))
    packs.append(random_pack(rng, [(2, False), (15, True), (83, False)]))

    # About 20% padding in random segments
    packs.append(random_pack(rng, padded_segments(rng, 512, 0.17, 0.23, 40)))
    return Case("padded", "A 48-token pack keeping 15, 16 and 9 tokens of its chunks, three packs with 3, 1 and 15 "
                "padding tokens early, and a 512-token pack with about 20% padding ending in a short block.", packs)


def padding_runs_case():
    rng = random.Random(1010)
    packs = []

    # 75% padding: kept runs of 4 to 8 tokens, within the 64 segments of a pack
    for kept in (128, 160, 160):
        packs.append(random_pack(rng, alternating_segments(rng, kept, 0.75, (4, 8))))

    # 12.5% padding: kept runs of 18 to 24 tokens, padding runs of about 3
    for kept in (124, 156, 156):
        packs.append(random_pack(rng, alternating_segments(rng, kept, 0.125, (18, 24))))
    return Case("padding_runs", "Two streams of three packs whose kept runs alternate with short padding runs: "
                "packs of 8, 10 and 10 blocks with 75% padding, then packs of 8, 10 and 10 blocks with 12.5% "
                "padding in runs of about 3 tokens, each ending in a short block.", packs)


def special_dense_first(rng):
    x = [[rng.choice(NONZERO_X) for _ in range(36)] for _ in range(model.ROWS)]
    dy = [[rng.choice(NONZERO_DY) for _ in range(36)] for _ in range(model.COLUMNS)]

    # Infinity times zero and infinities of one sign
    dy[0][0] = DY_POS_INF
    x[0][0], x[1][0], x[2][0], x[3][0] = X_ZERO, X_NEG_ZERO, X_ONE, X_NEG_ONE

    # Opposite infinities in one group
    dy[1][4], dy[1][5] = DY_POS_INF, DY_NEG_INF
    x[0][4], x[0][5] = X_ONE, X_ONE
    x[2][4], x[2][5] = X_ONE, X_NEG_ONE
    x[3][4], x[3][5] = X_NEG_ONE, X_ONE

    # Opposite infinities in blocks 0 and 1
    dy[2][8], dy[2][20] = DY_POS_INF, DY_NEG_INF
    x[0][8], x[0][20] = X_ONE, X_ONE
    x[2][8], x[2][20] = X_ONE, X_NEG_ONE
    x[3][8], x[3][20] = X_NEG_ONE, X_ONE

    # NaN operands and an infinity in the short block
    dy[3][13] = DY_NAN
    x[4][30] = X_NAN
    dy[4][33] = DY_NEG_INF
    x[2][33], x[3][33] = X_ONE, X_NEG_ONE

    # Negative zero row
    x[5] = [X_NEG_ZERO] * 36

    # Rows 8 to 15 are zero outside the constructed tokens
    for i in range(8, 16):
        x[i] = [X_ZERO] * 36

    # Ties in group 4 and in the add of group 5
    dy[8][16], dy[8][17], dy[8][18], dy[8][20] = DY_32768, DY_ONE, DY_ONE, DY_ONE
    x[8][16], x[8][17] = X_256, X_HALF
    x[9][16], x[9][17], x[9][18] = X_256, X_ONE, X_HALF
    x[10][16], x[10][20] = X_256, X_HALF
    x[11][16], x[11][17], x[11][20] = X_256, X_ONE, X_HALF
    x[12][16], x[12][17] = X_NEG_256, X_NEG_HALF

    # Largest values cancelling in a group and across groups
    x[13][24], x[13][25], x[13][28] = X_MAX, X_NEG_MAX, X_NEG_MAX
    dy[9][24], dy[9][25], dy[9][28] = DY_MAX, DY_MAX, DY_ZERO
    dy[12][24], dy[12][25], dy[12][28] = DY_MAX, DY_ZERO, DY_MAX

    # Smallest subnormals and the largest product
    x[14][24:28] = [X_TINY] * 4
    dy[11][24:28] = [DY_TINY] * 4
    x[15][24:28] = [X_MAX] * 4
    dy[13][24:28] = [DY_MAX] * 4
    return x, dy


def check_special_first(tile):
    nan, pos_inf, neg_inf = model.FP32_NAN, model.FP32_POS_INF, model.FP32_NEG_INF
    expected = {
        (0, 0): nan, (1, 0): nan, (2, 0): pos_inf, (3, 0): neg_inf,
        (0, 1): nan, (2, 1): pos_inf, (3, 1): neg_inf,
        (0, 2): nan, (2, 2): pos_inf, (3, 2): neg_inf,
        (2, 4): neg_inf, (3, 4): pos_inf,
        (8, 8): 0x4B000000, (9, 8): 0x4B000002, (10, 8): 0x4B000000, (11, 8): 0x4B000002,
        (12, 8): 0xCB000000,
        (13, 9): 0, (13, 12): 0, (14, 11): 0x34000000,
        (15, 13): model.fp32_round(False, 4 * LARGEST, 0),
    }
    for (i, j), value in expected.items():
        assert tile[i][j] == value, (i, j, hex(tile[i][j]))
    assert all(tile[4][j] == nan for j in range(model.COLUMNS))
    assert all(tile[i][3] == nan for i in range(model.ROWS))
    assert all(tile[5][j] == 0 for j in range(5, model.COLUMNS))
    assert all(finite(tile[i][j]) for i in range(model.ROWS) if i != 4 for j in range(5, model.COLUMNS))


def special_dense_second(rng):
    x = [[rng.choice(FINITE_X) for _ in range(77)] for _ in range(model.ROWS)]
    dy = [[rng.choice(FINITE_DY) for _ in range(77)] for _ in range(model.COLUMNS)]

    # Largest values over every token, of both signs
    x[20] = [X_MAX] * 77
    x[27] = [X_NEG_MAX] * 77
    dy[20] = [DY_MAX] * 77
    dy[27] = [DY_MAX] * 77

    # NaN in the short block, opposite infinities in blocks 0 and 4
    x[21][76] = X_NAN
    dy[21][3], dy[21][70] = DY_POS_INF, DY_NEG_INF
    dy[22][40] = DY_NEG_INF
    x[23][40] = X_ZERO
    dy[24][50] = 0x7D

    # Subnormal operands only
    x[25] = [rng.choice((0x01, 0x03, 0x07, 0x81, 0x85)) for _ in range(77)]
    dy[25] = [rng.choice((0x01, 0x02, 0x03, 0x81, 0x83)) for _ in range(77)]

    # Adds that tie below and above the largest product
    x[26] = [X_ZERO] * 77
    x[26][0], x[26][64], x[26][68], x[26][72] = X_MAX, X_ONE, X_ONE, X_TWO
    dy[26][0], dy[26][64], dy[26][68], dy[26][72] = DY_MAX, DY_ONE, DY_ONE, DY_ONE_HALF
    return x, dy


def check_special_second(tile):
    assert tile[26][26] == model.fp32_round(False, LARGEST + 4, 0), hex(tile[26][26])
    assert finite(tile[20][20]) and tile[27][27] == tile[20][20] ^ model.FP32_SIGN
    assert tile[23][22] == model.FP32_NAN
    assert all(tile[21][j] == model.FP32_NAN for j in range(model.COLUMNS))
    assert all(tile[i][24] == model.FP32_NAN for i in range(model.ROWS))
    column = [tile[i][22] for i in range(model.ROWS)]
    assert model.FP32_POS_INF in column and model.FP32_NEG_INF in column
    column = [tile[i][21] for i in range(model.ROWS)]
    assert model.FP32_NAN in column and (model.FP32_POS_INF in column or model.FP32_NEG_INF in column)
    assert all(finite(tile[i][j]) for i in range(model.ROWS) if i != 21
               for j in range(model.COLUMNS) if j not in (21, 22, 24))


def sparse_special_pack(rng):
    def x_code():
        roll = rng.randrange(160)
        return rng.choice(JUNK_X) if roll < 2 else X_ZERO if roll < 12 else rng.choice(FINITE_X)

    def dy_code():
        roll = rng.randrange(160)
        return rng.choice((0x7C, 0xFC, 0x7D, 0xFE)) if roll < 4 else DY_ZERO if roll < 14 else rng.choice(FINITE_DY)

    x_raw = [[x_code() for _ in range(16)] for _ in range(model.ROWS)]
    dy_raw = [[dy_code() for _ in range(16)] for _ in range(model.COLUMNS)]
    return Pack(descriptor_words([(16, False)]), x_raw, dy_raw)


def special_case():
    rng = random.Random(303)
    first = scatter_pack(rng, [(6, False), (4, True), (30, False)], *special_dense_first(rng))
    second = scatter_pack(rng, [(30, False), (6, True), (47, False), (17, True)], *special_dense_second(rng))
    third = sparse_special_pack(rng)
    return Case("special", "Three packs with NaN, infinities, signed zeros, subnormals and the largest values, "
                "placed so that NaN, infinite results and ties occur beside finite regions.", [first, second, third],
                {0: check_special_first, 1: check_special_second})


def short_packs_case():
    rng = random.Random(404)
    packs = []
    for _ in range(8):
        tokens = rng.choice((16, 32))
        split = rng.randrange(tokens)
        segments = [(split, False), (tokens - split, False)] if split else [(tokens, False)]
        packs.append(random_pack(rng, segments))
    return Case("short_packs", "Eight back-to-back packs of 16 or 32 tokens, no padding.", packs)


def empty_case():
    rng = random.Random(505)
    packs = [
        random_pack(rng, [(20, False), (4, True), (16, False)]),
        random_pack(rng, [(32, True)]),
        random_pack(rng, [(50, False)]),
    ]
    return Case("empty", "A pack with no kept token (32 padding tokens) between two normal packs.", packs)


def desc_errors_case():
    rng = random.Random(606)
    d = model.descriptor
    packs = []

    # Zero length inside a pack, its start not checked
    packs.append(Pack([d(0, 10), d(999, 0), d(10, 20, last=True)], *random_raw(rng, 30)))

    # Zero length alone, N = 0
    packs.append(Pack([d(0, 0, last=True)], [[] for _ in range(model.ROWS)], [[] for _ in range(model.COLUMNS)]))

    # Start mismatch on the first and the last segment
    packs.append(Pack([d(3, 12), d(12, 8, pad=True), d(50, 13, last=True)], *random_raw(rng, 33)))

    # Overflow, then a segment cut to nothing whose last bit ends the pack
    x_raw, dy_raw = random_raw(rng, 20)
    x_raw = [row[:20] + [0x7F] * 4076 for row in x_raw]
    dy_raw = [column[:20] + [0x7C] * 4076 for column in dy_raw]
    packs.append(Pack([d(0, 20), d(7, 4100, pad=True), d(0, 3, last=True)], x_raw, dy_raw))

    # Overflow by a 700-token segment, bit 9 of its length set, cut to 500
    x_raw, dy_raw = random_raw(rng, 16)
    x_raw = [row[:16] + [0x7F] * 4080 for row in x_raw]
    dy_raw = [column[:16] + [0x7C] * 4080 for column in dy_raw]
    packs.append(Pack([d(0, 16), d(16, 3580, pad=True), d(3596, 700, pad=True, last=True)], x_raw, dy_raw))

    # 64 segments without last, then the next pack
    lengths = [rng.randint(1, 4) for _ in range(64)]
    words = []
    start = 0
    for n, length in enumerate(lengths):
        words.append(d(start, length, pad=bool(n % 2)))
        start += length
    packs.append(Pack(words, *random_raw(rng, start)))

    # Bits 31 to 27 are ignored
    packs.append(Pack([d(0, 16) | 0xF8000000, d(16, 10, pad=True), d(26, 12, last=True)], *random_raw(rng, 38)))
    return Case("desc_errors", "Packs that set each ERROR bit: zero length inside a pack and alone (N = 0), "
                "start mismatch, overflow of 4,096 tokens with a segment cut to nothing, overflow by a 700-token "
                "segment with bit 9 of its length set, and 65 descriptors without last, the 65th with its ignored "
                "bits set.", packs)


def random_case():
    rng = random.Random(707)
    packs = []
    for _ in range(5):
        tokens = rng.randint(16, 300)
        segments = random_segments(rng, tokens, rng.uniform(0.0, 0.35), rng.choice((8, 24, 64)))
        packs.append(random_pack(rng, segments))
    return Case("random", "Five packs of 16 to 300 tokens with random padding segments.", packs)


def small_a_case():
    rng = random.Random(808)
    return Case("small_a", "One pack of 40 tokens with 5 padding tokens.",
                [random_pack(rng, [(12, False), (5, True), (23, False)])])


def small_b_case():
    rng = random.Random(909)
    return Case("small_b", "One pack of 70 tokens with 12 padding tokens.",
                [random_pack(rng, [(3, True), (30, False), (9, True), (28, False)])])


CASE_BUILDERS = (workload_case, padded_case, padding_runs_case, special_case, short_packs_case, empty_case,
                 desc_errors_case, random_case, small_a_case, small_b_case)
FINITE_CASES = {"workload", "padded", "padding_runs", "short_packs", "empty", "random", "small_a", "small_b"}


# Partition cases

@dataclass
class DensePack:
    kept: int
    x_dense: list
    dy_dense: list


def pad_dense(kept, x_dense, dy_dense):
    """Dense pack whose last block is filled with +0.0."""
    fill = model.block_count(kept) * model.BLOCK_TOKENS - kept
    return DensePack(kept, [row[:kept] + [X_ZERO] * fill for row in x_dense],
                     [column[:kept] + [DY_ZERO] * fill for column in dy_dense])


def random_dense(rng, kept):
    x_dense = [[rng.choice(FINITE_X) for _ in range(kept)] for _ in range(model.ROWS)]
    dy_dense = [[rng.choice(FINITE_DY) for _ in range(kept)] for _ in range(model.COLUMNS)]
    return pad_dense(kept, x_dense, dy_dense)


def sparse_special_dense(rng, kept):
    def x_code():
        roll = rng.randrange(400)
        return rng.choice(JUNK_X) if roll < 1 else X_ZERO if roll < 20 else rng.choice(FINITE_X)

    def dy_code():
        roll = rng.randrange(400)
        return rng.choice((0x7C, 0xFC, 0x7D, 0xFE)) if roll < 2 else DY_ZERO if roll < 20 else rng.choice(FINITE_DY)

    x_dense = [[x_code() for _ in range(kept)] for _ in range(model.ROWS)]
    dy_dense = [[dy_code() for _ in range(kept)] for _ in range(model.COLUMNS)]
    return pad_dense(kept, x_dense, dy_dense)


def check_mixed_values(tile):
    values = {value for row in tile for value in row}
    assert model.FP32_NAN in values and model.FP32_POS_INF in values and model.FP32_NEG_INF in values
    assert sum(finite(value) for value in values) > 1000


def part_mixed_case():
    rng = random.Random(1111)
    packs = [random_dense(rng, kept) for kept in (32, 16, 40, 0, 5)]
    return Case("part_mixed", "Five packs of 32, 16, 40, 0 and 5 kept tokens on random finite operands: two whole "
                "packs, a three-block pack ending in a short block, a pack with no kept token and a one-block pack "
                "of 5 tokens.", packs)


def part_special_case():
    rng = random.Random(1212)
    first = pad_dense(36, *special_dense_first(rng))
    second = sparse_special_dense(rng, 20)
    return Case("part_special", "A pack of 36 dense tokens built like the first pack of ``special`` (NaN, infinities, "
                "signed zeros, subnormals, ties and the largest values, with a short third block), then a pack of 20 "
                "tokens with NaN and infinite operands and zeros scattered at random.", [first, second],
                {0: check_special_first, 1: check_mixed_values})


def cancelling_dense(rng, kept):
    """Dense pack whose group sums cancel in pairs, leaving a small remainder that the next large group sum meets."""
    def large_x():
        return rng.choice([code for code in NONZERO_X if 0x20 <= code & 0x7F < 0x60])

    def large_dy():
        return rng.choice([code for code in NONZERO_DY if 0x20 <= code & 0x7F < 0x58])

    def small_x():
        return rng.randrange(0x01, 0x20) | rng.choice((0x00, 0x80))

    def small_dy():
        return rng.randrange(0x01, 0x30) | rng.choice((0x00, 0x80))

    x_dense = [[X_ZERO] * kept for _ in range(model.ROWS)]
    dy_dense = [[DY_ZERO] * kept for _ in range(model.COLUMNS)]
    for first in range(0, kept - 2 * DEPTH + 1, 2 * DEPTH):
        # Group g holds a large product and small ones; group g+1 takes the large product back
        for i in range(model.ROWS):
            x_dense[i][first] = x_dense[i][first + DEPTH] = large_x()
            for t in range(1, DEPTH):
                x_dense[i][first + t] = small_x()
                x_dense[i][first + DEPTH + t] = small_x()
        for j in range(model.COLUMNS):
            code = large_dy()
            dy_dense[j][first] = code
            dy_dense[j][first + DEPTH] = code ^ 0x80
            for t in range(1, DEPTH):
                dy_dense[j][first + t] = small_dy()
                dy_dense[j][first + DEPTH + t] = small_dy()
    return pad_dense(kept, x_dense, dy_dense)


def far_dense(rng, kept):
    """Dense pack that adds products of one or two significant bits 21 to 28 binades below a large product."""
    def e4m3(exponent, mantissa):
        return (exponent + 7) << 3 | mantissa

    def e5m2(exponent, mantissa):
        return (exponent + 15) << 2 | mantissa if exponent >= -14 else mantissa | 2 >> (-15 - exponent)

    x_dense = [[X_ZERO] * kept for _ in range(model.ROWS)]
    dy_dense = [[DY_ZERO] * kept for _ in range(model.COLUMNS)]
    for first in range(0, kept - 4 * DEPTH + 1, 4 * DEPTH):
        # Groups: a large product, a small one, the large product taken back, another small one
        for i in range(model.ROWS):
            exponent = rng.randrange(4)
            mantissa = rng.choice((0, 0, 0, rng.randrange(8)))
            x_dense[i][first] = x_dense[i][first + 2 * DEPTH] = e4m3(exponent, mantissa)
            x_dense[i][first + DEPTH] = e4m3(-6, rng.choice((0, 2, 4, 4, 6))) | rng.choice((0x00, 0x80))
            x_dense[i][first + 3 * DEPTH] = e4m3(-6, rng.randrange(8)) | rng.choice((0x00, 0x80))
        for j in range(model.COLUMNS):
            exponent = rng.randrange(4, 10)
            code = e5m2(exponent, rng.choice((0, 0, rng.randrange(4)))) | rng.choice((0x00, 0x80))
            dy_dense[j][first] = code
            dy_dense[j][first + 2 * DEPTH] = code ^ 0x80
            dy_dense[j][first + DEPTH] = e5m2(exponent - rng.randrange(15, 20), 0) | rng.choice((0x00, 0x80))
            dy_dense[j][first + 3 * DEPTH] = e5m2(exponent - rng.randrange(15, 20), 0) | rng.choice((0x00, 0x80))
    return pad_dense(kept, x_dense, dy_dense)


def part_cancel_case():
    rng = random.Random(1313)
    packs = [cancelling_dense(rng, kept) for kept in (32, 32)] + [far_dense(rng, kept) for kept in (32, 32)]
    return Case("part_cancel", "Two packs of 32 dense tokens whose group sums cancel in pairs (a large product and "
                "small ones, then the large product with its sign flipped and other small ones), so each entry "
                "falls to a remainder many binades below the large products, which the next pair then meets. Then "
                "two packs of 32 tokens that add a product of one or two significant bits 21 to 28 binades below "
                "a large product, mostly a power of two, in both signs, and take the large product back.", packs)


PART_BUILDERS = (part_mixed_case, part_special_case, part_cancel_case)


# Output

def finite(bits):
    return bits >> 23 & 0xFF != 0xFF


def operands_finite(pack):
    return (all(model.e4m3_finite(code) for row in pack.x_raw for code in row)
            and all(model.e5m2_finite(code) for column in pack.dy_raw for code in column))


def write_lines(path, width, values):
    path.write_text("".join(f"{value:0{width}x}\n" for value in values))


def build(case, folder):
    words = [word for pack in case.packs for word in pack.words]
    beats = []
    for pack in case.packs:
        beats.extend(model.ingress_beats(pack.x_raw, pack.dy_raw) if pack.x_raw[0] else [])

    # Run the model on exactly what the files carry
    results = model.run_case(words, beats, DEPTH)
    assert len(results) == len(case.packs), f"{case.name}: descriptors cut {len(results)} packs"
    for pack, result in zip(case.packs, results):
        assert result.table.descriptors == len(pack.words)
        assert result.padding == model.padding_tokens(result.table)

    for index, check in case.checks.items():
        check(results[index].tile)

    all_finite = all(operands_finite(pack) for pack in case.packs)
    assert all_finite == (case.name in FINITE_CASES), case.name
    if all_finite:
        assert all(finite(value) for result in results for row in result.tile for value in row)

    errors = 0
    for result in results:
        errors |= result.table.errors
    blocks = sum(result.blocks for result in results)
    info = [len(words), len(beats), len(results), model.TILE_BEATS * len(results), blocks, errors, int(all_finite), 0]
    for result in results:
        info += [result.table.descriptors, result.beats, result.blocks, result.table.errors]

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "desc.hex", 8, words)
    write_lines(folder / "ing.hex", 32, beats)
    write_lines(folder / "drn.hex", 64, [beat for result in results for beat in result.drain])
    write_lines(folder / "info.hex", 8, info)
    write_lines(folder / "padding.hex", 8, [result.padding for result in results])
    return {
        "packs": len(results), "descriptors": len(words), "beats": len(beats), "blocks": blocks,
        "drain": model.TILE_BEATS * len(results), "errors": errors, "finite": all_finite,
        "pack_blocks": [result.blocks for result in results],
        "padding": model.padding_count(result.table for result in results),
    }


def build_part(case, folder):
    x_lines = []
    dy_lines = []
    drain = []
    tiles = []
    for pack in case.packs:
        blocks = model.block_count(pack.kept)
        assert len(pack.x_dense[0]) == len(pack.dy_dense[0]) == blocks * model.BLOCK_TOKENS
        for b in range(blocks):
            tokens = slice(model.BLOCK_TOKENS * b, model.BLOCK_TOKENS * (b + 1))
            x_lines += [sum(code << (8 * t) for t, code in enumerate(row[tokens])) for row in pack.x_dense]
            dy_lines += [sum(code << (8 * t) for t, code in enumerate(column[tokens])) for column in pack.dy_dense]

        # Drain lines by partition, then column, row r in bits 32r+31 to 32r
        tile = model.accumulate_tile(pack.x_dense, pack.dy_dense, DEPTH)
        tiles.append(tile)
        for p in range(8):
            for j in range(model.COLUMNS):
                drain.append(sum(tile[8 * p + r][j] << (32 * r) for r in range(8)))

    for index, check in case.checks.items():
        check(tiles[index])

    all_finite = all(finite(value) for tile in tiles for row in tile for value in row)
    blocks = [model.block_count(pack.kept) for pack in case.packs]
    info = [len(case.packs), sum(blocks), len(x_lines), len(dy_lines), len(drain), DEPTH, int(all_finite), 0]
    for pack, count in zip(case.packs, blocks):
        info += [count, pack.kept]

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "x.hex", 32, x_lines)
    write_lines(folder / "dy.hex", 32, dy_lines)
    write_lines(folder / "drn.hex", 64, drain)
    write_lines(folder / "info.hex", 8, info)
    return {"packs": len(case.packs), "blocks": sum(blocks), "pack_blocks": blocks, "x": len(x_lines),
            "dy": len(dy_lines), "drain": len(drain), "finite": all_finite}


def rst_table(header, lines):
    table = [header] + lines
    widths = [max(len(line[n]) for line in table) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule]
    for n, line in enumerate(table):
        text.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
        if n == 0:
            text.append(rule)
    text.append(rule)
    return text


def summaries(rows):
    lines = []
    for name, _, summary in rows:
        lines.append(f"``{name}``")
        lines.extend(textwrap.wrap(summary, 96, initial_indent="   ", subsequent_indent="   "))
        lines.append("")
    return lines


def readme(rows, part_rows):
    lines = [
        "Test cases",
        "==========",
        "",
        "These folders are generated by ``python3 model/gen_cases.py`` from fixed seeds and must not be",
        "edited by hand. ``python3 model/gen_cases.py --check`` fails when a file here differs from what",
        f"the script writes. Every case is computed at d = {DEPTH}, the depth set in ``rtl/wge_config.vh``.",
        "",
        f"``{FAULTS}/`` is the exception: it holds the faults that sign-off's faults check plants in a copy",
        "of the project (``[[fault]]`` in ``signoff/*.toml``), written by hand, and the script neither",
        "writes nor compares it.",
        "",
        "Top cases",
        "---------",
        "",
        "Each folder holds the descriptors (``desc.hex``), the raw ingress beats (``ing.hex``), the",
        "expected drain beats (``drn.hex``), the counts and flags that the testbench checks",
        "(``info.hex``) and the padding tokens N - T of each pack, which ``PADDING`` adds up",
        "(``padding.hex``).",
        "",
    ]
    header = ("case", "packs", "ingress beats", "blocks", "drain beats", "ERROR", "padding")
    lines += rst_table(header, [(name, str(row["packs"]), str(row["beats"]), str(row["blocks"]), str(row["drain"]),
                                 f"0x{row['errors']:X}", str(row["padding"])) for name, row, _ in rows])
    lines.append("")
    lines.append("The cases carry the following traffic.")
    lines.append("")
    lines += summaries(rows)
    lines += [
        "Partition cases",
        "---------------",
        "",
        "The ``part_`` folders feed the partition testbench, ``tb/wge_part_tb.sv``, which sends dense",
        "beats straight to one partition. ``x.hex`` holds 64 X beats for each block (features 0 to 63)",
        "and ``dy.hex`` 128 dY beats for each block (features 0 to 127), blocks in pack order, token t",
        "in bits 8t+7 to 8t, short blocks filled with +0.0. ``drn.hex`` holds 1,024 lines for each pack,",
        "the 128 columns of partition 0 followed by those of partitions 1 to 7, with row r of the",
        "partition in bits 32r+31 to 32r, so that a run can test any partition index. ``info.hex`` holds",
        "the numbers of packs, blocks and lines, the depth and a flag that is 1 when every expected",
        "value is finite, followed by the blocks and kept tokens of each pack.",
        "",
    ]
    header = ("case", "packs", "blocks", "X beats", "dY beats", "drain lines")
    lines += rst_table(header, [(name, str(row["packs"]), " ".join(str(count) for count in row["pack_blocks"]),
                                 str(row["x"]), str(row["dy"]), str(row["drain"])) for name, row, _ in part_rows])
    lines.append("")
    lines += summaries(part_rows)
    return "\n".join(lines[:-1]) + "\n"


def generate(target):
    rows = []
    for builder in CASE_BUILDERS:
        case = builder()
        print(f"{case.name}: computing {len(case.packs)} packs", flush=True)
        row = build(case, target / case.name)
        print(f"{case.name}: {row['descriptors']} descriptors, {row['beats']} ingress beats, "
              f"{row['blocks']} blocks {row['pack_blocks']}, {row['drain']} drain beats, "
              f"ERROR 0x{row['errors']:X}, padding {row['padding']}, finite {int(row['finite'])}", flush=True)
        rows.append((case.name, row, case.summary))

    part_rows = []
    for builder in PART_BUILDERS:
        case = builder()
        print(f"{case.name}: computing {len(case.packs)} packs for all 8 partitions", flush=True)
        row = build_part(case, target / case.name)
        print(f"{case.name}: {row['blocks']} blocks {row['pack_blocks']}, {row['x']} X beats, {row['dy']} dY beats, "
              f"{row['drain']} drain lines, finite {int(row['finite'])}", flush=True)
        part_rows.append((case.name, row, case.summary))
    (target / "README.rst").write_text(readme(rows, part_rows))


def compare(fresh, committed):
    names = {path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file()}
    present = {path.relative_to(committed) for path in committed.rglob("*")
               if path.is_file() and path.relative_to(committed).parts[0] != FAULTS} if committed.is_dir() else set()
    problems = []
    for name in sorted(names | present):
        if name not in present:
            problems.append(f"missing {name}")
        elif name not in names:
            problems.append(f"not generated {name}")
        elif (fresh / name).read_bytes() != (committed / name).read_bytes():
            problems.append(f"differs {name}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(CASES)
        print(f"wrote {CASES}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        generate(fresh)
        problems = compare(fresh, CASES)
    for problem in problems:
        print(problem)
    if problems:
        print(f"FAIL: {len(problems)} files in {CASES} differ from the generator")
        return 1
    print(f"PASS: {CASES} matches the generator")
    return 0


if __name__ == "__main__":
    sys.exit(main())
