"""Node word format and conservative quantisation."""

import math

from model.boxtest import KIND_EMPTY, KIND_INNER, KIND_LEAF, KIND_LINK, PLANE_LIMIT

NODES_PER_TREELET = 64
TREELETS = 128
MAX_LEVELS = 5
BOUND_BITS = 5
QUANT_STEPS = 1 << BOUND_BITS


def leaf_reference(treelet, node, child):
    return (treelet << 8) | (node << 2) | child


def split_leaf_reference(reference):
    return reference >> 8, (reference >> 2) & 0x3F, reference & 3


def quantise(boxes):
    """Grid origin, shifts and 5-bit bounds for up to four true boxes.

    boxes: list of four entries, None for an empty child, else (min3, max3)
    as floats. Returns (p3, s3, bounds) with bounds a list of
    (qlo3, qhi3) or None.
    """
    present = [box for box in boxes if box is not None]
    origin = []
    shifts = []
    for axis in range(3):
        low = min(box[0][axis] for box in present)
        p = int(math.floor(low))
        if p < 0 or p >= 1 << 16:
            raise ValueError("box outside scene space")
        for shift in range(16):
            step = float(1 << shift)
            fits = True
            for box in present:
                qlo = int(math.floor((box[0][axis] - p) / step))
                qhi = max(qlo, int(math.ceil((box[1][axis] - p) / step)) - 1)
                if qhi > QUANT_STEPS - 1:
                    fits = False
                    break
            if fits:
                break
        else:
            raise ValueError("box does not fit any shift")
        origin.append(p)
        shifts.append(shift)

    bounds = []
    for box in boxes:
        if box is None:
            bounds.append(None)
            continue
        qlo = []
        qhi = []
        for axis in range(3):
            step = float(1 << shifts[axis])
            low = int(math.floor((box[0][axis] - origin[axis]) / step))
            high = max(low, int(math.ceil((box[1][axis] - origin[axis]) / step)) - 1)
            qlo.append(low)
            qhi.append(high)
        bounds.append((tuple(qlo), tuple(qhi)))
    return tuple(origin), tuple(shifts), bounds


def planes(origin, shifts, qlo, qhi):
    lo = tuple(origin[a] + (qlo[a] << shifts[a]) for a in range(3))
    hi = tuple(origin[a] + ((qhi[a] + 1) << shifts[a]) for a in range(3))
    return lo, hi


def encode(origin, shifts, children):
    """Node word from p, s and four (kind, (qlo3, qhi3) or None, ref)."""
    word = 0
    for axis in range(3):
        word |= origin[axis] << (16 * axis)
        word |= shifts[axis] << (48 + 4 * axis)
    for index, (kind, bound, reference) in enumerate(children):
        if kind != KIND_EMPTY:
            qlo, qhi = bound
            fields = (qlo[0], qhi[0], qlo[1], qhi[1], qlo[2], qhi[2])
            packed = 0
            for position, value in enumerate(fields):
                packed |= value << (BOUND_BITS * position)
            word |= packed << (60 + 30 * index)
        word |= kind << (180 + 2 * index)
        word |= reference << (188 + 14 * index)
    return word


def decode(word):
    """(p3, s3, children) with children as (kind, lo3, hi3, ref)."""
    origin = tuple((word >> (16 * axis)) & 0xFFFF for axis in range(3))
    shifts = tuple((word >> (48 + 4 * axis)) & 0xF for axis in range(3))
    children = []
    for index in range(4):
        kind = (word >> (180 + 2 * index)) & 3
        reference = (word >> (188 + 14 * index)) & 0x3FFF
        packed = (word >> (60 + 30 * index)) & ((1 << 30) - 1)
        fields = [(packed >> (BOUND_BITS * position)) & 0x1F for position in range(6)]
        qlo = (fields[0], fields[2], fields[4])
        qhi = (fields[1], fields[3], fields[5])
        lo, hi = planes(origin, shifts, qlo, qhi)
        children.append((kind, lo, hi, reference))
    return origin, shifts, children


def check_word(word):
    """Raise if a node word breaks the format rules."""
    if word >> 244:
        raise ValueError("reserved bits set")
    _, _, children = decode(word)
    for kind, lo, hi, reference in children:
        if kind == KIND_EMPTY:
            if reference:
                raise ValueError("empty child with a reference")
            continue
        if max(hi) >= PLANE_LIMIT:
            raise ValueError("plane above 2^18")
        if kind == KIND_INNER and reference >> 6:
            raise ValueError("inner reference above 63")
        if kind == KIND_LEAF and reference:
            raise ValueError("leaf with a reference")
        if kind == KIND_LINK:
            target = reference & 0x7F
            end = reference >> 7
            if not 0 < target <= end:
                raise ValueError("bad link")
