"""Reduced-precision box test and launch conversions."""

import struct
from fractions import Fraction

FP32_EXP_BIAS = 127

T21_MANTISSA_BITS = 12
T21_ZERO = 0
T21_INFINITY = 255 << T21_MANTISSA_BITS
T21_LARGEST = (254 << T21_MANTISSA_BITS) | 0xFFF
T21_SMALLEST = 1 << T21_MANTISSA_BITS
T21_SIGN = 1 << 20
T21_NEG_INFINITY = T21_SIGN | T21_INFINITY

INV_RP_MANTISSA_BITS = 9
INV_RP_INFINITE_EXP = 255

KIND_EMPTY = 0
KIND_INNER = 1
KIND_LINK = 2
KIND_LEAF = 3

SCENE_LIMIT = 65536
PLANE_LIMIT = 1 << 18


# FP32 fields and values
def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def f32_round(value):
    return f32_value(f32_bits(value))


def f32_fields(bits):
    return bits >> 31, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def f32_is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x7FFFFF) != 0


def f32_is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def f32_fraction(bits):
    sign, exponent, mantissa = f32_fields(bits)
    if exponent == 255:
        raise ValueError("not finite: %08x" % bits)
    if exponent == 0:
        value = Fraction(mantissa, 1 << 149)
    else:
        value = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def f32_less(a, b):
    """Ordered compare of two non-NaN FP32 patterns, -0 equal to +0."""
    return f32_key(a) < f32_key(b)


def f32_key(bits):
    magnitude = bits & 0x7FFFFFFF
    return -magnitude if bits >> 31 else magnitude


def fraction_to_f32_toward_zero(value):
    """Truncate a nonzero rational to FP32; None if the result is not normal."""
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    mantissa = int(magnitude / Fraction(2) ** (exponent - 23))
    if exponent + FP32_EXP_BIAS > 254:
        return (sign << 31) | (254 << 23) | 0x7FFFFF
    if exponent + FP32_EXP_BIAS < 1:
        return None
    return (sign << 31) | ((exponent + FP32_EXP_BIAS) << 23) | (mantissa & 0x7FFFFF)


# Launch conversions
def reciprocal(d_bits):
    """Inverse direction: 1/d rounded toward zero, or None for |d| >= 2^126."""
    sign, exponent, mantissa = f32_fields(d_bits)
    if exponent == 0:
        return (sign << 31) | 0x7F800000
    if exponent >= FP32_EXP_BIAS + 126:
        return None
    return fraction_to_f32_toward_zero(1 / f32_fraction(d_bits))


def origin_fix(o_bits):
    """20-bit fixed-point origin, floor(16 * o)."""
    value = f32_fraction(o_bits)
    fixed = (value * 16).numerator // (value * 16).denominator
    if fixed < 0 or fixed >= 1 << 20:
        raise ValueError("origin outside scene space: %08x" % o_bits)
    return fixed


def inv_rp(inv_bits):
    """RP18 inverse direction, {sign, exponent, top 9 mantissa bits}."""
    sign, exponent, mantissa = f32_fields(inv_bits)
    return (sign << 17) | (exponent << 9) | (mantissa >> (23 - INV_RP_MANTISSA_BITS))


def tmax_up(t_bits):
    """FP32 t_max rounded up to T21. A denormal rounds up to 2^-126."""
    sign, exponent, mantissa = f32_fields(t_bits)
    if exponent == 0:
        if mantissa == 0:
            return T21_ZERO
        return T21_SMALLEST | (sign << 20)
    if exponent == 255:
        return (sign << 20) | T21_INFINITY
    kept = mantissa >> 11
    if mantissa & 0x7FF:
        kept += 1
        if kept == 1 << T21_MANTISSA_BITS:
            kept = 0
            exponent += 1
    return (sign << 20) | (exponent << T21_MANTISSA_BITS) | kept


# T21 values
def t21_key(code):
    """Ordering key: sign-magnitude, -0 equal to +0."""
    magnitude = code & (T21_SIGN - 1)
    return -magnitude if code & T21_SIGN else magnitude


def t21_fraction(code):
    sign = code >> 20
    exponent = (code >> T21_MANTISSA_BITS) & 0xFF
    mantissa = code & 0xFFF
    if exponent == 255:
        raise ValueError("infinite")
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 12) | mantissa) * Fraction(2) ** (exponent - FP32_EXP_BIAS - 12)
    return -value if sign else value


