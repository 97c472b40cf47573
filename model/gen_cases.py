#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench case generator
# ============================================================================
# usage: python3 model/gen_cases.py [case ...]    (every case when none is named)

from collections import namedtuple
from fractions import Fraction
import os
import random
import shutil
import sys

import fp20
import rtu_model
from rtu_model import Node, KIND_INNER, KIND_LEAF, NO_HIT, RAYS

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")

Scene = namedtuple("Scene", "nodes root leaf_boxes leaf_paths")
Box = namedtuple("Box", "lower upper")

POSITIVE_INFINITY = fp20.FP32_POSITIVE_INFINITY
NEGATIVE_INFINITY = fp20.FP32_NEGATIVE_INFINITY
NEGATIVE_ZERO = 0x80000000
FP32_NAN = fp20.FP32_NAN
LARGE_ORIGIN = 0x7F000000
NEGATIVE_LARGE_ORIGIN = 0xFF000000
LARGEST_FINITE = 0x7F7FFFFF
NEGATIVE_LARGEST_FINITE = 0xFF7FFFFF


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


# ----------------------------------------------------------------------------
# FP32 helpers
# ----------------------------------------------------------------------------
def bits(number):
    return fp20.fp32_nearest(Fraction(number))


def value(bits32):
    return fp20.decode_fp32(bits32)


def fp32_at_most(target):
    # largest FP32 value not above target
    require(target == 0 or abs(target) >= fp20.SMALLEST_NORMAL, "node origin below the normal range")
    candidate = fp20.fp32_nearest(target)
    if value(candidate) > target:
        candidate = candidate + 1 if candidate >> 31 else candidate - 1
    return candidate


def snap(number):
    return value(bits(number))


def inverse_bits(direction):
    return fp20.fp32_nearest(1 / Fraction(direction))


def make_ray(origin, direction, t_min=0, t_max=POSITIVE_INFINITY):
    return fp20.Ray([bits(component) for component in origin],
                    [inverse_bits(component) for component in direction],
                    t_min, t_max)


# ----------------------------------------------------------------------------
# Node frame and quantization
# ----------------------------------------------------------------------------
def node_frame(box, rng):
    # origin at or below the box, step the smallest power of two covering it
    origin = []
    exponent = []
    for axis in range(3):
        extent = box.upper[axis] - box.lower[axis]
        margin = Fraction(rng.randrange(0, 100), 1000) * extent
        origin_bits = fp32_at_most(box.lower[axis] - margin)
        power = -126
        while value(origin_bits) + 255 * fp20.power_of_two(power) < box.upper[axis]:
            power += 1
        origin.append(origin_bits)
        exponent.append(power + 127)
    return origin, exponent


