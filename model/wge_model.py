# Rata-WGE reference model

from dataclasses import dataclass, field
from fractions import Fraction
from operator import mul

ROWS = 64
COLUMNS = 128
CHUNK_TOKENS = 16
BLOCK_TOKENS = 16
MAX_TOKENS = 4096
MAX_SEGMENTS = 64
PERIOD_BEATS = 192
TILE_BEATS = ROWS * COLUMNS // 8
DRAIN_PARTITIONS = (0, 4, 1, 5, 2, 6, 3, 7)
DEPTHS = (2, 4, 8)

ERROR_ZERO_LENGTH = 0x1
ERROR_START = 0x2
ERROR_OVERFLOW = 0x4
ERROR_COUNT = 0x8

# PADDING wraps at 32 bits
PADDING_MODULUS = 1 << 32

FP32_NAN = 0x7FC00000
FP32_POS_INF = 0x7F800000
FP32_NEG_INF = 0xFF800000
FP32_SIGN = 0x80000000

# Special operand and sum values
NAN = "nan"
POS_INF = "+inf"
NEG_INF = "-inf"

# Operands are held as integers in units of their smallest subnormal
X_SCALE = 9
DY_SCALE = 16
PRODUCT_SCALE = X_SCALE + DY_SCALE

# Any sum at or above 2**128 overflows FP32
OVERFLOW_UNITS = 1 << (128 + PRODUCT_SCALE)


# FP8 operands

def e4m3_value(code):
    """Exact value of an E4M3 code as a Fraction, or NAN."""
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7
    if exponent == 0xF and mantissa == 0x7:
        return NAN
    if exponent == 0:
        return sign * Fraction(mantissa, 8) * Fraction(2) ** (1 - 7)
    return sign * (1 + Fraction(mantissa, 8)) * Fraction(2) ** (exponent - 7)


def e5m2_value(code):
    """Exact value of an E5M2 code as a Fraction, or NAN, POS_INF, NEG_INF."""
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 2) & 0x1F
    mantissa = code & 0x3
    if exponent == 0x1F:
        if mantissa:
            return NAN
        return POS_INF if sign > 0 else NEG_INF
    if exponent == 0:
        return sign * Fraction(mantissa, 4) * Fraction(2) ** (1 - 15)
    return sign * (1 + Fraction(mantissa, 4)) * Fraction(2) ** (exponent - 15)


def _units(value, scale):
    if isinstance(value, str):
        return value
    scaled = value * (1 << scale)
    assert scaled.denominator == 1
    return int(scaled)


X_UNITS = tuple(_units(e4m3_value(code), X_SCALE) for code in range(256))
DY_UNITS = tuple(_units(e5m2_value(code), DY_SCALE) for code in range(256))


def e4m3_finite(code):
    return not isinstance(X_UNITS[code], str)


def e5m2_finite(code):
    return not isinstance(DY_UNITS[code], str)


# FP32 rounding and encoding

def _round_units(value):
    """Round an exact sum in units of 2**-25 to FP32, ties to even."""
    magnitude = -value if value < 0 else value
    excess = magnitude.bit_length() - 24
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude - (kept << excess)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        magnitude = kept << excess
        if magnitude >= OVERFLOW_UNITS:
            return NEG_INF if value < 0 else POS_INF
        return -magnitude if value < 0 else magnitude
    return value


def units_to_bits(value):
    """FP32 encoding of a rounded sum, NAN, POS_INF or NEG_INF."""
    if value == NAN:
        return FP32_NAN
    if value == POS_INF:
        return FP32_POS_INF
    if value == NEG_INF:
        return FP32_NEG_INF
    if value == 0:
        return 0
    sign = FP32_SIGN if value < 0 else 0
    magnitude = abs(value)
    length = magnitude.bit_length()
    if length > 24:
        significand = magnitude >> (length - 24)
        assert significand << (length - 24) == magnitude
    else:
        significand = magnitude << (24 - length)
    exponent = length - 1 - PRODUCT_SCALE + 127
    assert 1 <= exponent <= 254
    return sign | exponent << 23 | (significand & 0x7FFFFF)


