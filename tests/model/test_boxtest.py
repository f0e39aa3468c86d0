# Box test and launch conversions

import random
from fractions import Fraction

import pytest

from model import boxtest
from model.boxtest import (
    PLANE_LIMIT,
    T21_INFINITY,
    T21_LARGEST,
    T21_SMALLEST,
    T21_SIGN,
    axis_bounds,
    box_entry,
    exact_slab_hit,
    f32_bits,
    f32_fraction,
    inv_rp,
    origin_fix,
    reciprocal,
    round_t21,
    t21_fraction,
    t21_is_inf,
    t21_key,
    tmax_up,
)

CASES = 20000
T_MAX_LIMIT = 2.0 ** 122


def random_f32(rng, low_exponent, high_exponent, negative=True):
    value = rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(low_exponent, high_exponent)
    if negative and rng.random() < 0.5:
        value = -value
    return f32_bits(value)


def t21_value(code):
    return None if t21_is_inf(code) else t21_fraction(code)


def next_code(code):
    return code + 1


def previous_code(code):
    return code - 1


# Conversions
def test_reciprocal_rounds_toward_zero():
    rng = random.Random(1)
    for _ in range(5000):
        d = random_f32(rng, -125, 125)
        inv = reciprocal(d)
        exact = 1 / f32_fraction(d)
        value = f32_fraction(inv)
        assert (value > 0) == (exact > 0)
        assert abs(value) <= abs(exact)
        ulp = Fraction(2) ** (((inv >> 23) & 0xFF) - 150)
        assert abs(exact) < abs(value) + ulp


def test_reciprocal_special_values():
    assert reciprocal(f32_bits(2.0)) == f32_bits(0.5)
    assert reciprocal(f32_bits(-4.0)) == f32_bits(-0.25)
    assert reciprocal(0x00000000) == 0x7F800000
    assert reciprocal(0x80000000) == 0xFF800000
    assert reciprocal(0x00000001) == 0x7F800000
    assert reciprocal(0x807FFFFF) == 0xFF800000
    assert reciprocal(f32_bits(2.0 ** 126)) is None
    assert reciprocal(f32_bits(-(2.0 ** 127))) is None
    below = reciprocal(f32_bits(2.0 ** 126) - 1)
    assert below is not None and (below >> 23) & 0xFF == 1
    assert reciprocal(f32_bits(2.0 ** -126)) == f32_bits(2.0 ** 126)


def test_origin_fix():
    rng = random.Random(2)
    for _ in range(5000):
        o = f32_bits(rng.uniform(0, 65536))
        if f32_fraction(o) >= 65536:
            continue
        fixed = origin_fix(o)
        assert Fraction(fixed) <= 16 * f32_fraction(o) < fixed + 1
    assert origin_fix(0x80000000) == 0
    assert origin_fix(f32_bits(65535.99609375)) == (1 << 20) - 1
    assert origin_fix(f32_bits(0.0624)) == 0
    assert origin_fix(f32_bits(0.0625)) == 1


def test_inverse_direction_bound():
    rng = random.Random(3)
    for _ in range(5000):
        d = random_f32(rng, -125, 125)
        code = inv_rp(reciprocal(d))
        exponent = (code >> 9) & 0xFF
        magnitude = Fraction(512 | (code & 0x1FF), 512) * Fraction(2) ** (exponent - 127)
        exact = abs(1 / f32_fraction(d))
        assert magnitude <= exact < magnitude * (1 + Fraction(1, 256))
        assert code >> 17 == (1 if f32_fraction(d) < 0 else 0)


def test_tmax_up():
    rng = random.Random(4)
    for _ in range(5000):
        t = random_f32(rng, -126, 127, negative=False)
        code = tmax_up(t)
        exact = f32_fraction(t)
        value = t21_value(code)
        assert value is None or value >= exact
        below = t21_value(previous_code(code))
        assert below is not None and below < exact
    assert tmax_up(f32_bits(1.0)) == 127 << 12
    assert tmax_up(f32_bits(1.0) + 1) == (127 << 12) + 1
    assert tmax_up(f32_bits(2.0) - 1) == 128 << 12
    assert tmax_up(0) == 0
    assert tmax_up(1) == T21_SMALLEST
    assert tmax_up(0x7F7FFFFF) == T21_INFINITY