def t21_is_inf(code):
    return (code & (T21_SIGN - 1)) == T21_INFINITY


def round_t21(v, scale, up, negative):
    """Round v * 2^scale (v >= 0 integer) to T21, magnitude up or down."""
    sign = T21_SIGN if negative else 0
    if v == 0:
        return T21_ZERO
    top = v.bit_length() - 1
    exponent = top + scale
    if top > T21_MANTISSA_BITS:
        shift = top - T21_MANTISSA_BITS
        kept = v >> shift
        if up and v & ((1 << shift) - 1):
            kept += 1
            if kept == 1 << (T21_MANTISSA_BITS + 1):
                kept >>= 1
                exponent += 1
    else:
        kept = v << (T21_MANTISSA_BITS - top)
    biased = exponent + FP32_EXP_BIAS
    if biased > 254:
        return sign | (T21_INFINITY if up else T21_LARGEST)
    if biased < 1:
        return sign | T21_SMALLEST if up else sign
    return sign | (biased << T21_MANTISSA_BITS) | (kept & 0xFFF)


# Box test
def axis_bounds(lo, hi, fixed, inv_code):
    """Near and far T21 bounds of one slab for one ray axis."""
    sign = inv_code >> 17
    exponent = (inv_code >> 9) & 0xFF
    d_lo = 16 * lo - fixed
    d_hi = 16 * hi - fixed
    if sign == 0:
        n_near = d_lo - 1
        n_far = d_hi
    else:
        n_near = -d_hi
        n_far = 1 - d_lo

    # infinite inverse direction
    if exponent == INV_RP_INFINITE_EXP:
        near = T21_INFINITY if n_near > 0 else T21_NEG_INFINITY
        far = T21_NEG_INFINITY if n_far < 0 else T21_INFINITY
        return near, far

    m = (1 << INV_RP_MANTISSA_BITS) | (inv_code & 0x1FF)
    scale = exponent - FP32_EXP_BIAS - INV_RP_MANTISSA_BITS - 4

    # near bound toward -inf
    if n_near >= 0:
        near = round_t21(n_near * m, scale, False, False)
    else:
        a = -n_near * m
        near = round_t21(a + (a + 255) // 256, scale, True, True)

    # far bound toward +inf
    if n_far >= 0:
        a = n_far * m
        far = round_t21(a + (a + 255) // 256, scale, True, False)
    else:
        far = round_t21(-n_far * m, scale, False, True)
    return near, far


def box_entry(box, fixed, inv, tmax_code):
    """T21 entry bound if the box is hit, else None. box = (lo3, hi3)."""
    lo, hi = box
    entry_key = None
    exit_key = None
    entry = None
    for axis in range(3):
        near, far = axis_bounds(lo[axis], hi[axis], fixed[axis], inv[axis])
        near_key = t21_key(near)
        far_key = t21_key(far)
        if entry_key is None or near_key > entry_key:
            entry_key = near_key
            entry = near
        if exit_key is None or far_key < exit_key:
            exit_key = far_key
    if entry_key <= exit_key and exit_key >= 0 and entry_key <= t21_key(tmax_code):
        return entry
    return None


def test_node(children, fixed, inv, tmax_code):
    """Box test of the four children of one node.

    children: list of four (kind, lo3, hi3). Returns a list of
    (entry_key, child) for the hit children, sorted nearest first, ties by
    the lower child index.
    """
    hits = []
    for index, (kind, lo, hi) in enumerate(children):
        if kind == KIND_EMPTY:
            continue
        entry = box_entry((lo, hi), fixed, inv, tmax_code)
        if entry is not None:
            hits.append((t21_key(entry), index))
    hits.sort()
    return hits


# Exact reference
def exact_slab_hit(lo, hi, origin, direction, t_min, t_max):
    """Real-number slab test on [t_min, t_max]; all arguments are Fractions."""
    low = t_min
    high = t_max
    for axis in range(3):
        o = origin[axis]
        d = direction[axis]
        if d == 0:
            if o < lo[axis] or o > hi[axis]:
                return False
            continue
        t1 = (lo[axis] - o) / d
        t2 = (hi[axis] - o) / d
        if t1 > t2:
            t1, t2 = t2, t1
        low = max(low, t1)
        high = min(high, t2)
        if low > high:
            return False
    return low <= high