def quantize(box, origin, exponent):
    lower = []
    upper = []
    for axis in range(3):
        step = fp20.power_of_two(exponent[axis] - 127)
        low = (box.lower[axis] - value(origin[axis])) / step
        high = (box.upper[axis] - value(origin[axis])) / step
        low_plane = low.numerator // low.denominator
        high_plane = -((-high.numerator) // high.denominator)
        require(0 <= low_plane <= high_plane <= 255, "child box outside its node grid")
        lower.append(low_plane)
        upper.append(high_plane)
    return lower, upper


def stored_box(node, child):
    lower = []
    upper = []
    for axis in range(3):
        step = fp20.power_of_two(node.exponent[axis] - 127)
        lower.append(value(node.origin[axis]) + node.lower[child][axis] * step)
        upper.append(value(node.origin[axis]) + node.upper[child][axis] * step)
    return Box(lower, upper)


# ----------------------------------------------------------------------------
# Random BVH
# ----------------------------------------------------------------------------
def random_child_box(rng, box):
    lower = []
    upper = []
    for axis in range(3):
        extent = box.upper[axis] - box.lower[axis]
        size = extent * Fraction(rng.randrange(300, 700), 1000)
        start = box.lower[axis] + (extent - size) * Fraction(rng.randrange(0, 1001), 1000)
        low = max(snap(start), box.lower[axis])
        high = min(snap(start + size), box.upper[axis])
        require(low < high, "degenerate child box")
        lower.append(low)
        upper.append(high)
    return Box(lower, upper)


def random_tree(rng, scene_box, max_depth, inner_chance, leaf_pointer):
    # nodes are numbered from the root down, then stored in reverse order so
    # that the root pointer is not zero
    built = []
    leaf_boxes = {}
    leaf_paths = {}

    def build(box, depth, path):
        index = len(built)
        built.append(None)
        origin, exponent = node_frame(box, rng)
        lower = []
        upper = []
        pointer = []
        kind = []
        count = []
        children = []
        for child in range(4):
            roll = rng.random()
            if depth == 1 and child < 2:
                roll = 0.0
            if depth < max_depth and roll < inner_chance:
                child_kind = KIND_INNER
            elif roll < 0.82:
                child_kind = KIND_LEAF
            else:
                child_kind = rng.choice([0, 3])
            child_box = random_child_box(rng, box)
            low, high = quantize(child_box, origin, exponent)
            if child_kind in (0, 3):
                low = [rng.randrange(256) for axis in range(3)]
                high = [rng.randrange(256) for axis in range(3)]
            lower.append(low)
            upper.append(high)
            kind.append(child_kind)
            count.append(rng.randrange(64))
            pointer.append(rng.randrange(1 << 32))
            children.append(child_box)

        for child in range(4):
            if kind[child] == KIND_INNER:
                pointer[child] = build(children[child], depth + 1, path + [(index, child)])
            elif kind[child] == KIND_LEAF:
                pointer[child] = leaf_pointer(len(leaf_boxes))
                require(pointer[child] not in leaf_boxes, "leaf pointer reused")
                leaf_boxes[pointer[child]] = children[child]
                leaf_paths[pointer[child]] = path + [(index, child)]
        built[index] = Node(origin, exponent, lower, upper, pointer, kind, count)
        return index

    build(scene_box, 1, [])
    total = len(built)

    def renumber(index):
        return total - 1 - index

    nodes = {}
    for index, node in enumerate(built):
        pointer = [renumber(target) if node.kind[child] == KIND_INNER else target
                   for child, target in enumerate(node.pointer)]
        nodes[renumber(index)] = node._replace(pointer=pointer)
    for leaf in leaf_paths:
        leaf_paths[leaf] = [(renumber(index), child) for index, child in leaf_paths[leaf]]
    return Scene(nodes, renumber(0), leaf_boxes, leaf_paths)


def tree_depth(scene):
    return max(len(path) for path in scene.leaf_paths.values())


def scene_tree(seed, scene_box, depth_range, node_range, inner_chance, leaf_pointer):
    rng = random.Random(seed)
    for attempt in range(1000):
        max_depth = rng.randint(*depth_range)
        scene = random_tree(rng, scene_box, max_depth, inner_chance, leaf_pointer)
        if node_range[0] <= len(scene.nodes) <= node_range[1] and tree_depth(scene) >= depth_range[0]:
            return scene
    raise GenerationError("no tree within the node range")


# ----------------------------------------------------------------------------
# Random packets
# ----------------------------------------------------------------------------
def random_point(rng, box):
    return [box.lower[axis] + (box.upper[axis] - box.lower[axis]) * Fraction(rng.randrange(1, 1000), 1000)
            for axis in range(3)]


def random_packets(rng, scene, scene_box, packet_count, finite_only=False):
    leaves = sorted(scene.leaf_boxes)
    size = max(scene_box.upper[axis] - scene_box.lower[axis] for axis in range(3))
    center = [(scene_box.lower[axis] + scene_box.upper[axis]) / 2 for axis in range(3)]
    result = []
    for packet in range(packet_count):
        # camera outside the scene for most packets, inside for some
        if rng.random() < 0.8:
            camera = [center[axis] + size * Fraction(rng.choice([-1, 1]) * rng.randrange(600, 1200), 1000)
                      for axis in range(3)]
        else:
            camera = random_point(rng, scene_box)
        target_box = scene.leaf_boxes[rng.choice(leaves)]
        target = random_point(rng, target_box)
        spread = size * Fraction(rng.randrange(20, 250), 1000)

        rays = []
        for index in range(RAYS):
            origin = [snap(camera[axis] + spread * Fraction(rng.randrange(-20, 21), 1000)) for axis in range(3)]
            aim = [target[axis] + spread * Fraction(rng.randrange(-1000, 1001), 1000) for axis in range(3)]
            if rng.random() < 0.1:
                aim = random_point(rng, scene_box)
            direction = []
            for axis in range(3):
                component = snap(aim[axis] - origin[axis])
                if component == 0:
                    component = snap(size / 1000)
                direction.append(component)

            t_min = rng.choice([0, 0, 0, NEGATIVE_ZERO, bits(Fraction(1, 1000))])
            choice = rng.random()
            if choice < 0.15 and not finite_only:
                t_max = POSITIVE_INFINITY
            elif choice < 0.3:
                t_max = bits(Fraction(rng.randrange(300, 1500), 1000))
            else:
                t_max = bits(Fraction(rng.randrange(2, 40)))
            ray = fp20.Ray([bits(component) for component in origin],
                           [inverse_bits(component) for component in direction], t_min, t_max)
            rays.append(ray)
        result.append(rays)
    return result


# ----------------------------------------------------------------------------
# Geometric hits and conservativeness
# ----------------------------------------------------------------------------
def box_interval(box, ray):
    # exact parameter interval inside box and [t_min, t_max], or None
    near = value(ray.t_min)
    far = value(ray.t_max)
    for axis in range(3):
        inverse = value(ray.inverse[axis])
        require(fp20.is_finite(inverse) and inverse != 0, "geometric ray needs finite inverse directions")
        origin = value(ray.origin[axis])
        first = (box.lower[axis] - origin) * inverse
        second = (box.upper[axis] - origin) * inverse
        near = max(near, min(first, second))
        far = min(far, max(first, second))
    if near > far:
        return None
    return near, far


def hit_distance(box, ray):
    # FP32 midpoint of a wide enough interval, strictly inside it
    interval = box_interval(box, ray)
    if interval is None:
        return None
    near, far = interval
    if fp20.is_infinite(far):
        return None
    middle = (near + far) / 2
    if far - near <= middle / 100:
        return None
    distance = fp20.fp32_nearest(middle)
    if not near < value(distance) < far:
        return None
    return distance


def geometric_hits(scene, packets):
    # hits[p][leaf][i] is the FP32 hit distance or NO_HIT
    hits = []
    for rays in packets:
        table = {}
        for leaf, box in scene.leaf_boxes.items():
            row = []
            for ray in rays:
                distance = hit_distance(box, ray)
                row.append(NO_HIT if distance is None else distance)
            table[leaf] = row
        hits.append(table)
    return hits


def check_conservative(scene, packets, hits):
    checked = 0
    for packet, rays in enumerate(packets):
        for leaf, row in hits[packet].items():
            for index, distance in enumerate(row):
                if distance == NO_HIT:
                    continue
                ray = rays[index]._replace(t_max=distance)
                for pointer, child in scene.leaf_paths[leaf]:
                    node = scene.nodes[pointer]
                    require(box_interval(stored_box(node, child), ray) is not None,
                            "quantized box does not enclose a hit")
                    hit, distance_bits = fp20.slab(node, ray, child)
                    require(hit, "slab test misses a geometric hit: packet %d ray %d leaf %08x node %d child %d"
                            % (packet, index, leaf, pointer, child))
                    checked += 1
    return checked


def check_leaf_masks(results, hits):
    # without overflow every geometric hit must reach its leaf
    for packet, result in enumerate(results):
        if result.overflow:
            continue
        reached = {leaf.pointer: leaf.mask for leaf in result.leaves}
        for leaf, row in hits[packet].items():
            for index, distance in enumerate(row):
                if distance != NO_HIT:
                    require(reached.get(leaf, 0) >> index & 1, "geometric hit not delivered to its leaf")


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w") as stream:
        for line in lines:
            stream.write(line + "\n")


def write_case(name, scene, packets, results, t_max=None, table=None, leaf_count=0, expect_order=True):
    folder = os.path.join(CASES_FOLDER, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # scene and rays, each node at the line of its pointer's low bits
    words = {}
    for pointer, node in scene.nodes.items():
        require(pointer >> 16 in (0, FAR_POINTER >> 16), "node pointer %08x outside the node cache" % pointer)
        require(pointer & 0xFFFF not in words, "two nodes share the node cache line %d" % (pointer & 0xFFFF))
        words[pointer & 0xFFFF] = rtu_model.encode_node(node)
    write_lines(folder, "nodes.hex", ["%0128x" % words.get(line, 0) for line in range(max(words) + 1)])
    write_lines(folder, "rays.hex", ["%064x" % rtu_model.encode_ray(ray) for rays in packets for ray in rays])
    write_lines(folder, "meta.hex", ["%08x" % word for word in (len(packets), scene.root, leaf_count, len(scene.nodes))])

    # expected results
    if t_max is None:
        t_max = [result.t_max for result in results]
    write_lines(folder, "exp_tmax.hex", ["%08x" % word for words in t_max for word in words])
    write_lines(folder, "exp_ovf.hex", ["%x" % int(result.overflow) for result in results])
    if expect_order:
        request_index = []
        request_lines = []
        leaf_index = []
        leaf_lines = []
        for result in results:
            request_index += ["%08x" % len(request_lines), "%08x" % len(result.requests)]
            request_lines += ["%012x" % (mask << 32 | pointer) for pointer, mask in result.requests]
            leaf_index += ["%08x" % len(leaf_lines), "%08x" % len(result.leaves)]
            leaf_lines += ["%014x" % (leaf.count << 48 | leaf.mask << 32 | leaf.pointer) for leaf in result.leaves]
        write_lines(folder, "exp_req_idx.hex", request_index)
        write_lines(folder, "exp_req.hex", request_lines)
        write_lines(folder, "exp_leaf_idx.hex", leaf_index)
        write_lines(folder, "exp_leaf.hex", leaf_lines)
    if table is not None:
        write_lines(folder, "tri.hex", ["%0128x" % sum(word << (32 * index) for index, word in enumerate(row))
                                        for rows in table for row in rows])
    write_lines(folder, "GENERATED", ["Written by model/gen_cases.py and must not be edited by hand."])

    requests = sum(len(result.requests) for result in results)
    leaves = sum(len(result.leaves) for result in results)
    print("%-11s nodes %4d  packets %3d  requests %5d  leaves %5d  overflow %d"
          % (name, len(scene.nodes), len(packets), requests, leaves, sum(result.overflow for result in results)))


def traverse_all(scene, packets):
    return [rtu_model.traverse_packet({pointer: rtu_model.encode_node(node) for pointer, node in scene.nodes.items()},
                                      rays, scene.root) for rays in packets]


# ----------------------------------------------------------------------------
# Random scene cases
# ----------------------------------------------------------------------------
SCENE_BOX = Box([Fraction(-312), Fraction(-96), Fraction(40)], [Fraction(488), Fraction(344), Fraction(900)])


def random_leaf_pointer_factory(seed):
    rng = random.Random(seed)
    return lambda index: rng.randrange(1 << 32)


def case_exact():
    return random_scene_case("exact", 11, 24, (4, 6), (60, 110), 0.5)


def case_workload():
    return random_scene_case("workload", 31, 48, (5, 6), (90, 120), 0.55, full_queue_tree)


def random_scene_case(name, seed, packet_count, depth_range, node_range, inner_chance, extend=None):
    scene = scene_tree(seed, SCENE_BOX, depth_range, node_range, inner_chance, random_leaf_pointer_factory(seed + 7))
    packets = random_packets(random.Random(seed + 1), scene, SCENE_BOX, packet_count)
    results = traverse_all(scene, packets)
    hits = geometric_hits(scene, packets)
    checked = check_conservative(scene, packets, hits)
    require(checked > 0, "no geometric hits to check")
    check_leaf_masks(results, hits)
    require(not any(result.overflow for result in results), "unexpected overflow")
    extra = extend(scene, packets, seed) if extend else None
    if extra:
        scene = extra[0]
    write_case(name, scene, packets, results, leaf_count=len(scene.leaf_boxes))
    if extra:
        for file_name, lines in extra[1].items():
            write_extra(name, file_name, lines)
    return scene, packets, results


# ----------------------------------------------------------------------------
# Full leaf queue tree
# ----------------------------------------------------------------------------
# A root of four inner children, each of four leaves, in one box around every
# ray origin, so that each packet sends 16 leaves from four nodes. Its node
# pointers carry FAR_POINTER, and their stack entries set high pointer bits.
FAR_POINTER = 0x7FFF0000
FULL_LEAVES = 0x6A000000


def full_queue_tree(scene, packets, seed):
    rng = random.Random(seed + 5)
    points = [[value(ray.origin[axis]) for axis in range(3)] for rays in packets for ray in rays]
    lower = [min([SCENE_BOX.lower[axis]] + [point[axis] for point in points]) for axis in range(3)]
    upper = [max([SCENE_BOX.upper[axis]] + [point[axis] for point in points]) for axis in range(3)]
    margin = [(upper[axis] - lower[axis]) / 10 for axis in range(3)]
    box = Box([snap(lower[axis] - margin[axis]) for axis in range(3)],
              [snap(upper[axis] + margin[axis]) for axis in range(3)])
    origin, exponent = node_frame(box, rng)
    low, high = quantize(box, origin, exponent)

    first = max(scene.nodes) + 1
    root = FAR_POINTER | first
    inner = [FAR_POINTER | (first + 1 + child) for child in range(4)]
    nodes = dict(scene.nodes)
    nodes[root] = Node(origin, exponent, [low] * 4, [high] * 4, inner, [KIND_INNER] * 4, [0] * 4)
    for index, pointer in enumerate(inner):
        leaves = [FULL_LEAVES | (4 * index + child) for child in range(4)]
        nodes[pointer] = Node(origin, exponent, [low] * 4, [high] * 4, leaves, [KIND_LEAF] * 4,
                              [rng.randrange(64) for child in range(4)])

    encoded = {pointer: rtu_model.encode_node(node) for pointer, node in nodes.items()}
    leaf_index = []
    leaf_lines = []
    for rays in packets:
        result = rtu_model.traverse_packet(encoded, rays, root)
        require([pointer for pointer, mask in result.requests] == [root] + inner,
                "full queue packet does not visit the root and then its four children in order")
        require(len(result.leaves) == 16 and not result.overflow, "full queue packet without its 16 leaves")
        leaf_index += ["%08x" % len(leaf_lines), "%08x" % len(result.leaves)]
        leaf_lines += ["%014x" % (leaf.count << 48 | leaf.mask << 32 | leaf.pointer) for leaf in result.leaves]
    files = {"full_root.hex": ["%08x" % root], "full_leaf_idx.hex": leaf_index, "full_leaf.hex": leaf_lines}
    return scene._replace(nodes=nodes), files


# ----------------------------------------------------------------------------
# Updates case
# ----------------------------------------------------------------------------
def case_updates():
    seed = 37
    scene = scene_tree(seed, SCENE_BOX, (4, 5), (40, 70), 0.5, lambda index: index)
    leaf_count = len(scene.leaf_boxes)
    require(sorted(scene.leaf_boxes) == list(range(leaf_count)), "leaf pointers must be 0 .. L-1")
    packets = random_packets(random.Random(seed + 1), scene, SCENE_BOX, 16, finite_only=True)
    results = traverse_all(scene, packets)
    hits = geometric_hits(scene, packets)
    checked = check_conservative(scene, packets, hits)
    require(checked > 0, "no geometric hits to check")
    check_leaf_masks(results, hits)
    require(not any(result.overflow for result in results), "unexpected overflow")

    table = [[hits[packet][leaf] for leaf in range(leaf_count)] for packet in range(len(packets))]
    t_max = [rtu_model.final_t_max(rays, table[packet]) for packet, rays in enumerate(packets)]
    write_case("updates", scene, packets, results, t_max=t_max, table=table, leaf_count=leaf_count,
               expect_order=False)
    updated = sum(1 for packet in range(len(packets)) for index in range(RAYS)
                  if t_max[packet][index] != packets[packet][index].t_max)
    print("            rays with a hit %d of %d, hit entries %d" % (updated, RAYS * len(packets),
          sum(1 for rows in table for row in rows for word in row if word != NO_HIT)))


# ----------------------------------------------------------------------------
# Overflow case
# ----------------------------------------------------------------------------
def case_overflow():
    # every chain node pushes three inner siblings of its nearest child
    levels = 12
    origin = [bits(0)] * 3
    exponent = [127] * 3
    nodes = {}
    next_pointer = [levels]
    leaf_pointer = [0x1000]

    def leaf_node(leaves):
        pointer = next_pointer[0]
        next_pointer[0] += 1
        lower = []
        upper = []
        kinds = []
        pointers = []
        counts = []
        for child in range(4):
            lower.append([16 * child, 0, 0])
            upper.append([16 * child + 40, 255, 255])
            if child < leaves:
                kinds.append(KIND_LEAF)
                pointers.append(leaf_pointer[0])
                counts.append(1 + child)
                leaf_pointer[0] += 1
            else:
                kinds.append(0)
                pointers.append(0)
                counts.append(0)
        nodes[pointer] = Node(origin, exponent, lower, upper, pointers, kinds, counts)
        return pointer

    for level in range(levels):
        if level == levels - 1:
            lower = [[0, 0, 0], [8, 0, 0], [0, 0, 0], [0, 0, 0]]
            upper = [[255, 255, 255], [255, 255, 255], [0, 0, 0], [0, 0, 0]]
            kinds = [KIND_LEAF, KIND_LEAF, 0, 3]
            pointers = [0x2000, 0x2001, 0, 0]
            nodes[level] = Node(origin, exponent, lower, upper, pointers, kinds, [5, 6, 0, 0])
            continue

        # the chain child enters first, siblings later and narrower in y
        chain = level % 4
        lower = []
        upper = []
        pointers = []
        siblings = 0
        for child in range(4):
            if child == chain:
                lower.append([0, 0, 0])
                upper.append([255, 255, 255])
                pointers.append(level + 1)
            else:
                siblings += 1
                lower.append([4 * siblings, 0, 0])
                upper.append([255, 200, 255])
                pointers.append(leaf_node(1 + (level + child) % 3))
        nodes[level] = Node(origin, exponent, lower, upper, pointers, [KIND_INNER] * 4, [0] * 4)

    packets = []
    for packet in range(2):
        rays = []
        for index in range(RAYS):
            height = 20 + 10 * index
            if packet == 1 and index % 3 == 0:
                height = 220 + index
            rays.append(make_ray([-10, height, 30 + 5 * index], [1, Fraction(1, 64), Fraction(1, 32)]))
        packets.append(rays)

    scene = Scene(nodes, 0, {}, {})
    results = traverse_all(scene, packets)
    for result in results:
        require(result.overflow, "overflow case did not overflow")
        require(len(result.requests) == levels + 32, "overflow case request count")
    write_case("overflow", scene, packets, results, leaf_count=0)


# ----------------------------------------------------------------------------
# Arithmetic corner case
# ----------------------------------------------------------------------------
def single_rounding_test(node, ray, child, upward):
    # the tile with one offset rounding for both plane sides
    offsets = []
    for axis in range(3):
        low, high = fp20.frame(node.origin[axis], ray.origin[axis])
        offsets.append((high, high) if upward else (low, low))
    return fp20.child_test(offsets, node, ray, child)


def face_rays(node, face_child, face, direction_sign, exponent_step):
    # rays that touch the box only near one x face, so that rounding the offset
    # one way only would lose the face while the model keeps it
    box = stored_box(node, face_child)
    plane = box.upper[0] if face == "upper" else box.lower[0]
    inward = -1 if face == "upper" else 1
    entering = direction_sign == inward
    wrong_upward = face == "lower"
    speed = Fraction(1, 1000)
    found = []
    for offset_units in range(1, 200):
        offset = Fraction(offset_units, 4000) * exponent_step
        start_x = plane - inward * offset if entering else plane + inward * offset
        crossing = offset / speed

        # floor reached after the entry or before the exit
        floor_time = crossing * Fraction(5, 4) if entering else crossing * Fraction(3, 4)
        start_y = box.lower[1] + floor_time
        start_z = (box.lower[2] + box.upper[2]) / 2
        ray = make_ray([start_x, start_y, start_z], [direction_sign * speed, -1, Fraction(1, 2000)],
                       t_min=bits(Fraction(1, 1000)))
        if box_interval(box, ray) is None:
            continue
        hit = fp20.slab(node, ray, face_child)[0]
        wrong_hit = single_rounding_test(node, ray, face_child, wrong_upward)[0]
        if hit and not wrong_hit:
            found.append(ray)
        if len(found) == 3:
            break
    require(found, "no ray shows the loss of the %s face" % face)
    return found


def arith_nodes():
    nodes = {}
    full = ([0, 0, 0], [255, 255, 255])

    # root: three inner hubs and one full leaf showing the root hit masks
    root_origin = [bits(-2048)] * 3
    nodes[0] = Node(root_origin, [131] * 3,
                    [[65, 124, 124], [65, 124, 124], [0, 0, 0], [0, 0, 0]],
                    [[194, 140, 140], [194, 140, 140], [255, 255, 255], [255, 255, 255]],
                    [1, 2, 3, 0x100], [KIND_INNER, KIND_INNER, KIND_INNER, KIND_LEAF], [0, 0, 0, 63])

    # offset rounding at steps 8 and 1, A upper x face and B lower x face at q = 125
    for pointer, x_exponent in ((1, 130), (2, 127)):
        nodes[pointer] = Node([bits(Fraction(-8001, 8)), bits(-64), bits(-64)], [x_exponent, 127, 127],
                              [[100, 24, 54], [125, 24, 54], [110, 0, 0], [0, 0, 0]],
                              [[125, 84, 74], [150, 84, 74], [140, 255, 255], [255, 255, 255]],
                              [0x200 + 16 * pointer + child for child in range(4)], [KIND_LEAF] * 4, [1, 2, 3, 4])

    # hub of the special nodes
    nodes[3] = Node([bits(-1024)] * 3, [130] * 3, [full[0]] * 4, [full[1]] * 4,
                    [4, 5, 6, 8], [KIND_INNER] * 4, [0] * 4)

    # second hub, below the first, with two empty children
    nodes[8] = Node([bits(-1024)] * 3, [130] * 3, [full[0], full[0], [3, 9, 27], [0, 0, 0]],
                    [full[1], full[1], [81, 243, 255], [255, 255, 255]],
                    [7, 9, 0x7A0, 0x7A1], [KIND_INNER, KIND_INNER, 0, 3], [0, 0, 5, 63])

    # inverse rounding and ray operand classes
    nodes[4] = Node([bits(0), bits(Fraction(1, 2048)), bits(-1)], [120, 120, 121],
                    [[0, 192, 0], [64, 0, 64], [0, 0, 0], [128, 128, 128]],
                    [[192, 255, 255], [255, 64, 255], [128, 128, 128], [255, 255, 255]],
                    [0x300, 0x301, 0x302, 0x303], [KIND_LEAF] * 4, [4, 5, 6, 7])

    # node origins NaN and infinite
    nodes[5] = Node([FP32_NAN, bits(-64), bits(-64)], [127] * 3, [full[0]] * 4, [full[1]] * 4,
                    [0x400, 0x401, 0x402, 0x403], [KIND_LEAF] * 4, [1, 1, 1, 1])
    nodes[6] = Node([POSITIVE_INFINITY, NEGATIVE_INFINITY, bits(-64)], [127] * 3, [full[0]] * 4, [full[1]] * 4,
                    [0x500, 0x501, 0x502, 0x503], [KIND_LEAF] * 4, [1, 1, 1, 1])

    # denormal and negative-zero origins, smallest and largest exponents
    nodes[7] = Node([0x00000001, NEGATIVE_ZERO, 0x807FFFFF], [0, 255, 127],
                    [[0, 0, 0], [0, 0, 0], [1, 0, 0], [0, 1, 0]],
                    [[3, 1, 255], [255, 0, 255], [255, 255, 255], [255, 255, 255]],
                    [0x600, 0x601, 0x602, 0x603], [KIND_LEAF] * 4, [8, 9, 10, 11])
    # largest finite origins, whose offsets from opposite origins reach 2^128
    nodes[9] = Node([LARGE_ORIGIN, NEGATIVE_LARGE_ORIGIN, LARGEST_FINITE], [127, 255, 127],
                    [[0, 0, 0], [0, 0, 0], [16, 0, 16], [8, 0, 8]],
                    [[255, 1, 255], [255, 0, 255], [32, 0, 32], [64, 2, 64]],
                    [0x700, 0x701, 0x702, 0x703], [KIND_LEAF] * 4, [12, 13, 14, 15])
    return nodes


def inverse_case_ray():
    # inverse x = 1 + 2^-11 - 2^-23: far x = RU(1.5 * v) = 1.5 + 2^-10 covers near y = 1.5 + 2^-11
    inverse_x = 0x3F800000 + (1 << 12) - 1
    return fp20.Ray([0, 0, 0], [inverse_x, bits(1), bits(1)], 0, POSITIVE_INFINITY)


def special_rays():
    one = bits(1)
    inside = [bits(Fraction(1, 4)), bits(Fraction(1, 4)), bits(Fraction(1, 4))]
    rays = [
        inverse_case_ray(),
        fp20.Ray(inside, [POSITIVE_INFINITY, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray(inside, [NEGATIVE_INFINITY, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray([0, bits(Fraction(1, 4)), bits(Fraction(1, 4))], [POSITIVE_INFINITY, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray(inside, [0x00000005, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray(inside, [0x80000005, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray([NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO], [one, one, one], NEGATIVE_ZERO, POSITIVE_INFINITY),
        fp20.Ray([0x00000003, 0x80400000, 0x00000001], [one, one, one], 0x00000007, bits(100)),
        fp20.Ray(inside, [one, one, one], bits(3), bits(2)),
        fp20.Ray(inside, [one, one, one], bits(2), bits(2)),
        fp20.Ray(inside, [one, one, one], 0, NEGATIVE_ZERO),
        fp20.Ray(inside, [one, one, one], FP32_NAN, bits(100)),
        fp20.Ray(inside, [one, one, one], 0, FP32_NAN),
        fp20.Ray([FP32_NAN, 0, 0], [one, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray([POSITIVE_INFINITY, 0, 0], [one, one, one], 0, POSITIVE_INFINITY),
        fp20.Ray(inside, [one, FP32_NAN, one], 0, POSITIVE_INFINITY),
    ]
    return rays


def special_node_rays():
    one = bits(1)
    minus = bits(-1)
    rays = []
    for index in range(RAYS):
        origin = [bits(Fraction(index - 8, 4)), bits(Fraction(index % 5 - 2, 2)), bits(Fraction(index % 3, 3))]
        inverse = [one if index % 2 else minus, one if index % 4 < 2 else minus, bits(Fraction(index + 1, 8))]
        if index == 3:
            origin[0] = 0
            inverse[0] = 0x00000001
        if index == 5:
            inverse[1] = POSITIVE_INFINITY
        if index == 9:
            inverse = [bits(Fraction(1, 2 ** 120)), one, one]
        if index == 12:
            inverse[2] = bits(2 ** 100)
        rays.append(fp20.Ray(origin, inverse, 0, POSITIVE_INFINITY if index % 3 else bits(1000)))
    return rays


def extreme_origin_rays():
    # parallel to two axes, so that they reach the node of the largest origins
    one = bits(1)
    minus = bits(-1)
    quarter = bits(Fraction(1, 4))
    return [
        fp20.Ray([NEGATIVE_LARGE_ORIGIN, quarter, quarter], [one, POSITIVE_INFINITY, POSITIVE_INFINITY], 0,
                 POSITIVE_INFINITY),
        fp20.Ray([quarter, LARGE_ORIGIN, quarter], [POSITIVE_INFINITY, minus, POSITIVE_INFINITY], 0, POSITIVE_INFINITY),
        fp20.Ray([quarter, quarter, NEGATIVE_LARGEST_FINITE], [POSITIVE_INFINITY, POSITIVE_INFINITY, one], 0,
                 POSITIVE_INFINITY),
        fp20.Ray([LARGE_ORIGIN, quarter, quarter], [minus, POSITIVE_INFINITY, POSITIVE_INFINITY], 0, POSITIVE_INFINITY),
        fp20.Ray([quarter, quarter, LARGEST_FINITE], [POSITIVE_INFINITY, POSITIVE_INFINITY, minus], 0,
                 POSITIVE_INFINITY),
        fp20.Ray([NEGATIVE_LARGE_ORIGIN, quarter, quarter], [minus, POSITIVE_INFINITY, POSITIVE_INFINITY],
                 NEGATIVE_INFINITY, POSITIVE_INFINITY),
    ]


def negative_limit_rays():
    # along x only, against the root box from x -2048 to 2032
    one = bits(1)
    quarter = bits(Fraction(1, 4))
    along_x = [one, POSITIVE_INFINITY, POSITIVE_INFINITY]
    below_minus_one = 0xBF800001
    above_minus_one = 0xBF7FFFFF
    return [
        fp20.Ray([bits(1500), quarter, quarter], along_x, NEGATIVE_INFINITY, bits(-1000)),
        fp20.Ray([bits(1500), quarter, quarter], along_x, NEGATIVE_INFINITY, bits(-3000)),
        fp20.Ray([quarter] * 3, [POSITIVE_INFINITY] * 3, NEGATIVE_INFINITY, NEGATIVE_INFINITY),
        fp20.Ray([quarter] * 3, [one] * 3, bits(-2), bits(-3)),

        # root box exit at exactly -1
        fp20.Ray([bits(2033), quarter, quarter], along_x, above_minus_one, POSITIVE_INFINITY),
        fp20.Ray([bits(2033), quarter, quarter], along_x, below_minus_one, POSITIVE_INFINITY),

        # root box entry at exactly -1
        fp20.Ray([bits(-2047), quarter, quarter], along_x, NEGATIVE_INFINITY, below_minus_one),
        fp20.Ray([bits(-2047), quarter, quarter], along_x, NEGATIVE_INFINITY, above_minus_one),

        # root box exit at exactly 0, smallest normal t_min either side
        fp20.Ray([bits(2032), quarter, quarter], along_x, 0x80800001, POSITIVE_INFINITY),
        fp20.Ray([bits(2032), quarter, quarter], along_x, 0x00800001, POSITIVE_INFINITY),
    ]


# ----------------------------------------------------------------------------
# Slab limits on the root leaf
# ----------------------------------------------------------------------------
# Each ray meets the root's full leaf box (x, y and z from -2048 to 2032) along
# one axis only. Its t_max sits on the entry or its t_min on the exit, exactly
# or one FP32 step beyond, so an entry or exit distance one FP20 step off in
# either direction turns the hit into a miss or the miss into a hit.
ROOT_LEAF = 3
BOX_LOWER = -2048
BOX_UPPER = 2032
PLANE_SPAN = BOX_UPPER - BOX_LOWER


def fp32_step(bits32, upward):
    # next FP32 value above or below a finite nonzero value
    negative = bits32 >> 31
    return bits32 + 1 if bool(negative) != upward else bits32 - 1


def axis_limits(node, ray, axis):
    offsets = fp20.node_offsets(node, ray)
    lower, upper = fp20.child_planes(offsets, node, ROOT_LEAF)
    return fp20.axis_distances(lower[axis], upper[axis], ray.inverse[axis])


def random_inverse(rng):
    # a full 24-bit significand between 1/4 and 4
    return fp20.fp32_from_float(2.0 ** rng.randrange(-2, 2)) | rng.randrange(1, 1 << 23)


def short_significand(number):
    # nearest value with a 13-bit significand that ends in a one, one bit
    # more than FP20 holds
    unit = fp20.power_of_two(fp20.floor_log2(abs(number)) - 12)
    steps = number / unit
    steps = steps.numerator // steps.denominator
    return (steps | 1) * unit


def limit_ray(rng, node, axis, negative, side, start, exact_sum, short=False):
    origin = [bits(rng.randrange(-1500, 1500) + Fraction(rng.randrange(1, 64), 64)) for other in range(3)]
    inverse = [rng.choice([POSITIVE_INFINITY, NEGATIVE_INFINITY]) for other in range(3)]

    # origin offset from the face that the direction meets first
    # The exact sums take offsets whose sum with plane 255 (4080) lies in the
    # next binade with no bit lost, and a power of two as inverse.
    if exact_sum:
        offset = rng.choice([16, 100, 1000, 2000, 4112, 6000])
        inverse[axis] = fp20.fp32_from_float(2.0 ** rng.randrange(-3, 4))
    elif start == "inside":
        offset = -rng.randrange(1, PLANE_SPAN - 1) - Fraction(rng.randrange(1, 256), 256)
        inverse[axis] = random_inverse(rng)
    else:
        offset = rng.randrange(1, 1000) + Fraction(rng.randrange(1, 256), 256)
        inverse[axis] = random_inverse(rng)
    if start == "behind":
        offset = -offset - PLANE_SPAN
    origin[axis] = bits(BOX_LOWER - offset)
    if negative:
        origin[axis] = bits(BOX_UPPER + offset)
        inverse[axis] |= 1 << 31
    if short:
        origin[axis] = bits(short_significand(value(origin[axis])))
    ray = fp20.Ray(origin, inverse, NEGATIVE_INFINITY, POSITIVE_INFINITY)

    # limit on the distance and one step outside the slab
    near, far = axis_limits(node, ray, axis)
    limit = near if side == "entry" else far
    require(limit & 0x7F800 not in (0, 0x7F800), "limit ray distance not finite")
    on_limit = fp20.fp20_to_fp32(limit)
    if side == "entry":
        return ray._replace(t_max=on_limit), ray._replace(t_max=fp32_step(on_limit, False))
    return ray._replace(t_min=on_limit), ray._replace(t_min=fp32_step(on_limit, True))


def limit_packets(node, seed):
    # per axis, entry and exit both ways from ahead, inside and behind, then
    # upper plane sums that reach the next binade exactly, where the upper
    # plane is the exit or, for a negative direction, the entry
    rng = random.Random(seed)
    shapes = []
    for negative in (False, True):
        for side, start in (("entry", "ahead"), ("entry", "ahead"), ("entry", "inside"), ("exit", "ahead"),
                            ("exit", "inside"), ("exit", "behind")):
            shapes.append((negative, side, start, False))
        carry = ("entry", "behind") if negative else ("exit", "ahead")
        shapes += [(negative,) + carry + (True,)] * 2

    rays = []
    for axis in range(3):
        for negative, side, start, exact_sum in shapes:
            on_limit, beyond = limit_ray(rng, node, axis, negative, side, start, exact_sum)
            require(fp20.slab(node, on_limit, ROOT_LEAF)[0], "limit ray on its limit misses")
            require(not fp20.slab(node, beyond, ROOT_LEAF)[0], "limit ray beyond its limit hits")
            rays += [on_limit, beyond]
    require(len(rays) % RAYS == 0, "limit rays do not fill whole packets")
    rng.shuffle(rays)
    return [rays[first:first + RAYS] for first in range(0, len(rays), RAYS)]


def truncated_offset_test(node, ray, child):
    # the tile with the x offset rounded toward zero on both plane sides
    offsets = fp20.node_offsets(node, ray)
    low, high = offsets[0]
    offsets[0] = (high, high) if low >> 19 else (low, low)
    return fp20.child_test(offsets, node, ray, child)


def far_offset_packet(node, seed):
    # x limit rays whose origin lies across the node origin, so the offset is
    # a sum, with one significand bit more than FP20 holds, and whose hit
    # needs that inexact offset rounded outward
    rng = random.Random(seed)
    rays = []
    for negative, side, start in ((True, "exit", "ahead"), (True, "exit", "inside"), (False, "entry", "behind"),
                                  (False, "entry", "inside")) * 2:
        for attempt in range(2000):
            on_limit, beyond = limit_ray(rng, node, 0, negative, side, start, False, short=True)
            if value(on_limit.origin[0]) <= 0:
                continue
            low, high = fp20.frame(node.origin[0], on_limit.origin[0])
            if low != high and not truncated_offset_test(node, on_limit, ROOT_LEAF)[0]:
                break
        else:
            raise GenerationError("no far offset ray needs its outward rounding")
        require(fp20.slab(node, on_limit, ROOT_LEAF)[0], "far offset ray on its limit misses")
        require(not fp20.slab(node, beyond, ROOT_LEAF)[0], "far offset ray beyond its limit hits")
        rays += [on_limit, beyond]
    rng.shuffle(rays)
    return rays


def case_arith():
    nodes = arith_nodes()
    scene = Scene(nodes, 0, {}, {})
    packets = []
    for pointer, step in ((1, 8), (2, 1)):
        node = nodes[pointer]
        rays = []
        for face, child in (("upper", 0), ("lower", 1)):
            for sign in (1, -1):
                rays += face_rays(node, child, face, sign, step)
        require(len(rays) <= RAYS, "too many face rays")
        while len(rays) < RAYS:
            copy = rays[len(rays) % 12]
            shifted = bits(value(copy.origin[2]) + 1)
            rays.append(copy._replace(origin=[copy.origin[0], copy.origin[1], shifted]))
        packets.append(rays)

    # plane add rounded up: y offset -8192 plus 255 is -7937, which FP20 holds only as -7938 or -7936
    plane_ray = fp20.Ray([bits(-800), bits(8128), 0], [POSITIVE_INFINITY, bits(-1), NEGATIVE_INFINITY],
                         0, bits(Fraction(15875, 2)))
    offset_high = fp20.frame(nodes[2].origin[1], plane_ray.origin[1])[1]
    inward_plane = fp20.round_down(fp20.decode_fp20(offset_high) + 255)
    require(box_interval(stored_box(nodes[2], 3), plane_ray._replace(inverse=[bits(2 ** 100), bits(-1), bits(2 ** 100)])),
            "plane add ray outside its box")
    require(fp20.slab(nodes[2], plane_ray, 3)[0], "plane add ray misses")
    require(fp20.decode_fp20(fp20.mul_rd(inward_plane, plane_ray.inverse[1])) > value(plane_ray.t_max),
            "plane add ray does not need the outward rounding")
    packets[1][RAYS - 1] = plane_ray

    # design review R1 ray: origin x -0.2, direction (0.001, -1, 0), t_min 0.001
    review = fp20.Ray([bits(Fraction(-1, 5)), bits(10), 0], [bits(1000), bits(-1), POSITIVE_INFINITY],
                      bits(Fraction(1, 1000)), POSITIVE_INFINITY)
    require(fp20.slab(nodes[1], review, 0)[0], "review example misses")
    require(not single_rounding_test(nodes[1], review, 0, False)[0], "review example does not lose its face")
    packets[0][RAYS - 1] = review

    # inverse rounding and operand classes
    special = special_rays()
    hit, distance = fp20.slab(nodes[4], special[0], 0)
    require(hit and distance == 0x3FC01, "inverse direction case")
    packets.append(special)
    packets.append(list(reversed(special)))
    packets.append(special_node_rays())

    # offsets beyond the FP20 range and negative t_min and t_max
    extreme = extreme_origin_rays()
    limits = negative_limit_rays()
    require(len(extreme) + len(limits) == RAYS, "limit packet size")
    large_node = nodes[9]
    require(fp20.frame(large_node.origin[0], extreme[0].origin[0]) == (fp20.FP20_POSITIVE_INFINITY,) * 2,
            "x offset 2^128 not infinite")
    require(fp20.frame(large_node.origin[1], extreme[1].origin[1]) == (fp20.FP20_NEGATIVE_INFINITY,) * 2,
            "y offset -2^128 not infinite")
    require(fp20.frame(large_node.origin[2], extreme[2].origin[2]) == (fp20.FP20_POSITIVE_INFINITY,) * 2,
            "z offset 2^129 - 2^105 not infinite")
    require(fp20.frame(large_node.origin[0], extreme[3].origin[0]) == (0, 0), "x offset of equal origins not zero")
    leading = fp20.node_test(large_node, extreme[0])
    require([hit for hit, distance in leading] == [True, False, False, True], "leading ray hits at the largest origins")
    require(leading[0][1] == leading[3][1] == fp20.FP20_POSITIVE_INFINITY, "leading ray keys at the largest origins")
    root_hits = [True, True, True, False, False, True, False, True, True, False]
    for index, expected in enumerate(root_hits):
        require(fp20.slab(nodes[0], limits[index], 3)[0] == expected, "limit ray %d against the root box" % index)
    packets.append(extreme + limits)
    packets += limit_packets(nodes[0], 43)
    packets.append(far_offset_packet(nodes[0], 47))

    results = traverse_all(scene, packets)
    require(not any(result.overflow for result in results), "unexpected overflow")
    write_case("arith", scene, packets, results, leaf_count=0)
    return scene, packets, results


# ----------------------------------------------------------------------------
# Port rule cases
# ----------------------------------------------------------------------------
# Packets on a unit grid at the origin: rays enter along x at distance 10 and
# meet one leaf that covers the grid, so each root gives its leaf to all rays.
GRID_ORIGIN = [bits(0)] * 3
GRID_EXPONENT = [127] * 3
EMPTY_CHILD = ([0, 0, 0], [0, 0, 0], 0, 0, 0)
PORT_SLOT_LATE = 1
PORT_SLOT_EARLY = 2
DRAIN_EMPTY_ROOT = 1


def grid_node(children):
    # children lists (lower, upper, pointer, kind, count), padded with empty ones
    children = list(children) + [EMPTY_CHILD] * (4 - len(children))
    return Node(GRID_ORIGIN, GRID_EXPONENT, [child[0] for child in children], [child[1] for child in children],
                [child[2] for child in children], [child[3] for child in children],
                [child[4] for child in children])


def grid_rays(height, t_max):
    return [make_ray([-10, height + 10 * index, 30 + 5 * index], [1, Fraction(1, 64), Fraction(1, 32)],
                     t_max=t_max[index]) for index in range(RAYS)]


def leaf_root(pointer, count):
    return grid_node([([0, 0, 0], [200, 255, 255], pointer, KIND_LEAF, count)])


def check_one_leaf(results, root):
    for result in results:
        require(result.requests == [(root, rtu_model.FULL_MASK)], "leaf root packet with more than its root request")
        require(len(result.leaves) == 1 and result.leaves[0].mask == rtu_model.FULL_MASK,
                "leaf root packet without its one full leaf")


def register_line(registers):
    return "%08x%08x%08x%08x%08x" % tuple(registers)


def write_extra(name, file_name, lines):
    write_lines(os.path.join(CASES_FOLDER, name), file_name, lines)


def case_drain_order():
    # five slots start together, four of them cycle while the fifth waits
    rng = random.Random(53)
    scene = Scene({0: leaf_root(0x5100, 9), DRAIN_EMPTY_ROOT: grid_node([])}, 0, {}, {})
    packets = [grid_rays(rng.randrange(0, 60), [bits(rng.randrange(20, 400)) for index in range(RAYS)])
               for packet in range(25)]
    results = traverse_all(scene, packets)
    check_one_leaf(results, scene.root)

    # With ROOT at the empty node a packet ends on its only node, and the
    # drain_ties test sets one such end against a completion.
    nodes = {pointer: rtu_model.encode_node(node) for pointer, node in scene.nodes.items()}
    for rays in packets:
        result = rtu_model.traverse_packet(nodes, rays, DRAIN_EMPTY_ROOT)
        require(result.requests == [(DRAIN_EMPTY_ROOT, rtu_model.FULL_MASK)] and result.leaves == [],
                "empty root packet with more than its root request")
    write_case("drain_order", scene, packets, results, leaf_count=0)


def late_update_script():
    # (packet, offset from the completion, ray, value); 103.0 is 32'h42CE0000
    return [(0, 0, 0, rtu_model.COMPLETION), (0, 1, 3, NEGATIVE_ZERO),
            (1, -1, 5, bits(60)), (1, 0, 0, rtu_model.COMPLETION), (1, 3, 3, NEGATIVE_ZERO), (1, 6, 10, bits(50))]


def case_late_update():
    slot = PORT_SLOT_LATE
    scene = Scene({0: leaf_root(0x5200, 4)}, 0, {}, {})
    packets = [grid_rays(40, [bits(100 + index) for index in range(RAYS)]),
               grid_rays(20, [bits(200 + index) for index in range(RAYS)])]
    results = traverse_all(scene, packets)
    check_one_leaf(results, scene.root)

    # each packet alone in its slot, its words in arrival order
    rules = rtu_model.PortRules()
    script = []
    checkpoints = []
    t_max = []
    for packet, rays in enumerate(packets):
        rules.start_load(slot)
        rules.load(slot, [ray.t_max for ray in rays])
        rules.request(slot)
        require(rules.node(slot), "late update root response dropped")
        rules.leaf(slot)
        rules.last_node(slot, 0)
        words = sorted((line for line in late_update_script() if line[0] == packet), key=lambda line: line[1])
        for packet_index, offset, ray, word in words:
            taken = rules.update(slot, ray, word, offset)
            script.append("%02x%02x%01x%01x%01x%08x" % (packet_index, offset & 0xFF, slot, int(not taken), ray, word))
        t_max.append(list(rules.t_max[slot]))
        rules.drained(slot)
        checkpoints.append(rules.registers())

    require(t_max[0][3] == 0x42CE0000, "late update case: ray 3 of packet 0 does not keep 103.0")
    require(checkpoints[0].upd_drops == 1 and checkpoints[0].sticky == rtu_model.STICKY_UPDATE,
            "late update case: packet 0 does not drop its late update")
    write_case("late_update", scene, packets, results, t_max=t_max, leaf_count=0)
    write_extra("late_update", "script.hex", script)
    write_extra("late_update", "exp_regs.hex", [register_line(registers) for registers in checkpoints])


def case_early_node():
    # root 1 has an inner child (node 0, one leaf) and a leaf; the stray node is random
    slot = PORT_SLOT_EARLY
    rng = random.Random(59)
    nodes = {
        1: grid_node([([0, 0, 0], [200, 255, 255], 0, KIND_INNER, 0), ([0, 0, 0], [120, 255, 255], 0x5300, KIND_LEAF, 6)]),
        0: leaf_root(0x5301, 7),
    }
    scene = Scene(nodes, 1, {}, {})
    packets = [grid_rays(30, [bits(300 + 3 * index) for index in range(RAYS)])]
    results = traverse_all(scene, packets)
    require([pointer for pointer, mask in results[0].requests] == [1, 0], "early node case requests")
    require(len(results[0].leaves) == 2, "early node case leaves")

    # the stray arrives while the root request still waits at the port
    rules = rtu_model.PortRules()
    rules.start_load(slot)
    rules.load(slot, [ray.t_max for ray in packets[0]])
    require(not rules.node(slot), "early node case: stray response accepted")
    checkpoints = [rules.registers()]
    for request in results[0].requests:
        rules.request(slot)
        require(rules.node(slot), "early node case: response dropped")
    for leaf in results[0].leaves:
        rules.leaf(slot)
    rules.last_node(slot, 0)
    for leaf in results[0].leaves:
        require(rules.update(slot, 0, rtu_model.COMPLETION, 1), "early node case: completion dropped")
    rules.drained(slot)
    checkpoints.append(rules.registers())

    write_case("early_node", scene, packets, results, leaf_count=0)
    write_extra("early_node", "stray.hex", ["%01x%0128x" % (slot, rng.getrandbits(512))])
    write_extra("early_node", "exp_regs.hex", [register_line(registers) for registers in checkpoints])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
CASES = {
    "exact": case_exact,
    "workload": case_workload,
    "arith": case_arith,
    "overflow": case_overflow,
    "updates": case_updates,
    "drain_order": case_drain_order,
    "late_update": case_late_update,
    "early_node": case_early_node,
}


def main(arguments):
    names = arguments or list(CASES)
    for name in names:
        if name not in CASES:
            print("unknown case %s" % name, file=sys.stderr)
            return 2
    try:
        for name in names:
            CASES[name]()
    except GenerationError as error:
        print("gen_cases: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