def test_round_t21():
    rng = random.Random(5)
    for _ in range(10000):
        v = rng.randint(1, 1 << rng.randint(1, 40))
        scale = rng.randint(-200, 140)
        exact = Fraction(v) * Fraction(2) ** scale
        down = round_t21(v, scale, False, False)
        up = round_t21(v, scale, True, False)
        if down == T21_LARGEST:
            assert exact >= t21_fraction(T21_LARGEST)
        elif down == 0:
            assert exact < Fraction(2) ** -126
        else:
            assert t21_fraction(down) <= exact < t21_fraction(next_code(down))
        if t21_is_inf(up):
            assert exact > t21_fraction(T21_LARGEST)
        elif up == T21_SMALLEST:
            assert exact <= t21_fraction(T21_SMALLEST)
        else:
            assert t21_fraction(previous_code(up)) < exact <= t21_fraction(up)
        negative = round_t21(v, scale, True, True)
        assert t21_key(negative) == -t21_key(up)


def test_t21_order():
    assert t21_key(T21_SIGN) == t21_key(0)
    assert t21_key(T21_SIGN | T21_INFINITY) < t21_key(T21_SIGN | T21_LARGEST) < 0
    assert t21_key(T21_LARGEST) < t21_key(T21_INFINITY)


# Conservative property against the exact slab test
def random_box(rng):
    origin = [rng.randrange(65536) for _ in range(3)]
    shifts = [rng.randint(0, 12) for _ in range(3)]
    lo = []
    hi = []
    for axis in range(3):
        qlo = rng.randint(0, 31)
        qhi = rng.randint(qlo, 31)
        lo.append(origin[axis] + (qlo << shifts[axis]))
        hi.append(origin[axis] + ((qhi + 1) << shifts[axis]))
    assert max(hi) < PLANE_LIMIT
    return lo, hi


def random_direction_component(rng):
    style = rng.random()
    if style < 0.05:
        return rng.choice((0x00000000, 0x80000000))
    if style < 0.10:
        return rng.randint(1, 0x7FFFFF) | (rng.randint(0, 1) << 31)
    if style < 0.20:
        return random_f32(rng, -125, -60)
    if style < 0.25:
        return random_f32(rng, 40, 120)
    return random_f32(rng, -8, 4)


def random_case(rng):
    lo, hi = random_box(rng)
    style = rng.random()
    if style < 0.2:
        origin = [f32_bits(float(rng.randrange(65536))) for _ in range(3)]
    elif style < 0.4:
        origin = [f32_bits(min(max(rng.choice((lo[a], hi[a])) + rng.uniform(-0.1, 0.1), 0.0), 65535.0))
                  for a in range(3)]
    else:
        origin = [f32_bits(rng.uniform(0, 65535.99)) for _ in range(3)]
    if rng.random() < 0.5:
        # aim at a corner, an edge or a face of the box, slightly off
        target = [rng.choice((lo[a], hi[a], rng.uniform(lo[a], hi[a]))) + rng.uniform(-1e-3, 1e-3)
                  for a in range(3)]
        direction = [f32_bits(target[a] - boxtest.f32_value(origin[a])) for a in range(3)]
        if rng.random() < 0.3:
            direction[rng.randrange(3)] = random_direction_component(rng)
    else:
        direction = [random_direction_component(rng) for _ in range(3)]
    if all(d & 0x7FFFFFFF == 0 for d in direction) or any(reciprocal(d) is None for d in direction):
        return None
    t_min = f32_bits(0.0) if rng.random() < 0.5 else f32_bits(rng.uniform(0, 4))
    t_max = f32_bits(min(rng.choice((rng.uniform(0, 4), rng.uniform(0, 1e6), 2.0 ** rng.uniform(-20, 121))),
                         T_MAX_LIMIT))
    if f32_fraction(t_max) < f32_fraction(t_min):
        t_min, t_max = t_max, t_min
    return lo, hi, origin, direction, t_min, t_max


