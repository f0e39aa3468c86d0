"""Scene generator for the testbench."""

import argparse
import math
import os
import random
import sys

import numpy as np

from model.boxtest import (
    KIND_EMPTY,
    KIND_INNER,
    KIND_LEAF,
    KIND_LINK,
    box_entry,
    f32_bits,
    f32_key,
    f32_value,
    tmax_up,
)
from model.node import (
    MAX_LEVELS,
    NODES_PER_TREELET,
    TREELETS,
    check_word,
    encode,
    leaf_reference,
    quantise,
)
from model.reference import HitTable, Ray, expected_result, intersect, t_as_f32
from model.traversal import Nodes, run_scene

GENERATOR_COMMAND = "python3 -m model.scene"
MAX_RAYS = 4096
MAX_ENTRIES = 65536
MARGIN = 1.0 / 16
SCENE_TOP = 65535.5


class Leaf:
    def __init__(self, prims):
        self.prims = list(prims)


class Branch:
    def __init__(self, children, cut=False):
        self.children = list(children)
        self.cut = cut


# Geometry
def half(value):
    """Nearest half-integer, kept inside scene space."""
    value = min(max(value, 0.0), 65535.0)
    return math.floor(value) + 0.5


def triangle(*points):
    return [[half(c) for c in point] for point in points]


def terrain(rng, cells, x0, y0, size, base, amplitude):
    step = size / cells
    heights = [[base + rng.uniform(0, amplitude) for _ in range(cells + 1)] for _ in range(cells + 1)]
    triangles = []
    for i in range(cells):
        for j in range(cells):
            corners = [(x0 + (i + a) * step, y0 + (j + b) * step, heights[i + a][j + b])
                       for a, b in ((0, 0), (1, 0), (0, 1), (1, 1))]
            triangles.append(triangle(corners[0], corners[1], corners[2]))
            triangles.append(triangle(corners[1], corners[3], corners[2]))
    return triangles


def floating(rng, count, low, high, size):
    triangles = []
    for _ in range(count):
        centre = [rng.uniform(low[a], high[a]) for a in range(3)]
        points = [[centre[a] + rng.uniform(-size, size) for a in range(3)] for _ in range(3)]
        triangles.append(triangle(*points))
    return triangles


def normalise(vector):
    length = math.sqrt(sum(c * c for c in vector))
    return [c / length for c in vector]


# Hierarchy
def build_bvh(triangles, indices, leaf_size):
    """Four-wide median-split hierarchy over triangle indices."""
    if len(indices) <= leaf_size:
        return Leaf(indices)
    groups = [indices]
    for _ in range(2):
        split = []
        for group in groups:
            if len(group) <= leaf_size:
                split.append(group)
                continue
            centres = np.array([np.mean(triangles[k], axis=0) for k in group])
            axis = int(np.argmax(centres.max(axis=0) - centres.min(axis=0)))
            order = sorted(range(len(group)), key=lambda k: (centres[k][axis], group[k]))
            middle = len(group) // 2
            split.append([group[k] for k in order[:middle]])
            split.append([group[k] for k in order[middle:]])
        groups = split
    return Branch([build_bvh(triangles, group, leaf_size) for group in groups if group])


def mark_cuts(root, levels, budget):
    """Cut a hierarchy into treelets of at most `levels` levels and `budget` nodes."""
    root.cut = True
    queue = [(root, 0)]
    count = 1
    later = []
    while queue:
        node, level = queue.pop(0)
        for child in node.children:
            if not isinstance(child, Branch):
                continue
            if level + 1 < levels and count < budget:
                child.cut = False
                count += 1
                queue.append((child, level + 1))
            else:
                later.append(child)
    for child in later:
        mark_cuts(child, levels, budget)


def cut_bottom_up(root, levels, budget, top_levels, top_budget):
    """Cut the largest subtrees that fit a treelet, then the part above them."""
    sizes = {}

    def measure(node):
        count = 1
        height = 1
        for child in node.children:
            if isinstance(child, Branch):
                child_count, child_height = measure(child)
                count += child_count
                height = max(height, child_height + 1)
        sizes[id(node)] = (count, height)
        return count, height

    def fits(node):
        count, height = sizes[id(node)]
        return count <= budget and height <= levels

    def walk(node):
        for child in node.children:
            if not isinstance(child, Branch):
                continue
            if fits(child):
                child.cut = True
            else:
                child.cut = False
                walk(child)

    measure(root)
    if fits(root):
        root.cut = True
        return
    walk(root)

    # the part above the fitted subtrees
    def upper(node):
        node.cut = True
        queue = [(node, 0)]
        used = 1
        later = []
        while queue:
            current, depth = queue.pop(0)
            for child in current.children:
                if not isinstance(child, Branch) or child.cut:
                    continue
                if depth + 1 < top_levels and used < top_budget:
                    used += 1
                    queue.append((child, depth + 1))
                else:
                    later.append(child)
        for child in later:
            upper(child)

    upper(root)


