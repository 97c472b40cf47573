#!/usr/bin/env python3
# ============================================================================
# loop_schedule.py : cycle schedule of the node request loop
# ============================================================================
# usage: python3 model/loop_schedule.py [--latency 18 17 16] [--seeds 1-32] [--traces FOLDER]

import argparse
import os
import random
import sys
from collections import Counter, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rtu_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORKLOAD = os.path.join(REPOSITORY, "tests", "cases", "workload")

# ----------------------------------------------------------------------------
# Bench workload run
# ----------------------------------------------------------------------------
SLOTS            = 8
CACHE_LATENCY    = (1, 8)     # request to node_valid
CACHE_ENTRIES    = 16
TRIANGLE_LATENCY = (1, 4)     # leaf to completion
FIRST_OFFER      = 158        # first beat 0 offered, after reset and the ROOT write
NODE_SLOT        = 4
RAY_BEATS        = 16
TESTS_PER_NODE   = 64

# ----------------------------------------------------------------------------
# Top pipeline, cycles after the event named
# ----------------------------------------------------------------------------
REQUEST           = 18        # node acceptance to nreq_valid
DECISION          = 16        # node acceptance to the child order decision
FIRST_LEAF        = 3         # decision to the first leaf_valid
COMPLETION_TO_END = 2         # completion to the packet end
DRAIN_READS       = 8         # drain pick to the next pick, at the earliest
FIRST_BEAT        = 6         # drain pick to result beat 0
LAST_BEAT         = 13        # drain pick to result beat 7
DRAIN_GAP         = 8         # result beat 7 to the next packet's beat 0
BEAT_ZERO_ACCEPT  = 2         # beat 0 offered to beat 0 accepted
ROOT_ENTRY        = 1         # ray beat 15 to the root request entering the port stage

Loop = namedtuple("Loop", "request decision slots drain_gap beat_zero_accept root_entry")
Draws = namedtuple("Draws", "cache leaf slot first_offer")
Outcome = namedtuple("Outcome", "accepts start end nodes lost slips events")


def loop(request=REQUEST, slots=SLOTS, drain_gap=DRAIN_GAP, beat_zero_accept=BEAT_ZERO_ACCEPT, root_entry=ROOT_ENTRY):
    # A request sooner than cycle 18 is loaded from the decision straight into
    # the west output register, so the decision moves with it.
    return Loop(request, min(DECISION, request - 1), slots, drain_gap, beat_zero_accept, root_entry)


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------
def read_hex(folder, name):
    with open(os.path.join(folder, name)) as stream:
        return [int(line, 16) for line in stream.read().split()]


def packet_leaves(folder=WORKLOAD):
    """Leaf count of every node of every packet, in request order."""
    nodes = read_hex(folder, "nodes.hex")
    requests = read_hex(folder, "exp_req.hex")
    request_index = read_hex(folder, "exp_req_idx.hex")
    leaves = read_hex(folder, "exp_leaf.hex")
    leaf_index = read_hex(folder, "exp_leaf_idx.hex")
    packet_count = read_hex(folder, "meta.hex")[0]

    # leaf pointers of every node, none under two nodes
    children = {}
    owner = {}
    for pointer, word in enumerate(nodes):
        node = rtu_model.decode_node(word)
        children[pointer] = set()
        for child in range(rtu_model.CHILDREN):
            if node.kind[child] == rtu_model.KIND_LEAF:
                leaf = node.pointer[child]
                if owner.setdefault(leaf, pointer) != pointer:
                    raise ValueError("leaf pointer %d under nodes %d and %d" % (leaf, owner[leaf], pointer))
                children[pointer].add(leaf)

    # each request takes the run of expected leaves that hang from its node
    packets = []
    for packet in range(packet_count):
        first, count = request_index[2 * packet], request_index[2 * packet + 1]
        first_leaf, leaf_total = leaf_index[2 * packet], leaf_index[2 * packet + 1]
        stream = [word & 0xFFFFFFFF for word in leaves[first_leaf:first_leaf + leaf_total]]
        counts = []
        position = 0
        for word in requests[first:first + count]:
            taken = 0
            while position < len(stream) and stream[position] in children[word & 0xFFFFFFFF]:
                taken += 1
                position += 1
            counts.append(taken)
        if count == 0 or position != len(stream):
            raise ValueError("packet %d: leaves do not follow its requests" % packet)
        packets.append(counts)
    return packets


