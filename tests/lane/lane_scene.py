#!/usr/bin/env python3
"""Scenes and expected events for the lane smoke bench."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import box_vectors as box  # noqa: E402

TREELETS = 128
NODES = 64
STACK_ENTRIES = 10
LAST_TREELET = 127

EVENT_LEAF = 1
EVENT_EXIT = 2
EVENT_DONE = 3


# state word fields
def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def entry_decode(bits):
    return (bits >> 13) & 1, (bits >> 6) & 0x7F, bits & 0x3F


def entry_encode(valid, treelet, node):
    return (valid << 13) | (treelet << 6) | node


class State:
    def __init__(self, word):
        self.low = word & ((1 << 64) - 1)
        self.hit = field(word, 64, 1)
        self.short = []
        for lsb in (65, 79):
            valid, treelet, node = entry_decode(field(word, lsb, 14))
            if valid:
                self.short.append((treelet, node))
        self.key = field(word, 93, 7)
        self.end = field(word, 100, 7)
        self.restart = field(word, 107, 1)
        self.descent = field(word, 108, 1)
        self.candidate_valid = field(word, 109, 1)
        self.candidate_target = field(word, 110, 7)
        self.candidate_end = field(word, 117, 7)

    def word(self):
        short = [entry_encode(1, t, n) for t, n in self.short] + [0, 0]
        word = self.low | (self.hit << 64) | (short[0] << 65) | (short[1] << 79)
        word |= (self.key & 0x7F) << 93
        word |= (self.end & 0x7F) << 100
        word |= self.restart << 107
        word |= self.descent << 108
        word |= self.candidate_valid << 109
        word |= self.candidate_target << 110
        word |= self.candidate_end << 117
        return word

    def insert(self, entry, treelet):
        """Sorted insert into the two-entry short stack; returns a dropped same-treelet entry.

        In normal mode the restart key keeps the smallest dropped treelet, 0 meaning none.
        """
        self.short.append(entry)
        self.short.sort()
        if len(self.short) > 2:
            dropped = self.short.pop()
            self.restart = 1
            if not self.descent and (self.key == 0 or dropped[0] < self.key):
                self.key = dropped[0]
            return dropped[0] == treelet
        return False


class ContractError(Exception):
    pass


def visit(nodes, treelet, entry_node, ray_id, origin_fix, inv_rp, state_word):
    """Walk one treelet visit; return its events in the order the lane must send them, and its steps."""
    state = State(state_word)
    t_max = state.low & 0xFFFFFFFF
    node = entry_node
    stack = []
    events = []
    steps = 0
    while True:
        steps += 1
        word = nodes[treelet * NODES + node]
        _, _, kinds, _ = box.node_fields(word)
        refs = [(word >> (188 + 14 * c)) & 0x3FFF for c in range(4)]
        hits = []
        for c in range(4):
            hit, entry = box.full_hit(origin_fix, inv_rp, word, c, t_max)
            hits.append((hit, entry))
        for c in range(4):
            if hits[c][0] and kinds[c] == box.KIND_LEAF and not state.descent:
                events.append((EVENT_LEAF, ray_id, treelet, node, c, 0, t_max))
        for c in range(4):
            if hits[c][0] and kinds[c] == box.KIND_LINK:
                target = refs[c] & 0x7F
                target_end = refs[c] >> 7
                if not state.descent:
                    if state.insert((target, 0), treelet):
                        raise ContractError("same-treelet entry dropped")
                elif target_end >= state.key:
                    if not state.candidate_valid or target < state.candidate_target:
                        state.candidate_valid = 1
                        state.candidate_target = target
                        state.candidate_end = target_end
        inner = sorted((hits[c][1], c) for c in range(4) if hits[c][0] and kinds[c] == box.KIND_INNER)
        if inner:
            for _, c in reversed(inner[1:]):
                if len(stack) == STACK_ENTRIES:
                    if state.insert((treelet, stack.pop(0)), treelet):
                        raise ContractError("same-treelet entry dropped")
                stack.append(refs[c] & 0x3F)
            node = refs[inner[0][1]] & 0x3F
            continue
        if stack:
            node = stack.pop()
            continue
        if state.short and state.short[0][0] == treelet:
            node = state.short.pop(0)[1]
            continue
        if state.short and not state.descent:
            top_treelet, top_node = state.short.pop(0)
            events.append((EVENT_EXIT, ray_id, top_treelet, top_node, 0, 0, state.word()))
            return events, steps
        if not state.descent:
            if not state.restart or (state.key == 0 and treelet == LAST_TREELET):
                events.append((EVENT_DONE, ray_id, treelet, 0, 0, 0, 0))
                return events, steps
            if state.key == 0:
                state.key = treelet + 1
            state.end = LAST_TREELET
            state.descent = 1
            events.append((EVENT_EXIT, ray_id, 0, 0, 0, 0, state.word()))
            return events, steps
        if state.candidate_valid:
            target = state.candidate_target
            target_end = state.candidate_end
            state.candidate_valid = 0
            state.candidate_target = 0
            state.candidate_end = 0
            if target >= state.key:
                state.descent = 0
                state.key = 0
            else:
                state.end = target_end
            events.append((EVENT_EXIT, ray_id, target, 0, 0, 0, state.word()))
            return events, steps
        state.key = (state.end + 1) & 0x7F
        if state.end == LAST_TREELET:
            events.append((EVENT_DONE, ray_id, treelet, 0, 0, 0, 0))
            return events, steps
        state.end = LAST_TREELET
        events.append((EVENT_EXIT, ray_id, 0, 0, 0, 0, state.word()))
        return events, steps


# scene construction
def build_treelet(rng, treelet, levels, inner_bias, region):
    """64 nodes in breadth-first order; inner children only above the last level.

    Each inner child's node puts its grid over the child's box, so a ray that
    hits the child often hits some of the grandchildren too.
    """
    words = [0] * NODES
    level_of = {0: 0}
    region_of = {0: (list(region[0]), [region[1]] * 3)}
    next_free = 1
    for n in range(NODES):
        if n not in level_of:
            continue
        level = level_of[n]
        low, extent = region_of[n]
        shift = []
        p = []
        for a in range(3):
            s = 0
            while (32 << s) < extent[a] and s < 15:
                s += 1
            shift.append(s)
            p.append(max(0, min(0xFFFF, low[a])))
        quant = []
        kinds = []
        refs = []
        for c in range(4):
            child = []
            for _ in range(3):
                if rng.random() < 0.85:
                    a_lo, a_hi = rng.randint(0, 6), rng.randint(25, 31)
                else:
                    a_lo, a_hi = sorted([rng.getrandbits(5), rng.getrandbits(5)])
                child += [a_lo, a_hi]
            quant.append(child)
            pick = rng.random()
            if level < levels - 1 and next_free < NODES and pick < inner_bias:
                kinds.append(box.KIND_INNER)
                refs.append(next_free)
                level_of[next_free] = level + 1
                child_low = [p[a] + (child[2 * a] << shift[a]) for a in range(3)]
                child_extent = [max(1, ((child[2 * a + 1] + 1 - child[2 * a]) << shift[a])) for a in range(3)]
                region_of[next_free] = (child_low, child_extent)
                next_free += 1
            elif pick < inner_bias + 0.15 and treelet < LAST_TREELET:
                target = rng.randint(treelet + 1, LAST_TREELET)
                kinds.append(box.KIND_LINK)
                refs.append(((rng.randint(target, LAST_TREELET)) << 7) | target)
            elif pick < 0.92:
                kinds.append(box.KIND_LEAF)
                refs.append(0)
            else:
                kinds.append(box.KIND_EMPTY)
                refs.append(0)
        words[n] = box.make_node(rng, p, shift, quant, kinds, refs)
    return words


def build_spine(rng, treelet, region):
    """Every child of a spine node covers the whole grid, so a ray inside the region hits all four.

    Equal entries send the ray to child 0, which continues the spine for four levels, while the
    other three are pushed. The local stack fills on the fourth level and spills into the short stack.
    """
    words = [0] * NODES
    low, size = region
    shift = [max(0, size.bit_length() - 6)] * 3
    p = list(low)
    full = [[0, 31, 0, 31, 0, 31] for _ in range(4)]
    next_free = 1
    spine = 0
    for level in range(5):
        kinds = []
        refs = []
        spine_child = None
        for c in range(4):
            if level < 4:
                kinds.append(box.KIND_INNER)
                refs.append(next_free)
                if c == 0:
                    spine_child = next_free
                next_free += 1
            else:
                kinds.append(rng.choice([box.KIND_LEAF, box.KIND_LINK if treelet < LAST_TREELET else box.KIND_LEAF]))
                target = rng.randint(min(treelet + 1, LAST_TREELET), LAST_TREELET)
                refs.append((LAST_TREELET << 7) | target if kinds[-1] == box.KIND_LINK else 0)
        words[spine] = box.make_node(rng, p, shift, full, kinds, refs)
        if level < 4:
            for c in range(1, 4):
                leaf_kinds = [rng.choice([box.KIND_LEAF, box.KIND_EMPTY, box.KIND_LEAF]) for _ in range(4)]
                words[refs[c]] = box.make_node(rng, p, shift, full, leaf_kinds, [0, 0, 0, 0])
        spine = spine_child
    return words


def random_state(rng, treelet, t_max_bits, mode):
    word = t_max_bits | (rng.getrandbits(32) << 32) | (rng.getrandbits(1) << 64)
    if mode == "plain":
        return word | (LAST_TREELET << 100)
    short = []
    for _ in range(rng.choice([0, 0, 1, 2])):
        if treelet < LAST_TREELET:
            short.append((rng.randint(treelet + 1, LAST_TREELET), 0))
    short.sort()
    for i, (t, n) in enumerate(short):
        word |= entry_encode(1, t, n) << (65 + 14 * i)
    key = rng.randint(0, LAST_TREELET)
    word |= key << 93
    word |= rng.randint(key, LAST_TREELET) << 100
    restart = rng.getrandbits(1)
    word |= restart << 107
    if mode == "descent":
        if rng.random() < 0.7:
            word &= ~(((1 << 28) - 1) << 65)
        word |= (1 << 108) | (1 << 107)
        if rng.random() < 0.4:
            target = rng.randint(0, LAST_TREELET)
            word |= (1 << 109) | (target << 110) | (rng.randint(target, LAST_TREELET) << 117)
    return word


def make_ray(rng, ray_id, treelet, region, mode, entry_node=0):
    low, size = region
    origin_fix = [min(0xFFFFF, (low[a] + rng.randint(0, size)) * 16 + rng.getrandbits(4)) for a in range(3)]
    inv_rp = []
    for _ in range(3):
        if rng.random() < 0.05:
            inv_rp.append((rng.getrandbits(1) << 17) | (255 << 9))
        else:
            inv_rp.append((rng.getrandbits(1) << 17) | (rng.randint(118, 134) << 9) | rng.getrandbits(9))
    t_max = (rng.randint(128, 150) << 23) | rng.getrandbits(23)
    if rng.random() < 0.04:
        t_max = rng.choice([0, 1, rng.getrandbits(23), (1 << 23) | rng.getrandbits(23)])
    state = random_state(rng, treelet, t_max, mode)
    origin_word = origin_fix[0] | (origin_fix[1] << 20) | (origin_fix[2] << 40)
    inv_word = inv_rp[0] | (inv_rp[1] << 18) | (inv_rp[2] << 36)
    record = (state << 129) | (inv_word << 75) | (origin_word << 15) | (entry_node << 9) | ray_id
    return record, origin_fix, inv_rp, state


def f32(value):
    return box.f32_bits(value)


def hand_scene():
    """Treelet 5 of three nodes, every box covering the region, and four rays with events written out.

    Node 0: inner child to node 1, a leaf, a link to treelet 9 (end 12), an empty child.
    Node 1: two leaves, an inner child to node 2, a link to treelet 20 (end 20).
    Node 2: four leaves. Equal entries make child order decide the nearest inner child.
    Ray 3 drops treelet 30 and then 20 from its short stack, so K ends at 20.
    """
    rng = random.Random(0)
    treelet = 5
    low = [1000, 1000, 1000]
    shift = [6, 6, 6]
    full = [[0, 31, 0, 31, 0, 31] for _ in range(4)]
    inner, leaf, link, empty = box.KIND_INNER, box.KIND_LEAF, box.KIND_LINK, box.KIND_EMPTY
    nodes = [0] * (TREELETS * NODES)
    base = treelet * NODES
    nodes[base + 0] = box.make_node(rng, low, shift, full, [inner, leaf, link, empty], [1, 0, (12 << 7) | 9, 0])
    nodes[base + 1] = box.make_node(rng, low, shift, full, [leaf, leaf, inner, link], [0, 0, 2, (20 << 7) | 20])
    nodes[base + 2] = box.make_node(rng, low, shift, full, [leaf, leaf, leaf, leaf], [0, 0, 0, 0])

    t_max = f32(10000.0)
    inside = [24000, 24000, 24000]
    forward = [(127 << 9), (128 << 9), (129 << 9)]
    outside = [1600, 1600, 1600]
    backward = [(1 << 17) | (127 << 9)] * 3

    def state(short=(), key=0, end=LAST_TREELET, restart=0, descent=0):
        word = State(t_max)
        word.short = list(short)
        word.key = key
        word.end = end
        word.restart = restart
        word.descent = descent
        return word.word()

    rays = [
        (0, inside, forward, state()),
        (1, outside, backward, state()),
        (2, inside, forward, state(key=10, restart=1, descent=1)),
        (3, inside, forward, state(short=[(6, 0), (30, 0)])),
    ]
    leaf_events = [(treelet, 0, 1), (treelet, 1, 0), (treelet, 1, 1)] + [(treelet, 2, c) for c in range(4)]
    expected = {
        0: [(EVENT_LEAF, 0, t, n, c, 0, t_max) for t, n, c in leaf_events]
        + [(EVENT_EXIT, 0, 9, 0, 0, 0, state(short=[(20, 0)]))],
        1: [(EVENT_DONE, 1, treelet, 0, 0, 0, 0)],
        2: [(EVENT_EXIT, 2, 9, 0, 0, 0, state(key=10, end=12, restart=1, descent=1))],
        3: [(EVENT_LEAF, 3, t, n, c, 0, t_max) for t, n, c in leaf_events]
        + [(EVENT_EXIT, 3, 6, 0, 0, 0, state(short=[(9, 0)], key=20, restart=1))],
    }
    ray_lines = []
    expect_lines = []
    steps = 0
    for ray_id, origin_fix, inv_rp, word in rays:
        origin_word = origin_fix[0] | (origin_fix[1] << 20) | (origin_fix[2] << 40)
        inv_word = inv_rp[0] | (inv_rp[1] << 18) | (inv_rp[2] << 36)
        record = (word << 129) | (inv_word << 75) | (origin_word << 15) | ray_id
        ray_lines.append((treelet << 260) | record)
        events, ray_steps = visit(nodes, treelet, 0, ray_id, origin_fix, inv_rp, word)
        steps += ray_steps
        if events != expected[ray_id]:
            raise SystemExit(f"lane_scene: the traversal model disagrees with the hand-written events of ray {ray_id}")
        expect_lines += expected[ray_id]
    return nodes, ray_lines, expect_lines, steps


def write_scene(directory, nodes, ray_lines, expect_lines, total_steps):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "nodes.hex"), "w") as handle:
        for word in nodes:
            handle.write(f"{word:064x}\n")
    with open(os.path.join(directory, "rays.hex"), "w") as handle:
        for line in ray_lines:
            handle.write(f"{line:068x}\n")
    with open(os.path.join(directory, "expect.hex"), "w") as handle:
        for kind, ray, event_treelet, node, child, event_error, payload in expect_lines:
            line = (kind << 164) | (ray << 152) | (event_treelet << 144) | (node << 136)
            line |= (child << 132) | (event_error << 128) | payload
            handle.write(f"{line:042x}\n")
    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        handle.write(f"{len(ray_lines):08x}\n{len(expect_lines):08x}\n{total_steps:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6, help="treelet visits to dispatch")
    parser.add_argument("--rays", type=int, default=40, help="largest number of rays in a job")
    parser.add_argument("--errors", type=int, default=1, help="jobs whose treelet load fails")
    parser.add_argument("--levels", type=int, default=5)
    parser.add_argument("--inner", type=float, default=0.55, help="chance of an inner child")
    parser.add_argument("--spines", type=float, default=0.25, help="share of spine treelets")
    parser.add_argument("--hand", action="store_true", help="the small hand-written scene instead")
    args = parser.parse_args()

    if args.hand:
        nodes, ray_lines, expect_lines, steps = hand_scene()
        write_scene(args.out, nodes, ray_lines, expect_lines, steps)
        print(f"lane_scene: hand-written scene, {len(ray_lines)} rays, {len(expect_lines)} events")
        return 0

    rng = random.Random(args.seed)
    nodes = [0] * (TREELETS * NODES)
    region = ([rng.randint(0, 2000) for _ in range(3)], 2048)
    jobs = []
    used = set()
    error_jobs = set(rng.sample(range(args.jobs), min(args.errors, args.jobs)))
    for job in range(args.jobs):
        treelet = rng.randint(0, LAST_TREELET - 1) if job else 0
        if job == args.jobs - 1:
            treelet = LAST_TREELET
        if treelet not in used:
            if rng.random() < args.spines:
                words = build_spine(rng, treelet, region)
            else:
                words = build_treelet(rng, treelet, args.levels, args.inner, region)
            nodes[treelet * NODES:(treelet + 1) * NODES] = words
            used.add(treelet)
        count = rng.randint(1, args.rays)
        jobs.append((treelet, count, job in error_jobs))

    ray_lines = []
    expect_lines = []
    next_id = 0
    total_steps = 0
    kinds = {EVENT_LEAF: 0, EVENT_EXIT: 0, EVENT_DONE: 0}
    for treelet, count, error in jobs:
        for _ in range(count):
            ray_id = next_id % 512
            next_id += 1
            mode = rng.choice(["plain", "plain", "stacked", "descent"])
            entry_node = 0 if rng.random() < 0.9 else rng.randint(0, 8)
            record, origin_fix, inv_rp, state = make_ray(rng, ray_id, treelet, region, mode, entry_node)
            ray_lines.append((int(error) << 268) | (treelet << 260) | record)
            if error:
                events = [(EVENT_DONE, ray_id, treelet, 0, 0, 1, 0)]
            else:
                events, steps = visit(nodes, treelet, entry_node, ray_id, origin_fix, inv_rp, state)
                total_steps += steps
            for event in events:
                kinds[event[0]] += 1
            expect_lines += events

    write_scene(args.out, nodes, ray_lines, expect_lines, total_steps)
    print(f"lane_scene: {len(jobs)} jobs, {len(ray_lines)} rays, {total_steps} ray-node steps, "
          f"{kinds[EVENT_LEAF]} leaf requests, {kinds[EVENT_EXIT]} exits, {kinds[EVENT_DONE]} done reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
