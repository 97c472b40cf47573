# ============================================================================
# rtu_model.py : packet traversal reference model
# ============================================================================
from collections import namedtuple

import fp20

Node = namedtuple("Node", "origin exponent lower upper pointer kind count")
Leaf = namedtuple("Leaf", "pointer count mask")
PacketResult = namedtuple("PacketResult", "requests leaves t_max overflow")

RAYS = 16
CHILDREN = 4
STACK_ENTRIES = 32
FULL_MASK = 0xFFFF

KIND_INNER = 1
KIND_LEAF = 2

NO_HIT = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Node and ray layout
# ----------------------------------------------------------------------------
def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def decode_node(node_data):
    origin = [field(node_data, 32 * axis, 32) for axis in range(3)]
    exponent = [field(node_data, 96 + 8 * axis, 8) for axis in range(3)]
    lower = []
    upper = []
    pointer = []
    kind = []
    count = []
    for child in range(CHILDREN):
        planes = [field(node_data, 128 + 48 * child + 8 * plane, 8) for plane in range(6)]
        lower.append(planes[0:3])
        upper.append(planes[3:6])
        pointer.append(field(node_data, 320 + 32 * child, 32))
        info = field(node_data, 448 + 8 * child, 8)
        kind.append(info & 3)
        count.append(info >> 2)
    return Node(origin, exponent, lower, upper, pointer, kind, count)


def encode_node(node):
    node_data = 0
    for axis in range(3):
        node_data |= node.origin[axis] << (32 * axis)
        node_data |= node.exponent[axis] << (96 + 8 * axis)
    for child in range(CHILDREN):
        planes = list(node.lower[child]) + list(node.upper[child])
        for plane in range(6):
            node_data |= planes[plane] << (128 + 48 * child + 8 * plane)
        node_data |= node.pointer[child] << (320 + 32 * child)
        node_data |= ((node.count[child] << 2) | node.kind[child]) << (448 + 8 * child)
    return node_data


def decode_ray(ray_data):
    words = [field(ray_data, 32 * word, 32) for word in range(8)]
    return fp20.Ray(words[0:3], words[3:6], words[6], words[7])


def encode_ray(ray):
    words = list(ray.origin) + list(ray.inverse) + [ray.t_min, ray.t_max]
    return sum(word << (32 * index) for index, word in enumerate(words))


# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
def evaluate_tiles(node, rays):
    # hits[c] is a mask over the rays and distances[c][i] the FP20 dist of ray i
    hits = [0] * CHILDREN
    distances = [[fp20.FP20_NAN] * RAYS for child in range(CHILDREN)]
    for ray_index, ray in enumerate(rays):
        for child, (hit, distance) in enumerate(fp20.node_test(node, ray)):
            if hit:
                hits[child] |= 1 << ray_index
            distances[child][ray_index] = distance
    return hits, distances


def distance_key(distance):
    # FP20 dist as a sortable real value
    value = fp20.decode_fp20(distance)
    if value == fp20.NEGATIVE_INFINITY:
        return (-1, 0)
    if value == fp20.POSITIVE_INFINITY:
        return (1, 0)
    return (0, value)


def lowest_ray(mask):
    return (mask & -mask).bit_length() - 1


# ----------------------------------------------------------------------------
# Child order
# ----------------------------------------------------------------------------
def order_children(node, mask, hits, distances):
    leading = lowest_ray(mask)
    candidates = []
    for child in range(CHILDREN):
        if node.kind[child] not in (KIND_INNER, KIND_LEAF):
            continue
        active = hits[child] & mask
        if active == 0:
            continue

        # a miss of the leading ray sorts after every distance
        if hits[child] >> leading & 1:
            key = (0, distance_key(distances[child][leading]))
        else:
            key = (1, (0, 0))
        candidates.append((key, child, active))

    candidates.sort(key=lambda entry: (entry[0], entry[1]))
    return [(child, active) for key, child, active in candidates]