# ----------------------------------------------------------------------------
# Draws of the bench models
# ----------------------------------------------------------------------------
class RandomDraws(dict):

    def __init__(self, rng, low, high):
        super().__init__()
        self.rng = rng
        self.low = low
        self.high = high

    def __missing__(self, key):
        self[key] = self.rng.randint(self.low, self.high)
        return self[key]


def random_draws(seed):
    rng = random.Random(seed)
    return Draws(RandomDraws(rng, *CACHE_LATENCY), RandomDraws(rng, *TRIANGLE_LATENCY), {}, FIRST_OFFER)


def read_trace(path):
    """Draws and node acceptance cycles of one traced bench run.

    Lines are a kind, the cycle and the slot: B beat 0 (and the packet),
    R request, D cache latency drawn for it, N node accepted, L leaf and
    T triangle latency drawn for it. Draws are keyed by packet and request
    or leaf number, so a schedule that moves them keeps the same answers.
    """
    cache = {}
    leaf = {}
    slot_of = {}
    packet_in = {}
    requests = Counter()
    leaves = Counter()
    pending_request = {}
    pending_leaf = {}
    accepts = []
    first_offer = None
    with open(path) as stream:
        for line in stream:
            kind, *fields = line.split()
            cycle, slot = int(fields[0]), int(fields[1])
            if kind == "B":
                packet_in[slot] = int(fields[2])
                slot_of[int(fields[2])] = slot
                if first_offer is None:
                    first_offer = cycle - BEAT_ZERO_ACCEPT - 1
            elif kind == "R":
                packet = packet_in[slot]
                pending_request[(cycle, slot)] = (packet, requests[packet])
                requests[packet] += 1
            elif kind == "D" and (cycle, slot) in pending_request:
                cache[pending_request.pop((cycle, slot))] = int(fields[2])
            elif kind == "L":
                packet = packet_in[slot]
                pending_leaf[(cycle, slot)] = (packet, leaves[packet])
                leaves[packet] += 1
            elif kind == "T" and (cycle, slot) in pending_leaf:
                leaf[pending_leaf.pop((cycle, slot))] = int(fields[2])
            elif kind == "N":
                accepts.append(cycle)
    if pending_request or pending_leaf or first_offer is None or not accepts:
        raise ValueError("%s: %d requests and %d leaves without a drawn latency" % (path, len(pending_request),
                                                                                    len(pending_leaf)))
    return Draws(cache, leaf, slot_of, first_offer), accepts


