#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the case files of tests/cases
# ============================================================================

import argparse
import filecmp
import os
import sys
import tempfile

import tpe_ref
from tpe_ref import (Engine, encode_arrival, encode_descriptor, COUNT_MAX,
                     IDLE, OPEN, DONE, KIND_ARRIVAL, KIND_POST, KIND_DRAIN, KIND_WRITE, KIND_END)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"
MASK64 = (1 << 64) - 1


# ============================================================================
# Random numbers
# ============================================================================

class Random:
    # SplitMix64, kept here so that the files stay byte for byte the same on
    # every Python version.

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def below(self, limit):
        return self.next64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def bits(self, width):
        value = 0
        for _ in range((width + 63) // 64):
            value = value << 64 | self.next64()
        return value & ((1 << width) - 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for index in range(len(items) - 1, 0, -1):
            other = self.below(index + 1)
            items[index], items[other] = items[other], items[index]
        return items

    def sample(self, items, size):
        return self.shuffle(list(items))[:size]

    def weighted(self, table):
        total = sum(weight for weight, _ in table)
        pick = self.below(total)
        for weight, name in table:
            if pick < weight:
                return name
            pick -= weight
        raise AssertionError("empty table")


# ============================================================================
# Case builder
# ============================================================================

class Case:

    def __init__(self, name, seed, store_limit):
        self.name = name
        self.seed = seed
        self.store_limit = store_limit
        self.rng = Random(seed)
        self.records = []
        self.engine = Engine()

    def add(self, kind, arg, data):
        self.records.append((kind, arg, data))
        self.engine.apply(kind, arg, data)

    def arrival(self, data, gap=0):
        self.add(KIND_ARRIVAL, gap, data)

    def post(self, counter_id, threshold, gap=0):
        payload = self.rng.bits(226)
        self.add(KIND_POST, gap, encode_descriptor(counter_id, threshold, payload))

    def drain(self):
        self.add(KIND_DRAIN, 0, 0)

    def write_count(self, counter_id, value):
        self.add(KIND_WRITE, counter_id, value)

    def counter(self, counter_id):
        return self.engine.counter(counter_id)

    def finish(self):
        if not self.engine.drained:
            self.drain()
        self.add(KIND_END, 0, 0)

        engine = Engine()
        engine.run(self.records)
        problems = list(engine.hazards)
        if engine.events != self.engine.events or engine.released != self.engine.released:
            problems.append("a second run of the model differs from the first")

        # The two drivers may interleave in any way within a segment
        outcome = case_outcome(engine, self.records)
        for order in ("posts first", "arrivals first", "random"):
            records = reorder(self.records, order, Random(self.seed))
            other = Engine()
            other.run(records)
            if case_outcome(other, records) != outcome:
                problems.append("the outcome changes with %s in each segment" % order)
        for index, bound in enumerate(engine.store_bound):
            if bound > self.store_limit:
                problems.append("slice %d can hold %d unreleased posts, limit %d"
                                % (index, bound, self.store_limit))
        if problems:
            raise SystemExit("%s: %s" % (self.name, "; ".join(problems)))
        return engine

    def files(self):
        engine = self.finish()
        expected = tpe_ref.expected_outputs(engine, self.records)
        stimulus = ["%072x" % tpe_ref.join_record(*record) for record in self.records]
        contents = {}
        for suffix, lines in (("stim", stimulus), ("cpl", expected["cpl"]),
                              ("rel", expected["rel"]), ("regs", expected["regs"])):
            name = "%s.%s.hex" % (self.name, suffix)
            header = "// %s written by %s (seed %d)" % (name, COMMAND, self.seed)
            contents[name] = "\n".join([header] + lines) + "\n"
        return contents


def reorder(records, order, rng):
    result = []
    arrivals = []
    posts = []
    for record in records:
        if record[0] == KIND_ARRIVAL:
            arrivals.append(record)
        elif record[0] == KIND_POST:
            posts.append(record)
        else:
            if order == "posts first":
                result += posts + arrivals
            elif order == "arrivals first":
                result += arrivals + posts
            else:
                result += interleave(rng, [arrivals, posts])
            arrivals = []
            posts = []
            result.append(record)
    return result


def case_outcome(engine, records):
    # Completions per slice, releases per counter and the final registers
    completions = [[word for word in engine.events if tpe_ref.field(word, 8, 2) == index]
                   for index in range(4)]
    releases = {}
    for word in engine.released:
        releases.setdefault(tpe_ref.field(word, 0, 10), []).append(word)
    registers = tpe_ref.expected_outputs(engine, records)["regs"]
    return completions, releases, registers


class Slots:
    # Message slots of one slice, each with the generation of its last message

    def __init__(self, rng, slice_index, count, first_gen=None):
        self.rng = rng
        self.slice_index = slice_index
        self.free = [slice_index << 8 | low for low in rng.sample(range(256), count)]
        self.busy = []
        self.gen = {}
        for msg_id in self.free:
            self.gen[msg_id] = rng.below(256) if first_gen is None else first_gen(rng)

    def take(self):
        msg_id = self.free.pop(self.rng.below(len(self.free)))
        self.busy.append(msg_id)
        self.gen[msg_id] = (self.gen[msg_id] + 1) % 256
        return msg_id, self.gen[msg_id]

    def give_back(self, msg_id):
        self.busy.remove(msg_id)
        self.free.append(msg_id)

    def settle(self):
        # Messages that may interleave need distinct slots, so a slot comes
        # back only once its batch of arrivals is written
        self.free += self.busy
        self.busy = []


def message_packets(rng, msg_id, gen, count, ctr, tag):
    packets = rng.shuffle(list(range(count)))
    return [encode_arrival(msg_id, gen, pkt, count, ctr, tag) for pkt in packets]


def interleave(rng, streams):
    streams = [list(stream) for stream in streams if stream]
    merged = []
    while streams:
        stream = rng.choice(streams)
        merged.append(stream.pop(0))
        if not stream:
            streams.remove(stream)
    return merged


def complete_messages(case, slots, ctr, number, largest=1):
    # Whole messages on one counter, interleaved, each completing once
    streams = []
    for _ in range(number):
        msg_id, gen = slots.take()
        count = case.rng.between(1, largest)
        streams.append(message_packets(case.rng, msg_id, gen, count, ctr, case.rng.bits(16)))
    return streams


# ============================================================================
# workload
# ============================================================================

WORKLOAD_SLOTS     = 40
WORKLOAD_COUNTERS  = 8
WORKLOAD_BLOCK     = 560
WORKLOAD_WINDOW    = 4
WORKLOAD_POSTS     = (24, 14, 10)


def workload_block(rng, slots, counters, target):
    # One slice's arrivals: a window of open messages sprayed together, with
    # duplicates of open messages and stale copies of finished ones
    stream = []
    active = []
    finished = []
    while True:
        remaining = sum(len(message["order"]) for message in active)
        while len(active) < WORKLOAD_WINDOW and len(stream) + remaining < target:
            msg_id, gen = slots.take()
            count = rng.between(1, 16)
            fields = (msg_id, gen, count, rng.choice(counters), rng.bits(16))
            active.append({"fields": fields, "order": rng.shuffle(list(range(count))), "sent": []})
            remaining += count
        if not active:
            break
        message = rng.choice(active)
        msg_id, gen, count, ctr, tag = message["fields"]

        if message["sent"] and rng.chance(3):
            pkt = rng.choice(message["sent"])
            stream.append(encode_arrival(msg_id, gen, pkt, count, ctr, tag))
            continue
        if finished and rng.chance(1):
            msg_id, gen, count, ctr, tag = rng.choice(finished)
            stream.append(encode_arrival(msg_id, gen, rng.below(count), count, ctr, tag))
            continue

        pkt = message["order"].pop()
        message["sent"].append(pkt)
        stream.append(encode_arrival(msg_id, gen, pkt, count, ctr, tag))
        if not message["order"]:
            active.remove(message)
            finished = (finished + [message["fields"]])[-8:]
            slots.give_back(msg_id)
    return stream


def spread_over_slices(rng, streams):
    # Rotate through the slices in random order so that no slice sees more
    # than two arrivals in a row
    streams = [list(stream) for stream in streams]
    merged = []
    while any(streams):
        for index in rng.shuffle([index for index in range(len(streams)) if streams[index]]):
            merged.append(streams[index].pop(0))
    return merged


def workload_posts(rng, counts, counters, segment, number):
    # No post meets its threshold in its own segment. Posts of segment 0 are
    # met in either block, those of segment 1 in the second block, and those
    # of segment 2 only by the final COUNT writes.
    final = len(counts) - 1
    blocks = ([(50, 1), (40, 2), (10, 3)], [(80, 2), (20, 3)], [(100, 3)])[segment]
    posts = []
    previous = {}
    for _ in range(number):
        counter_id = rng.choice(counters)
        settled = counts[segment][counter_id]
        block = rng.weighted(blocks)
        if block <= final:
            low = max(settled, counts[block - 1][counter_id])
            high = counts[block][counter_id]
        if block <= final and high > low:
            threshold = rng.between(low + 1, high)
        else:
            threshold = counts[final][counter_id] + rng.between(1, 6)
        if rng.chance(15) and previous.get(counter_id, 0) > settled:
            threshold = previous[counter_id]
        previous[counter_id] = threshold
        posts.append((counter_id, threshold))
    return posts


def make_workload():
    case = Case("workload", 1, store_limit=48)
    rng = case.rng
    slots = [Slots(rng, index, WORKLOAD_SLOTS) for index in range(4)]
    counters = [rng.sample(range(256), WORKLOAD_COUNTERS) for _ in range(4)]
    blocks = []
    for _ in range(2):
        streams = [workload_block(rng, slots[index], counters[index], WORKLOAD_BLOCK)
                   for index in range(4)]
        blocks.append(spread_over_slices(rng, streams))

    # Counts at each drain, from the arrivals alone
    scratch = Engine()
    counter_ids = [index << 8 | ctr for index in range(4) for ctr in counters[index]]
    counts = [{counter_id: 0 for counter_id in counter_ids}]
    for block in blocks:
        for data in block:
            scratch.arrival(data)
        counts.append({counter_id: scratch.counter(counter_id).count for counter_id in counter_ids})

    # Segment 0 holds posts alone, segments 1 and 2 a block of arrivals each
    # with posts spread over it
    for segment in range(3):
        posts = []
        for index in range(4):
            slice_counters = [index << 8 | ctr for ctr in counters[index]]
            posts += workload_posts(rng, counts, slice_counters, segment, WORKLOAD_POSTS[segment])
        posts = rng.shuffle(posts)
        if segment == 0:
            for counter_id, threshold in posts:
                case.post(counter_id, threshold)
            case.drain()
            continue

        block = blocks[segment - 1]
        spacing = len(block) // (len(posts) + 1)
        position = 0
        for counter_id, threshold in posts:
            for data in block[position:position + spacing]:
                case.arrival(data)
            position += spacing
            case.post(counter_id, threshold, gap=rng.between(spacing // 2, spacing))
        for data in block[position:]:
            case.arrival(data)
        case.drain()

    # Final COUNT writes meet part of what is left
    for index in range(4):
        waiting = [index << 8 | ctr for ctr in counters[index]
                   if case.counter(index << 8 | ctr).pending]
        for counter_id in rng.sample(waiting, min(2, len(waiting))):
            pending = [entry[0] for entry in case.counter(counter_id).pending]
            case.write_count(counter_id, pending[len(pending) // 2])
    case.drain()
    return case


# ============================================================================
# arrivals_mix
# ============================================================================

MIX_SLOTS    = 3
MIX_COUNTERS = 2
MIX_STEPS    = 1400
MIX_LEAST    = 5
MIX_OUTCOMES = ("idle slot opened", "duplicate", "stale on open slot", "stale on done slot",
                "duplicate on done slot", "open message aborted", "abort and one-packet completion",
                "done slot reopened",
                "newer generation across the wrap", "older generation across the wrap",
                "error: count 0", "error: count above 256", "error: packet at or above count",
                "error: count differs from the open message", "error: ctr differs from the open message",
                "error: tag differs from the open message")


def mix_open(case, msg_id, gen, ctr, count=None):
    rng = case.rng
    if count is None:
        count = rng.weighted([(35, 1), (65, rng.between(2, 8))])
    return encode_arrival(msg_id, gen, rng.below(count), count, ctr, rng.bits(16))


def mix_error(case, msg_id, slot, counters):
    rng = case.rng
    gen = slot.gen if slot.state == OPEN else rng.below(256)
    ctr, tag, count = (slot.ctr, slot.tag, slot.expected) if slot.state == OPEN else (rng.choice(counters), 0, 4)
    kind = rng.weighted([(2, "zero"), (2, "large"), (3, "packet"), (2, "count"), (2, "ctr"), (2, "tag")])
    if kind == "zero":
        return encode_arrival(msg_id, gen, 0, 0, ctr, tag)
    if kind == "large":
        return encode_arrival(msg_id, gen, rng.below(256), rng.between(257, 511), ctr, tag)
    if kind == "packet":
        count = rng.between(1, 255)
        return encode_arrival(msg_id, gen, rng.between(count, 255), count, ctr, tag)
    if slot.state != OPEN:
        return encode_arrival(msg_id, gen, 0, 0, ctr, tag)
    if kind == "count":
        count = rng.choice([value for value in (1, 2, 3, 9, 256) if value != slot.expected])
        return encode_arrival(msg_id, gen, 0, count, ctr, tag)
    if kind == "ctr":
        return encode_arrival(msg_id, gen, 0, count, ctr ^ rng.between(1, 255), tag)
    return encode_arrival(msg_id, gen, 0, count, ctr, tag ^ rng.between(1, 0xFFFF))


def mix_step(case, msg_id, counters):
    rng = case.rng
    slot = case.engine.slices[msg_id >> 8].slots[msg_id & 0xFF]
    newer = (slot.gen + rng.choice([1, 1, 1, 2, 127])) % 256
    older = (slot.gen - rng.choice([1, 2, 50, 127, 128])) % 256

    if slot.state == IDLE:
        return mix_open(case, msg_id, rng.choice([0, 128, 250, 254, 255]), rng.choice(counters))

    if slot.state == OPEN:
        action = rng.weighted([(45, "next"), (10, "duplicate"), (8, "older"), (12, "newer"), (15, "error")])
        bits = [pkt for pkt in range(slot.expected) if slot.bitmap >> pkt & 1]
        missing = [pkt for pkt in range(slot.expected) if not slot.bitmap >> pkt & 1]
        if action == "next":
            return encode_arrival(msg_id, slot.gen, rng.choice(missing), slot.expected, slot.ctr, slot.tag)
        if action == "duplicate":
            return encode_arrival(msg_id, slot.gen, rng.choice(bits), slot.expected, slot.ctr, slot.tag)
        if action == "older":
            return encode_arrival(msg_id, older, 0, slot.expected, slot.ctr, slot.tag)
        if action == "newer":
            return mix_open(case, msg_id, newer, rng.choice(counters))
        return mix_error(case, msg_id, slot, counters)

    action = rng.weighted([(55, "newer"), (15, "equal"), (15, "older"), (15, "error")])
    if action == "newer":
        return mix_open(case, msg_id, newer, rng.choice(counters))
    if action == "equal":
        return encode_arrival(msg_id, slot.gen, 0, slot.expected, slot.ctr, slot.tag)
    if action == "older":
        return encode_arrival(msg_id, older, 0, 1, slot.ctr, slot.tag)
    return mix_error(case, msg_id, slot, counters)


def make_arrivals_mix():
    case = Case("arrivals_mix", 2, store_limit=64)
    rng = case.rng
    lows = rng.sample(range(1, 255), 4 * (MIX_SLOTS - 1) + 2)
    msg_ids = [[index << 8 | (0xFF if index % 2 else 0x00)]
               + [index << 8 | low for low in lows[index * (MIX_SLOTS - 1):(index + 1) * (MIX_SLOTS - 1)]]
               for index in range(4)]
    counters = [rng.sample(range(256), MIX_COUNTERS) for _ in range(4)]

    # Posts before any arrival
    for index in range(4):
        for _ in range(6):
            case.post(index << 8 | rng.choice(counters[index]), rng.between(1, 12))
    case.drain()

    # Long messages to spread over every bitmap bank: one completes, one is
    # aborted by a one-packet message
    full_id = 3 << 8 | lows[-1]
    full = message_packets(rng, full_id, 77, 256, counters[3][0], rng.bits(16))
    for _ in range(5):
        full.insert(rng.between(1, len(full)), full[rng.below(len(full) // 2)])
    aborted_id = lows[-2]
    aborted = message_packets(rng, aborted_id, 254, 130, counters[0][1], rng.bits(16))[:70]
    aborted.append(encode_arrival(aborted_id, 1, 0, 1, counters[0][0], rng.bits(16)))
    special = interleave(rng, [full, aborted])
    spacing = MIX_STEPS // (len(special) + 1)

    for step in range(MIX_STEPS + len(special)):
        if step % (spacing + 1) == spacing and special:
            data = special.pop(0)
        else:
            index = rng.below(4)
            data = mix_step(case, rng.choice(msg_ids[index]), counters[index])
        if rng.chance(25):
            data |= rng.bits(69) << 59
        case.arrival(data, gap=rng.weighted([(70, 0), (30, rng.between(1, 3))]))
    assert not special
    case.drain()

    missing = [name for name in MIX_OUTCOMES if case.engine.outcomes[name] < MIX_LEAST]
    if missing:
        raise SystemExit("arrivals_mix: fewer than %d arrivals of: %s" % (MIX_LEAST, ", ".join(missing)))
    return case


# ============================================================================
# counters_mix
# ============================================================================

def add_arrivals(case, slots, streams, gap_percent=0):
    for data in interleave(case.rng, streams):
        case.arrival(data, gap=case.rng.between(1, 2) if case.rng.chance(gap_percent) else 0)
    for pool in slots:
        pool.settle()


def make_counters_mix():
    case = Case("counters_mix", 3, store_limit=64)
    rng = case.rng
    slots = [Slots(rng, index, 250) for index in range(4)]

    # Thresholds out of order and equal, posted before the counts move
    ordered = [0x010, 0x111, 0x312]
    for counter_id in ordered:
        for threshold in rng.shuffle([1, 3, 3, 5, 7, 7, 7, 9, 12, 0]):
            case.post(counter_id, threshold, gap=rng.below(3))
    case.drain()
    streams = []
    for counter_id in ordered:
        streams += complete_messages(case, slots[counter_id >> 8], counter_id & 0xFF, 10, largest=3)
    add_arrivals(case, slots, streams, gap_percent=20)
    for counter_id in (0x020, 0x121):
        for threshold in (0, 4, 0, 2):
            case.post(counter_id, threshold, gap=rng.below(4))
    case.drain()

    # Posts whose thresholds are already met, beside waiting ones
    for counter_id in ordered:
        for threshold in rng.shuffle([10, 4, 0, 10, 11, 12, 12]):
            case.post(counter_id, threshold)
    streams = []
    for counter_id in (0x020, 0x121, 0x322):
        streams += complete_messages(case, slots[counter_id >> 8], counter_id & 0xFF, 4, largest=4)
    add_arrivals(case, slots, streams)
    case.drain()

    # COUNT writes: raise, lower, set and clear overflow
    case.write_count(0x010, 12)
    case.write_count(0x111, 5)
    case.write_count(0x312, 1 << 20 | 3)
    case.write_count(0x121, 0)
    case.drain()
    add_arrivals(case, slots, complete_messages(case, slots[1], 0x11, 7, largest=2))
    case.drain()
    case.write_count(0x312, 0)
    case.drain()

    # Saturation
    case.write_count(0x0C0, COUNT_MAX - 3)
    case.write_count(0x2C1, 1 << 20 | COUNT_MAX)
    case.write_count(0x1C2, COUNT_MAX)
    case.drain()
    for threshold in (COUNT_MAX, COUNT_MAX - 1, COUNT_MAX, COUNT_MAX - 2):
        case.post(0x0C0, threshold)
    case.post(0x1C2, COUNT_MAX)
    case.drain()
    streams = complete_messages(case, slots[0], 0xC0, 6, largest=2)
    streams += complete_messages(case, slots[2], 0xC1, 2)
    streams += complete_messages(case, slots[1], 0xC2, 1)
    add_arrivals(case, slots, streams)
    case.drain()
    case.post(0x0C0, COUNT_MAX)
    case.post(0x0C0, 0x12345)
    case.drain()
    case.write_count(0x1C2, COUNT_MAX)
    case.drain()

    # Slice 2 store filled to 64, then emptied by completions and COUNT writes
    filled = [0x200 | ctr for ctr in rng.sample(range(0x10, 0xB0), 8)]
    for number in range(64):
        counter_id = filled[number % 8] if number < 16 else rng.choice(filled)
        case.post(counter_id, rng.between(1, 40), gap=rng.below(2))
        if number % 16 == 5:
            case.post(0x100 | rng.below(256), 0x80000 + number)
    case.drain()
    assert case.engine.slices[2].occupancy() == 64
    streams = []
    for counter_id in filled:
        streams += complete_messages(case, slots[2], counter_id & 0xFF, rng.between(10, 30), largest=4)
    add_arrivals(case, slots, streams, gap_percent=10)
    case.drain()
    for counter_id in filled:
        case.write_count(counter_id, 40)
    case.drain()
    assert case.engine.slices[2].occupancy() == 0
    for counter_id in rng.sample(filled, 4):
        case.post(counter_id, rng.between(38, 45))
    case.drain()

    # Random segments, where a post never races the counting of its counter
    counter_pool = [index << 8 | ctr for index in range(4) for ctr in rng.sample(range(0xD0, 0x100), 6)]
    for _ in range(8):
        if rng.chance(25):
            for counter_id in rng.sample(counter_pool, 3):
                case.write_count(counter_id, rng.between(0, 60))
            case.drain()
            continue

        counting = rng.sample(counter_pool, 6)
        planned = {counter_id: rng.between(1, 8) for counter_id in counting}
        streams = []
        for counter_id in counting:
            streams += complete_messages(case, slots[counter_id >> 8], counter_id & 0xFF,
                                         planned[counter_id], largest=3)
        arrivals = interleave(rng, streams)

        room = [48 - slice_.occupancy() for slice_ in case.engine.slices]
        posts = []
        for _ in range(20):
            counter_id = rng.choice(counter_pool)
            count = case.counter(counter_id).count
            if room[counter_id >> 8] == 0:
                continue
            room[counter_id >> 8] -= 1
            if counter_id in planned:
                threshold = min(count + planned[counter_id], COUNT_MAX) + rng.between(1, 10)
            else:
                threshold = max(0, count + rng.between(-5, 12))
            posts.append((counter_id, threshold))

        spacing = len(arrivals) // (len(posts) + 1)
        for number, (counter_id, threshold) in enumerate(posts):
            for data in arrivals[number * spacing:(number + 1) * spacing]:
                case.arrival(data)
            case.post(counter_id, threshold, gap=rng.below(spacing + 1))
        for data in arrivals[len(posts) * spacing:]:
            case.arrival(data)
        for pool in slots:
            pool.settle()
        case.drain()
    return case


# ============================================================================
# resend_mix
# ============================================================================

RESEND_SLOTS    = 6
RESEND_COUNTERS = 3
RESEND_SEGMENTS = 3
RESEND_STEPS    = 500
RESEND_LEAST    = 20
RESEND_OUTCOMES = ("duplicate on done slot", "stale on done slot", "duplicate", "stale on open slot",
                   "done slot reopened", "open message aborted", "abort and one-packet completion",
                   "error: count 0", "error: count above 256", "error: packet at or above count")


def resend_gap(rng):
    return rng.weighted([(55, 0), (20, 1), (15, 2), (10, 3)])


def resend_copy(case, msg_id, slot):
    # A resent packet of the finished message, now and then with other fields
    rng = case.rng
    if rng.chance(80):
        return encode_arrival(msg_id, slot.gen, rng.below(slot.expected), slot.expected, slot.ctr, slot.tag)
    count = rng.between(1, 256)
    return encode_arrival(msg_id, slot.gen, rng.below(count), count, rng.below(256), rng.bits(16))


def resend_step(case, msg_id, counters):
    rng = case.rng
    slot = case.engine.slices[msg_id >> 8].slots[msg_id & 0xFF]
    newer = (slot.gen + rng.choice([1, 1, 2, 127])) % 256
    older = (slot.gen - rng.choice([1, 2, 128])) % 256

    if slot.state == IDLE:
        return [mix_open(case, msg_id, rng.below(256), rng.choice(counters))]

    if slot.state == OPEN:
        action = rng.weighted([(60, "next"), (12, "duplicate"), (8, "older"), (12, "newer"), (8, "error")])
        if action == "next":
            missing = [pkt for pkt in range(slot.expected) if not slot.bitmap >> pkt & 1]
            return [encode_arrival(msg_id, slot.gen, rng.choice(missing), slot.expected, slot.ctr, slot.tag)]
        if action == "duplicate":
            bits = [pkt for pkt in range(slot.expected) if slot.bitmap >> pkt & 1]
            return [encode_arrival(msg_id, slot.gen, rng.choice(bits), slot.expected, slot.ctr, slot.tag)]
        if action == "older":
            return [encode_arrival(msg_id, older, 0, slot.expected, slot.ctr, slot.tag)]
        if action == "newer":
            return [mix_open(case, msg_id, newer, rng.choice(counters))]
        return [mix_error(case, msg_id, slot, counters)]

    action = rng.weighted([(35, "resend"), (15, "burst"), (12, "older"), (25, "newer"), (13, "error")])
    if action == "resend":
        return [resend_copy(case, msg_id, slot)]
    if action == "burst":
        return [resend_copy(case, msg_id, slot) for _ in range(rng.between(2, 5))]
    if action == "older":
        return [encode_arrival(msg_id, older, 0, 1, slot.ctr, slot.tag)]
    if action == "newer":
        return [mix_open(case, msg_id, newer, rng.choice(counters))]
    kind = rng.weighted([(1, "zero"), (1, "large"), (1, "packet")])
    if kind == "zero":
        return [encode_arrival(msg_id, slot.gen, 0, 0, slot.ctr, slot.tag)]
    if kind == "large":
        return [encode_arrival(msg_id, slot.gen, rng.below(256), rng.between(257, 511), slot.ctr, slot.tag)]
    return [encode_arrival(msg_id, slot.gen, rng.between(slot.expected, 255), slot.expected, slot.ctr, slot.tag)]


def make_resend_mix():
    case = Case("resend_mix", 4, store_limit=64)
    rng = case.rng
    msg_ids = [[index << 8 | low for low in rng.sample(range(256), RESEND_SLOTS)] for index in range(4)]
    counters = [rng.sample(range(256), RESEND_COUNTERS) for _ in range(4)]

    for segment in range(RESEND_SEGMENTS):
        # Posts of a segment of their own, met by the completions that follow
        for index in range(4):
            for ctr in counters[index]:
                count = case.counter(index << 8 | ctr).count
                for _ in range(2):
                    case.post(index << 8 | ctr, count + rng.between(1, 12))
        case.drain()

        # Arrivals, with a completed message often resent right behind the
        # arrival that completed it
        for _ in range(RESEND_STEPS):
            index = rng.below(4)
            msg_id = rng.choice(msg_ids[index])
            for data in resend_step(case, msg_id, counters[index]):
                slot = case.engine.slices[index].slots[msg_id & 0xFF]
                before = (slot.state, slot.gen)
                case.arrival(data, gap=resend_gap(rng))
                finished = slot.state == DONE and before != (DONE, slot.gen)
                if finished and rng.chance(60):
                    for _ in range(rng.between(1, 3)):
                        case.arrival(resend_copy(case, msg_id, slot), gap=resend_gap(rng))
        case.drain()

    missing = [name for name in RESEND_OUTCOMES if case.engine.outcomes[name] < RESEND_LEAST]
    if missing:
        raise SystemExit("resend_mix: fewer than %d arrivals of: %s" % (RESEND_LEAST, ", ".join(missing)))
    return case


# ============================================================================
# done_fields
# ============================================================================

FIELD_VARIANTS = ("count", "ctr", "tag", "all", "equal")


def other_count(rng, count):
    return rng.choice([value for value in (1, 2, 3, 64, 65, 200, 256) if value != count])


def field_variant(rng, msg_id, slot, variant):
    # An arrival of the slot's generation with the named fields changed
    count, ctr, tag = slot.expected, slot.ctr, slot.tag
    if variant in ("count", "all"):
        count = other_count(rng, count)
    if variant in ("ctr", "all"):
        ctr = ctr ^ rng.between(1, 255)
    if variant in ("tag", "all"):
        tag = tag ^ rng.between(1, 0xFFFF)
    return encode_arrival(msg_id, slot.gen, rng.below(count), count, ctr, tag)


def make_done_fields():
    case = Case("done_fields", 5, store_limit=64)
    rng = case.rng
    for index in range(4):
        engine_slice = case.engine.slices[index]
        lows = iter(rng.sample(range(256), 200))
        ctr = rng.below(256)
        case.post(index << 8 | ctr, rng.between(20, 60))
        case.drain()

        # Each field alone, all three and none, 0 to 3 cycles behind the
        # arrival that completes the message
        for count in (1, 3, 70):
            for gap in range(4):
                for variant in FIELD_VARIANTS:
                    msg_id = index << 8 | next(lows)
                    gen = rng.below(256)
                    for data in message_packets(rng, msg_id, gen, count, ctr, rng.bits(16)):
                        case.arrival(data)
                    slot = engine_slice.slots[msg_id & 0xFF]
                    case.arrival(field_variant(rng, msg_id, slot, variant), gap=gap)
            case.drain()

        # Another message of the slice between the completion and the arrival
        for variant in FIELD_VARIANTS:
            first, second = (index << 8 | next(lows) for _ in range(2))
            gen = rng.below(256)
            case.arrival(encode_arrival(first, gen, 0, 1, ctr, rng.bits(16)))
            case.arrival(encode_arrival(second, gen, 0, 1, ctr, rng.bits(16)))
            case.arrival(field_variant(rng, first, engine_slice.slots[first & 0xFF], variant))
            case.arrival(field_variant(rng, second, engine_slice.slots[second & 0xFF], variant), gap=1)

        # Reopened by a newer generation, then both generations on the open
        # and on the done slot
        for variant in FIELD_VARIANTS[:4]:
            msg_id = index << 8 | next(lows)
            slot = engine_slice.slots[msg_id & 0xFF]
            gen = rng.below(256)
            case.arrival(encode_arrival(msg_id, gen, 0, 1, ctr, rng.bits(16)))
            old = (slot.gen, slot.expected, slot.ctr, slot.tag)
            case.arrival(encode_arrival(msg_id, gen + 1, 1, 2, ctr, rng.bits(16)))
            case.arrival(encode_arrival(msg_id, old[0], 0, old[1], old[2] ^ 1, old[3]))
            case.arrival(field_variant(rng, msg_id, slot, variant))
            case.arrival(encode_arrival(msg_id, slot.gen, 0, slot.expected, slot.ctr, slot.tag))
            case.arrival(field_variant(rng, msg_id, slot, variant))
            case.arrival(encode_arrival(msg_id, old[0], 0, old[1], old[2], old[3] ^ 1))
            case.arrival(field_variant(rng, msg_id, slot, "equal"))

        # An arrival that aborts and completes, then the new generation again
        for gap in range(4):
            msg_id = index << 8 | next(lows)
            slot = engine_slice.slots[msg_id & 0xFF]
            gen = rng.below(256)
            case.arrival(encode_arrival(msg_id, gen, 0, 3, ctr, rng.bits(16)))
            case.arrival(encode_arrival(msg_id, gen + 1, 0, 1, ctr, rng.bits(16)))
            case.arrival(field_variant(rng, msg_id, slot, FIELD_VARIANTS[gap]), gap=gap)
            case.arrival(field_variant(rng, msg_id, slot, "equal"))

        # Across the generation wrap
        msg_id = index << 8 | next(lows)
        slot = engine_slice.slots[msg_id & 0xFF]
        for gen in (255, 255, 0, 0, 127, 128, 127):
            case.arrival(encode_arrival(msg_id, gen, 0, 1, ctr, rng.bits(16)))
        case.drain()
    return case


# ============================================================================
# done_fields_mix
# ============================================================================

FIELDS_SLOTS    = 6
FIELDS_COUNTERS = 3
FIELDS_SEGMENTS = 3
FIELDS_STEPS    = 500
FIELDS_LEAST    = 20
FIELDS_OUTCOMES = ("duplicate on done slot", "error: count differs from the completed message",
                   "error: ctr differs from the completed message", "error: tag differs from the completed message",
                   "error: count differs from the open message", "stale on done slot", "done slot reopened",
                   "open message aborted", "abort and one-packet completion", "duplicate")


def fields_copy(case, msg_id, slot):
    # A packet of the finished message again, often with other fields
    variant = case.rng.weighted([(30, "equal"), (15, "count"), (15, "ctr"), (15, "tag"), (25, "all")])
    return field_variant(case.rng, msg_id, slot, variant)


def fields_step(case, msg_id, counters):
    rng = case.rng
    slot = case.engine.slices[msg_id >> 8].slots[msg_id & 0xFF]
    newer = (slot.gen + rng.choice([1, 1, 2, 127])) % 256
    older = (slot.gen - rng.choice([1, 2, 128])) % 256

    if slot.state == IDLE:
        return [mix_open(case, msg_id, rng.below(256), rng.choice(counters))]

    if slot.state == OPEN:
        action = rng.weighted([(55, "next"), (10, "duplicate"), (8, "older"), (15, "newer"), (12, "fields")])
        if action == "next":
            missing = [pkt for pkt in range(slot.expected) if not slot.bitmap >> pkt & 1]
            return [encode_arrival(msg_id, slot.gen, rng.choice(missing), slot.expected, slot.ctr, slot.tag)]
        if action == "duplicate":
            bits = [pkt for pkt in range(slot.expected) if slot.bitmap >> pkt & 1]
            return [encode_arrival(msg_id, slot.gen, rng.choice(bits), slot.expected, slot.ctr, slot.tag)]
        if action == "older":
            return [encode_arrival(msg_id, older, 0, slot.expected, slot.ctr ^ 1, slot.tag)]
        if action == "newer":
            return [mix_open(case, msg_id, newer, rng.choice(counters))]
        return [field_variant(rng, msg_id, slot, rng.choice(FIELD_VARIANTS[:4]))]

    action = rng.weighted([(35, "copy"), (15, "burst"), (12, "older"), (25, "newer"), (13, "error")])
    if action == "copy":
        return [fields_copy(case, msg_id, slot)]
    if action == "burst":
        return [fields_copy(case, msg_id, slot) for _ in range(rng.between(2, 5))]
    if action == "older":
        return [field_variant(rng, msg_id, slot, rng.choice(FIELD_VARIANTS)) & ~(0xFF << 10) | older << 10]
    if action == "newer":
        return [mix_open(case, msg_id, newer, rng.choice(counters))]
    if rng.chance(50):
        return [encode_arrival(msg_id, slot.gen, 0, 0, slot.ctr, slot.tag)]
    return [encode_arrival(msg_id, slot.gen, rng.between(slot.expected, 255), slot.expected, slot.ctr ^ 1, slot.tag)]


def make_done_fields_mix():
    case = Case("done_fields_mix", 6, store_limit=64)
    rng = case.rng
    msg_ids = [[index << 8 | low for low in rng.sample(range(256), FIELDS_SLOTS)] for index in range(4)]
    counters = [rng.sample(range(256), FIELDS_COUNTERS) for _ in range(4)]

    for _ in range(FIELDS_SEGMENTS):
        for index in range(4):
            for ctr in counters[index]:
                count = case.counter(index << 8 | ctr).count
                for _ in range(2):
                    case.post(index << 8 | ctr, count + rng.between(1, 12))
        case.drain()

        # A finished message is often sent again right behind the arrival
        # that completed it
        for _ in range(FIELDS_STEPS):
            index = rng.below(4)
            msg_id = rng.choice(msg_ids[index])
            for data in fields_step(case, msg_id, counters[index]):
                slot = case.engine.slices[index].slots[msg_id & 0xFF]
                before = (slot.state, slot.gen)
                case.arrival(data, gap=resend_gap(rng))
                finished = slot.state == DONE and before != (DONE, slot.gen)
                if finished and rng.chance(60):
                    for _ in range(rng.between(1, 3)):
                        case.arrival(fields_copy(case, msg_id, slot), gap=resend_gap(rng))
        case.drain()

    missing = [name for name in FIELDS_OUTCOMES if case.engine.outcomes[name] < FIELDS_LEAST]
    if missing:
        raise SystemExit("done_fields_mix: fewer than %d arrivals of: %s" % (FIELDS_LEAST, ", ".join(missing)))
    return case


# ============================================================================
# completion_count
# ============================================================================

def make_completion_count():
    case = Case("completion_count", 7, store_limit=64)
    rng = case.rng
    for index in range(4):
        lows = iter(rng.sample(range(256), 64))
        ctr = rng.below(256)
        counter_id = index << 8 | ctr
        case.post(counter_id, 3 + index)
        case.post(counter_id, 40)
        case.drain()

        # Aborted events alone, a different number on each slice
        for _ in range(2 + index):
            msg_id = index << 8 | next(lows)
            gen = rng.below(256)
            case.arrival(encode_arrival(msg_id, gen, 0, 3, ctr, rng.bits(16)))
            case.arrival(encode_arrival(msg_id, gen + 1, 1, 2, ctr, rng.bits(16)))

        # One arrival gives an aborted event and a completion, back to back
        # and with gaps
        for gap in range(3):
            msg_id = index << 8 | next(lows)
            gen = rng.below(256)
            case.arrival(encode_arrival(msg_id, gen, 2, 4, ctr, rng.bits(16)))
            case.arrival(encode_arrival(msg_id, gen + 1, 0, 1, ctr ^ 0x80, rng.bits(16)), gap=gap)

        # Completions of new messages and of aborting generations
        for _ in range(4 - index):
            msg_id = index << 8 | next(lows)
            gen = rng.below(256)
            case.arrival(encode_arrival(msg_id, gen, 0, 2, ctr, rng.bits(16)))
            tag = rng.bits(16)
            case.arrival(encode_arrival(msg_id, gen + 2, 1, 2, ctr, tag))
            case.arrival(encode_arrival(msg_id, gen + 2, 0, 2, ctr, tag))
        case.drain()
    return case


# ============================================================================
# Writing and checking
# ============================================================================

CASES = (make_workload, make_arrivals_mix, make_counters_mix, make_resend_mix,
         make_done_fields, make_done_fields_mix, make_completion_count)


def write_cases(folder):
    names = []
    for make in CASES:
        for name, text in make().files().items():
            with open(os.path.join(folder, name), "w", newline="\n") as handle:
                handle.write(text)
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the case files of tests/cases.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with tests/cases")
    parser.add_argument("--out", default=CASE_FOLDER, help="folder to write into")
    arguments = parser.parse_args()

    if not arguments.check:
        os.makedirs(arguments.out, exist_ok=True)
        for name in write_cases(arguments.out):
            print("wrote %s" % os.path.join(arguments.out, name))
        return 0

    with tempfile.TemporaryDirectory() as folder:
        names = write_cases(folder)
        differing = []
        for name in names:
            committed = os.path.join(CASE_FOLDER, name)
            if not os.path.exists(committed) or not filecmp.cmp(committed, os.path.join(folder, name), shallow=False):
                differing.append(name)
    for name in differing:
        print("DIFFER %s" % name)
    print("%d of %d case files match" % (len(names) - len(differing), len(names)))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
