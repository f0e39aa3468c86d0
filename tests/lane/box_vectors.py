#!/usr/bin/env python3
"""Box-test vectors for the box unit bench."""

import argparse
import os
import random
import struct
import sys
from fractions import Fraction

T21_INFINITY = 255 << 12
T21_LARGEST = (254 << 12) | 0xFFF
T21_SMALLEST = 1 << 12

KIND_EMPTY = 0
KIND_INNER = 1
KIND_LINK = 2
KIND_LEAF = 3


# FP32 conversions
def f32_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def f32_value(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def f32_fraction(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        value = Fraction(mantissa, 1 << 149)
    else:
        value = Fraction((1 << 23) | mantissa) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def inverse_fp32(bits):
    """1/d truncated toward zero to FP32; +-0 and denormal d give +-infinity."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return (sign << 31) | (255 << 23)
    quotient = 1 / abs(f32_fraction(bits))
    scale = 0
    while quotient >= 2:
        quotient /= 2
        scale += 1
    while quotient < 1:
        quotient *= 2
        scale -= 1
    biased = scale + 127
    if biased < 1:
        raise ValueError("inverse is denormal, launch would be invalid")
    significand = int(quotient * (1 << 23))
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def inv_rp_from_fp32(bits):
    return ((bits >> 31) << 17) | (((bits >> 23) & 0xFF) << 9) | ((bits >> 14) & 0x1FF)


def origin_fix_from_fp32(bits):
    return int(f32_fraction(bits) * 16) if bits >> 31 == 0 else 0


# T21 rounding of v * 2^scale, magnitude only
def t21_round(v, scale, up):
    if v == 0:
        return 0
    top = v.bit_length() - 1
    exponent = top + scale + 127
    if top >= 12:
        mantissa = (v >> (top - 12)) & 0xFFF
        dropped = v & ((1 << (top - 12)) - 1)
    else:
        mantissa = (v << (12 - top)) & 0xFFF
        dropped = 0
    if up and dropped:
        mantissa += 1
        if mantissa == 0x1000:
            mantissa = 0
            exponent += 1
    if exponent > 254:
        return T21_INFINITY if up else T21_LARGEST
    if exponent < 1:
        return T21_SMALLEST if up else 0
    return (exponent << 12) | mantissa


def t21_key(negative, magnitude):
    """Monotone 21-bit compare key of a sign-magnitude T21 value (-0 == +0)."""
    if negative and magnitude != 0:
        return (~magnitude) & 0xFFFFF
    return (1 << 20) | magnitude


def bound(n, inv_rp, far):
    """Near (far=False) or far bound of one axis as a T21 key."""
    exponent = (inv_rp >> 9) & 0xFF
    if exponent == 255:
        if n > 0:
            return t21_key(False, T21_INFINITY)
        if n < 0:
            return t21_key(True, T21_INFINITY)
        return t21_key(not far, T21_INFINITY)
    multiplier = 512 | (inv_rp & 0x1FF)
    scale = exponent - 127 - 9 - 4
    product = abs(n) * multiplier
    up = (n >= 0) if far else (n < 0)
    v = product + (-(-product // 256)) if up else product
    return t21_key(n < 0, t21_round(v, scale, up))


def tmax_up_key(bits):
    """FP32 t_max rounded up to T21; a denormal goes to 2^-126, infinity stays infinite."""
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0:
        magnitude = T21_SMALLEST if mantissa else 0
    elif exponent == 255:
        magnitude = T21_INFINITY
    else:
        magnitude = (exponent << 12) | (mantissa >> 11)
        if mantissa & 0x7FF:
            magnitude += 1
    return t21_key(bits >> 31 == 1, magnitude)


def node_fields(node):
    p = [(node >> (16 * a)) & 0xFFFF for a in range(3)]
    shift = [(node >> (48 + 4 * a)) & 0xF for a in range(3)]
    kinds = [(node >> (180 + 2 * c)) & 3 for c in range(4)]
    quant = []
    for c in range(4):
        child = (node >> (60 + 30 * c)) & ((1 << 30) - 1)
        quant.append([(child >> (5 * i)) & 0x1F for i in range(6)])
    return p, shift, kinds, quant


def planes(node, child):
    p, shift, _, quant = node_fields(node)
    lo = []
    hi = []
    for a in range(3):
        q_lo = quant[child][2 * a]
        q_hi = quant[child][2 * a + 1]
        lo.append(p[a] + (q_lo << shift[a]))
        hi.append(p[a] + ((q_hi + 1) << shift[a]))
    return lo, hi


def child_test(origin_fix, inv_rp, node, child):
    """Per child: (partial hit without t_max, entry key, near keys, far keys)."""
    _, _, kinds, _ = node_fields(node)
    lo, hi = planes(node, child)
    near = []
    far = []
    for a in range(3):
        d_lo = 16 * lo[a] - origin_fix[a]
        d_hi = 16 * hi[a] - origin_fix[a]
        if (inv_rp[a] >> 17) == 0:
            n_near = d_lo - 1
            n_far = d_hi
        else:
            n_near = -d_hi
            n_far = 1 - d_lo
        near.append(bound(n_near, inv_rp[a], False))
        far.append(bound(n_far, inv_rp[a], True))
    entry = max(near)
    exit_key = min(far)
    partial = kinds[child] != KIND_EMPTY and entry <= exit_key and exit_key >= (1 << 20)
    return partial, entry, near, far


def full_hit(origin_fix, inv_rp, node, child, tmax_bits):
    partial, entry, _, _ = child_test(origin_fix, inv_rp, node, child)
    return partial and entry <= tmax_up_key(tmax_bits), entry


# random node and ray generation
def make_node(rng, p, shift, quant, kinds, refs):
    node = 0
    for a in range(3):
        node |= (p[a] & 0xFFFF) << (16 * a)
        node |= (shift[a] & 0xF) << (48 + 4 * a)
    for c in range(4):
        child = 0
        for i in range(6):
            child |= (quant[c][i] & 0x1F) << (5 * i)
        node |= child << (60 + 30 * c)
        node |= (kinds[c] & 3) << (180 + 2 * c)
        node |= (refs[c] & 0x3FFF) << (188 + 14 * c)
    return node


def random_inv_rp(rng):
    sign = rng.getrandbits(1)
    pick = rng.random()
    if pick < 0.06:
        exponent = 255
        mantissa = 0
    elif pick < 0.14:
        exponent = rng.randint(1, 12)
        mantissa = rng.getrandbits(9)
    elif pick < 0.22:
        exponent = rng.randint(240, 254)
        mantissa = rng.getrandbits(9)
    else:
        exponent = rng.randint(105, 150)
        mantissa = rng.getrandbits(9)
    if pick > 0.95:
        mantissa = rng.choice([0, 0x1FF, 0x100])
    return (sign << 17) | (exponent << 9) | mantissa


def random_step(rng):
    """A random ray and node, biased towards boxes near the origin."""
    origin_fix = [rng.getrandbits(20) for _ in range(3)]
    if rng.random() < 0.1:
        origin_fix = [rng.choice([0, 0xFFFFF, rng.getrandbits(20)]) for _ in range(3)]
    inv_rp = [random_inv_rp(rng) for _ in range(3)]
    shift = [rng.choice([0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 15]) for _ in range(3)]
    p = []
    for a in range(3):
        if rng.random() < 0.7:
            centre = origin_fix[a] >> 4
            spread = 32 << shift[a]
            p.append(max(0, min(0xFFFF, centre - rng.randint(0, spread))))
        else:
            p.append(rng.getrandbits(16))
    quant = []
    for _ in range(4):
        child = []
        for _ in range(3):
            a_lo = rng.getrandbits(5)
            a_hi = rng.getrandbits(5)
            if rng.random() < 0.85 and a_lo > a_hi:
                a_lo, a_hi = a_hi, a_lo
            child += [a_lo, a_hi]
        quant.append(child)
    kinds = [rng.choice([0, 1, 1, 2, 3, 3]) for _ in range(4)]
    refs = [rng.getrandbits(14) for _ in range(4)]
    node = make_node(rng, p, shift, quant, kinds, refs)
    return origin_fix, inv_rp, node


def random_fp32_tmax(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0, 0x7F7FFFFF, 0x00800000, 0x00000001])
    exponent = rng.randint(110, 160)
    return (exponent << 23) | rng.getrandbits(23)


# conservative property against the exact slab test
def exact_hit(origin, direction, t_min, t_max, lo, hi):
    entry = t_min
    leave = t_max
    for a in range(3):
        if lo[a] > hi[a]:
            return False
        if direction[a] == 0:
            if origin[a] < lo[a] or origin[a] > hi[a]:
                return False
            continue
        t_lo = (lo[a] - origin[a]) / direction[a]
        t_hi = (hi[a] - origin[a]) / direction[a]
        entry = max(entry, min(t_lo, t_hi))
        leave = min(leave, max(t_lo, t_hi))
    return entry <= leave


def random_direction_bits(rng):
    pick = rng.random()
    if pick < 0.05:
        return rng.choice([0, 0x80000000])
    if pick < 0.08:
        return (rng.getrandbits(1) << 31) | rng.getrandbits(23)
    exponent = rng.randint(100, 140)
    return (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)


def real_ray(rng):
    """A real ray (FP32 origin and direction) with its reduced-precision fields."""
    while True:
        origin_bits = [f32_bits(rng.uniform(0.0, 65535.0)) for _ in range(3)]
        if rng.random() < 0.5:
            origin_bits = [f32_bits(rng.uniform(0.0, 4096.0)) for _ in range(3)]
        direction_bits = [random_direction_bits(rng) for _ in range(3)]
        if all(((b >> 23) & 0xFF) == 0 for b in direction_bits):
            continue
        try:
            inv_bits = [inverse_fp32(b) for b in direction_bits]
        except ValueError:
            continue
        origin = [f32_fraction(b) for b in origin_bits]
        direction = [f32_fraction(b) for b in direction_bits]
        origin_fix = [origin_fix_from_fp32(b) for b in origin_bits]
        inv_rp = [inv_rp_from_fp32(b) for b in inv_bits]
        return origin, direction, origin_fix, inv_rp


def node_along_ray(rng, origin, direction, t_max, kinds):
    """A node whose grid sits somewhere along the ray, so that children are often hit."""
    shift = [rng.randint(0, 11) for _ in range(3)]
    p = []
    for a in range(3):
        centre = int(origin[a] + direction[a] * t_max * Fraction(rng.randint(0, 100), 100))
        p.append(max(0, min(0xFFFF, centre - rng.randint(0, 32 << shift[a]))))
    quant = []
    for _ in range(4):
        child = []
        for _ in range(3):
            a_lo, a_hi = sorted([rng.getrandbits(5), rng.getrandbits(5)])
            child += [a_lo, a_hi]
        quant.append(child)
    refs = [rng.getrandbits(14) for _ in range(4)]
    return make_node(rng, p, shift, quant, kinds, refs)


def check_conservative(rng, count):
    misses = 0
    hits = 0
    for index in range(count):
        origin, direction, origin_fix, inv_rp = real_ray(rng)
        t_max_bits = (rng.randint(100, 150) << 23) | rng.getrandbits(23)
        t_max = f32_fraction(t_max_bits)
        t_min = Fraction(0)
        if rng.random() < 0.3:
            t_min = t_max * Fraction(rng.randint(0, 100), 100)
        node = node_along_ray(rng, origin, direction, t_max, [1, 1, 1, 1])
        for child in range(4):
            lo, hi = planes(node, child)
            exact = exact_hit(origin, direction, t_min, t_max, lo, hi)
            reduced, _ = full_hit(origin_fix, inv_rp, node, child, t_max_bits)
            hits += exact
            if exact and not reduced:
                misses += 1
                print(f"conservative check: case {index} child {child} is hit exactly but missed here")
    return hits, misses


def write_vectors(rng, count, directory):
    """One input line (node, origin_fix, inv_rp) and one expected line per step, and the step count."""
    os.makedirs(directory, exist_ok=True)
    partial_hits = 0
    with open(os.path.join(directory, "box_in.hex"), "w") as inputs, \
            open(os.path.join(directory, "box_expect.hex"), "w") as expect:
        for index in range(count):
            if index % 2:
                origin_fix, inv_rp, node = random_step(rng)
            else:
                origin, direction, origin_fix, inv_rp = real_ray(rng)
                t_max = f32_fraction((rng.randint(100, 150) << 23) | rng.getrandbits(23))
                kinds = [rng.choice([0, 1, 1, 2, 3, 3]) for _ in range(4)]
                node = node_along_ray(rng, origin, direction, t_max, kinds)
            origin_word = origin_fix[0] | (origin_fix[1] << 20) | (origin_fix[2] << 40)
            inv_word = inv_rp[0] | (inv_rp[1] << 18) | (inv_rp[2] << 36)
            line = (node << 128) | (origin_word << 64) | inv_word
            inputs.write(f"{line:096x}\n")
            result = 0
            for child in range(4):
                partial, entry, near, far = child_test(origin_fix, inv_rp, node, child)
                partial_hits += partial
                word = (int(partial) << 31) | entry
                for key in near + far:
                    word = (word << 32) | key
                result |= word << (224 * child)
            expect.write(f"{result:0224x}\n")
    with open(os.path.join(directory, "box_count.hex"), "w") as steps:
        steps.write(f"{count:08x}\n")
    return partial_hits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for box_in.hex and box_expect.hex")
    parser.add_argument("--count", type=int, default=4000, help="ray-node steps")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--property-cases", type=int, default=3000,
                        help="random real rays for the conservative check")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    print(f"box_vectors: conservative check on {args.property_cases} real rays, 4 boxes each")
    hits, misses = check_conservative(rng, args.property_cases)
    print(f"box_vectors: {hits} exact hits, {misses} missed by the reduced test")
    partial_hits = write_vectors(rng, args.count, args.out)
    print(f"box_vectors: wrote {args.count} steps to {args.out} ({partial_hits} of {4 * args.count} children hit before t_max)")
    if misses:
        print("box_vectors: FAIL")
        return 1
    print("box_vectors: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