def read_window(path):
    """First and last node acceptance of the bench window, and its node count."""
    with open(path) as stream:
        for line in stream:
            if line.startswith("window cycles"):
                words = line.replace(",", "").split()
                return int(words[2]), int(words[4]), int(words[5])
    raise ValueError("%s: no window line" % path)


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------
class Schedule:

    def __init__(self, packets, draws, settings, seed=0):
        self.packets = packets
        self.draws = draws
        self.settings = settings
        self.rng = random.Random(seed)

    def run(self, limit=400000):
        settings = self.settings
        packets = self.packets
        draws = self.draws
        slots = settings.slots

        # slot table
        packet_of = [None] * slots
        next_node = [0] * slots
        exhausted_from = [None] * slots
        held_at = [None] * slots
        leaves = [0] * slots
        finished = [False] * slots
        changes = {}

        # west port and node cache
        cache = [None] * CACHE_ENTRIES
        presented = None
        last_accept = -NODE_SLOT
        entries = {}
        root_waiting = None
        port_word = None

        # east port and triangle unit
        pool = []
        leaf_at = {}
        leaf_number = Counter()

        # south ports and shader core
        shader_free = set(range(slots))
        next_pick = 0
        last_beat = -DRAIN_GAP
        drains = {}
        done_at = []
        load = None
        waiting = 0

        accepts = []
        circulating = []
        events = []
        slips = Counter()
        start = end = None
        nodes = 0

        def later(cycle, slot, count):
            changes.setdefault(cycle, []).append((slot, count))

        for cycle in range(limit):
            for slot, count in changes.pop(cycle, []):
                leaves[slot] += count
            circulating.append(sum(1 for slot in range(slots) if packet_of[slot] is not None
                                   and 0 < next_node[slot] < len(packets[packet_of[slot]])))

            # node port, one node every four cycles
            if presented is not None and presented[0] <= cycle and cycle - last_accept >= NODE_SLOT:
                slot = presented[1]
                node = next_node[slot]
                counts = packets[packet_of[slot]]
                if start is not None and end is None and cycle - last_accept > NODE_SLOT:
                    slips[circulating[last_accept + NODE_SLOT]] += cycle - last_accept - NODE_SLOT
                accepts.append(cycle)
                events.append((cycle, "node", slot, packet_of[slot], node))
                last_accept = cycle
                presented = None
                next_node[slot] = node + 1

                # window from one acceptance to another, as the bench has it
                done = sum(1 for finish in done_at if finish < cycle)
                if start is None and done >= SLOTS:
                    start = cycle
                elif start is not None and end is None:
                    nodes += 1
                    if done >= len(packets) - SLOTS:
                        end = cycle

                decision = cycle + settings.decision
                if node + 1 < len(counts):
                    entries[cycle + settings.request - 1] = slot
                else:
                    exhausted_from[slot] = decision + 1
                if counts[node]:
                    held_at[slot] = decision + 1
                    later(decision + 2, slot, counts[node])
                    for index in range(counts[node]):
                        leaf_at.setdefault(decision + FIRST_LEAF + index, []).append(slot)

            # request port, a decision ahead of a root in the same cycle
            if port_word is not None:
                slot, index = port_word
                free = cache.index(None)
                cache[free] = (cycle + draws.cache[(packet_of[slot], index)], slot)
            port_word = None
            if cycle in entries:
                slot = entries.pop(cycle)
                port_word = (slot, next_node[slot])
            elif root_waiting is not None and root_waiting[0] <= cycle:
                slot = root_waiting[1]
                port_word = (slot, 0)
                root_waiting = None
                events.append((cycle + 1, "root", slot, packet_of[slot]))

            # cache answers in order of their due cycle, one at a time
            if presented is None:
                due = [(entry[0], position) for position, entry in enumerate(cache)
                       if entry is not None and entry[0] <= cycle + 1]
                if due:
                    position = min(due)[1]
                    presented = (cycle + 1, cache[position][1])
                    cache[position] = None

            # leaves, and one completion a cycle in random order
            for slot in leaf_at.pop(cycle, []):
                packet = packet_of[slot]
                pool.append((cycle + draws.leaf[(packet, leaf_number[packet])], slot))
                leaf_number[packet] += 1
            due = [position for position, entry in enumerate(pool) if entry[0] <= cycle + 1]
            if due:
                slot = pool.pop(self.rng.choice(due))[1]
                later(cycle + 1 + COMPLETION_TO_END, slot, -1)

            # packet end, and drains in ascending slot order
            for slot in range(slots):
                if (packet_of[slot] is not None and not finished[slot] and exhausted_from[slot] is not None
                        and exhausted_from[slot] <= cycle and held_at[slot] != cycle and leaves[slot] == 0):
                    finished[slot] = True
                    events.append((cycle, "end", slot, packet_of[slot]))
            if cycle >= next_pick and cycle + FIRST_BEAT >= last_beat + settings.drain_gap:
                ended = [slot for slot in range(slots) if finished[slot] and slot not in drains.values()]
                if ended:
                    last_beat = cycle + LAST_BEAT
                    drains[last_beat] = min(ended)
                    next_pick = cycle + DRAIN_READS

            # beat 7 accepted
            if cycle in drains:
                slot = drains.pop(cycle)
                done_at.append(cycle)
                events.append((cycle, "beat 7", slot, packet_of[slot]))
                shader_free.add(slot)
                packet_of[slot] = None
                finished[slot] = False
                exhausted_from[slot] = None
                if len(done_at) == len(packets):
                    break

            # ray loads, one packet at a time into a slot the shader core picks
            if load is not None and cycle == load[1]:
                root_waiting = (cycle + settings.root_entry, load[0])
                load = None
            if load is None and cycle >= draws.first_offer and waiting < len(packets) and shader_free:
                choice = draws.slot.get(waiting)
                slot = choice if choice in shader_free else self.rng.choice(sorted(shader_free))
                shader_free.discard(slot)
                first_beat = cycle + 1 + settings.beat_zero_accept
                load = (slot, first_beat + RAY_BEATS - 1)
                events.append((first_beat, "beat 0", slot, waiting))
                packet_of[slot] = waiting
                next_node[slot] = 0
                leaves[slot] = 0
                waiting += 1
        else:
            raise RuntimeError("schedule did not end in %d cycles" % limit)

        lost = None if end is None else (end - start) - NODE_SLOT * nodes
        return Outcome(accepts, start, end, nodes, lost, slips, events)