def fp32_round(negative, magnitude, exponent):
    """FP32 bits of (-1)**negative * magnitude * 2**exponent, ties to even."""
    sign = FP32_SIGN if negative else 0
    if magnitude == 0:
        return sign
    top = magnitude.bit_length() - 1 + exponent
    quantum = max(top - 23, -149)
    shift = quantum - exponent
    if shift > 0:
        significand = magnitude >> shift
        rest = magnitude - (significand << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and significand & 1):
            significand += 1
    else:
        significand = magnitude << -shift

    # Renormalize a carry out of the top bit
    if significand >> 24:
        significand >>= 1
        quantum += 1

    if significand < (1 << 23):
        return sign | significand
    biased = quantum + 150
    if biased >= 255:
        return sign | FP32_POS_INF
    return sign | biased << 23 | (significand & 0x7FFFFF)


def fp32_split(bits):
    """(negative, magnitude, exponent) of a finite FP32 value, else NAN or an infinity."""
    negative = bool(bits & FP32_SIGN)
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        if fraction:
            return NAN
        return NEG_INF if negative else POS_INF
    if biased == 0:
        return negative, fraction, -149
    return negative, fraction | 1 << 23, biased - 150


def fp32_add(a, b):
    """IEEE 754 FP32 addition of two encodings, ties to even, NaN made 0x7FC00000."""
    left = fp32_split(a)
    right = fp32_split(b)
    if left == NAN or right == NAN:
        return FP32_NAN
    if isinstance(left, str) or isinstance(right, str):
        if isinstance(left, str) and isinstance(right, str) and left != right:
            return FP32_NAN
        infinity = left if isinstance(left, str) else right
        return FP32_POS_INF if infinity == POS_INF else FP32_NEG_INF

    # Add exactly at the finer exponent
    left_negative, left_magnitude, left_exponent = left
    right_negative, right_magnitude, right_exponent = right
    exponent = min(left_exponent, right_exponent)
    total = (left_magnitude << (left_exponent - exponent)) * (-1 if left_negative else 1)
    total += (right_magnitude << (right_exponent - exponent)) * (-1 if right_negative else 1)

    # Only -0 + -0 gives -0
    if total == 0:
        return FP32_SIGN if left_negative and right_negative else 0
    return fp32_round(total < 0, abs(total), exponent)


# Group sum and accumulation

def _product(x, dy):
    if x == NAN or dy == NAN:
        return NAN
    if isinstance(dy, str):
        if x == 0:
            return NAN
        if x > 0:
            return dy
        return NEG_INF if dy == POS_INF else POS_INF
    return x * dy


def _group_sum_units(products):
    special = [product for product in products if isinstance(product, str)]
    if not special:
        return _round_units(sum(products))
    if NAN in special or (POS_INF in special and NEG_INF in special):
        return NAN
    return special[0]


def _add_units(total, value):
    if type(total) is int and type(value) is int:
        return _round_units(total + value)
    if total == NAN or value == NAN:
        return NAN
    if isinstance(total, str) and isinstance(value, str):
        return total if total == value else NAN
    return total if isinstance(total, str) else value


def group_sum(x_codes, dy_codes):
    """FP32 bits of the group sum of E4M3 codes times E5M2 codes."""
    products = [_product(X_UNITS[x], DY_UNITS[dy]) for x, dy in zip(x_codes, dy_codes, strict=True)]
    return units_to_bits(_group_sum_units(products))


def _accumulate_units(x_values, dy_values, depth, plain):
    if plain:
        products = list(map(mul, x_values, dy_values))
    else:
        products = [_product(x, dy) for x, dy in zip(x_values, dy_values)]
    total = None
    for start in range(0, len(products), depth):
        group = products[start:start + depth]
        value = _round_units(sum(group)) if plain else _group_sum_units(group)
        total = value if total is None else _add_units(total, value)
    return total


def accumulate(x_codes, dy_codes, depth):
    """FP32 bits of one tile entry over dense tokens (a multiple of depth)."""
    if depth not in DEPTHS:
        raise ValueError(f"depth {depth} is not one of {DEPTHS}")
    if len(x_codes) != len(dy_codes) or not x_codes or len(x_codes) % depth:
        raise ValueError("operand lengths must match and be a multiple of the depth")
    x_values = [X_UNITS[code] for code in x_codes]
    dy_values = [DY_UNITS[code] for code in dy_codes]
    plain = not any(isinstance(value, str) for value in x_values + dy_values)
    return units_to_bits(_accumulate_units(x_values, dy_values, depth, plain))


