"""Per-ray traversal of a lane, with the top's hit update."""

from model.boxtest import KIND_INNER, KIND_LEAF, KIND_LINK, test_node, tmax_up
from model.node import decode, leaf_reference
from model.reference import hit_replaces

LOCAL_STACK_DEPTH = 10
SHORT_STACK_DEPTH = 2
LAST_TREELET = 127
STEP_LIMIT = 200000


class Livelock(Exception):
    pass


class Nodes:
    """Decoded node words, by (treelet, node)."""

    def __init__(self, words):
        self.children = {}
        for key, word in words.items():
            _, _, children = decode(word)
            self.children[key] = children

    def get(self, treelet, node):
        return self.children.get((treelet, node))


class State:
    """Fields of the ray state word."""

    def __init__(self, t_max):
        self.t_max = t_max
        self.prim = 0
        self.hit = False
        self.stack = []
        self.key = 0
        self.end = LAST_TREELET
        self.restart = False
        self.descent = False
        self.candidate = None

    def word(self):
        """128-bit state word."""
        word = self.t_max | (self.prim << 32) | (int(self.hit) << 64)
        for position, (treelet, node) in enumerate(self.stack):
            entry = (1 << 13) | (treelet << 6) | node
            word |= entry << (65 + 14 * position)
        word |= self.key << 93
        word |= self.end << 100
        word |= int(self.restart) << 107
        word |= int(self.descent) << 108
        if self.candidate is not None:
            target, end = self.candidate
            word |= (1 << 109) | (target << 110) | (end << 117)
        return word


class Statistics:
    def __init__(self):
        self.steps = 0
        self.visits = 0
        self.descent_steps = 0
        self.descents = 0
        self.spills = 0
        self.drops = 0
        self.same_treelet_drops = 0
        self.deepest_local = 0
        self.leaf_requests = 0
        self.hit_responses = 0
        self.exits = 0
        self.merge_exits = 0

    def add(self, other):
        for name, value in vars(other).items():
            if name == "deepest_local":
                self.deepest_local = max(self.deepest_local, value)
            else:
                setattr(self, name, getattr(self, name) + value)