class Assembly:
    """Treelets, node words and leaf paths of a hierarchy."""

    def __init__(self, root, triangles):
        self.triangles = triangles
        self.bounds_cache = {}
        self.words = {}
        self.leaf_of_prim = {}
        self.paths = {}
        self.treelet_nodes = {}
        self.ends = {}
        self.depths = {}
        self.next_treelet = 0
        root.cut = True
        self.number(root, [])
        if self.next_treelet > TREELETS:
            raise ValueError("%d treelets" % self.next_treelet)

    def bounds(self, item):
        key = id(item)
        if key not in self.bounds_cache:
            if isinstance(item, Leaf):
                points = np.array([self.triangles[k] for k in item.prims]).reshape(-1, 3)
            else:
                boxes = [self.bounds(child) for child in item.children]
                points = np.array([corner for box in boxes for corner in box])
            self.bounds_cache[key] = (tuple(points.min(axis=0)), tuple(points.max(axis=0)))
        return self.bounds_cache[key]

    def number(self, root, path):
        """Number one treelet and, depth first, the treelets below it."""
        treelet = self.next_treelet
        self.next_treelet += 1
        nodes = [root]
        levels = {id(root): 0}
        index = {id(root): 0}
        position = 0
        while position < len(nodes):
            node = nodes[position]
            position += 1
            for child in node.children:
                if isinstance(child, Branch) and not child.cut:
                    index[id(child)] = len(nodes)
                    levels[id(child)] = levels[id(node)] + 1
                    nodes.append(child)
        if len(nodes) > NODES_PER_TREELET:
            raise ValueError("treelet %d has %d nodes" % (treelet, len(nodes)))
        depth = max(levels.values()) + 1
        if depth > MAX_LEVELS:
            raise ValueError("treelet %d has %d levels" % (treelet, depth))
        self.treelet_nodes[treelet] = len(nodes)
        self.depths[treelet] = depth

        # paths inside the treelet
        node_paths = {id(root): list(path)}
        for node in nodes:
            for slot, child in enumerate(node.children):
                step = (treelet, index[id(node)], slot)
                if isinstance(child, Branch) and not child.cut:
                    node_paths[id(child)] = node_paths[id(node)] + [step]

        # links in node order, numbered depth first
        references = {}
        order = list(reversed(nodes)) if getattr(root, "reverse_links", False) else nodes
        for node in order:
            for slot, child in enumerate(node.children):
                step = (treelet, index[id(node)], slot)
                if isinstance(child, Branch) and child.cut:
                    target = self.number(child, node_paths[id(node)] + [step])
                    references[id(child)] = (self.ends[target] << 7) | target
                elif isinstance(child, Leaf):
                    reference = leaf_reference(*step)
                    self.paths[reference] = node_paths[id(node)] + [step]
                    for prim in child.prims:
                        self.leaf_of_prim[prim] = reference
        self.ends[treelet] = self.next_treelet - 1

        # node words
        for node in nodes:
            if len(node.children) > 4:
                raise ValueError("node with %d children" % len(node.children))
            boxes = [self.bounds(child) for child in node.children]
            boxes += [None] * (4 - len(boxes))
            origin, shifts, quantised = quantise(boxes)
            children = []
            for slot in range(4):
                if slot >= len(node.children):
                    children.append((KIND_EMPTY, None, 0))
                    continue
                child = node.children[slot]
                if isinstance(child, Leaf):
                    children.append((KIND_LEAF, quantised[slot], 0))
                elif child.cut:
                    children.append((KIND_LINK, quantised[slot], references[id(child)]))
                else:
                    children.append((KIND_INNER, quantised[slot], index[id(child)]))
            word = encode(origin, shifts, children)
            check_word(word)
            self.words[(treelet, index[id(node)])] = word
        return treelet


# Hit table and checks
def ray_floats(ray):
    return ([f32_value(v) for v in ray.origin], [f32_value(v) for v in ray.direction])


def table_entries(rays, triangles, prim_ids, assembly):
    valid = [k for k, ray in enumerate(rays) if ray.valid()]
    found = intersect([ray_floats(rays[k]) for k in valid], triangles)
    entries = []
    points = {}
    for position, tri, t, point in found:
        index = valid[position]
        t_bits = t_as_f32(t)
        entry = (index, assembly.leaf_of_prim[tri], t_bits, prim_ids[tri])
        entries.append(entry)
        points[entry] = point
    return entries, points


def unreachable(rays, entries, points, assembly, nodes):
    """Ray indices with an in-range hit outside some box of its leaf's path."""
    bad = set()
    prepared = {}
    for entry in entries:
        index, leaf, t_bits, _ = entry
        ray = rays[index]
        if not f32_key(ray.t_min) <= f32_key(t_bits) <= f32_key(ray.t_max):
            continue
        if index not in prepared:
            prepared[index] = ray.prepared()
        fixed, inverse = prepared[index]
        code = tmax_up(t_bits)
        point = points[entry]
        for treelet, node, child in assembly.paths[leaf]:
            _, lo, hi, _ = nodes.get(treelet, node)[child]
            inside = all(lo[a] + MARGIN <= point[a] <= hi[a] - MARGIN for a in range(3))
            if not inside or box_entry((lo, hi), fixed, inverse, code) is None:
                bad.add(index)
                break
    return bad


class Scene:
    """A finished scene: files, results and model figures."""

    def __init__(self, name, assembly, rays, table, expected, statistics, notes):
        self.name = name
        self.assembly = assembly
        self.rays = rays
        self.table = table
        self.expected = expected
        self.statistics = statistics
        self.notes = notes


