"""Huaraz-SFU reference model"""

import numpy as np

# function codes
DIV = 0
SQRT = 1
RECIP = 2
RSQRT = 3
EXP2 = 4
LOG2 = 5
FUNCTION_NAMES = ("div", "sqrt", "recip", "rsqrt", "exp2", "log2", "reserved6", "reserved7")
PASSES = (4, 4, 2, 2, 2, 2, 2, 2)

# coefficient tables
TABLE_RECIP = 0
TABLE_RSQRT = 1
TABLE_EXP2 = 2
TABLE_LOG2 = 3
TABLE_WORDS = 256

# flags, packed {invalid, divide_by_zero, overflow, underflow, inexact}
INVALID = 16
DIVIDE_BY_ZERO = 8
OVERFLOW = 4
UNDERFLOW = 2
INEXACT = 1

CANONICAL_NAN = 0x7FC00000

# table word {c0[28:0], c1[21:0], c2[12:0]}, c0 = 1 + C0 * 2^-29
C0_BITS = 29
C1_BITS = 22
C2_BITS = 13

# Scale of c1 and c2 per table: c1 = C1 * 2^-Q1, c2 = C2 * 2^-Q2, with t = D * 2^-17.
Q1 = (27, 27, 27, 28)
Q2 = (24, 23, 26, 26)
C1_NEGATIVE = (True, True, False, True)

# The seed sum is formed modulo 2^61 and the seed is its bits 60 to 29.
SEED_SUM_BITS = 61

# ln 2 rounded to 32 fraction bits
LN2_FIXED = 0xB17217F8

MASK64 = (1 << 64) - 1
U64 = np.uint64


def _u64(value):
    return np.asarray(value, dtype=np.uint64)


def _signed_field(value, low, width):
    """Bits low + width - 1 to low of value, sign-extended to 64 bits, as a ring operand port takes them."""
    field = (value >> U64(low)) & U64((1 << width) - 1)
    sign = (field >> U64(width - 1)) & U64(1)
    return field | (U64(0) - sign) << U64(width)


def _unsigned_field(value, low, width):
    return (value >> U64(low)) & U64((1 << width) - 1)


def _ring_pass(a, b, c, negate):
    """One pass of the multiply-add ring: c + a*b or c - a*b, modulo 2^64 (a and b two's complement)."""
    product = a * b
    return np.where(negate, c - product, c + product)


def _unpack(x):
    sign = (x >> U64(31)) & U64(1)
    exponent = (x >> U64(23)) & U64(0xFF)
    fraction = x & U64(0x7FFFFF)
    zero = exponent == 0
    infinite = (exponent == 255) & (fraction == 0)
    nan = (exponent == 255) & (fraction != 0)
    signaling = nan & ((fraction >> U64(22)) == 0)
    significand = np.where(zero, U64(0), fraction | U64(1 << 23))
    return sign, exponent, fraction, significand, zero, infinite, nan, signaling


def _exp2_fixed(x):
    """floor(x * 2^32) of a flushed argument, as a 40-bit two's complement word, and whether bits below 2^-32 exist."""
    sign, exponent, _, significand, _, _, _, _ = _unpack(x)
    shift = 133 - exponent.astype(np.int64)
    shift = np.clip(shift, 0, 63).astype(np.uint64)
    widened = significand << U64(15)
    magnitude = (widened >> shift) & U64((1 << 39) - 1)
    lost = widened & ((U64(1) << shift) - U64(1))
    sticky = lost != 0
    complement = (~magnitude + np.where(sticky, U64(0), U64(1))) & U64((1 << 40) - 1)
    fixed = np.where(sign == 1, complement, magnitude)
    return fixed, sticky


def _segment_bits(func, a, b):
    if func == DIV:
        return (b >> U64(17)) & U64(63)
    if func in (SQRT, RSQRT):
        return (a >> U64(18)) & U64(63)
    if func == EXP2:
        return _exp2_segment(a)
    return (a >> U64(17)) & U64(63)


