"""Launch rules, hit table, triangle unit and brute-force results."""

from collections import defaultdict

import numpy as np

from model.boxtest import (
    f32_bits,
    f32_fields,
    f32_is_inf,
    f32_is_nan,
    f32_key,
    f32_value,
    inv_rp,
    origin_fix,
    reciprocal,
)

ORIGIN_EXP_LIMIT = 127 + 16
DIRECTION_EXP_LIMIT = 127 + 126


class Ray:
    """One launch record as FP32 bit patterns."""

    def __init__(self, origin, direction, t_min, t_max):
        self.origin = tuple(origin)
        self.direction = tuple(direction)
        self.t_min = t_min
        self.t_max = t_max

    @classmethod
    def from_floats(cls, origin, direction, t_min, t_max):
        return cls([f32_bits(v) for v in origin], [f32_bits(v) for v in direction],
                   f32_bits(t_min), f32_bits(t_max))

    def launch_data(self):
        words = list(self.origin) + list(self.direction) + [self.t_min, self.t_max]
        data = 0
        for position, word in enumerate(words):
            data |= word << (32 * position)
        return data

    def valid(self):
        return launch_valid(self)

    def prepared(self):
        """Slot values: origin_fix and inv_rp per axis."""
        fixed = tuple(origin_fix(o) for o in self.origin)
        inverse = tuple(inv_rp(reciprocal(d)) for d in self.direction)
        return fixed, inverse


def launch_valid(ray):
    """True unless the launch breaks a rule of the specification."""
    words = list(ray.origin) + list(ray.direction) + [ray.t_min, ray.t_max]
    if any(f32_is_nan(w) or f32_is_inf(w) for w in words):
        return False
    for o in ray.origin:
        sign, exponent, mantissa = f32_fields(o)
        if sign and (exponent or mantissa):
            return False
        if exponent >= ORIGIN_EXP_LIMIT:
            return False
    if all((d & 0x7FFFFFFF) == 0 for d in ray.direction):
        return False
    if any(f32_fields(d)[1] >= DIRECTION_EXP_LIMIT for d in ray.direction):
        return False
    if ray.t_min >> 31 and ray.t_min & 0x7FFFFFFF:
        return False
    if f32_key(ray.t_min) > f32_key(ray.t_max):
        return False
    return True


# Triangle intersection
def intersect(rays, triangles, chunk=256):
    """Every ray-triangle intersection with t >= 0 (double Moller-Trumbore).

    rays: list of (origin3, direction3) floats. triangles: array (N, 3, 3).
    Yields (ray index, triangle index, t as float64, point3).
    """
    vertices = np.asarray(triangles, dtype=np.float64)
    v0 = vertices[:, 0, :]
    e1 = vertices[:, 1, :] - v0
    e2 = vertices[:, 2, :] - v0
    origins = np.array([r[0] for r in rays], dtype=np.float64)
    directions = np.array([r[1] for r in rays], dtype=np.float64)
    results = []
    for start in range(0, len(rays), chunk):
        o = origins[start:start + chunk, None, :]
        d = directions[start:start + chunk, None, :]
        p = np.cross(d, e2[None, :, :])
        det = np.einsum("rtk,tk->rt", p, e1)
        with np.errstate(divide="ignore", invalid="ignore"):
            inverse = 1.0 / det
            s = o - v0[None, :, :]
            u = np.einsum("rtk,rtk->rt", s, p) * inverse
            q = np.cross(s, e1[None, :, :])
            v = np.einsum("rtk,rtk->rt", np.broadcast_to(d, q.shape), q) * inverse
            t = np.einsum("rtk,tk->rt", q, e2) * inverse
            mask = (det != 0) & (u >= 0) & (v >= 0) & (u + v <= 1) & (t >= 0)
        for r, k in zip(*np.nonzero(mask)):
            index = start + int(r)
            tt = float(t[r, k])
            point = origins[index] + tt * directions[index]
            results.append((index, int(k), tt, point))
    return results


class HitTable:
    """Entries (ray index, leaf reference, t bits, prim), sorted."""

    def __init__(self, entries):
        self.entries = sorted(entries, key=lambda e: (e[0], e[1], f32_key(e[2]), e[3]))
        self.by_ray_leaf = defaultdict(list)
        self.by_ray = defaultdict(list)
        for entry in self.entries:
            self.by_ray_leaf[(entry[0], entry[1])].append(entry)
            self.by_ray[entry[0]].append(entry)

    def __len__(self):
        return len(self.entries)

    def answer(self, index, leaf, t_min, t_max):
        """Triangle-unit response: (hit, t bits, prim) for one leaf record."""
        best = None
        for _, _, t, prim in self.by_ray_leaf.get((index, leaf), ()):
            if f32_key(t_min) <= f32_key(t) <= f32_key(t_max):
                if best is None or (f32_key(t), prim) < (f32_key(best[0]), best[1]):
                    best = (t, prim)
        if best is None:
            return False, 0, 0
        return True, best[0], best[1]

    def closest(self, index, t_min, t_max):
        best = None
        for _, leaf, t, prim in self.by_ray.get(index, ()):
            if f32_key(t_min) <= f32_key(t) <= f32_key(t_max):
                if best is None or (f32_key(t), prim) < (f32_key(best[0]), best[1]):
                    best = (t, prim, leaf)
        return best


def hit_replaces(stored_hit, stored_t, stored_prim, t, prim):
    """Hit update rule of the top: does a hit response replace the result."""
    if not stored_hit:
        return f32_key(t) <= f32_key(stored_t)
    if f32_key(t) < f32_key(stored_t):
        return True
    return f32_key(t) == f32_key(stored_t) and prim < stored_prim


def expected_result(ray, index, table):
    """(error, hit, t bits, prim) by brute force over the hit table."""
    if not launch_valid(ray):
        return 1, 0, ray.t_max, 0
    best = table.closest(index, ray.t_min, ray.t_max)
    if best is None:
        return 0, 0, ray.t_max, 0
    return 0, 1, best[0], best[1]


def t_as_f32(t):
    return f32_bits(float(np.float32(t)))


def point_of(ray, t_bits):
    origin = np.array([f32_value(v) for v in ray.origin])
    direction = np.array([f32_value(v) for v in ray.direction])
    return origin + f32_value(t_bits) * direction