def violations(cases, hit_function):
    found = []
    exact_hits = 0
    for case in cases:
        lo, hi, origin, direction, t_min, t_max = case
        exact = exact_slab_hit(lo, hi, [f32_fraction(o) for o in origin], [f32_fraction(d) for d in direction],
                               f32_fraction(t_min), f32_fraction(t_max))
        if not exact:
            continue
        exact_hits += 1
        if not hit_function(case):
            found.append(case)
    return found, exact_hits


def model_hit(case):
    lo, hi, origin, direction, t_min, t_max = case
    fixed = [origin_fix(o) for o in origin]
    inverse = [inv_rp(reciprocal(d)) for d in direction]
    return box_entry((lo, hi), fixed, inverse, tmax_up(t_max)) is not None


@pytest.fixture(scope="module")
def cases():
    rng = random.Random(6)
    drawn = []
    while len(drawn) < CASES:
        case = random_case(rng)
        if case is not None:
            drawn.append(case)
    return drawn


def test_box_test_is_conservative(cases):
    found, exact_hits = violations(cases, model_hit)
    print("%d cases, %d exact hits, %d missed" % (len(cases), exact_hits, len(found)))
    assert exact_hits > CASES // 10
    assert not found, found[:3]


def test_box_test_rejects_clear_misses(cases):
    rejected = 0
    misses = 0
    for case in cases:
        lo, hi, origin, direction, t_min, t_max = case
        wide_lo = [lo[a] - (hi[a] - lo[a]) for a in range(3)]
        wide_hi = [hi[a] + (hi[a] - lo[a]) for a in range(3)]
        if exact_slab_hit(wide_lo, wide_hi, [f32_fraction(o) for o in origin],
                          [f32_fraction(d) for d in direction], Fraction(0), f32_fraction(t_max)):
            continue
        misses += 1
        rejected += not model_hit(case)
    print("%d clear misses, %d rejected" % (misses, rejected))
    assert misses > CASES // 10
    assert rejected == misses


def test_property_check_fails_on_a_bad_box_test(cases, monkeypatch):
    # drop the reciprocal's error term from the far bound and round it down
    original = boxtest.axis_bounds

    def far_without_margin(lo, hi, fixed, inv_code):
        near, far = original(lo, hi, fixed, inv_code)
        exponent = (inv_code >> 9) & 0xFF
        if exponent == 255:
            return near, far
        m = 512 | (inv_code & 0x1FF)
        scale = exponent - 127 - 13
        if inv_code >> 17:
            n_far = 1 - (16 * lo - fixed)
        else:
            n_far = 16 * hi - fixed
        if n_far >= 0:
            far = round_t21(n_far * m, scale, False, False)
        return near, far

    monkeypatch.setattr(boxtest, "axis_bounds", far_without_margin)
    found, _ = violations(cases, model_hit)
    print("bad box test misses %d exact hits" % len(found))
    assert found


def test_denormal_direction_limit():
    # A denormal component gives an infinite inverse, so a box beyond 2^122 on that axis is missed
    origin = [f32_bits(0.0), f32_bits(100.5), f32_bits(100.5)]
    direction = [f32_bits(2.0 ** -127), 0, 0]
    lo, hi = [1, 100, 100], [2, 101, 101]
    t_max = f32_bits(2.0 ** 127.5)
    exact = exact_slab_hit(lo, hi, [f32_fraction(o) for o in origin], [f32_fraction(d) for d in direction],
                           Fraction(0), f32_fraction(t_max))
    assert exact
    assert not model_hit((lo, hi, origin, direction, 0, t_max))
    assert not model_hit((lo, hi, origin, direction, 0, f32_bits(2.0 ** 122)))


def test_axis_bounds_infinite_inverse():
    near, far = axis_bounds(10, 20, 16 * 15, inv_rp(reciprocal(0)))
    assert t21_key(near) < 0 and t21_is_inf(far)
    near, far = axis_bounds(10, 20, 16 * 25, inv_rp(reciprocal(0)))
    assert t21_is_inf(near) and t21_is_inf(far)