def _exp2_segment(a):
    """Top six bits of the fractional part of a, for every input (inf and NaN give 0)."""
    fixed, _ = _exp2_fixed(a)
    exponent = (a >> U64(23)) & U64(0xFF)
    sign = (a >> U64(31)) & U64(1)
    fraction = a & U64(0x7FFFFF)
    significand = np.where(exponent == 0, U64(0), fraction | U64(1 << 23))

    # Beyond 2^7 the fixed-point word no longer holds the integer part, but its fraction is still exact up to
    # 2^23, and from 2^24 on the argument is an integer.
    big = (exponent >= 134) & (exponent < 150)
    left = np.clip(exponent.astype(np.int64) - 118, 0, 63).astype(np.uint64)
    big_fraction = (significand << left) & U64(0xFFFFFFFF)
    big_fraction = np.where(sign == 1, (U64(0) - big_fraction) & U64(0xFFFFFFFF), big_fraction)
    fraction32 = np.where(big, big_fraction, fixed & U64(0xFFFFFFFF))
    fraction32 = np.where(exponent >= 150, U64(0), fraction32)
    return (fraction32 >> U64(26)) & U64(63)


def _table_number(func):
    if func in (DIV, RECIP):
        return TABLE_RECIP
    if func in (SQRT, RSQRT):
        return TABLE_RSQRT
    if func == EXP2:
        return TABLE_EXP2
    if func == LOG2:
        return TABLE_LOG2
    return TABLE_RECIP


def _addresses(func, a, b):
    return U64(_table_number(func) << 6) | _segment_bits(func, a, b)


def _linear_part(table_number, d, word):
    """c0 + c1*t with the rounding constant, exact in 2^-60 units."""
    c0 = (word >> U64(35)) & U64((1 << C0_BITS) - 1)
    c1 = (word >> U64(13)) & U64((1 << C1_BITS) - 1)
    total = ((c0 + U64(1 << C0_BITS)) << U64(31)) + U64(1 << 28)
    linear = (c1 * d) << U64(43 - Q1[table_number])
    if C1_NEGATIVE[table_number]:
        return total - linear
    return total + linear


def seed(table_number, d, word):
    """Seed polynomial c0 + c1*t + c2*t^2 evaluated exactly and rounded to 32 bits (2^-31 units).

    The sum wraps at 2^61 and the seed keeps 32 bits. A word far from the generated one then gives a wrong seed,
    and the same one as the tile.
    """
    c2 = word & U64((1 << C2_BITS) - 1)
    total = _linear_part(table_number, d, word) + ((c2 * (d * d)) << U64(26 - Q2[table_number]))
    return _unsigned_field(total, 29, SEED_SUM_BITS - 29)


def seed_root(d, word):
    """16-bit rsqrt seed y' = 2/sqrt(m') in 2^-15 units, from c0 and c1 with c1 cut to 14 bits and d to 13.

    rsqrt and square root need only this short seed, which is ready a stage before the full one, so the seed
    unit squares it in time. The rsqrt table is linear (c2 = 0) and its c1 is negative.
    """
    c0 = (word >> U64(35)) & U64((1 << C0_BITS) - 1)
    c1 = (word >> U64(13)) & U64((1 << C1_BITS) - 1)
    return ((((c0 + U64(1 << C0_BITS)) << U64(3)) + U64(1) - (c1 >> U64(8)) * (d >> U64(4))) >> U64(17)) & U64(0xFFFF)


def _round_and_pack(value, base_exponent, sign):
    """Round a positive fixed-point word whose leading one is in bits 63 to 54 to nearest even."""
    lead = np.full(value.shape, 54, dtype=np.int64)
    for bit in range(55, 64):
        lead = np.where(((value >> U64(bit)) & U64(1)) == 1, bit, lead)
    normalized = value << (63 - lead).astype(np.uint64)
    significand = normalized >> U64(40)
    guard = (normalized >> U64(39)) & U64(1)
    sticky = (normalized & U64((1 << 39) - 1)) != 0
    increment = (guard == 1) & (sticky | ((significand & U64(1)) == 1))
    significand = significand + increment.astype(np.uint64)
    carry = (significand >> U64(24)) & U64(1)
    significand = np.where(carry == 1, significand >> U64(1), significand)
    exponent = base_exponent + lead + carry.astype(np.int64)
    return _pack(sign, exponent, significand)


def _pack(sign, exponent, significand):
    """Pack with flush to zero and overflow to infinity; returns (bits, overflow, underflow)."""
    biased = exponent + 127
    overflow = biased >= 255
    underflow = biased <= 0
    field = np.clip(biased, 0, 255).astype(np.uint64)
    bits = (sign << U64(31)) | (field << U64(23)) | (significand & U64(0x7FFFFF))
    bits = np.where(overflow, (sign << U64(31)) | U64(0x7F800000), bits)
    bits = np.where(underflow, sign << U64(31), bits)
    return bits, overflow, underflow