def make_scene(name, root, triangles, prim_ids, make_ray, count, rng, notes, adjust=None):
    """Build words, draw rays until every needed leaf is reachable, check the model."""
    assembly = Assembly(root, triangles)
    nodes = Nodes(assembly.words)
    rays = [make_ray(rng, k) for k in range(count)]
    for attempt in range(50):
        entries, points = table_entries(rays, triangles, prim_ids, assembly)
        if adjust is not None and attempt == 0:
            adjust(rng, rays, HitTable(entries))
        bad = unreachable(rays, entries, points, assembly, nodes)
        if not bad:
            break
        print("  %s: redrawing %d rays" % (name, len(bad)), flush=True)
        for index in bad:
            rays[index] = make_ray(rng, index)
    else:
        raise RuntimeError("%s: rays keep missing their leaves" % name)

    table = HitTable(entries)
    expected = [expected_result(ray, k, table) for k, ray in enumerate(rays)]
    results, _, total = run_scene(nodes, rays, table)
    for index, (got, want) in enumerate(zip(results, expected)):
        if tuple(got) != tuple(want):
            raise RuntimeError("%s: model ray %d gives %s, brute force %s" % (name, index, got, want))
    if len(rays) > MAX_RAYS or len(table) > MAX_ENTRIES:
        raise RuntimeError("%s: %d rays, %d entries" % (name, len(rays), len(table)))
    return Scene(name, assembly, rays, table, expected, total, notes)


# Files
def write_scene(scene, directory, seed):
    os.makedirs(directory, exist_ok=True)
    total = scene.statistics
    treelets = scene.assembly.next_treelet

    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        for value in (len(scene.rays), len(scene.table), treelets, total.steps, total.visits):
            handle.write("%08x\n" % value)

    with open(os.path.join(directory, "nodes.hex"), "w") as handle:
        for treelet in range(TREELETS):
            for node in range(NODES_PER_TREELET):
                handle.write("%064x\n" % scene.assembly.words.get((treelet, node), 0))

    with open(os.path.join(directory, "rays.hex"), "w") as handle:
        for ray in scene.rays:
            handle.write("%064x\n" % ray.launch_data())

    with open(os.path.join(directory, "hits.hex"), "w") as handle:
        for index, leaf, t_bits, prim in scene.table.entries:
            handle.write("%04x%04x%08x%08x\n" % (index, leaf, t_bits, prim))

    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for error, hit, t_bits, prim in scene.expected:
            handle.write("%x%x%08x%08x\n" % (error, hit, t_bits, prim))

    hits = sum(1 for e in scene.expected if e[1])
    errors = sum(1 for e in scene.expected if e[0])
    per_visit = total.steps / total.visits if total.visits else 0.0
    title = "Scene %s" % scene.name
    rows = [
        ("rays", len(scene.rays)),
        ("rays with a hit", hits),
        ("invalid launches", errors),
        ("hit-table entries", len(scene.table)),
        ("treelets", treelets),
        ("deepest treelet (levels)", max(scene.assembly.depths.values())),
        ("ray-node steps", total.steps),
        ("treelet visits", total.visits),
        ("steps per visit", "%.2f" % per_visit),
        ("steps in descent mode", total.descent_steps),
        ("descents", total.descents),
        ("local-stack spills", total.spills),
        ("short-stack drops", total.drops),
        ("deepest local stack", total.deepest_local),
        ("leaf requests", total.leaf_requests),
        ("hit responses", total.hit_responses),
        ("exits after a hit (merging write)", total.merge_exits),
    ]
    if hasattr(total, "repeated_requests"):
        rows.append(("repeated leaf requests", total.repeated_requests))
    width = max(len(name) for name, _ in rows)
    rule = "=" * width + " " + "=" * 10
    lines = [title, "=" * len(title), ""]
    lines.append("Generated by ``%s %s`` (seed %d) from the repository root. "
                 "Do not edit: change the generator and run it again." % (GENERATOR_COMMAND, scene.name, seed))
    lines.append("")
    lines.extend(scene.notes)
    lines.append("")
    lines.append("The figures below come from the reference model run that the generator makes.")
    lines.append("")
    lines.append(rule)
    lines.append("%-*s %s" % (width, "figure", "value"))
    lines.append(rule)
    for name, value in rows:
        lines.append("%-*s %s" % (width, name, value))
    lines.append(rule)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def load_scene(directory):
    """Counts, node words, rays, hit table and expected results of a scene folder."""
    def read(name):
        with open(os.path.join(directory, name)) as handle:
            return [int(line, 16) for line in handle if line.strip()]

    counts = read("counts.hex")
    words = {}
    for line, word in enumerate(read("nodes.hex")):
        if word:
            words[divmod(line, NODES_PER_TREELET)] = word
    rays = []
    for data in read("rays.hex"):
        fields = [(data >> (32 * k)) & 0xFFFFFFFF for k in range(8)]
        rays.append(Ray(fields[0:3], fields[3:6], fields[6], fields[7]))
    entries = []
    for line in read("hits.hex"):
        entries.append((line >> 80, (line >> 64) & 0xFFFF, (line >> 32) & 0xFFFFFFFF, line & 0xFFFFFFFF))
    expected = []
    for line in read("expected.hex"):
        expected.append((line >> 68, (line >> 64) & 0xF, (line >> 32) & 0xFFFFFFFF, line & 0xFFFFFFFF))
    return counts, words, rays, HitTable(entries), expected