class Traversal:
    """Traversal rules of the lane.

    spill: "bottom" moves the oldest local entry to the short stack when a
    push meets a full local stack; "top" sends the new entry there instead.
    restart: "tracked" starts a descent at the smallest treelet dropped since
    the last normal start (K = 0 meaning none), else at T + 1; "next" always
    starts at T + 1, in 7 bits.
    """

    def __init__(self, nodes, table, spill="bottom", restart="tracked", trace=None):
        self.nodes = nodes
        self.table = table
        self.spill = spill
        self.restart = restart
        self.trace = trace

    def run(self, index, ray):
        state = State(ray.t_max)
        statistics = Statistics()
        fixed, inverse = ray.prepared()
        entry = (0, 0)
        while entry is not None:
            statistics.visits += 1
            if self.trace is not None:
                self.trace.append((index, entry[0], entry[1], state.descent))
            entry = self.visit(index, ray, fixed, inverse, state, entry, statistics)
            if statistics.steps > STEP_LIMIT:
                raise Livelock("ray %d exceeds %d steps" % (index, STEP_LIMIT))
        return state, statistics

    def visit(self, index, ray, fixed, inverse, state, entry, statistics):
        """One dispatch: returns the next (treelet, node), or None when done."""
        treelet, node = entry
        slot_tmax = state.t_max
        tmax_code = tmax_up(slot_tmax)
        local = []
        merged = False

        def insert(item):
            state.stack.append(item)
            state.stack.sort()
            if len(state.stack) > SHORT_STACK_DEPTH:
                dropped = state.stack.pop()
                state.restart = True
                statistics.drops += 1
                if dropped[0] == treelet:
                    statistics.same_treelet_drops += 1
                if self.restart == "tracked" and not state.descent:
                    if state.key == 0 or dropped[0] < state.key:
                        state.key = dropped[0]

        def push(item):
            if len(local) < LOCAL_STACK_DEPTH:
                local.append(item)
            elif self.spill == "bottom":
                statistics.spills += 1
                insert((treelet, local.pop(0)))
                local.append(item)
            else:
                statistics.spills += 1
                insert((treelet, item))
            statistics.deepest_local = max(statistics.deepest_local, len(local))

        while True:
            statistics.steps += 1
            if state.descent:
                statistics.descent_steps += 1
            children = self.nodes.get(treelet, node)
            if children is None:
                raise ValueError("treelet %d node %d is not in the scene" % (treelet, node))
            boxes = [(kind, lo, hi) for kind, lo, hi, _ in children]
            hits = test_node(boxes, fixed, inverse, tmax_code)
            in_order = sorted(child for _, child in hits)

            # leaves and links
            if not state.descent:
                for child in in_order:
                    if children[child][0] == KIND_LEAF:
                        statistics.leaf_requests += 1
                        reference = leaf_reference(treelet, node, child)
                        hit, t, prim = self.table.answer(index, reference, ray.t_min, slot_tmax)
                        if hit:
                            statistics.hit_responses += 1
                            merged = True
                            if hit_replaces(state.hit, state.t_max, state.prim, t, prim):
                                state.hit = True
                                state.t_max = t
                                state.prim = prim
                for child in in_order:
                    kind, _, _, reference = children[child]
                    if kind == KIND_LINK:
                        insert((reference & 0x7F, 0))
            else:
                for child in in_order:
                    kind, _, _, reference = children[child]
                    if kind == KIND_LINK:
                        target = reference & 0x7F
                        end = reference >> 7
                        if end >= state.key:
                            if state.candidate is None or target < state.candidate[0]:
                                state.candidate = (target, end)

            # inner children, nearest taken, others pushed farthest first
            inner = [child for _, child in hits if children[child][0] == KIND_INNER]
            if inner:
                for child in reversed(inner[1:]):
                    push(children[child][3] & 0x3F)
                node = children[inner[0]][3] & 0x3F
                continue
            if local:
                node = local.pop()
                continue
            if state.stack and state.stack[0][0] == treelet:
                node = state.stack.pop(0)[1]
                continue

            # treelet ran dry
            return self.run_dry(state, treelet, statistics, merged)

    def run_dry(self, state, treelet, statistics, merged):
        if not state.descent:
            if state.stack:
                statistics.exits += 1
                statistics.merge_exits += int(merged)
                return state.stack.pop(0)
            if not state.restart:
                return None
            if self.restart == "tracked":
                if state.key == 0:
                    state.key = treelet + 1
            else:
                state.key = (treelet + 1) & LAST_TREELET
            if state.key > LAST_TREELET:
                state.restart = False
                state.key = 0
                return None
            statistics.descents += 1
            state.end = LAST_TREELET
            state.descent = True
            statistics.exits += 1
            statistics.merge_exits += int(merged)
            return (0, 0)

        # descent mode
        statistics.exits += 1
        statistics.merge_exits += int(merged)
        if state.candidate is not None:
            target, end = state.candidate
            state.candidate = None
            if target >= state.key:
                state.descent = False
                if self.restart == "tracked":
                    state.key = 0
            else:
                state.end = end
            return (target, 0)
        if state.end == LAST_TREELET:
            statistics.exits -= 1
            statistics.merge_exits -= int(merged)
            state.restart = False
            state.descent = False
            return None
        state.key = state.end + 1
        state.end = LAST_TREELET
        return (0, 0)


def run_scene(nodes, rays, table, **options):
    """Results (error, hit, t, prim) and statistics for every ray."""
    traversal = Traversal(nodes, table, **options)
    results = []
    per_ray = []
    total = Statistics()
    for index, ray in enumerate(rays):
        if not ray.valid():
            results.append((1, 0, ray.t_max, 0))
            per_ray.append(None)
            continue
        state, statistics = traversal.run(index, ray)
        results.append((0, int(state.hit), state.t_max, state.prim if state.hit else 0))
        per_ray.append(statistics)
        total.add(statistics)
    return results, per_ray, total