def _flags_of(overflow, underflow, exact):
    flags = np.where(overflow, U64(OVERFLOW | INEXACT), U64(0))
    flags = flags | np.where(underflow, U64(UNDERFLOW | INEXACT), U64(0))
    return flags | np.where(exact, U64(0), U64(INEXACT))


def _newton_reciprocal(y, significand):
    """Passes 1 and 2 of reciprocal and divide: y1 = y + y*(1 - m*y), in 2^-63 units.

    The second pass takes e from bits 41 to 16, a 26-bit two's complement multiplier.
    """
    error = _ring_pass(y, significand, U64(1 << 55), True)
    return _ring_pass(y >> U64(8), _signed_field(error, 16, 26), y << U64(31), False)


def _newton_rsqrt(truncated, significand):
    """Passes 1 and 2 of rsqrt and sqrt: y1 = y + (y/2)*(1 - m'*y^2), in 2^-60 units, from the 16-bit seed.

    The second pass takes e from bits 44 to 12, a 33-bit two's complement multiplicand.
    """
    square = truncated * truncated
    error = _ring_pass(square, significand, U64(1 << 55), True)
    return _ring_pass(_signed_field(error, 12, 33), truncated, truncated << U64(44), False)


def _remainder_round(truncated, remainder, exact_low, exact_high):
    """Round by the sign of the remainder at the midpoint; exact when it equals one of two values."""
    low = remainder & U64((1 << 29) - 1)
    exact = (low == (exact_low & U64((1 << 29) - 1))) | (low == (exact_high & U64((1 << 29) - 1)))
    increment = (remainder >> U64(63)) == 0
    return truncated + increment.astype(np.uint64), exact


def _divide(a, b, table):
    sign_a, exponent_a, _, significand_a, _, _, _, _ = _unpack(a)
    sign_b, exponent_b, fraction_b, significand_b, _, _, _, _ = _unpack(b)
    smaller = significand_a < significand_b
    dividend = significand_a << smaller.astype(np.uint64)
    y = seed(TABLE_RECIP, fraction_b & U64(0x1FFFF), table[_addresses(DIV, a, b)])
    y1 = _newton_reciprocal(y, significand_b)
    quotient = _ring_pass(y1 >> U64(32), dividend, U64(0), False)

    # keep bits 54 to 31 of the quotient, as the slot does for the fourth pass and the rounding
    truncated = _unsigned_field(quotient, 31, 24)
    middle = (truncated << U64(1)) | U64(1)
    remainder = _ring_pass(significand_b, middle, dividend << U64(24), True)
    significand, exact = _remainder_round(truncated, remainder, U64(0) - significand_b, significand_b)
    exponent = exponent_a.astype(np.int64) - exponent_b.astype(np.int64) - smaller.astype(np.int64)
    bits, overflow, underflow = _pack(sign_a ^ sign_b, exponent, significand)
    return bits, _flags_of(overflow, underflow, exact)


def _sqrt_operand(exponent, significand):
    """m' = m, or 2m when the unbiased exponent is odd, and the halved even exponent."""
    odd = (exponent & U64(1)) == 0
    operand = significand << odd.astype(np.uint64)
    half_exponent = (exponent.astype(np.int64) - 127 - odd.astype(np.int64)) >> 1
    return operand, half_exponent


def _sqrt(a, table):
    _, exponent, fraction, significand, _, _, _, _ = _unpack(a)
    operand, half_exponent = _sqrt_operand(exponent, significand)
    d = (fraction >> U64(1)) & U64(0x1FFFF)
    word = table[_addresses(SQRT, a, a)]
    y1 = _newton_rsqrt(seed_root(d, word), operand)
    root = _ring_pass(_unsigned_field(y1, 29, 32), operand, U64(0), False)

    # keep bits 54 to 31 of the root, as the slot does for the fourth pass and the rounding
    truncated = _unsigned_field(root, 31, 24)
    middle = (truncated << U64(1)) | U64(1)
    remainder = _ring_pass(middle, middle, operand << U64(25), True)
    exact_low = U64(0) - ((truncated << U64(2)) | U64(1))
    exact_high = (truncated << U64(2)) + U64(3)
    significand, exact = _remainder_round(truncated, remainder, exact_low, exact_high)
    bits, overflow, underflow = _pack(U64(0), half_exponent, significand)
    return bits, _flags_of(overflow, underflow, exact)


