# Traversal against the committed scenes

import os
import random
from collections import Counter

import pytest

from model.boxtest import f32_key
from model.reference import HitTable
from model.scene import (
    Assembly,
    Branch,
    Leaf,
    column_ray,
    column_triangles,
    load_scene,
    table_entries,
)
from model.traversal import Livelock, Nodes, Traversal, run_scene

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
SCENES = ["small", "workload", "deep", "shortstack", "equal_t", "invalid", "one_entry", "axi_error"]


@pytest.fixture(scope="module", params=SCENES)
def scene(request):
    directory = os.path.join(CASES, request.param)
    print("loading %s" % directory)
    return request.param, load_scene(directory)


def test_model_reproduces_expected(scene):
    name, (counts, words, rays, table, expected) = scene
    results, _, total = run_scene(Nodes(words), rays, table)
    wrong = [k for k, (got, want) in enumerate(zip(results, expected)) if tuple(got) != tuple(want)]
    print("%s: %d rays, %d steps, %d visits, %.2f steps per visit"
          % (name, len(rays), total.steps, total.visits, total.steps / max(total.visits, 1)))
    assert not wrong, "rays %s differ" % wrong[:10]
    assert counts[0] == len(rays)
    assert counts[1] == len(table)
    assert counts[3] == total.steps
    assert counts[4] == total.visits
    assert total.same_treelet_drops == 0


def test_expected_is_brute_force(scene):
    name, (counts, words, rays, table, expected) = scene
    for index, ray in enumerate(rays):
        error, hit, t_bits, prim = expected[index]
        if not ray.valid():
            assert (error, hit, t_bits, prim) == (1, 0, ray.t_max, 0)
            continue
        in_range = [(f32_key(t), p) for _, _, t, p in table.by_ray.get(index, ())
                    if f32_key(ray.t_min) <= f32_key(t) <= f32_key(ray.t_max)]
        if not in_range:
            assert (error, hit, t_bits, prim) == (0, 0, ray.t_max, 0)
        else:
            assert (error, hit) == (0, 1)
            assert (f32_key(t_bits), prim) == min(in_range)


def test_one_entry_queues():
    counts, words, rays, table, expected = load_scene(os.path.join(CASES, "one_entry"))
    trace = []
    traversal = Traversal(Nodes(words), table, trace=trace)
    for index, ray in enumerate(rays):
        traversal.run(index, ray)
    visits = Counter(treelet for _, treelet, _, _ in trace)
    assert visits[0] == len(rays)
    assert all(visits[t] == 1 for t in range(1, counts[2]))


def test_deep_scene_catches_both_walk_hazards():
    counts, words, rays, table, expected = load_scene(os.path.join(CASES, "deep"))
    nodes = Nodes(words)

    # new entry sent to the short stack: a same-treelet entry is dropped and odd rays lose their hit
    results, _, total = run_scene(nodes, rays, table, spill="top", restart="next")
    wrong = [k for k, (got, want) in enumerate(zip(results, expected)) if tuple(got) != tuple(want)]
    print("spill of the new entry: rays %s wrong, %d same-treelet drops" % (wrong, total.same_treelet_drops))
    assert total.same_treelet_drops > 0
    assert wrong and all(k % 2 for k in wrong)

    # descent from T + 1: a dropped link numbered below T is skipped and even rays lose their hit
    results, _, total = run_scene(nodes, rays, table, spill="bottom", restart="next")
    wrong = [k for k, (got, want) in enumerate(zip(results, expected)) if tuple(got) != tuple(want)]
    print("descent from T + 1: rays %s wrong" % wrong)
    assert total.same_treelet_drops == 0
    assert wrong and all(k % 2 == 0 for k in wrong)


def chain_scene():
    """Root treelet with links to 1, 2 and 3; treelet 3 heads a chain to 127."""
    centre = (30000.0, 30000.0)
    half_size = 400.0
    rng = random.Random(7)
    triangles = []

    def leaf(z, hit=False):
        triangles.append(column_triangles(rng, centre, half_size, z, hit))
        return Leaf([len(triangles) - 1])

    tail = Branch([leaf(1000.5, True)], cut=True)
    for level in range(124):
        tail = Branch([leaf(2000.5 + 100 * level), tail], cut=True)
    children = [Branch([leaf(50000.5)], cut=True), Branch([leaf(49000.5)], cut=True), tail]
    root = Branch([leaf(60000.5)] + children)
    assembly = Assembly(root, triangles)
    assert assembly.next_treelet == 128
    return assembly, triangles


def test_restart_key_after_last_treelet():
    assembly, triangles = chain_scene()
    nodes = Nodes(assembly.words)
    square = ((29700, 29800), (29700, 29800))
    ray = column_ray(random.Random(8), square, 64000.25, 1.0e6)
    entries, _ = table_entries([ray], triangles, list(range(100, 100 + len(triangles))), assembly)
    table = HitTable(entries)
    state, statistics = Traversal(nodes, table).run(0, ray)
    assert state.hit and statistics.descents == 1
    with pytest.raises(Livelock):
        Traversal(nodes, table, restart="next").run(0, ray)


def random_deep_treelet(rng):
    """Up to 64 nodes in five levels: random nodes, deeper ones first, get two to four inner children."""
    root = Branch([Leaf([]) for _ in range(4)])
    open_nodes = [(root, 0)]
    count = 1
    while count < 61 and open_nodes:
        weights = [(level + 1) ** 2 for _, level in open_nodes]
        node, level = open_nodes.pop(rng.choices(range(len(open_nodes)), weights)[0])
        for slot in rng.sample(range(4), rng.randint(2, 4)):
            child = Branch([Leaf([]) for _ in range(4)])
            node.children[slot] = child
            count += 1
            if level + 1 < 4:
                open_nodes.append((child, level + 1))
    return root


def test_same_treelet_entries_never_dropped():
    rng = random.Random(9)
    centre = (10000.0, 10000.0)
    half_size = 300.0
    square = ((9780, 9840), (9780, 9840))
    spills = 0
    lost = 0
    for trial in range(100):
        root = random_deep_treelet(rng)
        triangles = []
        stack = [root]
        while stack:
            node = stack.pop()
            if isinstance(node, Leaf):
                triangles.append(column_triangles(rng, centre, half_size, rng.uniform(2000, 60000), False))
                node.prims.append(len(triangles) - 1)
            else:
                stack.extend(node.children)
        assembly = Assembly(root, triangles)
        nodes = Nodes(assembly.words)
        table = HitTable([])
        for k in range(4):
            ray = column_ray(rng, square, 64000.25, 1.0e6)
            state, statistics = Traversal(nodes, table).run(k, ray)
            assert statistics.same_treelet_drops == 0
            assert statistics.steps == assembly.treelet_nodes[0]
            spills += statistics.spills

            # the same walk with the new entry spilled instead of the oldest
            state, statistics = Traversal(nodes, table, spill="top").run(k, ray)
            lost += statistics.same_treelet_drops
    print("%d spills in 400 walks; spilling the new entry drops %d same-treelet entries" % (spills, lost))
    assert spills > 0
    assert lost > 0