# Rays
def downward_ray(rng, x_range, y_range, top, t_max=1.0e6, spread=0.3):
    origin = [rng.uniform(*x_range), rng.uniform(*y_range), top]
    direction = normalise([rng.uniform(-spread, spread), rng.uniform(-spread, spread), -1.0])
    return Ray.from_floats(origin, direction, 0.0, t_max)


def column_ray(rng, square, top, t_max):
    origin = [rng.uniform(*square[0]), rng.uniform(*square[1]), top]
    direction = [rng.uniform(-1e-4, 1e-4), rng.uniform(-1e-4, 1e-4), -1.0]
    return Ray.from_floats(origin, direction, 0.0, t_max)


# Scenes
def scene_small(seed, name="small", rays=24):
    rng = random.Random(seed)
    triangles = terrain(rng, 4, 8000, 8000, 16000, 2000, 3000)
    triangles += floating(rng, 12, (8000, 8000, 4000), (24000, 24000, 9000), 1500)
    prim_ids = [1000 + 3 * k for k in range(len(triangles))]
    root = build_bvh(triangles, list(range(len(triangles))), 2)
    mark_cuts(root, 2, 5)

    def make_ray(rng, index):
        if index % 8 == 7:
            return downward_ray(rng, (30000, 40000), (30000, 40000), 12000.25)
        return downward_ray(rng, (9000, 23000), (9000, 23000), 12000.25)

    notes = ["A terrain patch with floating triangles above it, cut into small treelets. "
             "Every eighth ray misses the scene."]
    return make_scene(name, root, triangles, prim_ids, make_ray, rays, rng, notes)


def scene_axi_error(seed):
    scene = scene_small(seed, "axi_error", 32)
    scene.notes = [
        "A small scene like the scene small. The testbench answers one treelet load of "
        "this scene with an error response. expected.hex holds the error-free results, so "
        "for the rays of the failed batch the bench checks the error flag instead."
    ]
    return scene


