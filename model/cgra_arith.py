# -----------------------------------------------------------------------------
# cgra_arith.py : bit-exact BF16 and FP32 arithmetic of the tile
# -----------------------------------------------------------------------------

CANONICAL_NAN = 0x7FC00000
WINDOW_NAN    = 0x7FC00001
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INF  = 0x7F800000
NEGATIVE_INF  = 0xFF800000

FLAG_BELOW    = 1
FLAG_ABOVE    = 2
FLAG_SPECIAL  = 4
FLAG_OVERFLOW = 8
PSUM_FLAG_MASK = FLAG_BELOW | FLAG_ABOVE | FLAG_SPECIAL

WINDOW_BITS   = 80
WINDOW_MASK   = (1 << WINDOW_BITS) - 1
TILE_COUNT    = 8
SEGMENT_LIMIT = 256


def guard_bits(fu_count):
    """Guard bits G for the largest chain sum, 8 x FU_COUNT x 256 products."""
    return (TILE_COUNT * fu_count * SEGMENT_LIMIT - 1).bit_length()


def product_limit(fu_count):
    """Smallest placed product magnitude that is flagged ABOVE, 2^(79 - G)."""
    return 1 << (WINDOW_BITS - 1 - guard_bits(fu_count))


# -----------------------------------------------------------------------------
# Field decoding
# -----------------------------------------------------------------------------

class Operand:
    """Decoded BF16 or FP32 value with subnormals read as signed zeros."""

    def __init__(self, sign, exponent, mantissa, mantissa_bits):
        self.sign = sign
        self.exponent = exponent
        self.is_nan = exponent == 0xFF and mantissa != 0
        self.is_inf = exponent == 0xFF and mantissa == 0
        self.is_zero = exponent == 0
        self.significand = (1 << mantissa_bits) | mantissa


def decode_bf16(value):
    return Operand((value >> 15) & 1, (value >> 7) & 0xFF, value & 0x7F, 7)


def decode_fp32(value):
    return Operand((value >> 31) & 1, (value >> 23) & 0xFF, value & 0x7FFFFF, 23)


def infinity(sign):
    return NEGATIVE_INF if sign else POSITIVE_INF


def signed_zero(sign):
    return NEGATIVE_ZERO if sign else POSITIVE_ZERO


# -----------------------------------------------------------------------------
# Rounding
# -----------------------------------------------------------------------------

def round_scaled(integer, lsb_exponent):
    """Round integer * 2^lsb_exponent to FP32, nearest even, zero flush.

    The integer must be nonzero. The exponent is unbounded while rounding,
    and the range limits apply to the rounded magnitude.
    """
    sign = 1 if integer < 0 else 0
    magnitude = -integer if sign else integer
    length = magnitude.bit_length()

    if length > 24:
        shift = length - 24
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and (quotient & 1)):
            quotient += 1
        exponent = lsb_exponent + shift
        if quotient == 1 << 24:
            quotient >>= 1
            exponent += 1
    else:
        quotient = magnitude << (24 - length)
        exponent = lsb_exponent - (24 - length)

    # quotient is in [2^23, 2^24), so the magnitude is quotient * 2^exponent
    if exponent + 23 >= 128:
        return infinity(sign)
    if exponent + 23 < -126:
        return signed_zero(sign)
    biased = exponent + 150
    return (sign << 31) | (biased << 23) | (quotient & 0x7FFFFF)


# -----------------------------------------------------------------------------
# Fused multiply-add
# -----------------------------------------------------------------------------

def fma(a, b, c):
    """fma(a, b, c) with BF16 a and b, FP32 c, FP32 result."""
    x = decode_bf16(a)
    y = decode_bf16(b)
    z = decode_fp32(c)
    product_sign = x.sign ^ y.sign
    product_inf = x.is_inf or y.is_inf

    # Specials
    if x.is_nan or y.is_nan or z.is_nan:
        return CANONICAL_NAN
    if product_inf and (x.is_zero or y.is_zero):
        return CANONICAL_NAN
    if product_inf and z.is_inf and product_sign != z.sign:
        return CANONICAL_NAN
    if product_inf:
        return infinity(product_sign)
    if z.is_inf:
        return infinity(z.sign)

    # Exact sum in units of 2^-266, the weight of the smallest product bit
    product = 0
    if not (x.is_zero or y.is_zero):
        product = (x.significand * y.significand) << (x.exponent + y.exponent - 2)
        if product_sign:
            product = -product
    addend = 0
    if not z.is_zero:
        addend = z.significand << (z.exponent + 116)
        if z.sign:
            addend = -addend
    total = product + addend

    if total == 0:
        product_negative_zero = (x.is_zero or y.is_zero) and product_sign == 1
        addend_negative_zero = z.is_zero and z.sign == 1
        if product_negative_zero and addend_negative_zero:
            return NEGATIVE_ZERO
        return POSITIVE_ZERO
    return round_scaled(total, -266)


# -----------------------------------------------------------------------------
# Reduction window
# -----------------------------------------------------------------------------

def place_product(a, b, window, limit):
    """Window value and flags of the exact product of BF16 a and b."""
    x = decode_bf16(a)
    y = decode_bf16(b)
    if x.is_nan or x.is_inf or y.is_nan or y.is_inf:
        return 0, FLAG_SPECIAL
    if x.is_zero or y.is_zero:
        return 0, 0

    product = x.significand * y.significand
    shift = x.exponent + y.exponent - window
    sign = x.sign ^ y.sign
    flags = 0
    if shift >= 0:
        if product << shift >= limit:
            return 0, FLAG_ABOVE
        value = product << shift
    else:
        value = product >> -shift
        if product & ((1 << -shift) - 1):
            flags = FLAG_BELOW
    return (-value if sign else value), flags


def wrap_window(value):
    """Signed value of an 80-bit two's-complement window."""
    value &= WINDOW_MASK
    if value >> (WINDOW_BITS - 1):
        value -= 1 << WINDOW_BITS
    return value


def chain_end_round(total, flags, window):
    """FP32 result of a finished chain sum and its flags with OVERFLOW."""
    if flags & FLAG_SPECIAL:
        return CANONICAL_NAN, flags
    if flags & FLAG_ABOVE:
        return WINDOW_NAN, flags
    total = wrap_window(total)
    if total == 0:
        return POSITIVE_ZERO, flags
    result = round_scaled(total, window - 268)
    if result & 0x7FFFFFFF == POSITIVE_INF:
        flags |= FLAG_OVERFLOW
    return result, flags