# ----------------------------------------------------------------------------
# Packet traversal without t_max updates
# ----------------------------------------------------------------------------
def traverse_packet(nodes, rays, root):
    # nodes maps a pointer to its 512-bit node_data
    requests = []
    leaves = []
    stack = []
    overflow = False
    decoded = {}

    request = (root, FULL_MASK)
    while request is not None:
        pointer, mask = request
        requests.append(request)
        if pointer not in decoded:
            decoded[pointer] = decode_node(nodes[pointer])
        node = decoded[pointer]
        hits, distances = evaluate_tiles(node, rays)

        inner = []
        for child, active in order_children(node, mask, hits, distances):
            if node.kind[child] == KIND_LEAF:
                leaves.append(Leaf(node.pointer[child], node.count[child], active))
            else:
                inner.append((node.pointer[child], active))

        # farthest pushed first, so the second nearest is on top
        for entry in reversed(inner[1:]):
            if len(stack) < STACK_ENTRIES:
                stack.append(entry)
            else:
                overflow = True

        if inner:
            request = inner[0]
        elif stack:
            request = stack.pop()
        else:
            request = None

    t_max = [ray.t_max for ray in rays]
    return PacketResult(requests, leaves, t_max, overflow)


# ----------------------------------------------------------------------------
# Final t_max under a triangle table
# ----------------------------------------------------------------------------
def final_t_max(rays, hit_distances):
    # hit_distances[j][i] is the FP32 hit of ray i in leaf j, or NO_HIT. The result
    # holds for any update order only when every ancestor box of each hit passes
    # the slab test at that distance, which the case generator checks.
    result = []
    for ray_index, ray in enumerate(rays):
        best = ray.t_max
        for row in hit_distances:
            candidate = row[ray_index]
            if candidate != NO_HIT and fp20.decode_fp32(candidate) < fp20.decode_fp32(best):
                best = candidate
        result.append(best)
    return result


# ----------------------------------------------------------------------------
# Slot rules at the ports
# ----------------------------------------------------------------------------
FREE, LOADING, TRAVERSING, DRAINING = range(4)

COMPLETION = 0xFFFFFFFF
DROP_LIMIT = 0xFFFF
WORD_MASK = 0xFFFFFFFF

STICKY_OVERFLOW = 1
STICKY_UPDATE = 2
STICKY_NODE = 4

Registers = namedtuple("Registers", "sticky upd_drops node_drops packets nodes")


def drain_order(ends):
    # ends holds (cycle, slot) for each packet end, in any order
    return [slot for cycle, slot in sorted(ends)]


class PortRules:
    # Events are applied one at a time in the order in which they reach the
    # block, with the cycle of each end kept for the drain order.

    def __init__(self, slots=8):
        self.state = [FREE] * slots
        self.t_max = [None] * slots
        self.outstanding = [False] * slots
        self.leaves_open = [0] * slots
        self.exhausted = [False] * slots
        self.ends = []
        self.sticky = 0
        self.upd_drops = 0
        self.node_drops = 0
        self.packets = 0
        self.nodes = 0

    def start_load(self, slot):
        self.state[slot] = LOADING

    def load(self, slot, t_max):
        self.state[slot] = TRAVERSING
        self.t_max[slot] = list(t_max)
        self.outstanding[slot] = False
        self.leaves_open[slot] = 0
        self.exhausted[slot] = False

    def request(self, slot):
        # transfer on the nreq port
        self.outstanding[slot] = True

    def node(self, slot):
        if self.state[slot] == TRAVERSING and self.outstanding[slot]:
            self.outstanding[slot] = False
            self.nodes = (self.nodes + 1) & WORD_MASK
            return True
        self.node_drops = min(self.node_drops + 1, DROP_LIMIT)
        self.sticky |= STICKY_NODE
        return False

    def leaf(self, slot):
        self.leaves_open[slot] += 1

    def last_node(self, slot, cycle):
        self.exhausted[slot] = True
        self._end_when_done(slot, cycle)

    def update(self, slot, ray, value, cycle):
        # True when the word is written or completes a leaf, False when dropped
        live = self.state[slot] == TRAVERSING
        if value == COMPLETION and live and self.leaves_open[slot] > 0:
            self.leaves_open[slot] -= 1
            self._end_when_done(slot, cycle)
            return True
        if value != COMPLETION and live:
            self.t_max[slot][ray] = value
            return True
        self.upd_drops = min(self.upd_drops + 1, DROP_LIMIT)
        self.sticky |= STICKY_UPDATE
        return False

    def drained(self, slot):
        self.state[slot] = FREE
        self.packets = (self.packets + 1) & WORD_MASK

    def drain_order(self):
        return drain_order(self.ends)

    def registers(self):
        return Registers(self.sticky, self.upd_drops, self.node_drops, self.packets, self.nodes)

    def _end_when_done(self, slot, cycle):
        if self.exhausted[slot] and self.leaves_open[slot] == 0:
            self.state[slot] = DRAINING
            self.ends.append((cycle, slot))