def _reciprocal(a, table):
    sign, exponent, fraction, significand, _, _, _, _ = _unpack(a)
    y = seed(TABLE_RECIP, fraction & U64(0x1FFFF), table[_addresses(RECIP, a, a)])
    y1 = _newton_reciprocal(y, significand)
    base = 127 - exponent.astype(np.int64) - 63
    bits, overflow, underflow = _round_and_pack(y1, base, sign)
    return bits, _flags_of(overflow, underflow, fraction == 0)


def _rsqrt(a, table):
    _, exponent, fraction, significand, _, _, _, _ = _unpack(a)
    operand, half_exponent = _sqrt_operand(exponent, significand)
    d = (fraction >> U64(1)) & U64(0x1FFFF)
    word = table[_addresses(RSQRT, a, a)]
    y1 = _newton_rsqrt(seed_root(d, word), operand)
    bits, overflow, underflow = _round_and_pack(y1, -half_exponent - 60, U64(0))
    exact = (fraction == 0) & ((exponent & U64(1)) == 1)
    return bits, _flags_of(overflow, underflow, exact)


def _exp2(a, table):
    exponent = (a >> U64(23)) & U64(0xFF)
    fixed, sticky = _exp2_fixed(a)
    integer = (fixed >> U64(32)).astype(np.int64)
    integer = np.where(integer >= 128, integer - 256, integer)
    fraction = fixed & U64(0xFFFFFFFF)
    y = seed(TABLE_EXP2, (fraction >> U64(9)) & U64(0x1FFFF), table[_addresses(EXP2, a, a)])
    product = _ring_pass(U64(LN2_FIXED), fraction & U64(0x1FF), U64(0), False)
    y1 = _ring_pass(y >> U64(8), product >> U64(25), y << U64(31), False)
    bits, overflow, underflow = _round_and_pack(y1, integer - 62, U64(0))
    exact = (fraction == 0) & ~sticky & ((exponent == 0) | (exponent >= 127))
    return bits, _flags_of(overflow, underflow, exact)


def _leading_zeros24(value):
    count = np.full(value.shape, 24, dtype=np.int64)
    for bit in range(24):
        count = np.where(((value >> U64(bit)) & U64(1)) == 1, 23 - bit, count)
    return count


def _log2(a, table):
    _, exponent, fraction, significand, _, _, _, _ = _unpack(a)
    upper = (fraction >> U64(22)) == 1
    integer = exponent.astype(np.int64) - 127 + upper.astype(np.int64)
    distance = np.where(upper, U64(1 << 24) - significand, fraction << U64(1))
    g = seed(TABLE_LOG2, fraction & U64(0x1FFFF), table[_addresses(LOG2, a, a)])

    # Near 1 the distance is normalized first, so the result keeps its relative precision.
    shift = _leading_zeros24(distance)
    normalized = (distance << np.minimum(shift, 23).astype(np.uint64)) & U64((1 << 24) - 1)
    near = _ring_pass(g, normalized, U64(0), False)

    # Elsewhere the sum is formed as |n| + p or |n| - p, so it stays positive.
    negative = integer < 0
    whole = np.abs(integer).astype(np.uint64) << U64(56)
    far = _ring_pass(g, distance << U64(1), whole, upper ^ negative)

    zero_integer = integer == 0
    value = np.where(zero_integer, near, far)
    base = np.where(zero_integer, -55 - shift, -56)
    sign = np.where(zero_integer, upper, negative).astype(np.uint64)
    bits, overflow, underflow = _round_and_pack(value, base, sign)
    return bits, _flags_of(overflow, underflow, fraction == 0)