def tests_per_cycle(start, end, nodes):
    return TESTS_PER_NODE * nodes / (end - start)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def seed_list(text):
    seeds = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        seeds += range(int(low), int(high or low) + 1)
    return seeds


def main(arguments):
    parser = argparse.ArgumentParser(description="cycle schedule of the node request loop")
    parser.add_argument("--latency", type=int, nargs="+", default=[REQUEST],
                        help="cycles from node acceptance to the request at the west port")
    parser.add_argument("--seeds", default="1-32", help="for example 1-32 or 1,5,9")
    parser.add_argument("--traces", help="folder of seedN.txt traces and seedN.log bench logs")
    parser.add_argument("--slots", type=int, default=SLOTS)
    parser.add_argument("--drain-gap", type=int, default=DRAIN_GAP, help="beat 7 to the next packet's beat 0")
    parser.add_argument("--beat-zero-accept", type=int, default=BEAT_ZERO_ACCEPT,
                        help="beat 0 offered to beat 0 accepted")
    parser.add_argument("--root-entry", type=int, default=ROOT_ENTRY, help="beat 15 to the root request entry")
    parser.add_argument("--quiet", action="store_true", help="totals only")
    options = parser.parse_args(arguments)

    packets = packet_leaves()
    seeds = seed_list(options.seeds)
    settings = [loop(latency, options.slots, options.drain_gap, options.beat_zero_accept, options.root_entry)
                for latency in options.latency]
    print("workload: %d packets, %d nodes, %d leaves; %d slots, drain gap %d, beat 0 accepted after %d, "
          "root entry %d" % (len(packets), sum(map(len, packets)), sum(map(sum, packets)), options.slots,
                             options.drain_gap, options.beat_zero_accept, options.root_entry))

    # lost cycles per seed, bench first when traced
    header = "%5s" % "seed"
    if options.traces:
        header += " %6s %6s %9s" % ("window", "bench", "same")
    header += "".join(" %6s" % ("L=%d" % entry.request) for entry in settings)
    if not options.quiet:
        print(header)
    totals = Counter()
    figures = {}
    slips = {entry.request: Counter() for entry in settings}
    failing = Counter()
    for seed in seeds:
        row = "%5d" % seed
        if options.traces:
            draws, accepts = read_trace(os.path.join(options.traces, "seed%d.txt" % seed))
            start, end, nodes = read_window(os.path.join(options.traces, "seed%d.log" % seed))
            lost = (end - start) - NODE_SLOT * nodes
            totals["bench"] += lost
            failing["bench"] += lost > 0
        else:
            draws = random_draws(seed)
        for position, settings_now in enumerate(settings):
            outcome = Schedule(packets, draws, settings_now, seed).run()
            if outcome.end is None:
                raise RuntimeError("seed %d, L=%d: the window did not close" % (seed, settings_now.request))
            figure = tests_per_cycle(outcome.start, outcome.end, outcome.nodes)
            figures.setdefault(settings_now.request, []).append(figure)
            totals[settings_now.request] += outcome.lost
            failing[settings_now.request] += outcome.lost > 0
            slips[settings_now.request].update(outcome.slips)
            if options.traces and position == 0:
                same = sum(1 for model, bench in zip(outcome.accepts, accepts) if model == bench)
                row += " %6d %6d %9s" % (end - start, lost, "%d/%d" % (same, len(accepts)))
            row += " %6d" % outcome.lost
        if not options.quiet:
            print(row)

    print("%d seeds" % len(seeds))
    if options.traces:
        print("  bench: %d lost cycles, %d seeds with a loss" % (totals["bench"], failing["bench"]))
    for loop_now in settings:
        request = loop_now.request
        print("  L=%d: %d lost cycles, %d seeds with a loss, figure %.4f to %.4f; lost by packets circulating %s"
              % (request, totals[request], failing[request], min(figures[request]), max(figures[request]),
                 ", ".join("%d: %d" % item for item in sorted(slips[request].items())) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