def accumulate_tile(x_dense, dy_dense, depth):
    """Tile [row][column] of FP32 bits from dense X rows and dY columns of codes."""
    if depth not in DEPTHS:
        raise ValueError(f"depth {depth} is not one of {DEPTHS}")
    if len(x_dense) != ROWS or len(dy_dense) != COLUMNS:
        raise ValueError("operands must have 64 X rows and 128 dY columns")
    tokens = len(x_dense[0])
    if tokens == 0 or tokens % BLOCK_TOKENS:
        raise ValueError("dense operands must be whole blocks")
    if any(len(row) != tokens for row in list(x_dense) + list(dy_dense)):
        raise ValueError("every row and column must have the same token count")

    x_values = [[X_UNITS[code] for code in row] for row in x_dense]
    dy_values = [[DY_UNITS[code] for code in column] for column in dy_dense]
    x_plain = [not any(isinstance(value, str) for value in row) for row in x_values]
    dy_plain = [not any(isinstance(value, str) for value in column) for column in dy_values]

    tile = []
    for i in range(ROWS):
        tile.append([
            units_to_bits(_accumulate_units(x_values[i], dy_values[j], depth, x_plain[i] and dy_plain[j]))
            for j in range(COLUMNS)
        ])
    return tile


# Descriptors

@dataclass
class Segment:
    start: int
    length: int
    pad: bool


@dataclass
class PackTable:
    descriptors: int = 0
    segments: list = field(default_factory=list)
    tokens: int = 0
    errors: int = 0


def descriptor(start, length, pad=False, last=False):
    """Descriptor word; fields are masked to their widths."""
    return (start & 0xFFF) | (length & 0x1FFF) << 12 | int(pad) << 25 | int(last) << 26


def descriptor_fields(word):
    return word & 0xFFF, (word >> 12) & 0x1FFF, bool(word >> 25 & 1), bool(word >> 26 & 1)


def split_packs(words):
    """Apply the descriptor rules to a descriptor stream and cut it into packs."""
    packs = []
    table = PackTable()
    for word in words:
        start, length, pad, last = descriptor_fields(word)
        table.descriptors += 1
        ended = last

        if length == 0:
            table.errors |= ERROR_ZERO_LENGTH
        else:
            # The running count S reaches 4,096, which no 12-bit start field can equal
            if start != table.tokens:
                table.errors |= ERROR_START
            if table.tokens + length > MAX_TOKENS:
                table.errors |= ERROR_OVERFLOW
                length = MAX_TOKENS - table.tokens
            if length > 0:
                table.segments.append(Segment(table.tokens, length, pad))
                table.tokens += length
                if len(table.segments) == MAX_SEGMENTS and not last:
                    table.errors |= ERROR_COUNT
                    ended = True

        if ended:
            packs.append(table)
            table = PackTable()

    if table.descriptors:
        raise ValueError("descriptor stream ends inside a pack")
    return packs


def keep_mask(table):
    mask = []
    for segment in table.segments:
        mask.extend([not segment.pad] * segment.length)
    assert len(mask) == table.tokens
    return mask


def padding_tokens(table):
    """Padding tokens N - T of a pack, each token position counted once."""
    return sum(segment.length for segment in table.segments if segment.pad)


def padding_count(tables, start=0):
    """PADDING after a run of packs, counted on from start."""
    return (start + sum(padding_tokens(table) for table in tables)) % PADDING_MODULUS