def _special(func, a, b):
    """Special operands: (mask, result, flags); the mask marks operations whose result does not come from the ring."""
    sign_a, exponent_a, _, _, zero_a, infinite_a, nan_a, signaling_a = _unpack(a)
    sign_b, _, _, _, zero_b, infinite_b, nan_b, signaling_b = _unpack(b)
    shape = a.shape
    mask = np.zeros(shape, dtype=bool)
    result = np.zeros(shape, dtype=np.uint64)
    flags = np.zeros(shape, dtype=np.uint64)
    infinity = U64(0x7F800000)

    def apply(condition, value, flag):
        nonlocal mask, result, flags
        new = condition & ~mask
        result = np.where(new, value, result)
        flags = np.where(new, U64(flag), flags)
        mask = mask | new

    quiet = U64(CANONICAL_NAN)
    if func == DIV:
        nan_in = nan_a | nan_b
        apply(nan_in, quiet, 0)
        mask_signaling = nan_in & (signaling_a | signaling_b)
        flags = np.where(mask_signaling, U64(INVALID), flags)
        sign = (sign_a ^ sign_b) << U64(31)
        apply((infinite_a & infinite_b) | (zero_a & zero_b), quiet, INVALID)
        apply(infinite_a, sign | infinity, 0)
        apply(zero_b, sign | infinity, DIVIDE_BY_ZERO)
        apply(zero_a | infinite_b, sign, 0)
        return mask, result, flags

    if func >= 6:
        apply(np.ones(shape, dtype=bool), quiet, INVALID)
        return mask, result, flags

    apply(nan_a, quiet, 0)
    flags = np.where(nan_a & signaling_a, U64(INVALID), flags)
    negative = (sign_a == 1) & ~zero_a
    if func == SQRT:
        apply(zero_a, sign_a << U64(31), 0)
        apply(negative, quiet, INVALID)
        apply(infinite_a, infinity, 0)
    elif func == RECIP:
        apply(zero_a, (sign_a << U64(31)) | infinity, DIVIDE_BY_ZERO)
        apply(infinite_a, sign_a << U64(31), 0)
    elif func == RSQRT:
        apply(zero_a, (sign_a << U64(31)) | infinity, DIVIDE_BY_ZERO)
        apply(negative, quiet, INVALID)
        apply(infinite_a, U64(0), 0)
    elif func == EXP2:
        apply(infinite_a & (sign_a == 0), infinity, 0)
        apply(infinite_a, U64(0), 0)
        large = exponent_a >= 134
        apply(large & (sign_a == 0), infinity, OVERFLOW | INEXACT)
        apply(large, U64(0), UNDERFLOW | INEXACT)
    elif func == LOG2:
        apply(zero_a, U64(0xFF800000), DIVIDE_BY_ZERO)
        apply(negative, quiet, INVALID)
        apply(infinite_a, infinity, 0)
        apply(a == U64(0x3F800000), U64(0), 0)
    return mask, result, flags


_ARITHMETIC = {
    SQRT: lambda a, b, table: _sqrt(a, table),
    RECIP: lambda a, b, table: _reciprocal(a, table),
    RSQRT: lambda a, b, table: _rsqrt(a, table),
    EXP2: lambda a, b, table: _exp2(a, table),
    LOG2: lambda a, b, table: _log2(a, table),
    DIV: _divide,
}


def evaluate_array(func, a, b, table):
    """Evaluate one function over arrays of operand bits; returns (result bits, flags) as uint64 arrays."""
    a = _u64(a)
    b = _u64(b)
    table = _u64(table)
    mask, special_result, special_flags = _special(func, a, b)
    if func in _ARITHMETIC:
        with np.errstate(over="ignore"):
            result, flags = _ARITHMETIC[func](a, b, table)
    else:
        result = np.zeros(a.shape, dtype=np.uint64)
        flags = np.zeros(a.shape, dtype=np.uint64)
    result = np.where(mask, special_result, result)
    flags = np.where(mask, special_flags, flags)
    return result, flags


def evaluate(func, a, b, table):
    """Result bits and flags {invalid, dbz, overflow, underflow, inexact} of one operation."""
    result, flags = evaluate_array(func, np.array([a], dtype=np.uint64), np.array([b], dtype=np.uint64), table)
    return int(result[0]), int(flags[0])


def table_address(func, a, b):
    """Coefficient table address that the request port computes: {table[1:0], segment[5:0]}."""
    address = _addresses(func, np.array([a], dtype=np.uint64), np.array([b], dtype=np.uint64))
    return int(address[0])


def load_table(path):
    """Read 256 words of 16 hex digits; lines starting with // or # are comments."""
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not text or text.startswith("//") or text.startswith("#"):
                continue
            words.append(int(text, 16))
    if len(words) != TABLE_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {TABLE_WORDS}")
    return words