def scene_workload(seed):
    rng = random.Random(seed)
    triangles = terrain(rng, 32, 0, 0, 65535, 1000, 7000)
    triangles += floating(rng, 640, (2000, 8000, 6000), (63000, 63000, 12000), 1500)
    prim_ids = list(range(len(triangles)))
    root = build_bvh(triangles, list(range(len(triangles))), 2)
    cut_bottom_up(root, MAX_LEVELS, NODES_PER_TREELET, 4, NODES_PER_TREELET)

    camera = [32768.25, 1500.25, 26000.25]
    forward = normalise([0.0, 1.0, -0.75])
    right = [1.0, 0.0, 0.0]
    up = normalise([0.0, 0.75, 1.0])
    size = 64
    tile = 8

    def make_ray(rng, index):
        tiles_per_row = size // tile
        tile_index, inside = divmod(index, tile * tile)
        x = (tile_index % tiles_per_row) * tile + inside % tile
        y = (tile_index // tiles_per_row) * tile + inside // tile
        u = (x + rng.uniform(0.1, 0.9)) / size * 2 - 1
        v = (y + rng.uniform(0.1, 0.9)) / size * 2 - 1
        direction = normalise([forward[a] + 0.8 * u * right[a] + 0.6 * v * up[a] for a in range(3)])
        return Ray.from_floats(camera, direction, 0.0, 1.0e6)

    notes = [
        "A terrain of %d triangles with %d floating triangles above it, seen by a camera "
        "of 64 x 64 rays. Rays are launched in 8 x 8 tiles, so that the 64 rays of a tile "
        "follow nearly the same treelets and each lane's chosen queue can hold 64 rays "
        "while 512 rays are in flight. The hierarchy is cut into treelets from the bottom up, "
        "so most treelets are full subtrees of up to five levels." % (32 * 32 * 2, 640)
    ]
    return make_scene("workload", root, triangles, prim_ids, make_ray, size * size, rng, notes)


def column_triangles(rng, centre, half_size, z, hit):
    """One horizontal triangle in the column. A missing one covers only the
    north-east half of its box, so that rays in the south-west quarter pass
    through every box but not the triangle."""
    cx, cy = centre
    a = half_size
    if hit:
        corners = [(cx - a, cy - a, z), (cx + a, cy - a, z), (cx - a, cy + a, z)]
    else:
        corners = [(cx - a, cy + a, z), (cx + a, cy + a, z), (cx + a, cy - a, z)]
    return triangle(*corners)


def corner_triangle(centre, half_size, z, corner, legs):
    """Right triangle with its right angle at a corner given in half sizes."""
    cx, cy = centre
    x = cx + corner[0] * half_size
    y = cy + corner[1] * half_size
    length = legs * half_size
    return triangle((x, y, z), (x + length, y, z), (x, y + length, z))


def random_treelet(rng, budget, inner_chance, link_chance, links_left):
    """A treelet shape of at most `budget` nodes and five levels, built depth first.

    Returns the root and a list of link slots (branch, slot) to fill.
    """
    count = [1]
    slots = []

    def grow(level):
        node = Branch([])
        for slot in range(4):
            draw = rng.random()
            if level < MAX_LEVELS - 1 and count[0] < budget and draw < inner_chance[level]:
                count[0] += 1
                node.children.append(grow(level + 1))
            elif links_left[0] > 0 and draw < inner_chance[level] + link_chance:
                links_left[0] -= 1
                node.children.append(None)
                slots.append((node, slot))
            else:
                node.children.append(Leaf([]))
        return node

    return grow(0), slots


def first_leaf(root):
    """First empty leaf of a treelet, depth first."""
    stack = [root]
    while stack:
        node = stack.pop()
        if isinstance(node, Leaf):
            if not node.prims:
                return node
            continue
        if node is root or not node.cut:
            stack.extend(reversed(node.children))
    raise ValueError("no empty leaf")


def fill_column(rng, root, centre, half_size, triangles, prim_ids, hit_chance, z_range, next_id):
    """Put one column triangle into every empty leaf below root."""
    stack = [root]
    while stack:
        node = stack.pop()
        if isinstance(node, Leaf):
            if not node.prims:
                hit = rng.random() < hit_chance
                z = rng.uniform(*z_range) if not hit else rng.uniform(z_range[0], z_range[0] + 4000)
                triangles.append(column_triangles(rng, centre, half_size, z, hit))
                prim_ids.append(next_id())
                node.prims.append(len(triangles) - 1)
            continue
        stack.extend(node.children)


def unbalanced_root():
    """Root treelet with one full branch down to level 3, where nodes a and b have four inner
    children each. Links are numbered in reverse node order. Returns root, a, b and level 1."""
    def leaves(count):
        return [Leaf([]) for _ in range(count)]

    node_a = Branch([Branch(leaves(4)) for _ in range(4)])
    node_b = Branch([Branch(leaves(4)) for _ in range(4)])
    level3 = [node_a, node_b, Branch(leaves(4)), Branch(leaves(4))]
    level2 = [Branch(level3)] + [Branch(leaves(4)) for _ in range(3)]
    level1 = [Branch(level2)] + [Branch(leaves(4)) for _ in range(3)]
    root = Branch(level1)
    root.reverse_links = True
    return root, node_a, node_b, level1


def add_links(rng, node_a, node_b, level1):
    """Random treelets linked below a and b and in the three other level-1 nodes.

    Returns the linked treelets in the order drawn and the first one below each node.
    """
    links_left = [6]
    pending = [(node_a.children[0], 3), (node_b.children[0], 3)]
    pending += [(node, 3) for node in level1[1:]]
    drawn = []
    first_link = {}
    while pending:
        node, slot = pending.pop(0)
        child, slots = random_treelet(rng, 40, (1.0, 0.8, 0.7, 0.6, 0.0), 0.1, links_left)
        child.cut = True
        node.children[slot] = child
        drawn.append(child)
        first_link.setdefault(id(node), child)
        pending.extend(slots)
    return drawn, first_link


def scene_deep(seed):
    rng = random.Random(seed)
    centre = (20000.0, 20000.0)
    half_size = 600.0
    triangles = []
    prim_ids = []
    counter = [5000]

    def next_id():
        counter[0] += rng.randint(1, 7)
        return counter[0]

    def place(leaf, points):
        triangles.append(points)
        prim_ids.append(next_id())
        leaf.prims.append(len(triangles) - 1)

    root, node_a, node_b, level1 = unbalanced_root()

    # heights that fix the walk order: a before b, b's children 0, 1, 2, 3
    place(node_a.children[0].children[0], column_triangles(rng, centre, half_size, 61000, False))
    for child, z in enumerate((59500, None, 58000, 57000)):
        if z is not None:
            place(node_b.children[child].children[0], column_triangles(rng, centre, half_size, z, False))

    # the second ray group's nearest hit, in b's second child
    place(node_b.children[1].children[0], corner_triangle(centre, half_size, 59000, (-0.5, -0.5), 0.7))

    # links: below a and b, and in the three other level-1 nodes
    _, first_link = add_links(rng, node_a, node_b, level1)

    # the first ray group's nearest hit, in the treelet linked below a
    below_a = first_link[id(node_a.children[0])]
    place(first_leaf(below_a), corner_triangle(centre, half_size, 58000, (-0.9, -0.9), 0.8))

    fill_column(rng, root, centre, half_size, triangles, prim_ids, 0.03, (3000, 50000), next_id)
    squares = (((centre[0] - 0.75 * half_size, centre[0] - 0.55 * half_size),) * 2,
               ((centre[0] - 0.45 * half_size, centre[0] - 0.3 * half_size),) * 2)

    def make_ray(rng, index):
        t_max = 1.0e6 if index % 4 < 2 else rng.uniform(20000, 62000)
        return column_ray(rng, squares[index % 2], 64000.25, t_max)

    notes = [
        "Deep, unbalanced treelets of up to five levels, all placed in one column. The rays "
        "run down the column and pass through every box, so every child of every node "
        "they reach is hit. In the root treelet the walk holds twelve pending nodes, so "
        "the local stack spills twice, and link children are dropped from the short stack "
        "while spilled entries wait there. Links are numbered in reverse node order in the "
        "root treelet, so the links met after the spilled entries return are numbered above "
        "the dropped ones. Most triangles cover only the half of their box that the rays "
        "avoid. Even rays find their nearest hit in the treelet linked below node a, which "
        "is dropped from the short stack. Odd rays find it in the second child of node b, "
        "which waits on the short stack while the walk goes on. Rays 2, 3, 6, 7, ... have "
        "a short t_max."
    ]
    return make_scene("deep", root, triangles, prim_ids, make_ray, 16, rng, notes)


def scene_repeat(seed):
    rng = random.Random(seed)
    centre = (20000.0, 20000.0)
    half_size = 600.0
    triangles = []
    prim_ids = []
    counter = [7000]

    def next_id():
        counter[0] += rng.randint(1, 7)
        return counter[0]

    # the tree of the scene deep, with its links drawn anew
    root, node_a, node_b, level1 = unbalanced_root()
    drawn, _ = add_links(rng, node_a, node_b, level1)

    # one hit, below every other box, in a treelet that the rays walk twice
    walked_twice = drawn[4]
    triangles.append(column_triangles(rng, centre, half_size, 1500, True))
    prim_ids.append(next_id())
    first_leaf(walked_twice).prims.append(0)
    fill_column(rng, root, centre, half_size, triangles, prim_ids, 0.0, (3000, 50000), next_id)
    square = ((centre[0] - 0.75 * half_size, centre[0] - 0.55 * half_size),) * 2

    def make_ray(rng, index):
        return column_ray(rng, square, 64000.25, 1.0e6)

    notes = [
        "The treelets of the scene deep, with other links, all placed in one column that the rays "
        "run down. Every triangle but one covers only the half of its box that the rays avoid, and "
        "the one that they hit lies below every other box, so a hit prunes nothing and the walk is "
        "the same whatever the order of the responses. Two treelets numbered above a dropped link "
        "are walked before the descent that finds it and again after it, so each ray sends the leaf "
        "requests of those treelets twice, among them the request for the leaf that holds its hit."
    ]
    scene = make_scene("repeat", root, triangles, prim_ids, make_ray, 8, rng, notes)

    # Check that every ray repeats the leaf of its hit
    counts = {}
    answer = scene.table.answer

    def counted(index, reference, t_min, t_max):
        counts[(index, reference)] = counts.get((index, reference), 0) + 1
        return answer(index, reference, t_min, t_max)

    scene.table.answer = counted
    run_scene(Nodes(scene.assembly.words), scene.rays, scene.table)
    scene.table.answer = answer
    hit_leaf = scene.assembly.leaf_of_prim[0]
    if any(counts.get((index, hit_leaf), 0) != 2 for index in range(len(scene.rays))):
        raise RuntimeError("repeat: the rays do not request the leaf of their hit twice")
    scene.statistics.repeated_requests = sum(n - 1 for n in counts.values())
    return scene


def scene_descent(seed):
    rng = random.Random(seed)
    centre = (52000.0, 30000.0)
    half_size = 400.0
    triangles = []
    prim_ids = []
    counter = [3000]

    def next_id():
        counter[0] += rng.randint(1, 9)
        return counter[0]

    def treelet_at(z, hit):
        triangles.append(column_triangles(rng, centre, half_size, z, hit))
        prim_ids.append(next_id())
        branch = Branch([Leaf([len(triangles) - 1])])
        branch.cut = True
        return branch

    # treelets 2 to 4 below treelet 1, then 5 and 6, all linked from the roots' only nodes
    first = Branch([treelet_at(30000, True), treelet_at(35000, False), treelet_at(20000, False)])
    first.cut = True
    root = Branch([first, treelet_at(40000, True), treelet_at(10000, False), Leaf([])])
    fill_column(rng, root, centre, half_size, triangles, prim_ids, 0.0, (50000, 50000), next_id)
    square = ((centre[0] - 0.75 * half_size, centre[0] - 0.55 * half_size),
              (centre[1] - 0.75 * half_size, centre[1] - 0.55 * half_size))

    def make_ray(rng, index):
        return column_ray(rng, square, 64000.25, 1.0e6)

    notes = [
        "Seven treelets in one column that the rays run down. The root's node links treelets "
        "1, 5 and 6, and treelet 1 links 2, 3 and 4, so the short stack drops 6, 5 and 4 and K "
        "ends at 4. The ray walks 2, where it hits, and 3, and starts a descent. The root gives "
        "the candidate 1, below K, whose walk finds no candidate, because the hit in 2 prunes the "
        "box of 4. The descent then goes on from K = end(1) + 1 = 5 and finds 5, which holds the "
        "nearest hit. A descent that takes a wrong end for treelet 1 misses it."
    ]
    return make_scene("descent", root, triangles, prim_ids, make_ray, 64, rng, notes)


def scene_shortstack(seed):
    rng = random.Random(seed)
    centre = (40000.0, 12000.0)
    half_size = 500.0

    def treelet(level):
        children = []
        for slot in range(4):
            if level < 2 and (slot < 3 or level == 0):
                link = treelet(level + 1)
                link.cut = True
                children.append(link)
            else:
                children.append(Leaf([]))
        rng.shuffle(children)
        if level == 0:
            return Branch(children)
        return Branch([Branch(children), Leaf([])])

    root = treelet(0)
    triangles = []
    prim_ids = []
    counter = [90000]

    def next_id():
        counter[0] -= rng.randint(1, 5)
        return counter[0]

    fill_column(rng, root, centre, half_size, triangles, prim_ids, 0.15, (2000, 60000), next_id)
    square = ((centre[0] - 0.75 * half_size, centre[0] - 0.3 * half_size),
              (centre[1] - 0.75 * half_size, centre[1] - 0.3 * half_size))

    def make_ray(rng, index):
        t_max = 1.0e6 if index % 3 else rng.uniform(10000, 62000)
        return column_ray(rng, square, 63000.25, t_max)

    notes = [
        "A treelet tree of three levels with up to four link children a node, all placed in "
        "one column that the rays run down. Far more link children are hit than the "
        "two-entry short stack holds, so entries are dropped and the rays finish through "
        "descents from the root treelet. Every third ray has a short t_max."
    ]
    return make_scene("shortstack", root, triangles, prim_ids, make_ray, 24, rng, notes)


def scene_equal_t(seed):
    rng = random.Random(seed)
    base = terrain(rng, 3, 30000, 30000, 9000, 5000, 2500)
    triangles = []
    prim_ids = []

    # copies: high IDs first in treelet order, low IDs last
    copies = []
    for offset, first_id in ((0.0, 700), (0.0, 100), (0.0, 400)):
        start = len(triangles)
        for k, tri in enumerate(base):
            triangles.append([list(p) for p in tri])
            prim_ids.append(first_id + k)
        copies.append(list(range(start, len(triangles))))

    # a layer a fraction of a unit above, so many of its t round to the same FP32 value
    start = len(triangles)
    for k, tri in enumerate(base[:len(base) // 2]):
        triangles.append([[p[0], p[1], p[2] + 2.0 ** -10] for p in tri])
        prim_ids.append(50 + k)
    lifted = list(range(start, len(triangles)))

    # two copies inside one leaf
    start = len(triangles)
    pair = base[0]
    for prim in (31, 30):
        triangles.append([list(p) for p in pair])
        prim_ids.append(prim)
    shared_leaf = Leaf([start, start + 1])

    high = build_bvh(triangles, copies[0], 2)
    low = build_bvh(triangles, copies[1], 2)
    middle = build_bvh(triangles, copies[2], 2)
    near = build_bvh(triangles, lifted, 3)
    for subtree in (high, low):
        mark_cuts(subtree, 3, 12)
    mark_cuts(near, 3, 12)
    near.cut = True
    root = Branch([high, Branch([middle, shared_leaf]), near, low])

    def make_ray(rng, index):
        if index % 2:
            return downward_ray(rng, (30500, 38500), (30500, 38500), 12000.25, spread=0.0)
        return downward_ray(rng, (30500, 38500), (30500, 38500), 12000.25, spread=0.5)

    def adjust(rng, rays, table):
        # closed interval tests at the nearest hit
        for index, ray in enumerate(rays):
            best = table.closest(index, ray.t_min, ray.t_max)
            if best is None:
                continue
            t_bits = best[0]
            kind = index % 6
            if kind == 1:
                ray.t_max = t_bits
            elif kind == 3:
                ray.t_min = t_bits
            elif kind == 5:
                ray.t_max = t_bits - 1 if t_bits & 0x7FFFFF else t_bits
            elif kind == 4:
                ray.t_min = t_bits
                ray.t_max = t_bits

    notes = [
        "Three copies of one terrain patch with different primitive IDs, the copy with the "
        "highest IDs in the lowest-numbered treelet, so later responses at the same t must "
        "win on the lower ID. One leaf holds two copies of one triangle. A copy of half the "
        "patch lies 2^-10 units higher, so that many of its t values round to the same FP32 "
        "value as the terrain's. Rays 1, 7, 13, ... have t_max equal to their nearest hit, "
        "rays 3, 9, ... have t_min equal to it, rays 4, 10, ... have both, and rays 5, 11, ... "
        "stop one FP32 step short of it."
    ]
    return make_scene("equal_t", root, triangles, prim_ids, make_ray, 48, rng, notes, adjust)


def scene_invalid(seed):
    rng = random.Random(seed)
    triangles = terrain(rng, 3, 10000, 10000, 9000, 1000, 1500)
    prim_ids = [k + 1 for k in range(len(triangles))]
    root = build_bvh(triangles, list(range(len(triangles))), 2)
    mark_cuts(root, 2, 4)

    nan = 0x7FC00000
    inf = 0x7F800000
    cases = [
        ("origin x negative", lambda r: setattr_origin(r, 0, f32_bits(-1.0))),
        ("origin y 65536", lambda r: setattr_origin(r, 1, f32_bits(65536.0))),
        ("origin z NaN", lambda r: setattr_origin(r, 2, nan)),
        ("origin x infinite", lambda r: setattr_origin(r, 0, inf)),
        ("direction y NaN", lambda r: setattr_direction(r, 1, nan)),
        ("direction z infinite", lambda r: setattr_direction(r, 2, inf | 0x80000000)),
        ("direction all zero", lambda r: set_direction(r, [0, 0x80000000, 0])),
        ("direction x 2^126", lambda r: setattr_direction(r, 0, f32_bits(2.0 ** 126))),
        ("direction z -2^127", lambda r: setattr_direction(r, 2, f32_bits(-(2.0 ** 127)))),
        ("t_min negative", lambda r: setattr(r, "t_min", f32_bits(-0.5))),
        ("t_min above t_max", lambda r: (setattr(r, "t_min", f32_bits(20.0)), setattr(r, "t_max", f32_bits(10.0)))),
        ("t_max NaN", lambda r: setattr(r, "t_max", nan)),
        ("t_min NaN", lambda r: setattr(r, "t_min", nan)),
        ("t_max infinite", lambda r: setattr(r, "t_max", inf)),
        ("t_min infinite", lambda r: (setattr(r, "t_min", inf), setattr(r, "t_max", inf))),
    ]
    legal = [
        ("origin x -0", lambda r: setattr_origin(r, 0, 0x80000000)),
        ("origin y largest", lambda r: setattr_origin(r, 1, f32_bits(65535.99609375))),
        ("direction x denormal", lambda r: setattr_direction(r, 0, 0x00000100)),
        ("direction y -0", lambda r: setattr_direction(r, 1, 0x80000000)),
        ("direction x just below 2^126", lambda r: setattr_direction(r, 0, f32_bits(2.0 ** 126) - 1)),
        ("t_min -0", lambda r: setattr(r, "t_min", 0x80000000)),
        ("t_min equal to t_max", lambda r: (setattr(r, "t_min", f32_bits(3000.0)), setattr(r, "t_max", f32_bits(3000.0)))),
    ]
    plan = []
    for k in range(64):
        if k % 3 == 1:
            plan.append(cases[(k // 3) % len(cases)])
        elif k % 6 == 2:
            plan.append(legal[(k // 6) % len(legal)])
        else:
            plan.append(None)

    def make_ray(rng, index):
        ray = downward_ray(rng, (10500, 18500), (10500, 18500), 6000.25)
        if plan[index] is not None:
            plan[index][1](ray)
        return ray

    listed = ", ".join("%d (%s)" % (k, item[0]) for k, item in enumerate(plan) if item is not None)
    notes = [
        "Valid rays interleaved with launches that break a launch rule and with launches at "
        "the edge of the rules that are still valid. Rays with a changed field: %s." % listed
    ]
    return make_scene("invalid", root, triangles, prim_ids, make_ray, 64, rng, notes)


def setattr_origin(ray, axis, bits):
    origin = list(ray.origin)
    origin[axis] = bits
    ray.origin = tuple(origin)


def setattr_direction(ray, axis, bits):
    direction = list(ray.direction)
    direction[axis] = bits
    ray.direction = tuple(direction)


def set_direction(ray, words):
    ray.direction = tuple(words)


def scene_one_entry(seed):
    rng = random.Random(seed)
    patches = 120
    pitch = 5900.0
    size = 1000.0
    triangles = []
    prim_ids = []
    patch_nodes = []
    centres = []
    for k in range(patches):
        gx, gy = divmod(k, 11)
        x0 = 500 + gx * pitch + rng.uniform(0, pitch - size - 1000)
        y0 = 500 + gy * pitch + rng.uniform(0, pitch - size - 1000)
        z = rng.uniform(2000, 30000)
        first = len(triangles)
        triangles.append(triangle((x0, y0, z), (x0 + size, y0, z + 50), (x0, y0 + size, z - 50)))
        triangles.append(triangle((x0 + size, y0, z + 50), (x0 + size, y0 + size, z), (x0, y0 + size, z - 50)))
        prim_ids += [2 * k + 7, 2 * k + 8]
        patch_nodes.append(Branch([Leaf([first]), Leaf([first + 1])], cut=True))
        centres.append((x0 + size / 2, y0 + size / 2))

    # group patches four at a time in Morton order
    def morton(k):
        x, y = (int(c / pitch) for c in centres[k])
        code = 0
        for bit in range(4):
            code |= ((x >> bit) & 1) << (2 * bit) | ((y >> bit) & 1) << (2 * bit + 1)
        return code

    level = [patch_nodes[k] for k in sorted(range(patches), key=morton)]
    while len(level) > 4:
        level = [Branch(level[k:k + 4]) for k in range(0, len(level), 4)]
    root = Branch(level)

    order = list(range(patches))
    rng.shuffle(order)

    def make_ray(rng, index):
        k = order[index]
        cx, cy = centres[k]
        origin = [cx + rng.uniform(-0.25, 0.25) * size, cy + rng.uniform(-0.25, 0.25) * size, 40000.25]
        return Ray.from_floats(origin, [0.0, 0.0, -1.0], 0.0, 1.0e6)

    notes = [
        "120 small patches, each in its own treelet below a root treelet of four levels. "
        "Each ray falls straight onto one patch, and the rays are launched in a shuffled "
        "order, so every treelet queue holds exactly one ray."
    ]
    return make_scene("one_entry", root, triangles, prim_ids, make_ray, patches, rng, notes)


SCENES = {
    "small": (scene_small, 11),
    "workload": (scene_workload, 12),
    "deep": (scene_deep, 13),
    "shortstack": (scene_shortstack, 14),
    "equal_t": (scene_equal_t, 15),
    "invalid": (scene_invalid, 16),
    "one_entry": (scene_one_entry, 17),
    "axi_error": (scene_axi_error, 18),
    "repeat": (scene_repeat, 19),
    "descent": (scene_descent, 20),
}


def build(name):
    function, seed = SCENES[name]
    return function(seed), seed


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Write the testbench scenes under tests/cases. Run it from the repository root.")
    parser.add_argument("scenes", nargs="*", help="scenes to write (default: all)")
    parser.add_argument("--out", default=os.path.join("tests", "cases"))
    options = parser.parse_args(argv)
    names = options.scenes or list(SCENES)
    for name in names:
        if name not in SCENES:
            parser.error("unknown scene %s" % name)
    for name in names:
        print("scene %s: building" % name, flush=True)
        scene, seed = build(name)
        write_scene(scene, os.path.join(options.out, name), seed)
        total = scene.statistics
        print("scene %s: %d rays, %d entries, %d treelets, %d steps, %d visits, %.2f steps per visit"
              % (name, len(scene.rays), len(scene.table), scene.assembly.next_treelet,
                 total.steps, total.visits, total.steps / max(total.visits, 1)), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