def chunk_count(tokens):
    return -(-tokens // CHUNK_TOKENS)


def block_count(kept):
    """Blocks sent for a pack of T kept tokens, the all-zero block included."""
    return max(1, -(-kept // BLOCK_TOKENS))


# Ingress

def ingress_order(chunks):
    """(kind, feature, chunk) of each raw beat of a pack, kind 'x' or 'dy'."""
    if chunks == 0:
        return []
    order = [("x", feature, 0) for feature in range(ROWS)]
    for c in range(chunks - 1):
        order.extend(("dy", feature, c) for feature in range(8))
        for i in range(60):
            order.append(("x", i, c + 1))
            order.append(("dy", 8 + 2 * i, c))
            order.append(("dy", 9 + 2 * i, c))
        order.extend(("x", feature, c + 1) for feature in range(60, ROWS))
    order.extend(("dy", feature, chunks - 1) for feature in range(COLUMNS))
    return order


def ingress_beats(x_raw, dy_raw):
    """Raw beats of a pack from raw X rows and dY columns of codes (16K tokens each)."""
    tokens = len(x_raw[0])
    if tokens % CHUNK_TOKENS:
        raise ValueError("raw operands must be whole chunks")
    beats = []
    for kind, feature, c in ingress_order(tokens // CHUNK_TOKENS):
        codes = (x_raw if kind == "x" else dy_raw)[feature][CHUNK_TOKENS * c:CHUNK_TOKENS * (c + 1)]
        beats.append(sum(code << (8 * t) for t, code in enumerate(codes)))
    return beats


def raw_operands(beats, chunks):
    """Inverse of ingress_beats: raw X rows and dY columns of codes."""
    if len(beats) != PERIOD_BEATS * chunks:
        raise ValueError(f"a pack of {chunks} chunks has {PERIOD_BEATS * chunks} beats, not {len(beats)}")
    x_raw = [[0] * (CHUNK_TOKENS * chunks) for _ in range(ROWS)]
    dy_raw = [[0] * (CHUNK_TOKENS * chunks) for _ in range(COLUMNS)]
    for beat, (kind, feature, c) in zip(beats, ingress_order(chunks)):
        target = (x_raw if kind == "x" else dy_raw)[feature]
        for t in range(CHUNK_TOKENS):
            target[CHUNK_TOKENS * c + t] = beat >> (8 * t) & 0xFF
    return x_raw, dy_raw


# Compaction

def compact(x_raw, dy_raw, mask):
    """Dense X rows and dY columns, the last block padded with +0.0."""

    # Tokens at N and above in the last chunk have no mask entry and drop out here
    kept = [t for t, keep in enumerate(mask) if keep]
    fill = block_count(len(kept)) * BLOCK_TOKENS - len(kept)
    x_dense = [[row[t] for t in kept] + [0] * fill for row in x_raw]
    dy_dense = [[column[t] for t in kept] + [0] * fill for column in dy_raw]
    return x_dense, dy_dense


# Drain

def drain_order():
    """(column, partition) of each drain beat of a tile."""
    return [(j, p) for j in range(COLUMNS) for p in DRAIN_PARTITIONS]


def drain_beats(tile):
    beats = []
    for j, p in drain_order():
        word = 0
        for r in range(8):
            word |= tile[8 * p + r][j] << (32 * r)
        beats.append(word)
    return beats


# Packs and cases

@dataclass
class PackResult:
    table: PackTable
    beats: int
    kept: int
    blocks: int
    tile: list
    drain: list

    @property
    def padding(self):
        return self.table.tokens - self.kept


def run_pack(table, beats, depth):
    """Tile and drain beats of one pack from its table and raw beats."""
    chunks = chunk_count(table.tokens)
    mask = keep_mask(table)
    x_raw, dy_raw = raw_operands(beats, chunks)
    x_dense, dy_dense = compact(x_raw, dy_raw, mask)
    tile = accumulate_tile(x_dense, dy_dense, depth)
    kept = sum(mask)
    return PackResult(table, len(beats), kept, block_count(kept), tile, drain_beats(tile))


def run_case(words, beats, depth):
    """Pack results of a whole descriptor stream and ingress stream."""
    results = []
    position = 0
    for table in split_packs(words):
        count = PERIOD_BEATS * chunk_count(table.tokens)
        if position + count > len(beats):
            raise ValueError("ingress stream ends inside a pack")
        results.append(run_pack(table, beats[position:position + count], depth))
        position += count
    if position != len(beats):
        raise ValueError(f"{len(beats) - position} ingress beats follow the last pack")
    return results
